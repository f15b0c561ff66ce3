source $::env(FLOW_SCRIPTS)/common.tcl
open_stage pdn

# synthesis buffers out, port buffers in
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips an input under case analysis, so scan_en gets its
# buffer here.
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_placement -density $place_density -timing_driven -routability_driven

save_stage global_place
write_report global_place 1
