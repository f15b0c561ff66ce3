source $::env(FLOW_SCRIPTS)/common.tcl
open_stage scan_replace

# Rows are cut back by the halo around every SRAM, which keeps standard
# cells off the macro edges.
tapcell -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage tapcell
write_report tapcell
