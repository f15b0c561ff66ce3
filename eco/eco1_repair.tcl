source $::env(ECO1_SCRIPTS)/eco1_common.tcl
set start [clock seconds]

set ::clock_tree_built 1
open_eco eco1_routed
define_process_corner -ext_model_index 0 X
extract $eco_dir/eco1_routed.spef
slack_summary routed
global_route -start_incremental
set signatures [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}

# endpoints of the change
# The margin applies to the D, SI and SE pins of the new flops and to every
# pin that a changed net loads. The base's other endpoints keep the slack
# that its own ECO stage left them.
set listing [open $eco_dir/reports/nets_changed.txt]
set changed_nets [split [string trim [read $listing]] \n]
close $listing
set endpoints [dict create]
foreach name $changed_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set endpoints [$iterm getInst]/[[$iterm getMTerm] getName] 1
        }
    }
}

# hold endpoints of the change under the margin, in func and with scan_en
# free, at every corner
proc hold_misses {margin} {
    global eco_corners endpoints
    set worst [dict create]
    foreach scan_en_state {held free} {
        if {$scan_en_state eq "free"} {
            unset_case_analysis [get_ports scan_en]
        }
        foreach corner [dict keys $eco_corners] {
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
                set pin [$path_end pin]
                if {[$pin is_top_level_port]} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {![dict exists $endpoints [$iterm getInst]/[[$iterm getMTerm] getName]]} continue
                set slack [expr {[$path_end slack] * 1e12}]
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

proc setup_slack {pin} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
    if {![llength $path_ends]} {
        return 1e6
    }
    return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

# hold repair
# As in the base's ECO stage, a delay buffer goes beside each endpoint under
# the margin, one a round, so that the net from the driver keeps its route.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_buffer BUFx2_ASAP7_75t_L
set buffers {}
set hold_left {}

# The buffers continue the numbering of the base's ECO stage, so that the
# hold buffer count takes them as repair at the ECO margin.
set hold_number 0
foreach inst [[block] getInsts] {
    if {[regexp {^eco_hold_(\d+)$} [$inst getName] -> number]} {
        set hold_number [expr {max($hold_number, $number)}]
    }
}
for {set round 1} {$round <= 4} {incr round} {
    set misses [hold_misses $hold_margin]
    report_line "hold_round $round endpoints [dict size $misses]"
    if {![dict size $misses]} break
    dict for {pin slack} $misses {
        if {[setup_slack $pin] < 40} {
            lappend hold_left "[get_full_name $pin] [format %.1f $slack]"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr hold_number
        set name eco_hold_$hold_number
        insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name $name -net_name eco_hold_net_$hold_number
        lappend buffers [[block] findInst $name]
        dict set endpoints [[block] findInst $name]/A 1
    }
}
report_line "hold_buffers [llength $buffers]"
foreach item [lsort -unique $hold_left] {
    report_line "hold_left $item"
}

if {[llength $buffers]} {
    place_in_fill $buffers hold
    set rerouted {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    report_line "hold_nets_changed [llength $rerouted]"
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
