source $::env(FLOW_SCRIPTS)/common.tcl

# the constraints that open_stage reads propagate the built tree
set ::clock_tree_built 1
open_stage cts

# Signals use M2 to M7 and the clock M4 to M7, both set when the stage
# opens. M1 is left to the cells' own pins.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Congestion is allowed here so that the reports are written, and the stage
# fails below on any overflow that remains.
pin_access
tee -file $report_dir/global_route_congestion.rpt -quiet [list global_route -verbose -allow_congestion \
    -congestion_report_file $report_dir/global_route_overflow.rpt]

estimate_parasitics -global_routing
write_report global_route_before_repair

# repair with global-route parasitics
# Slew and capacitance first, then setup at the slow corner and hold at
# both, with scan_en free for the shift paths. The changed nets are routed
# again after each round. The slew and setup margins cover what detailed
# routing added in the first two routed runs: slews 5% over the limit on
# high-fanout nets and setup 12 ps worse at SS. The hold margin covers
# the loss from global-route parasitics to the routed extraction for all
# but 1% of endpoints.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_repair_design_overflow.rpt
estimate_parasitics -global_routing

set hold_margin $::env(GRT_HOLD_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin 15
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_repair_timing_overflow.rpt
estimate_parasitics -global_routing
check_placement

write_guides $build_dir/route.guide
save_stage global_route
write_report global_route

# both corners, setup and hold
set out [open $report_dir/global_route.rpt a]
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
tee -file $report_dir/global_route.rpt -append -quiet {report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format end}
tee -file $report_dir/global_route.rpt -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew capacitance fanout}}
if {[catch {tee -file $report_dir/global_route_clock.rpt -quiet [list source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl]} message]} {
    puts "clock report failed: $message"
}

# overflow
set overflow ""
foreach line [split [exec cat $report_dir/global_route_congestion.rpt] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "no congestion table in $report_dir/global_route_congestion.rpt"
}
set out [open $report_dir/global_route.rpt a]
puts $out "overflow $overflow"
close $out
if {$overflow > 0} {
    error "global routing left $overflow overflow"
}
