include = "signoff/carnedd_rec.limits.toml"
name = "carnedd_rec_eco1"
design = "build/eco1/design.json"
patience = 4
related_clocks = [["core_clk", "axil_clk"]]

# The patched RTL is synthesized again for equivalence, and the layout is
# the ECO stage's on the base's final database.
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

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
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_key_output.slice_failed_count*", "_103330_", "_103331_", "_103332_", "_103333_"]
reason = "the 64 counter flops of ECO 1 are new sinks of the core clock's register tree, and the four gates of the base's response cone are left without load once the cone copied from the patched RTL drives s_axil_rresp[1], so they are taken out"

# targets of ECO 1
[[goal]]
figure = "power_mw"
max = 77.5

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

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

# bench for mutants that the main bench leaves, from the specification
[[extra_bench]]
top = "carnedd_rec_mutants_tb"
files = ["tests/mutants/carnedd_rec_mutants_tb.sv"]
plusargs = ["+test=demap_bounds", "+test=writeback_phase"]

# design faults of ECO 1 that the bench must catch, planted in the patched copy
[[fault]]
patch = "tests/faults/eco1_counts_slice0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_counts_kept_in_reset.patch"
fails = "bench"

# hand-off views of ECO 1
[[rebuilt]]
committed = "views/eco1/carnedd_rec.lef"
built = "build/eco1/handoff/carnedd_rec.lef"

[[rebuilt]]
committed = "views/eco1/carnedd_rec_*.lib"
built = "build/eco1/handoff/carnedd_rec_*.lib"

[[rebuilt]]
committed = "views/eco1/carnedd_rec_*.sdc"
built = "build/eco1/handoff/carnedd_rec_*.sdc"

[[rebuilt]]
committed = "views/eco1/SHA256SUMS"
built = "build/eco1/handoff/SHA256SUMS"
