include = "signoff/carnedd_rec.limits.toml"
name = "carnedd_rec_eco3"
design = "build/eco3/design.json"
patience = 4
related_clocks = [["core_clk", "axil_clk"]]

# The design is ECO 3's patched copy, and its resynthesized netlist is the
# reference for equivalence. The layout is ECO 3's on ECO 2's final database.
[files]
synth = "build/eco3/synth.v"
odb = "build/eco3/final.odb"
gds = "build/eco3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carnedd_rec_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/carnedd_rec_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the placement scripts"

# bench for mutants that the main bench leaves, from the specification
[[extra_bench]]
top = "carnedd_rec_mutants_tb"
files = ["tests/mutants/carnedd_rec_mutants_tb.sv"]
plusargs = ["+test=demap_bounds", "+test=writeback_phase"]

# ports that the locked limits leave to the interface description
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "axil_rst_n"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# AXI4-Lite details that the interface description fixes
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is one 32-bit word, so the two byte-offset bits of an address select nothing"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are only OKAY (00) and SLVERR (10), whose low bits are both 0"

# function figures of ECO 3
[[goal]]
figure = "bench_frame_cycles"
min = 20196
max = 20196

[[goal]]
figure = "bench_writeback_cycles"
min = 14
max = 14

[[goal]]
figure = "lines_percent"
min = 90

[[goal]]
figure = "branches_percent"
min = 90

# design faults of ECO 1 and ECO 3 that the bench must catch, planted in the
# patched copy
[[fault]]
patch = "tests/faults/eco3_counts_slice0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco3_counts_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco3_count_bound_65.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco3_refused_core_reset.patch"
fails = "bench"

# layout, frozen and targets of ECO 3
# The frozen table holds every layer above M4 and M1, and the cells in
# their places with fill, so that only the V1 to M4 masks change.
[frozen]
start = "build/eco2/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["eco2_spare_16_0"]
reason = "ECO 3 is a metal-only change on ECO 2's spares. The spare flop eco2_spare_16_0 becomes the cfg_refused register and a sink of the axil_clk register tree at leaf clknet_4_2__leaf_axil_clk_regs, so the clock tree gains that one sink"

[[goal]]
figure = "power_mw"
max = 77.5

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "placed_cells"
min = 64636
max = 64636

# own checks
[[fault]]
name = "spare_flop_clock_on_tie"
build = "env SPARE_FAULT_VIEW=build/eco3/view openroad -no_init -exit -threads 1 tests/faults/check_spare_flops_clock_tie.tcl"
command = "make check-targets BUILD=build/eco3/view"
says = "FAIL spare_flops"
needs = ["build/eco3/final.odb", "build/eco3/final.spef", "build/eco3/final.v"]

# hand-off views of ECO 3
[[rebuilt]]
committed = "views/eco3/carnedd_rec.lef"
built = "build/eco3/handoff/carnedd_rec.lef"

[[rebuilt]]
committed = "views/eco3/carnedd_rec_*.lib"
built = "build/eco3/handoff/carnedd_rec_*.lib"

[[rebuilt]]
committed = "views/eco3/carnedd_rec_*.sdc"
built = "build/eco3/handoff/carnedd_rec_*.sdc"

[[rebuilt]]
committed = "views/eco3/SHA256SUMS"
built = "build/eco3/handoff/SHA256SUMS"
