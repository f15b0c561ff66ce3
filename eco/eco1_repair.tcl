source $::env(ECO1_SCRIPTS)/eco1_common.tcl
set start [clock seconds]

set ::clock_tree_built 1
open_eco eco1_routed
foreach corner [dict keys $eco_corners] {
    read_spef -corner $corner $eco_dir/eco1_routed.spef
}
slack_summary routed
global_route -start_incremental
set signatures [net_signatures]

# The margin applies to every pin that a changed net loads. The base's
# other endpoints keep the slack that its own ECO stage left them.
set listing [open $eco_dir/reports/nets_changed.txt]
set endpoints [net_loads [split [string trim [read $listing]] \n]]
close $listing
set buffers [repair_hold $endpoints $::env(ECO_HOLD_MARGIN) routed]

# Routing beside the changed nets can take a little hold from the base's
# other endpoints too, so any endpoint left under the 6 ps that flat chip
# timing needs is repaired as well.
set flat_chip_hold 6
lappend buffers {*}[repair_hold [dict create * 1] $flat_chip_hold routed_floor]

# port paths
# The constraints time the ports against the register nearest the clock's
# mean over every loaded corner, and sign-off against the one at each
# corner's own mean. The new clock pins move the mean, and with it the
# register that sign-off takes, so a path from an input port is judged
# with the later of the two references taken off its slack, as in the
# base's ECO stage. Its margin is the flat chip's 6 ps and the 3.1 ps that
# routing again took at most in the base (section Hold margins), rounded up.
proc port_offsets {} {
    global eco_corners
    set offsets [dict create]
    foreach corner [dict keys $eco_corners] {
        dict set offsets $corner 0.0
    }
    foreach key [array names ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        lassign [::clock_arrival::measure $clock] name pins means
        set pin $::clock_arrival::chosen($key)
        set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
        dict for {corner mean} $means {
            set offset [expr {([dict get $arrivals $corner] - $mean) * 1e12}]
            if {$offset > [dict get $offsets $corner]} {
                dict set offsets $corner $offset
            }
        }
    }
    return $offsets
}

proc port_hold_misses {margin offsets} {
    global eco_corners
    set worst [dict create]
    foreach scan_en_state {held free} {
        if {$scan_en_state eq "free"} {
            unset_case_analysis [get_ports scan_en]
        }
        foreach corner [dict keys $eco_corners] {
            set shift [dict get $offsets $corner]
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -from [all_inputs] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin + $shift}]] {
                set pin [$path_end pin]
                if {[$pin is_top_level_port]} continue
                set slack [expr {[$path_end slack] * 1e12 - $shift}]
                if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                    dict set worst $pin $slack
                }
            }
        }
        if {$scan_en_state eq "free"} {
            set_case_analysis 0 [get_ports scan_en]
        }
    }
    return $worst
}

set port_offset [port_offsets]
dict for {corner offset} $port_offset {
    report_line "port_reference_offset $corner [format %.1f $offset]"
}
set port_margin 10
set hold_number 0
foreach inst [[block] getInsts] {
    if {[regexp {^eco_hold_(\d+)$} [$inst getName] -> number]} {
        set hold_number [expr {max($hold_number, $number)}]
    }
}
set port_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    set misses [port_hold_misses $port_margin $port_offset]
    report_line "port_hold_round $round endpoints [dict size $misses]"
    if {![dict size $misses]} break
    dict for {pin slack} $misses {
        if {[setup_slack $pin] < 40} {
            report_line "port_hold_left [get_full_name $pin] [format %.1f $slack]"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr hold_number
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name eco_hold_$hold_number -net_name eco_hold_net_$hold_number
        lappend buffers [[net_driver [$iterm getNet]] getInst]
        incr port_buffers
    }
}
report_line "port_hold_buffers $port_buffers"

if {[llength $buffers]} {
    place_in_fill $buffers routed_hold
    set rerouted [changed_nets $signatures]
    destroy_wires $rerouted
    report_line "routed_hold_nets_changed [llength $rerouted]"
    set out [open $eco_dir/reports/nets_changed.txt a]
    puts $out [join [lsort $rerouted] \n]
    close $out
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco1_repair_overflow.rpt
check_placement
global_connect
write_db $eco_dir/eco1_repaired.odb
set out [open $eco_dir/hold_buffers.txt w]
puts $out [llength $buffers]
close $out
report_line "repair_seconds [expr {[clock seconds] - $start}]"
