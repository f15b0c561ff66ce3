source $::env(FLOW_SCRIPTS)/common.tcl

# Sign-off judges hold at the typical corner too, so this stage loads it
# beside the slow and fast corners.
set eco_corners {slow SS fast FF typ TT}
proc read_libraries {} {
    global library_dir vt_flavours sram_masters eco_corners
    define_corners {*}[dict keys $eco_corners]
    dict for {corner process} $eco_corners {
        foreach vt $vt_flavours {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $library_dir/$master.lib
        }
    }
}

proc extract {spef} {
    global extraction_rules eco_corners
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    foreach corner [dict keys $eco_corners] {
        read_spef -corner $corner $spef
    }
}

# worst setup and hold at each corner, in func and with scan_en free
proc slack_summary {label} {
    global eco_corners report_dir
    set out [open $report_dir/eco.rpt a]
    foreach corner [dict keys $eco_corners] {
        set scene [sta::find_scene $corner]
        set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
        set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
        unset_case_analysis [get_ports scan_en]
        set shift_hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
        set_case_analysis 0 [get_ports scan_en]
        puts $out "$label $corner setup_ps $setup hold_ps $hold scan_en_free_hold_ps $shift_hold"
    }
    close $out
}

set start [clock seconds]
set ::clock_tree_built 1
open_stage detail_route

# ECO_ROUTE=changed keeps the wires of the nets that the repair leaves
# alone, and ECO_ROUTE=all routes every net again. Extraction rewrites the
# wire of every routed net in its own order, which the router reads back
# with open connections (checkConnectivity break), so each wire is copied
# to the net's global wire first and put back before routing.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
if {$eco_route ni {all changed}} {
    error "ECO_ROUTE must be all or changed, not $eco_route"
}
if {$eco_route eq "changed"} {
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[$net getGlobalWire] ne "NULL"} {
            odb::dbWire_destroy [$net getGlobalWire]
        }
        [odb::dbWire_create $net 1] append $wire
    }
}

define_process_corner -ext_model_index 0 X
file delete $report_dir/eco.rpt
extract $build_dir/eco_before.spef
slack_summary before
tee -file $report_dir/eco_before.rpt -quiet {report_checks -path_delay min -scenes {slow fast typ} -group_path_count 5 -format end}

# state before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# port reference offsets
# The constraints time the ports against the register nearest the clock's
# mean arrival over every loaded corner, and that register is up to 13 ps
# off the mean at one corner. Sign-off loads one corner at a time and finds
# a register at that corner's own mean, so a path from an input port is
# judged here with the later of the two references taken off its slack.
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

# hold endpoints
# Each endpoint under the margin at any corner, in func or with scan_en
# free, with its worst slack in ps. Pins are kept as objects, because the
# names of macro bus pins do not survive a lookup.
proc hold_endpoints {margin} {
    global eco_corners port_offset
    set worst [dict create]
    foreach scan_en_state {held free} {
        if {$scan_en_state eq "free"} {
            unset_case_analysis [get_ports scan_en]
        }
        foreach corner [dict keys $eco_corners] {
            set offset [dict get $port_offset $corner]
            foreach from {all inputs} shift [list 0.0 $offset] {
                set options [list -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {$margin + $shift}]]
                if {$from eq "inputs"} {
                    lappend options -from [all_inputs]
                }
                # each search frees the path ends of the one before
                foreach path_end [find_timing_paths {*}$options] {
                    set pin [$path_end pin]
                    set slack [expr {[$path_end slack] * 1e12 - $shift}]
                    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                        dict set worst $pin $slack
                    }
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

set port_offset [port_offsets]
set out [open $report_dir/eco.rpt a]
dict for {corner offset} $port_offset {
    puts $out "port_reference_offset $corner [format %.1f $offset]"
}
close $out

# repair
# Setup is repaired by resizing and Vt swaps only, which keep every net and
# so its extracted parasitics. The margin covers the change from routing
# every net again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Hold is repaired by a delay buffer beside each endpoint under the margin,
# one a round, so that the net from the driver keeps its route. The
# resizer's own hold repair splits nets near their drivers and, without
# parasitics for the split nets, gave a miss of -15.7 ps elsewhere after
# two buffers. An endpoint whose setup slack at SS cannot take another
# buffer is left and reported. The margin is the 6 ps kept for flat chip
# timing plus the most that routing every net again took from an endpoint
# under 30 ps with the chains in clock order (3.0 ps at FF), and 1 ps more
# because that loss was measured on one run.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_buffer BUFx2_ASAP7_75t_L
set hold_count 0
set hold_left {}
for {set round 1} {$round <= 4} {incr round} {
    set endpoints [hold_endpoints $hold_margin]
    set out [open $report_dir/eco.rpt a]
    puts $out "hold_round $round endpoints [dict size $endpoints]"
    close $out
    if {![dict size $endpoints]} break
    dict for {pin slack} $endpoints {
        if {[$pin is_top_level_port] || [setup_slack $pin] < 40} {
            lappend hold_left "[get_full_name $pin] [format %.1f $slack]"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr hold_count
        insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    }
}
set out [open $report_dir/eco.rpt a]
puts $out "hold_buffers $hold_count"
foreach item [lsort -unique $hold_left] {
    puts $out "hold_left $item"
}
close $out

# Only the new and resized cells move, so the other cells' wires stay.
set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement

# A net whose pins changed or moved gets new guides and loses its wires.
# With ECO_ROUTE=all every other net loses its wires too and keeps its
# guides. With ECO_ROUTE=changed every other net gets its wires back as
# they were before extraction.
set rerouted 0
set kept 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {!([dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net])}]
    if {$changed} {
        incr rerouted
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set copy [$net getGlobalWire]
    if {$eco_route eq "changed" && $copy ne "NULL"} {
        if {!$changed} {
            [odb::dbWire_create $net 0] append $copy
            incr kept
        }
        odb::dbWire_destroy $copy
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_overflow.rpt

set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
set out [open $report_dir/eco.rpt a]
puts $out "cells_added $added nets_changed $rerouted"
if {$eco_route eq "changed"} {
    puts $out "wires_kept $kept"
}
close $out

filler_placement $fill_cells
check_placement
global_connect
write_db $build_dir/eco_placed.odb

# routing
set_thread_count 12
detailed_route -output_drc $report_dir/eco_route_drc.rpt -output_maze $build_dir/eco_route_maze.log \
    -save_guide_updates \
    -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
set_thread_count $::env(NUM_CORES)
save_stage eco

extract $build_dir/eco_after.spef
slack_summary after
tee -file $report_dir/eco_after.rpt -quiet {report_checks -path_delay min -scenes {slow fast typ} -group_path_count 5 -format end}
set out [open $report_dir/eco.rpt a]
puts $out "eco_seconds [expr {[clock seconds] - $start}]"
close $out
