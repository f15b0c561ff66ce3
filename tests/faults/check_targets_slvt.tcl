# deliberate test bug for the target checks: LVT cells of the final
# database are swapped for their SLVT twins until 40% of the cells are SLVT

set flow_dir [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build"}]/flow
read_db $flow_dir/final.odb

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set wanted [expr {int(ceil(0.40 * [llength $cells])) - $slvt}]
set swapped 0
foreach inst $cells {
    if {$swapped >= $wanted} break
    if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
if {$swapped < $wanted} {
    error "only $swapped of $wanted cells have an SLVT twin"
}
puts "swapped $swapped of [llength $cells] cells to SLVT"

write_db $flow_dir/final_broken.odb
file rename -force $flow_dir/final_broken.odb $flow_dir/final.odb
