#!/usr/bin/env python3
# Deliberate test bug: drives scan_out[0] of the tile from a flop that no reset reaches, in the
# tile's final netlist (build/npu_tile/final/npu_tile.v, or the file named on
# the command line): the output buffer of the port, or the port itself, is
# reconnected to the QN of the first link input queue flop, which only an
# incoming event loads. make reset-x-tile must then find scan_out[0] unknown.
import re
import sys
from pathlib import Path

PORT = "scan_out[0]"
FLOP = re.compile(r"^\s*SDF\w+\s+\\(u_link_input\.queue\[\d+\]\[\d+\]\$_DFFE_PP_)\s+\(", re.M)

path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/npu_tile/final/npu_tile.v")
if not path.is_file():
    sys.exit(f"chain_end_no_reset: {path} is missing")
text = path.read_text()


def statement(position):
    start = text.rfind(";", 0, position) + 1
    return start, text.index(";", position) + 1


flop = FLOP.search(text)
if not flop:
    sys.exit(f"chain_end_no_reset: {path} has no link input queue flop")
flop_start, flop_end = statement(flop.end())
flop_output = re.search(r"\.QN\(\s*([^()\s]+)\s*\)", text[flop_start:flop_end])
if not flop_output:
    sys.exit(f"chain_end_no_reset: {flop.group(1)} has no QN connection")
new_net = flop_output.group(1)

driver = re.search(r"\.(Y|QN)\(\s*" + re.escape(PORT) + r"\s*\)", text)
if not driver:
    sys.exit(f"chain_end_no_reset: nothing in {path} drives {PORT}")
start, end = statement(driver.start())
cell = text[start:end].split()[1]
if driver.group(1) == "Y":
    pin = re.search(r"\.A\(\s*([^()\s]+)\s*\)", text[start:end])
    if not pin:
        sys.exit(f"chain_end_no_reset: the driver {cell} of {PORT} has no input A")
    old_net = pin.group(1)
    text = text[:start + pin.start(1)] + new_net + text[start + pin.end(1):]
    change = f"{cell} input A {old_net} -> {new_net}"
else:
    old_net = "chain_end_open"
    text = text[:start + driver.start()] + f".QN({old_net})" + text[start + driver.end():]
    module_end = text.rfind("endmodule")
    text = text[:module_end] + f" assign {PORT} = {new_net};\n" + text[module_end:]
    text = re.sub(r"^(\s*wire )", rf" wire {old_net};\n\1", text, count=1, flags=re.M)
    change = f"{cell} QN now drives {old_net}, and {PORT} = {new_net}"

path.write_text(text)
print(f"chain_end_no_reset: {path} ({path.resolve()}): {PORT} now comes from {flop.group(1)} (QN {new_net}), which has no reset; {change}")
