#!/usr/bin/env python3
# Deliberate test bug: puts an AND gate with test_mode between the first weight
# macro's top read data bit and its capture flop, in the netlist named on the
# command line. make check-macro-capture must then fail on u_capture_test_gate.
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()

macro = re.search(r"^\s*fakeram_256x128\s+(\S+)\s+\(\.rd_out\(\{(\S+?),", text, re.M)
if not macro:
    sys.exit(f"capture_test_logic: no fakeram_256x128 with a read data bus in {path}")
instance, net = macro.group(1), macro.group(2)
if not re.search(r"^\s*input test_mode;\s*$", text, re.M):
    sys.exit(f"capture_test_logic: {path} has no test_mode input")
first_wire = re.search(r"^\s*wire ", text, re.M)
module_end = text.rfind("endmodule")
if not first_wire or module_end < macro.end():
    sys.exit(f"capture_test_logic: can't place the gate in {path}")

gate = (f" AND2x2_ASAP7_75t_R u_capture_test_gate (.A(capture_test_net),\n"
        f"    .B(test_mode),\n"
        f"    .Y({net}));\n")
start, end = macro.span(2)
text = (text[:first_wire.start()] + " wire capture_test_net;\n" + text[first_wire.start():start]
        + "capture_test_net" + text[end:module_end] + gate + text[module_end:])
path.write_text(text)
print(f"capture_test_logic: {instance} rd_out bit {net} now passes u_capture_test_gate in {path}")
