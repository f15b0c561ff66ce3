source $::env(FLOW_SCRIPTS)/common.tcl

set ::clock_tree_built 1
open_stage detail_route

# parasitics from the routed wires
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_before.spef
}
write_report eco_before

# net signatures
# A net whose pins change or move loses its wires, so that the router
# connects it again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

set changed 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/eco_overflow.rpt

# fill and routing
filler_placement $fill_cells
check_placement
global_connect
set_thread_count 12
detailed_route -output_drc $report_dir/eco_route_drc.rpt -output_maze $build_dir/eco_route_maze.log \
    -save_guide_updates \
    -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage eco
