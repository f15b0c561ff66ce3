include = "signoff/carnedd_rec.limits.toml"
name = "carnedd_rec_eco4"
design = "build/eco4/design.json"
patience = 4
related_clocks = [["core_clk", "axil_clk"]]

# The design is ECO 3's patched copy, and its resynthesized netlist is the
# reference for equivalence. The layout is ECO 3's on ECO 2's final database.
[files]
synth = "build/eco4/synth.v"
odb = "build/eco4/final.odb"
gds = "build/eco4/final.gds"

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

# design faults of ECO 1, ECO 3 and ECO 4 that the bench must catch, planted
# in the patched copy
[[fault]]
patch = "tests/faults/eco4_counts_slice0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_counts_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_count_bound_65.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_refused_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_quad_ready_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_synd_ready_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_timer_restart_after_handover.patch"
fails = "bench"
