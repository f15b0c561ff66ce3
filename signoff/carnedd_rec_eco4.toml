include = "signoff/carnedd_rec.limits.toml"
name = "carnedd_rec_eco4"
design = "build/eco4/design.json"
patience = 4
related_clocks = [["core_clk", "axil_clk"]]

# The design is ECO 4's patched copy (ECO 1, ECO 3 and ECO 4 on the frozen
# RTL), and the layout a new run of the whole flow on it.
[files]
synth = "build/eco4/flow/synth.v"
odb = "build/eco4/flow/final.odb"
gds = "build/eco4/flow/final.gds"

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

# power at the TT workload activity, held to the figure of release 1.0
[[goal]]
figure = "power_mw"
max = 77.5

# timing margins of the releases
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# function figures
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

# own checks, on ECO 4's build
[[fault]]
name = "scan_sram_enabled_in_shift"
build = "env FAULT_BUILD=build/eco4 python3 tests/faults/check_scan_sram_enable.py"
command = "make eco4-scan-sim"
says = "FAIL sram enables"
needs = ["build/eco4/flow/final.v", "build/eco4/flow/scan_chains_cts.txt"]

[[fault]]
name = "scan_chain_cut"
build = "env FAULT_BUILD=build/eco4 python3 tests/faults/check_scan_chain_cut.py"
command = "make eco4-scan-sim"
says = "FAIL chain 2 "
needs = ["build/eco4/flow/final.v", "build/eco4/flow/scan_chains_cts.txt"]

[[fault]]
name = "targets_slvt_share"
build = "env FAULT_BUILD=build/eco4 openroad -no_init -exit -threads 1 tests/faults/check_targets_slvt.tcl"
command = "make eco4-check-targets NUM_CORES=1"
says = "FAIL slvt_share"
needs = ["build/eco4/flow/final.odb", "build/eco4/flow/final.spef"]

[[fault]]
name = "floorplan_pin_side"
build = "env FAULT_BUILD=build/eco4 openroad -no_init -exit -threads 1 tests/faults/check_floorplan_pin_side.tcl"
command = "make eco4-check-floorplan NUM_CORES=1"
says = "FAIL pin_sides"
needs = ["build/eco4/flow/place.odb", "build/eco4/flow/scan_replace.odb"]

[[fault]]
name = "hold_buffers_on_scan_inputs"
build = "env FAULT_BUILD=build/eco4 openroad -no_init -exit -threads 1 tests/faults/check_hold_buffers_scan.tcl"
command = "make eco4-hold-buffers NUM_CORES=1"
says = "FAIL hold_buffers_scan_inputs"
needs = ["build/eco4/flow/final.odb", "build/eco4/flow/final.spef", "build/eco4/flow/cts.odb"]

[[fault]]
name = "xcheck_lost_reset"
build = "env FAULT_SRC=build/eco4/src sh tests/faults/check_xcheck_lost_reset.sh"
command = "make eco4-xcheck"
says = "XCHECK FAIL cycle"

[[fault]]
name = "formal_wrong_property"
build = "env FAULT_SRC=build/eco4/src sh tests/faults/check_formal_wrong_property.sh"
command = "make eco4-formal FORMAL_PROOFS=decoder_abort"
says = "FORMAL FAIL decoder_abort"

# design faults of the base, ECO 1, ECO 3 and ECO 4 that the bench must
# catch, planted in the patched copy
[[fault]]
patch = "tests/faults/eco4_offset_left_out.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_demap_tie_toward_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_older_layer_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco4_demap_before_key_read.patch"
fails = "bench"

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

# hand-off views of ECO 4
[[rebuilt]]
committed = "views/eco4/carnedd_rec.lef"
built = "build/eco4/handoff/carnedd_rec.lef"

[[rebuilt]]
committed = "views/eco4/carnedd_rec_*.lib"
built = "build/eco4/handoff/carnedd_rec_*.lib"

[[rebuilt]]
committed = "views/eco4/carnedd_rec_*.sdc"
built = "build/eco4/handoff/carnedd_rec_*.sdc"

[[rebuilt]]
committed = "views/eco4/SHA256SUMS"
built = "build/eco4/handoff/SHA256SUMS"
