# deliberate test bug for the spare flop rule: the clock pin of the
# functional register nearest the flop tie of spare group 0 is moved onto
# that tie's net, as a clock cut to a tie would leave it. The view's
# final.odb and final.v are replaced by the broken ones, so that
# check-targets, hold-buffers, chain-ends and scan-sim read them with
# BUILD set to the view. SPARE_FAULT_VIEW names another view than ECO 2's.

set view [expr {[info exists ::env(SPARE_FAULT_VIEW)] ? $::env(SPARE_FAULT_VIEW) : "build/eco2/view"}]
if {![file isdirectory $view/flow]} {
    error "$view/flow: no such view"
}
read_db $view/flow/final.odb

set block [ord::get_db_block]
set tie [$block findInst eco2_tie_0_0]
if {$tie eq "NULL"} {
    error "no spare tie eco2_tie_0_0 in $view/flow/final.odb"
}
set tie_net [[$tie findITerm L] getNet]
lassign [$tie getLocation] tie_x tie_y

# nearest clocked scan flop outside the spares
set victim ""
set nearest 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match eco2_spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    if {$victim eq "" || $distance < $nearest} {
        set victim $inst
        set nearest $distance
    }
}
if {$victim eq ""} {
    error "no clocked scan flop found"
}

# The tie net is dont_touch, which refuses a new pin, so the mark is
# cleared for the move and set again.
set clock_pin [$victim findITerm CLK]
set clock_net [$clock_pin getNet]
$tie_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $tie_net
$tie_net setDoNotTouch 1
puts [format "CLK of %s moved from %s to %s, %.2f um from the tie" [$victim getName] [$clock_net getName] \
    [$tie_net getName] [expr {$nearest / double([$block getDbUnitsPerMicron])}]]

# A link is removed before writing, so that its target is never written.
foreach file {final.odb final.v} {
    if {[file type $view/flow/$file] eq "link"} {
        file delete $view/flow/$file
    }
}
write_db $view/flow/final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $view/flow/final.v
