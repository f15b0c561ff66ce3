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

# SRAM taps
# An SRAM clock must not come from behind a clock gate, so it can join the
# tree at the input of any buffer reached from core_clk without passing
# one. The arrival at that input, rather than at its driver, is taken as
# the tap's arrival, because a trunk net's far end arrives much later than
# its driver.
set taps {}
set queue [list [[block] findNet core_clk]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend taps $iterm
        lappend queue [[$inst findITerm Y] getNet]
    }
}

proc tap_arrivals {} {
    global taps
    set arrivals [dict create]
    foreach tap $taps {
        dict set arrivals $tap [clock_arrival [pin_name $tap] slow]
    }
    return $arrivals
}

proc tap_distance {tap x y} {
    lassign [[$tap getInst] getLocation] tap_x tap_y
    return [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
}

# Picks the tap that brings an SRAM pin nearest its target. The delay from
# a tap to the pin is taken as a fixed part for each SRAM, the buffer, and
# 0.3 ps for every um of new wire; taps within 80 um are preferred.
set wire_delay_per_um 0.3
proc nearest_tap {arrivals target fixed_delay x y} {
    global wire_delay_per_um
    foreach radius {80 400} {
        set best ""
        set best_cost 1e9
        dict for {tap arrival} $arrivals {
            set distance [tap_distance $tap $x $y]
            if {$distance > $radius} continue
            set cost [expr {abs($arrival + $fixed_delay + $wire_delay_per_um * $distance - $target) + 0.02 * $distance}]
            if {$cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best ne "" && $best_cost < 10.0} break
    }
    return $best
}

# SRAM clock pins
# Each pin gets a branch of its own, a small buffer beside the tap and a
# larger one beside the pin, joined to the register tree at the tap that
# makes the pin lead the register mean by 60 ps at the slow corner. The
# SRAMs' 50 ps input hold is then met without delay chains on their inputs.
# The small buffer keeps the branch's long wire off the tree, so that the
# joins do not move the tree's own arrivals. Each pass measures the fixed
# part of every SRAM's delay again, and each SRAM ends on the best tap found.
set sram_lead 60.0
set sram_target [expr {[mean_clock_arrival core_clk slow] - $sram_lead}]
set arrivals [tap_arrivals]
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    dict set fixed_delays $sram 20.0
    set tap [nearest_tap $arrivals $sram_target 20.0 $x $y]
    set name [string map {. _} [$sram getName]]
    [odb::dbNet_create [block] ${name}_clock] setSigType CLOCK
    [odb::dbNet_create [block] ${name}_clock_branch] setSigType CLOCK
    make_instance ${name}_clock_buffer BUFx8_ASAP7_75t_L
    make_instance ${name}_clock_tap BUFx4_ASAP7_75t_L
    set buffer [[block] findInst ${name}_clock_buffer]
    set offset [dbu [expr {$macro_halo + 0.5}]]
    $buffer setLocation [expr {[$sram getOrient] eq "MY" ? $x + $offset : $x - $offset}] $y
    $buffer setPlacementStatus PLACED
    set tap_buffer [[block] findInst ${name}_clock_tap]
    $tap_buffer setLocation {*}[[$tap getInst] getLocation]
    $tap_buffer setPlacementStatus PLACED
    connect_pin [[$tap getNet] getName] ${name}_clock_tap/A
    connect_pin ${name}_clock_branch ${name}_clock_tap/Y
    connect_pin ${name}_clock_branch ${name}_clock_buffer/A
    connect_pin ${name}_clock ${name}_clock_buffer/Y
    connect_pin ${name}_clock [pin_name $clock_pin]
    dict set sram_taps $sram $tap
    dict set best_taps $sram [list $tap 1e9]
}
estimate_parasitics -placement

proc move_join {sram tap} {
    global sram_taps
    set name [string map {. _} [$sram getName]]
    set tap_buffer [[block] findInst ${name}_clock_tap]
    set input ${name}_clock_tap/A
    disconnect_pin [[[$tap_buffer findITerm A] getNet] getName] $input
    connect_pin [[$tap getNet] getName] $input
    $tap_buffer setLocation {*}[[$tap getInst] getLocation]
    dict set sram_taps $sram $tap
}

foreach pass {1 2 3 4 5 6} {
    set worst 0.0
    set late {}
    foreach sram $srams {
        set tap [dict get $sram_taps $sram]
        lassign [[$sram findITerm clk] getAvgXY] found x y
        set distance [tap_distance $tap $x $y]
        set arrival [clock_arrival [pin_name [$sram findITerm clk]] slow]
        set error [expr {$arrival - $sram_target}]
        puts [format "%s clock pin %.1f ps from its target after %d moves, tap %.1f um away" \
            [$sram getName] $error [expr {$pass - 1}] $distance]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) < [lindex [dict get $best_taps $sram] 1]} {
            dict set best_taps $sram [list $tap [expr {abs($error)}]]
        }
        dict set fixed_delays $sram [expr {$arrival - [clock_arrival [pin_name $tap] slow] - $wire_delay_per_um * $distance}]
        dict set errors $sram $error
    }
    if {$worst < 5.0 || $pass == 6} break
    set arrivals [tap_arrivals]
    foreach sram $srams {
        if {abs([dict get $errors $sram]) < 5.0} continue
        lassign [[$sram findITerm clk] getAvgXY] found x y
        move_join $sram [nearest_tap $arrivals $sram_target [dict get $fixed_delays $sram] $x $y]
    }
    estimate_parasitics -placement
}

