source $::env(ECO1_SCRIPTS)/eco1_common.tcl
set start [clock seconds]

set ::clock_tree_built 1
open_stage final
define_process_corner -ext_model_index 0 X
foreach corner [dict keys $eco_corners] {
    read_spef -corner $corner $build_dir/final.spef
}
file delete $eco_report
slack_summary base
global_route -start_incremental

# start state
set signatures [net_signatures]
set start_cells [dict create]
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] 1
}

# registers of the base by their RTL names
set registers [dict create]
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*?)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set registers $register $inst
    }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "register $name is not in the base"
    }
    return [dict get $registers $name]
}
proc register_pin {name pin} {
    return [[[register $name] findITerm $pin] getNet]
}

# patch
# The patch netlist is eco/eco1_patch.v as synthesised. Its inputs join the
# base's register outputs and the present D nets of the two loaded
# registers, and its outputs take over those D pins.
source $::env(ECO1_PATCH_CELLS)

set base_inputs [dict create]
dict set base_inputs core_reset [list [register_pin core_ready QN]]
dict set base_inputs frame_ended_n [list [register_pin u_key_output.frame_ended QN]]
dict set base_inputs read_state_n [list [register_pin u_axil_regs.state\[2\] QN]]
foreach input {failed_slices_n word_n rdata_next} register {u_frame_control.failed_slices u_axil_regs.word u_axil_regs.s_axil_rdata} \
    pin {QN QN D} count {4 10 32} {
    set nets {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend nets [register_pin $register\[$bit\] $pin]
    }
    dict set base_inputs $input $nets
}
set loaded_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend loaded_pins [[register u_axil_regs.s_axil_rdata\[$bit\]] findITerm D]
}
set base_outputs [dict create rdata_d $loaded_pins]

set bit_nets [dict create]
set clock_bit ""
foreach port $patch_ports {
    lassign $port name direction bits
    if {$name eq "core_clk"} {
        set clock_bit [lindex $bits 0]
        continue
    }
    if {$direction eq "input"} {
        foreach bit $bits net [dict get $base_inputs $name] {
            dict set bit_nets $bit $net
        }
    } else {
        set index 0
        foreach bit $bits iterm [dict get $base_outputs $name] {
            set net [odb::dbNet_create [block] eco1_${name}_$index]
            $iterm disconnect
            $iterm connect $net
            dict set bit_nets $bit $net
            incr index
        }
    }
}

# The flops take the names that synthesis of the patched RTL gives them, and
# the scan flop of the base in place of DFFHQN.
set scan_flop SDFHx1_ASAP7_75t_L
set new_cells {}
set new_flops {}
set cell_index 0
foreach cell $patch_cells {
    lassign $cell name type pins
    if {[regexp {^slice_failed_count\[(\d+)\]} $name -> bit]} {
        set master [[ord::get_db] findMaster $scan_flop]
        set inst_name "u_key_output.slice_failed_count\\\[$bit\\\]\$_SDFFE_PN0P_"
    } else {
        set master [[ord::get_db] findMaster $type]
        set inst_name eco1_cell_$cell_index
        incr cell_index
    }
    if {$master eq "NULL"} {
        error "patch cell $type has no master"
    }
    set inst [odb::dbInst_create [block] $master $inst_name]
    lappend new_cells $inst
    foreach {pin bit} $pins {
        if {$bit eq $clock_bit} continue
        if {![dict exists $bit_nets $bit]} {
            dict set bit_nets $bit [odb::dbNet_create [block] eco1_net_$bit]
        }
        [$inst findITerm $pin] connect [dict get $bit_nets $bit]
    }
    if {[$master getName] eq $scan_flop} {
        lappend new_flops $inst
    }
}
report_line "patch_cells [llength $new_cells] patch_flops [llength $new_flops]"

# cones copied from the patched RTL
# The response register's next state depends on the slave's state bits in
# states that the one-hot machine never reaches, and there the base's
# function and an override of it differ from the patched RTL's. Its whole
# fan-in cone is therefore copied from the synthesized patched RTL, and
# the base's cone, left without load, is taken out.
source $::env(ECO1_CONE_CELLS)
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "cone leaf $name is not a port of the base"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}
proc unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {![llength [$net getBTerms]]}]
}
set swept {}
set cone_index 0
foreach cone $cone_cells {
    lassign $cone register output leaves cone_list
    set cone_nets [dict create]
    foreach leaf $leaves {
        lassign $leaf bit source
        lassign $source kind name pin
        if {$kind eq "register"} {
            set net [register_pin $name $pin]
        } else {
            set net [port_net $name]
        }
        if {$net eq "NULL"} {
            error "cone leaf $source has no net in the base"
        }
        dict set cone_nets $bit $net
    }
    foreach cell $cone_list {
        lassign $cell type pins
        set master [[ord::get_db] findMaster $type]
        if {$master eq "NULL"} {
            error "cone cell $type has no master"
        }
        set inst [odb::dbInst_create [block] $master eco1_cone_$cone_index]
        incr cone_index
        lappend new_cells $inst
        foreach {pin bit} $pins {
            if {![dict exists $cone_nets $bit]} {
                dict set cone_nets $bit [odb::dbNet_create [block] eco1_cone_net_[dict size $cone_nets]]
            }
            [$inst findITerm $pin] connect [dict get $cone_nets $bit]
        }
    }
    set data_pin [[register $register] findITerm D]
    set old_net [$data_pin getNet]
    $data_pin disconnect
    $data_pin connect [dict get $cone_nets $output]

    # sweep of the base's cone
    set todo [list [$old_net getName]]
    while {[llength $todo]} {
        set net [[block] findNet [lindex $todo 0]]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || ![unloaded $net]} continue
        set driver [net_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set dead 1
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL"} continue
            if {[$iterm isOutputSignal] && ![unloaded $pin_net]} {
                set dead 0
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$pin_net getName]
            }
        }
        if {!$dead} continue
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend todo {*}$inputs
    }
}
report_line "cone_cells $cone_index swept [llength $swept]"
set out [open $eco_dir/reports/swept.txt w]
puts $out [join [lsort $swept] \n]
close $out

