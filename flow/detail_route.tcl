source $::env(FLOW_SCRIPTS)/common.tcl

set ::clock_tree_built 1
open_stage global_route
if {![grt::have_routes]} {
    error "the global route database holds no routes"
}

# fill
filler_placement $fill_cells
check_placement
global_connect

# routing
# The router runs on 12 threads whatever NUM_CORES says, so that its result
# repeats from one run to the next.
set_thread_count 12
detailed_route -output_drc $report_dir/detail_route_drc.rpt -output_maze $build_dir/detail_route_maze.log \
    -save_guide_updates \
    -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage detail_route
