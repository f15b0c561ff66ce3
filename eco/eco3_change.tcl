# ECO 3's netlist change on ECO 2's final database: every line connects
# one pin to one net. A net named eco3_* is new; any other net exists in
# ECO 2. Spare inputs not listed here stay on their tie nets.
#
# The refusal reaches s_axil_bresp[1] only where state[3] and state[5] are
# not both set. The two are never set together, but the resynthesized
# netlist keeps the base's response there, and equivalence compares every
# combination of register values.

set eco3_connections {
    {eco2_spare_8_3 A _004893_}
    {eco2_spare_8_3 B _004894_}
    {eco2_spare_8_3 C _004895_}
    {eco2_spare_8_3 Y eco3_count_low}
    {eco2_spare_7_9 A _004896_}
    {eco2_spare_7_9 B _004897_}
    {eco2_spare_7_9 Y eco3_count_middle}
    {eco2_spare_7_10 A eco3_count_low}
    {eco2_spare_7_10 B eco3_count_middle}
    {eco2_spare_7_10 Y eco3_count_small}
    {eco2_spare_7_2 A _004898_}
    {eco2_spare_7_2 B eco3_count_small}
    {eco2_spare_7_2 Y eco3_count_parity}
    {eco2_spare_7_6 A1 _004898_}
    {eco2_spare_7_6 A2 _004892_}
    {eco2_spare_7_6 B eco3_count_parity}
    {eco2_spare_7_6 Y eco3_count_bad}
    {eco2_spare_8_7 A _004900_}
    {eco2_spare_8_7 B _004901_}
    {eco2_spare_8_7 Y eco3_limit_low}
    {eco2_spare_8_8 A _004902_}
    {eco2_spare_8_8 B _004903_}
    {eco2_spare_8_8 Y eco3_limit_high}
    {eco2_spare_8_10 A eco3_limit_low}
    {eco2_spare_8_10 B eco3_limit_high}
    {eco2_spare_8_10 Y eco3_limit_low_zero}
    {eco2_spare_8_13 A eco3_limit_low_zero}
    {eco2_spare_8_13 Y eco3_limit_low_zero_n}
    {eco2_spare_8_14 A _004904_}
    {eco2_spare_8_14 Y eco3_limit_top}
    {eco2_spare_8_11 A eco3_limit_low_zero_n}
    {eco2_spare_8_11 B eco3_limit_top}
    {eco2_spare_8_11 Y eco3_limit_zero}
    {eco2_spare_7_13 A _004917_}
    {eco2_spare_7_13 Y eco3_strobe_limit}
    {eco2_spare_7_14 A _004916_}
    {eco2_spare_7_14 Y eco3_strobe_count}
    {eco2_spare_7_4 A1 eco3_strobe_limit}
    {eco2_spare_7_4 A2 eco3_limit_zero}
    {eco2_spare_7_4 B1 eco3_strobe_count}
    {eco2_spare_7_4 B2 eco3_count_bad}
    {eco2_spare_7_4 Y eco3_value_ok}
    {eco2_spare_24_13 A _053556_}
    {eco2_spare_24_13 Y eco3_slice_write}
    {eco2_spare_24_9 A eco3_slice_write}
    {eco2_spare_24_9 B eco3_value_ok}
    {eco2_spare_24_9 Y eco3_slice_hold}
    {_103324_ B eco3_slice_hold}
    {eco2_spare_24_3 A net5737}
    {eco2_spare_24_3 B eco3_slice_write}
    {eco2_spare_24_3 C eco3_slice_hold}
    {eco2_spare_24_3 Y eco3_refused_n}
    {eco2_spare_16_0 CLK clknet_4_2__leaf_axil_clk_regs}
    {eco2_spare_16_0 D eco3_cfg_refused_next}
    {eco2_spare_16_0 SE net5975}
    {eco2_spare_16_0 SI _001859_}
    {eco2_spare_16_0 QN eco3_cfg_refused_n}
    {u_axil_regs.rvalid_held$_SDFFE_PN0P_ SI eco3_cfg_refused_n}
    {eco2_spare_16_6 A1 eco3_cfg_refused_n}
    {eco2_spare_16_6 A2 u_axil_regs.u_slice_gate.enable}
    {eco2_spare_16_6 B eco3_refused_n}
    {eco2_spare_16_6 Y eco3_cfg_refused_next}
    {eco2_spare_16_13 A _014439_}
    {eco2_spare_16_13 Y eco3_bresp_next_n}
    {eco2_spare_16_11 A _009007_}
    {eco2_spare_16_11 B _001344_}
    {eco2_spare_16_11 Y eco3_state_pair}
    {eco2_spare_17_6 A1 eco3_refused_n}
    {eco2_spare_17_6 A2 eco3_state_pair}
    {eco2_spare_17_6 B eco3_bresp_next_n}
    {eco2_spare_17_6 Y eco3_bresp_next}
    {u_axil_regs.s_axil_bresp[1]$_SDFFE_PN0P_ D eco3_bresp_next}
    {eco2_spare_16_14 A eco3_cfg_refused_n}
    {eco2_spare_16_14 Y eco3_cfg_refused}
    {eco2_spare_6_3 A eco1_net_92}
    {eco2_spare_6_3 B _000008_}
    {eco2_spare_6_3 C eco1_net_87}
    {eco2_spare_6_3 Y eco3_status_word_n}
    {eco2_spare_6_10 A eco3_status_word_n}
    {eco2_spare_6_10 B eco1_net_86}
    {eco2_spare_6_10 Y eco3_status_read}
    {eco2_spare_15_13 A eco1_net_211}
    {eco2_spare_15_13 Y eco3_rdata3_term_n}
    {eco2_spare_16_5 A1 eco3_status_read}
    {eco2_spare_16_5 A2 eco3_cfg_refused}
    {eco2_spare_16_5 B eco3_rdata3_term_n}
    {eco2_spare_16_5 Y eco3_rdata3_term}
    {eco1_cell_100 B eco3_rdata3_term}
    {eco2_spare_15_14 A eco1_net_191}
    {eco2_spare_15_14 Y eco3_rdata8_term_n}
    {eco2_spare_16_10 A eco3_rdata8_term_n}
    {eco2_spare_16_10 B eco1_net_183}
    {eco2_spare_16_10 Y eco3_rdata8_term}
    {eco1_cell_85 B eco3_rdata8_term}
}
