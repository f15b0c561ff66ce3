source $::env(ECO2_SCRIPTS)/eco2_common.tcl

set ::clock_tree_built 1
open_eco eco2_routed
global_connect

# views
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [is_fill [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $eco_dir/final.v

# extraction and timing, for the stage's report only
define_process_corner -ext_model_index 0 X
extract $eco_dir/final.spef
slack_summary final
tee -file $eco_dir/reports/final_hold.rpt -quiet {report_checks -path_delay min -scenes {slow fast typ} -group_path_count 5 -format end}
tee -file $eco_dir/reports/final_setup.rpt -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
