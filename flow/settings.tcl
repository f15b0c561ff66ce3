# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}

# libraries
# LVT is the main flavour and SLVT is allowed for speed.
set vt_flavours {L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_port TIELOx1_ASAP7_75t_L/L
set tie_high_port TIEHIx1_ASAP7_75t_L/H
set port_buffer BUFx4_ASAP7_75t_L

# floorplan
set target_utilization 0.53
set core_aspect [expr {3.0 / 4.0}]
# The outline is fixed at RTL freeze. It is the one that the netlist of the
# frozen RTL gave at the target utilization and aspect: 7,772 um2 of cells
# with 756 um2 for scan and 10,238 um2 of macros over 35,463 um2 of core.
set frozen_core_size {217.458 163.080}
# die edge to core, a multiple of the row height, the M4 pitch and the site
set core_margin 2.16
# macro origins on this grid keep the SRAM pins on M4 tracks and the macro
# edges on row boundaries
set macro_grid 2.16
set macro_halo 2.16
set pin_band_width 6.48
set pin_band_density 50

# pins
set pin_layer_north_south M5
set pin_layer_pass M6
set pin_length 0.48

# power grid
set grid_pin_layer M9

# placement
set place_density 0.62
set routing_adjustment 0.25

# layers
# M1 is left to the cells' own pins, and M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# scan
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk axil_clk}

# fill
# Fill goes in before detailed routing, so that the router sees the decap
# cells' shapes. Both flavours are listed, since a gap takes the fill of
# its neighbours' implant.
set fill_cells {}
foreach vt $vt_flavours {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}

# extraction
set extraction_rules $platform_dir/rcx_patterns.rules