# each SRAM back on its best tap
foreach sram $srams {
    set tap [lindex [dict get $best_taps $sram] 0]
    if {$tap ne [dict get $sram_taps $sram]} {
        move_join $sram $tap
    }
}
estimate_parasitics -placement
foreach sram $srams {
    puts [format "%s clock pin %.1f ps from its target on its best tap" [$sram getName] \
        [expr {[clock_arrival [pin_name [$sram findITerm clk]] slow] - $sram_target}]]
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

# port registers ahead of the clock mean
# A port register that the tree clocks more than 22 ps ahead of its clock's
# mean arrival at the slow corner gets a delay buffer on its clock pin, to
# keep it within the 30 ps of the port budgets once routed.
namespace eval clock_report {variable define_only 1}
source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl
unset ::clock_report::define_only
set figures [clock_report::measure]
set delayed 0
foreach clock {core_clk axil_clk} {
    foreach item [dict get $figures "$clock slow" ports] {
        lassign $item offset pin_name
        if {$offset >= -22.0} break
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_clock_delay_$delayed \
            -location [list [microns $x] [microns $y]]
        puts [format "%s %.1f ps ahead of the mean, delayed" $pin_name [expr {-$offset}]]
        incr delayed
    }
}
detailed_placement

# scan order
# With SCAN_ORDER=clock each chain is ordered by clock leaf, so that shift
# neighbours share a leaf and need no hold buffer.
if {$::env(SCAN_ORDER) eq "clock"} {
    source $::env(FLOW_SCRIPTS)/scan_order.tcl
} else {
    file copy -force $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SCRIPTS)/../constraints/carnedd_rec_func.sdc
estimate_parasitics -placement
if {[catch {tee -file $report_dir/cts_tree_clock.rpt -quiet [list source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl]} message]} {
    puts "clock report failed: $message"
}
tee -file $report_dir/cts_tree_clock.rpt -append -quiet {report_checks -path_delay min_max -scenes {slow fast} -format end}

# repair
# Both corners are loaded, so setup is repaired at the slow one and hold at
# both. The hold margin covers the loss from placement estimates to the
# routed extraction for all but 1% of endpoints.
set hold_margin $::env(CTS_HOLD_MARGIN)
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Shift paths (each flop's output to the next one's scan input) are timed
# only while scan_en is free, and their hold is repaired here.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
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
if {[catch {tee -file $report_dir/cts_clock.rpt -quiet [list source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl]} message]} {
    puts "clock report failed: $message"
}
