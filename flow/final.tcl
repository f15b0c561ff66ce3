source $::env(FLOW_SCRIPTS)/common.tcl

set ::clock_tree_built 1
open_stage eco
global_connect

# views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/final.v

# extraction
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

write_report final
set out [open $report_dir/final.rpt a]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out "$corner setup_wns_ps [sta::format_time [sta::worst_slack_scene $scene max] 1] setup_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] hold_wns_ps [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}
close $out
tee -file $report_dir/final.rpt -append -quiet {report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format end}
if {[catch {tee -file $report_dir/final_clock.rpt -quiet [list source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl]} message]} {
    puts "clock report failed: $message"
}
