# every new path of ECO 3 at SS (setup) and FF (hold), by the pin that it
# ends at; the spare flop's own paths show its clock, which must be the leaf's
source $::env(ECO3_SCRIPTS)/eco3_common.tcl

set ::clock_tree_built 1
open_eco final
foreach corner [dict keys $eco_corners] {
    read_spef -corner $corner $eco_dir/final.spef
}

set new_endpoints {
    eco2_spare_16_0/D eco2_spare_16_0/SI u_axil_regs.rvalid_held$_SDFFE_PN0P_/SI
    u_axil_regs.s_axil_bresp\[1\]$_SDFFE_PN0P_/D u_axil_regs.s_axil_rdata\[3\]$_DFFE_PP_/D
    u_axil_regs.s_axil_rdata\[8\]$_DFFE_PP_/D u_axil_regs.u_slice_gate.u_icg/ENA
}
set report $eco_dir/reports/new_paths_final.rpt
file delete $report
foreach pin $new_endpoints {
    foreach {delay scene} {max slow min fast} {
        set command [list report_checks -path_delay $delay -scenes $scene -to [get_pins $pin] -format full_clock_expanded]
        tee -file $report -append -quiet $command
    }
}
