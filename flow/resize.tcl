source $::env(FLOW_SCRIPTS)/common.tcl
open_stage scan_stitch

# one tie cell per load, next to it
foreach port [list $tie_low_port $tie_high_port] {
    lassign [split $port /] cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}
estimate_parasitics -placement

# repair_design leaves a net under case analysis alone, so scan_en is
# released while the fanout tree to its scan flops and clock gates is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Both corners are loaded, and setup binds at the slow one.
repair_timing -setup -repair_tns 100

save_stage resize
write_report resize 1
