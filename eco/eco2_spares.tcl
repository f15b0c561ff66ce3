# spare group
# Masters and counts of one group, derived in the specification's ECO 2
# section from the cells that ECO 1 needed. Every input is tied low by the
# group's tie cells: the flops' to the first, the gates' to the second.
set spare_group {
    SDFHx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 3
    NOR2x1_ASAP7_75t_L 2
    NAND3x1_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    INVx1_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_ties_per_group 2

# grid and reach
# Groups sit on a checkerboard grid of the given pitch, whose covering
# radius in Manhattan distance equals the pitch. The reach adds the spread
# of a group's cells round its grid point.
set spare_reach_um 28.0
set spare_pitch_um 20.0
set spare_spread_um 8.0

# Weighting: the other colour of the checkerboard gets a group where at
# least this many flops of the named units lie within the pitch.
set spare_weighted_units {u_axil_regs u_frame_control u_key_output u_decoder.u_sequencer}
set spare_weighted_flops 8

# no spare within this distance of a port register or a chain end
set spare_keep_out_um 1.0