# placement targets
# Each new cell starts at the mean of the pins that it connects to, placed
# cells first, and the mean is taken again over its new neighbours until
# the cells settle.
proc pin_neighbours {inst} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend neighbours [$other getInst]
            }
        }
    }
    return $neighbours
}
set targets [dict create]
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [pin_neighbours $inst] {
        if {[$other getPlacementStatus] ne "NONE"} {
            lassign [inst_center $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach other [pin_neighbours $inst] {
            if {[dict exists $targets $other]} {
                lassign [dict get $targets $other] x y
            } elseif {[$other getPlacementStatus] ne "NONE"} {
                lassign [inst_center $other] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $targets $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}
place_in_fill $new_cells patch

# electrical repair of the new nets
# The patch is mapped without wires, so its nets are repaired on placement
# estimates. Every start cell and net is marked dont_touch meanwhile, so
# that the resizer sizes and buffers only the new cells and nets.
foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[block] getNets] {
    if {[dict exists $signatures [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
foreach inst [[block] getInsts] {
    $inst setDoNotTouch 0
}
foreach net [[block] getNets] {
    $net setDoNotTouch 0
}
set new_cells {}
set new_flops {}
foreach inst [[block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match DECAP* [[$inst getMaster] getName]]
        && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend new_cells $inst
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend new_flops $inst
        }
    }
}
report_line "repaired_cells [llength $new_cells] flops [llength $new_flops]"
tee -file $eco_dir/reports/eco1_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -violators}
place_in_fill $new_cells repair

# scan chains of the base
set chains [dict create]
set listing [open $build_dir/scan_chains_cts.txt]
while {[gets $listing line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) } $line -> number clock]} {
        dict set chains $number {}
        set chain_clock($number) $clock
    } elseif {[regexp {^\d+ (\S+) inverted} $line -> name]} {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            error "scan listing names $name, which is not in the base"
        }
        dict lappend chains $number $inst
    }
}
close $listing

# clock
# Each new flop joins the nearest leaf of the core clock's register tree
# whose drivers up to the clock port are buffers and inverters only, so
# that no clock gate stands in front of it. A leaf takes at most
# $leaf_room new sinks, to keep its slew and the arrival at its other
# sinks close to the base's.
set leaf_room 4
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        set net $input
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

