# deliberate test bug for the hold buffer targets: 250 scan inputs of the
# final database each get a chain of two buffers, named as the ECO stage
# names its hold buffers, so 500 more hold buffers serve scan inputs. The
# nets that this changes are not in final.spef, so the check's hold
# readings fail as well, and its classification still runs to the targets.

set flow_dir [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build"}]/flow
read_db $flow_dir/final.odb

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set number 0
foreach inst [$block getInsts] {
    if {[regexp {^eco_hold_(\d+)$} [$inst getName] -> index] && $index >= $number} {
        set number [expr {$index + 1}]
    }
}

# flops whose scan input comes from another cell, not from a port
set flops 0
foreach inst [$block getInsts] {
    if {$flops == 250} break
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    foreach stage {1 2} {
        set name eco_hold_$number
        incr number
        set chain [odb::dbInst_create $block $buffer $name]
        $chain setLocation $x $y
        $chain setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        [$chain findITerm A] connect $net
        $scan_input disconnect
        [$chain findITerm Y] connect $output
        $scan_input connect $output
        set net $output
    }
    incr flops
}
if {$flops < 250} {
    error "only $flops scan inputs found"
}
puts "$flops scan inputs behind two buffers each, up to eco_hold_[expr {$number - 1}]"

write_db $flow_dir/final_broken.odb
file rename -force $flow_dir/final_broken.odb $flow_dir/final.odb
