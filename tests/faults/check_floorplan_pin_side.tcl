# deliberate test bug for the floorplan check: the syndrome stream's valid
# pin of the placed database is moved from the north edge to the south edge

set flow_dir [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build"}]/flow
read_db $flow_dir/place.odb

set block [ord::get_db_block]
set pin [lindex [[$block findBTerm s_synd_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
set south [[$block getDieArea] yMin]

odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $south [expr {$x + $width}] [expr {$south + $height}]
puts "s_synd_tvalid moved to ([expr {$x / 1000.0}], [expr {$south / 1000.0}]) on [$layer getName]"

write_db $flow_dir/place_broken.odb
file rename -force $flow_dir/place_broken.odb $flow_dir/place.odb
