include = "signoff/carnedd_rec.limits.toml"
name = "carnedd_rec_eco2"
design = "build/eco1/design.json"
patience = 4
related_clocks = [["core_clk", "axil_clk"]]

# ECO 2 changes no function, so it reads ECO 1's patched design and its
# synthesized netlist. The layout is ECO 2's on ECO 1's final database.
[files]
synth = "build/eco1/synth.v"
odb = "build/eco2/final.odb"
gds = "build/eco2/final.gds"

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

[frozen]
start = "build/eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist", "logic"]
except = ["eco2_spare_*", "eco2_tie_*"]
reason = "ECO 2 adds spare groups, each of gates and flops whose inputs are tied low by its own tie cells and whose outputs are open, for later metal-only changes. Fill and decap cells under the spares are taken out, and the gaps are filled again"

# targets of ECO 2
[[goal]]
figure = "power_mw"
max = 77.5

[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "nets_rerouted"
max = 1500

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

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
figure = "placed_cells"
max = 65000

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

# design faults of ECO 1 that the bench must still catch, planted in the patched copy
[[fault]]
patch = "tests/faults/eco1_counts_slice0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_counts_kept_in_reset.patch"
fails = "bench"

# own check
[[fault]]
name = "spare_groups_without_xor"
build = "openroad -no_init -exit -threads 1 tests/faults/check_spare_reach_xor.tcl"
command = "make spare-reach"
says = "FAIL cells"
needs = ["build/eco2/final.odb"]

# hand-off views of ECO 2
[[rebuilt]]
committed = "views/eco2/carnedd_rec.lef"
built = "build/eco2/handoff/carnedd_rec.lef"

[[rebuilt]]
committed = "views/eco2/carnedd_rec_*.lib"
built = "build/eco2/handoff/carnedd_rec_*.lib"

[[rebuilt]]
committed = "views/eco2/carnedd_rec_*.sdc"
built = "build/eco2/handoff/carnedd_rec_*.sdc"

[[rebuilt]]
committed = "views/eco2/SHA256SUMS"
built = "build/eco2/handoff/SHA256SUMS"
