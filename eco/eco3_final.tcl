source $::env(ECO3_SCRIPTS)/eco3_common.tcl

set ::clock_tree_built 1
open_eco eco3_routed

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

# every new path, at the slow and fast corners
# every new path at SS (setup) and FF (hold), by the pin that it ends at;
# the spare flop's own paths show its clock, which must be the leaf's
set new_endpoints {
    eco2_spare_16_0/D eco2_spare_16_0/SI u_axil_regs.rvalid_held$_SDFFE_PN0P_/SI
    u_axil_regs.s_axil_bresp\[1\]$_SDFFE_PN0P_/D u_axil_regs.s_axil_rdata\[3\]$_DFFE_PP_/D
    u_axil_regs.s_axil_rdata\[8\]$_DFFE_PP_/D u_axil_regs.u_slice_gate.u_icg/ENA
}
file delete $eco_dir/reports/new_paths.rpt
foreach pin $new_endpoints {
    foreach {delay scene} {max slow min fast} {
        if {[catch {tee -file $eco_dir/reports/new_paths.rpt -append -quiet \
                {report_checks -path_delay $delay -scenes $scene -to [get_pins $pin] -format full_clock_expanded}} error]} {
            set out [open $eco_dir/reports/new_paths.rpt a]
            puts $out "no $delay path report at $scene for $pin: $error"
            close $out
        }
    }
}