# A leaf that clocks a chain end or a port register is left alone, because
# both are held to a bound on their clock arrival.
set held_flops [dict create]
dict for {number chain} $chains {
    dict set held_flops [lindex $chain 0] 1
    dict set held_flops [lindex $chain end] 1
}
proc port_register {inst} {
    foreach pin {D QN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            set buffer [$other getInst]
            if {$buffer eq $inst || ![string match BUF* [[$buffer getMaster] getName]]} continue
            foreach buffer_pin [$buffer getITerms] {
                set buffer_net [$buffer_pin getNet]
                if {$buffer_net ne "NULL" && [llength [$buffer_net getBTerms]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set leaves [dict create]
set leaves_held 0
foreach net [[block] getNets] {
    if {![string match clknet_leaf_*_core_clk_regs [$net getName]] || ![ungated $net]} continue
    set held 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([dict exists $held_flops [$iterm getInst]] || [port_register [$iterm getInst]])} {
            set held 1
            break
        }
    }
    if {$held} {
        incr leaves_held
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    dict set leaves $net [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0]
}
report_line "ungated_core_leaves [dict size $leaves] left_for_chain_ends_and_ports $leaves_held"
set clock_joins {}
foreach flop $new_flops {
    lassign [inst_center $flop] x y
    set best ""
    set best_distance 1e18
    dict for {net entry} $leaves {
        lassign $entry leaf_x leaf_y used
        if {$used >= $leaf_room} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no core clock leaf has room for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
    lappend clock_joins "[$flop getName] [$best getName] [format %.1f [microns $best_distance]]"
}
set out [open $eco_dir/reports/clock_joins.txt w]
puts $out [join $clock_joins \n]
close $out

# scan
# The new flops are shared out over the core clock's chains so that those
# chains stay balanced to within one flop. Each chain takes its share as
# one run, cut in at the hop of the chain nearest the run's flops, so that
# both ends of every chain stay where they are.
set core_chains {}
set total [llength $new_flops]
foreach number [dict keys $chains] {
    if {$chain_clock($number) eq "core_clk"} {
        lappend core_chains $number
        incr total [llength [dict get $chains $number]]
    }
}
set shortest [expr {$total / [llength $core_chains]}]
set longer [expr {$total % [llength $core_chains]}]
set quota [dict create]
foreach number [lsort -command {apply {{a b} {
    global chains
    expr {[llength [dict get $chains $b]] - [llength [dict get $chains $a]]}
}}} $core_chains] {
    set length [expr {$longer > 0 ? $shortest + 1 : $shortest}]
    incr longer -1
    dict set quota $number [expr {$length - [llength [dict get $chains $number]]}]
}
report_line "scan_quota $quota"

proc hop_middle {launch capture} {
    lassign [inst_center $launch] ax ay
    lassign [inst_center $capture] bx by
    return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}
set pairs {}
foreach number $core_chains {
    set chain [dict get $chains $number]
    set middles {}
    foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
        lappend middles [hop_middle $launch $capture]
    }
    set hop_middles($number) $middles
    foreach flop $new_flops {
        lassign [inst_center $flop] x y
        set nearest 1e18
        foreach middle $middles {
            lassign $middle hx hy
            set nearest [expr {min($nearest, abs($hx - $x) + abs($hy - $y))}]
        }
        lappend pairs [list $nearest $number $flop]
    }
}
set assigned [dict create]
set runs [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance number flop
    if {[dict exists $assigned $flop] || [dict get $quota $number] <= 0} continue
    dict set assigned $flop $number
    dict lappend runs $number $flop
    dict incr quota $number -1
}

set shift_wire 0.0
dict for {number run} $runs {
    set chain [dict get $chains $number]
    set cx 0.0
    set cy 0.0
    foreach flop $run {
        lassign [inst_center $flop] x y
        set cx [expr {$cx + $x / [llength $run]}]
        set cy [expr {$cy + $y / [llength $run]}]
    }
    set hop 0
    set best_distance 1e18
    set index 0
    foreach middle $hop_middles($number) {
        lassign $middle hx hy
        set distance [expr {abs($hx - $cx) + abs($hy - $cy)}]
        if {$distance < $best_distance} {
            set hop $index
            set best_distance $distance
        }
        incr index
    }
    set launch [lindex $chain $hop]
    set capture [lindex $chain [expr {$hop + 1}]]

    # nearest-neighbour order from the launching flop
    set ordered {}
    set previous $launch
    while {[llength $run]} {
        lassign [inst_center $previous] px py
        set best 0
        set best_distance 1e18
        set index 0
        foreach flop $run {
            lassign [inst_center $flop] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set previous [lindex $run $best]
        set shift_wire [expr {$shift_wire + [microns $best_distance]}]
        lappend ordered $previous
        set run [lreplace $run $best $best]
    }
    lassign [inst_center $previous] px py
    lassign [inst_center $capture] x y
    set shift_wire [expr {$shift_wire + [microns [expr {abs($x - $px) + abs($y - $py)}]]}]

    set scan_input [$capture findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    set enable [[$launch findITerm SE] getNet]
    foreach flop $ordered {
        [$flop findITerm SI] connect $net
        [$flop findITerm SE] connect $enable
        set net [[$flop findITerm QN] getNet]
    }
    $scan_input connect $net
    dict set chains $number [concat [lrange $chain 0 $hop] $ordered [lrange $chain [expr {$hop + 1}] end]]
    report_line "scan_run chain $number after [$launch getName] flops [llength $ordered]"
}
report_line "scan_run_wire_um [format %.1f $shift_wire]"

set listing [open $eco_dir/scan_chains.txt w]
puts $listing "# generated by eco/eco1.tcl from the base's listing and the new flops"
puts $listing "# SDFH has only QN, so the state of flop k is the bit shifted into it inverted k times (column inverted),"
puts $listing "# and a chain of odd length inverts from scan_in to scan_out."
foreach number [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $number]
    puts $listing ""
    puts $listing "chain $number clock $chain_clock($number) in scan_in\[$number\] out scan_out\[$number\] length [llength $chain] output_inverted [expr {[llength $chain] % 2}]"
    set index 0
    foreach flop $chain {
        puts $listing "$index [$flop getName] inverted [expr {$index % 2}]"
        incr index
    }
}
close $listing

# routing of the changed nets
# A net whose pins, masters or places changed loses its wires and gets new
# guides. Every other net keeps its wires.
set rerouted [changed_nets $signatures]
destroy_wires $rerouted
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco1_overflow.rpt
set out [open $eco_dir/reports/nets_changed.txt w]
puts $out [join [lsort $rerouted] \n]
close $out

set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
    }
}
report_line "cells_added $added nets_changed [llength $rerouted]"
check_placement
global_connect
write_db $eco_dir/eco1_placed.odb
report_line "place_seconds [expr {[clock seconds] - $start}]"
