include = "signoff/npu_tile.limits.toml"
design = "designs/npu_tile.json"

# LAYOUT FILES
# CI points layout_def at the last DEF that the flow has written.
[vars]
layout_def = "build/npu_tile/final/npu_tile.def"

[files]
synth = "build/npu_tile/synth/netlist.v"
def = "$layout_def"
gds = "build/npu_tile/final/npu_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/npu_tile/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/npu_tile/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npu_tile/shift.sdc"]

# PORT BUDGETS
# Every tile port has 300 ps outside the tile at speed, derived in the
# constraints, and the scan budget of the top in shift.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
# The kit's register file model has the wrong ports, and both SRAM views are
# run-time copies without internal power: the specified power per macro is
# added instead.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/views/fakeregfile_128x64.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by placement after synthesis; the RTL declares the ports and ties scan_out low"

# PROJECT FAULTS
# Each fault is planted in a copy of the project and must fail the check or
# the make target named. The netlist faults damage the copy's final netlist.
[[fault]]
patch = "tests/faults/sram_stuck_cell.patch"
fails = "bench"

[[fault]]
name = "capture_test_logic"
build = "python3 tests/faults/capture_test_logic.py build/npu_tile/final/npu_tile.v"
command = "make check-macro-capture"
says = "u_capture_test_gate"
needs = ["build/npu_tile/final/npu_tile.v"]

[[fault]]
name = "chain_order_swap"
build = "make scan-order && python3 tests/faults/swap_chain_order.py build/scan/scan_chain_order.csv"
command = "make scan-capture-tile"
says = "SCAN CAPTURE FAIL"
needs = ["build/npu_tile/final/npu_tile.v", "build/exedra_npu/final/exedra_npu.v", "build/npu_tile/synth/netlist.v", "build/exedra_npu/synth/netlist.v"]

[[fault]]
name = "chain_end_no_reset"
build = "python3 tests/faults/chain_end_no_reset.py build/npu_tile/final/npu_tile.v"
command = "make reset-x-tile"
says = "scan_out[0] unknown"
needs = ["build/npu_tile/final/npu_tile.v"]
