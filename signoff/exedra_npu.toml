include = ["signoff/exedra_npu.limits.toml", "flow/top/power_sources.toml"]
design = "designs/exedra_npu.json"

# LAYOUT FILES
# CI points layout_def at the last DEF that the flow has written.
[vars]
layout_def = "build/exedra_npu/final/exedra_npu.def"
tile_views = "build/npu_tile/views"
tile_lef = "build/npu_tile/npu_tile.lef"

[files]
synth = "build/exedra_npu/synth/netlist.v"
def = "$layout_def"
gds = "build/exedra_npu/final/exedra_npu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/exedra_npu/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/exedra_npu/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exedra_npu/shift.sdc"]

# PORT BUDGETS
# hresetn is released on hclk and takes the bus budget. The scan ports carry no
# function at speed and keep a token budget there, derived in the constraints.
[[timing.port]]
name = "hresetn"
modes = ["func", "bist"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/views/fakeregfile_128x64.lib"

# The tile is hardened once and placed four times.
[[macro]]
name = "npu_tile"
lef = "$tile_lef"
gds = "build/npu_tile/final/npu_tile.gds"
lib = { slow = "$tile_views/npu_tile_slow.lib", typical = "$tile_views/npu_tile_typical.lib", fast = "$tile_views/npu_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by placement after synthesis; the RTL declares the ports and ties scan_out low"

# CROSSINGS
# In shift, test_mode bypasses the synchronizer and the pin is timed as a scan input.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously; two non-scan DFFASRHQNx1 flops release it on core_clk"

[[crossing]]
scheme = "static"
from = ["bist_mode", "test_mode"]
reason = "mode pins, set before the core clock starts and held for the whole test"

# The bridge passes one four-phase handshake each way. Its payload and answer
# stay still while the request or acknowledge that qualifies them is up. The
# payload entry comes first, so that request$* takes the request flop alone.
[[crossing]]
scheme = "qualified"
from = ["u_spine.u_bridge_hclk.request_*"]
reason = "held from the rise of the request; the core side loads it only once the request's synchronizer has seen it"

# The core side's synchronizer is cleared by the spine's own reset, which the
# reset sequencer releases from core_rst_n.
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_bridge_hclk.request$*"]
gated_by = ["u_spine.u_reset_seq.spine_rst_n*"]
reason = "request of the handshake into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_bridge_core.busy$*", "u_spine.u_bridge_core.ack$*", "u_spine.u_reset_seq.spine_rst_n$*"]
reason = "busy, acknowledge and core-up flags of the handshake into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_bridge_core.error$*", "u_spine.u_bridge_core.rdata*"]
reason = "held from the acknowledge until the next request; the AHB side takes it only once the acknowledge's synchronizer has seen it"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes BUSY as IDLE and SEQ as NONSEQ, so only bit 1 of HTRANS is read"

# PROJECT FAULTS
# Each fault is planted in a copy of the project and must fail the make target
# named, with the line given.
[[fault]]
patch = "tests/faults/bist_flag_lost.patch"
command = "make bist-faults"
says = "u_tile_nw/u_mac_lanes.g_slice[9].u_slice.u_accumulator.u_macro not seen at map bit 13"

# OUTLINE OF RELEASE 1.2
# The top's own goal, 5% under release 1.1's die of 220,970 um2. The locked
# bound in the limits is the outline at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 210000
