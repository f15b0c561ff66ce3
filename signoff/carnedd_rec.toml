include = "signoff/carnedd_rec.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

# bench for mutants that the main bench leaves, from the specification
[[extra_bench]]
top = "carnedd_rec_mutants_tb"
files = ["tests/mutants/carnedd_rec_mutants_tb.sv"]
plusargs = ["+test=demap_bounds", "+test=writeback_phase"]

# own checks
[[fault]]
name = "scan_sram_enabled_in_shift"
build = "python3 tests/faults/check_scan_sram_enable.py"
command = "make scan-sim"
says = "FAIL sram enables"
needs = ["build/flow/final.v", "build/flow/scan_chains_cts.txt"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/check_scan_chain_cut.py"
command = "make scan-sim"
says = "FAIL chain 2 "
needs = ["build/flow/final.v", "build/flow/scan_chains_cts.txt"]

[[fault]]
name = "targets_slvt_share"
build = "openroad -no_init -exit -threads 1 tests/faults/check_targets_slvt.tcl"
command = "make check-targets NUM_CORES=1"
says = "FAIL slvt_share"
needs = ["build/flow/final.odb", "build/flow/final.spef"]

[[fault]]
name = "floorplan_pin_side"
build = "openroad -no_init -exit -threads 1 tests/faults/check_floorplan_pin_side.tcl"
command = "make check-floorplan NUM_CORES=1"
says = "FAIL pin_sides"
needs = ["build/flow/place.odb", "build/flow/scan_replace.odb"]

[[fault]]
name = "hold_buffers_on_scan_inputs"
build = "openroad -no_init -exit -threads 1 tests/faults/check_hold_buffers_scan.tcl"
command = "make hold-buffers NUM_CORES=1"
says = "FAIL hold_buffers_scan_inputs"
needs = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/cts.odb"]

[[fault]]
name = "xcheck_lost_reset"
build = "sh tests/faults/check_xcheck_lost_reset.sh"
command = "make xcheck"
says = "XCHECK FAIL cycle"

# design faults that the bench must catch
[[fault]]
patch = "tests/faults/offset_left_out.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/demap_tie_toward_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/older_layer_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/demap_before_key_read.patch"
fails = "bench"

[[fault]]
name = "formal_wrong_property"
build = "sh tests/faults/check_formal_wrong_property.sh"
command = "make formal FORMAL_PROOFS=decoder_abort"
says = "FORMAL FAIL decoder_abort"
# hand-off views that chip integration reads
[[rebuilt]]
committed = "views/carnedd_rec.lef"
built = "build/handoff/carnedd_rec.lef"

[[rebuilt]]
committed = "views/carnedd_rec_*.lib"
built = "build/handoff/carnedd_rec_*.lib"

[[rebuilt]]
committed = "views/carnedd_rec_*.sdc"
built = "build/handoff/carnedd_rec_*.sdc"

[[rebuilt]]
committed = "views/SHA256SUMS"
built = "build/handoff/SHA256SUMS"
