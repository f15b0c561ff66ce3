source $::env(FLOW_SCRIPTS)/common.tcl
open_stage place

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the nine SRAMs on a macro tree of their own.
# They are joined to the register tree once it is built.
set srams {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    [$inst findITerm clk] disconnect
}

# tree
# The tree builder finds no physical master for its dummy loads in this
# database (CTS-0118), so it is run without them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# rising-edge clock arrival in ps at a pin, midway between early and late
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrives at $pin"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register clock pins and clock gates reached from a net through buffers
proc clock_loads {net} {
    set registers {}
    set gates {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {![[$inst getMaster] isBlock]} {
                lappend registers [pin_name $iterm]
            }
        }
    }
    return [list $registers $gates]
}

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# clock gates balanced to the free registers
# The tree builder puts the clock gates on a short tree of their own, which
# can leave the registers behind a gate ahead of the ungated ones that hold
# most port registers. A buffer ahead of the gate closes a gap of 9 ps or
# more, half a BUFx2 delay at the slow corner.
lassign [clock_loads [[block] findNet core_clk]] free_registers gates
set free_mean [mean_arrival $free_registers slow]
foreach gate $gates {
    set gated_registers [lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0]
    lassign [$gate getLocation] gate_x gate_y
    set count 0
    while {$count < 4} {
        set gap [expr {$free_mean - [mean_arrival $gated_registers slow]}]
        puts [format "%s: gated registers %.1f ps ahead after %d buffers" [$gate getName] $gap $count]
        if {$gap < 9.0} break
        insert_buffer -load_pins [get_pins [pin_name [$gate findITerm CLK]]] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name "[$gate getName]_delay_$count" -location [list [microns $gate_x] [microns $gate_y]]
        incr count
        estimate_parasitics -placement
    }
}

# SRAM feeds
# An SRAM clock must not come from behind a clock gate, so its feed is a
# buffer reached from core_clk without passing one. Only trunk buffers,
# which drive no register, are taken, so that the added load moves no
# register's arrival by much.
set feeds {}
set queue [list [[block] findNet core_clk]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        lappend queue [$output getNet]
        set trunk 1
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
        if {$trunk} {
            lappend feeds $output
        }
    }
}

# Picks the feed whose arrival is nearest the one asked for, counting
# 0.2 ps for every um from the die centre.
set die [[block] getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc nearest_feed {arrival} {
    global feeds centre_x centre_y
    set best ""
    set best_cost 1e9
    foreach feed $feeds {
        lassign [$feed getAvgXY] found feed_x feed_y
        set distance [microns [expr {abs($feed_x - $centre_x) + abs($feed_y - $centre_y)}]]
        set cost [expr {abs([clock_arrival [pin_name $feed] slow] - $arrival) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $feed
            set best_cost $cost
        }
    }
    return $best
}

# SRAM branch
# The nine SRAM clock pins get a branch of their own, one buffer beside
# each pin and one at the join, hung from a single trunk buffer so that the
# pins lead the register mean by about 60 ps. The SRAMs' 50 ps input hold
# is then met without delay chains on their inputs, and the single join
# keeps the added load from moving the register arrivals apart. The
# branch's delay is guessed first, and the join is then moved by the error
# measured. A second clock_tree_synthesis on this net stops with CTS-0065.
set sram_lead 60.0
set sram_target [expr {[mean_clock_arrival core_clk slow] - $sram_lead}]
set branch_net [odb::dbNet_create [block] sram_clock]
$branch_net setSigType CLOCK
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set offset [dbu [expr {$macro_halo + 0.5}]]
    set x [expr {[$sram getOrient] eq "MY" ? $x + $offset : $x - $offset}]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "[$sram getName]_clock_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] "[$sram getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
}
set feed [nearest_feed [expr {$sram_target - 80.0}]]
set branch_root [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_clock_root]
$branch_root setLocation $centre_x $centre_y
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect [$feed getNet]
[$branch_root findITerm Y] connect $branch_net
estimate_parasitics -placement

foreach pass {1 2 3} {
    set sram_pins {}
    foreach sram $srams {
        lappend sram_pins [pin_name [$sram findITerm clk]]
    }
    set error [expr {[mean_arrival $sram_pins slow] - $sram_target}]
    puts [format "SRAM clock pins %.1f ps from their target after %d moves" $error [expr {$pass - 1}]]
    if {abs($error) < 5.0} break
    set feed [nearest_feed [expr {[clock_arrival [pin_name $feed] slow] - $error}]]
    set input [$branch_root findITerm A]
    $input disconnect
    $input connect [$feed getNet]
    estimate_parasitics -placement
}

# axil_clk balanced to core_clk
# The AXI tree is shallower than the core tree, so a chain of buffers at
# its root brings its mean arrival to the core mean for the 1 ns crossings.
set port_box [[[block] findBTerm axil_clk] getBBox]
set chain_x [microns [$port_box xMin]]
set chain_y [expr {[microns [[[block] getCoreArea] yMin]] + 1.0}]
set delay_count 0
while {$delay_count < 12} {
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
    puts [format "axil_clk is %.1f ps ahead of core_clk after %d delay buffers" $gap $delay_count]
    if {$gap < 10.0} break
    insert_buffer -net axil_clk -buffer_cell BUFx2_ASAP7_75t_L -buffer_name axil_clk_delay_$delay_count \
        -location [list $chain_x [expr {$chain_y + 0.27 * $delay_count}]]
    incr delay_count
    estimate_parasitics -placement
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SCRIPTS)/../constraints/carnedd_rec_func.sdc
estimate_parasitics -placement
tee -file $report_dir/cts_tree_clock.rpt -quiet [list source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl]
tee -file $report_dir/cts_tree_clock.rpt -append -quiet {report_checks -path_delay min_max -scenes {slow fast} -format end}

# repair
# Both corners are loaded, so setup is repaired at the slow one and hold at
# both.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# Shift paths (each flop's output to the next one's scan input) are timed
# only while scan_en is free, and their hold is repaired here.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement

save_stage cts
write_report cts 2

# both corners, setup and hold
set out [open $report_dir/cts.rpt a]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out "$corner setup_wns_ps [sta::format_time [sta::worst_slack_scene $scene max] 1] setup_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] hold_wns_ps [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
    puts $out "$corner scan_en_free hold_wns_ps [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]"
}
set_case_analysis 0 [get_ports scan_en]
close $out
tee -file $report_dir/cts.rpt -append -quiet {report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format end}
tee -file $report_dir/cts_clock.rpt -quiet [list source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl]
