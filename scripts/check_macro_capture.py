#!/usr/bin/env python3
"""Check that every SRAM read data bit reaches only the data pins of capture flops."""

import argparse
import json
import re
import sys
from pathlib import Path

MACRO_TYPES = ("fakeram_256x128", "fakeregfile_128x64")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp67)_ASAP7_75t_[RLS]L?$")
FLOP = re.compile(r"^(DFFHQN|DFFHQ|SDFH|SDFL|DFFLQN|DFFLQ)\w*_ASAP7_75t_[RLS]L?$")


# NETLIST
# Fill, tap and decap cells have neither connections nor pin directions. Any
# other cell without directions, or a module of the design below the top,
# stops the check, because its loads could not be traced.
def read_netlist(path, top):
    try:
        modules = json.loads(Path(path).read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: can't read {path}: {error}")
    if top not in modules:
        sys.exit(f"FAIL: {path} has no module {top}")
    inner = sorted(name for name, module in modules.items()
                   if name != top and "blackbox" not in module.get("attributes", {}))
    if inner:
        sys.exit(f"FAIL: the check reads flat netlists, and {path} holds the modules {', '.join(inner[:5])}")
    cells = modules[top]["cells"]
    unknown = sorted({cell["type"] for cell in cells.values()
                      if cell["connections"] and not cell.get("port_directions")})
    if unknown:
        sys.exit(f"FAIL: the pin directions of {', '.join(unknown[:5])} are not known")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist", help="the netlist as JSON, written by synthesis")
    args = parser.parse_args()

    cells = read_netlist(args.netlist, args.top)

    # NET LOADS
    loads = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) != "input":
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, cell["type"], pin))

    macros = {name: cell for name, cell in cells.items() if cell["type"] in MACRO_TYPES}
    if not macros:
        sys.exit("FAIL: no SRAM macro found in the netlist")

    faults = []
    checked_bits = 0
    for name, cell in sorted(macros.items()):
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                checked_bits += 1
                frontier = [bit]
                seen = set()
                while frontier:
                    net = frontier.pop()
                    if net in seen or not isinstance(net, int):
                        continue
                    seen.add(net)
                    for load_name, load_type, load_pin in loads.get(net, []):
                        if BUFFER.match(load_type):
                            frontier.extend(cells[load_name]["connections"]["Y"])
                        elif FLOP.match(load_type) and load_pin == "D":
                            continue
                        else:
                            faults.append(f"{name}/{pin}[{index}] -> {load_name} ({load_type}/{load_pin})")

    for fault in faults[:50]:
        print(fault)
    print(f"{len(macros)} macros, {checked_bits} read data bits, {len(faults)} loads other than a capture flop's D pin")
    if faults:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
