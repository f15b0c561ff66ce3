source $::env(FLOW_SCRIPTS)/common.tcl
open_stage resize

# The half-density bands in front of the SRAM pins served global placement
# only. The legalizer treats any blockage as hard and would then keep the
# hold buffers out of the bands, so they go now.
foreach blockage [[block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Port buffers on the west and east edges land over the SRAMs that stand
# flush with those edges, and must move further than the default allows.
detailed_placement -max_displacement {100 50}
optimize_mirroring
check_placement

save_stage detail_place
write_report detail_place 2
