#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

TILE_MODULE = "npu_tile"
TOP_MODULE = "exedra_npu"
MACRO_TYPES = ("fakeram_256x128", "fakeregfile_128x64")
FLOP = re.compile(r"^(SDF[HL]|DFF[HL]|DFFASR)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
CAUSES = {
    "macro": "captures SRAM read data, which is unknown because test_mode holds every macro off",
    "outside": "outside the chains, so neither scan nor the reference loads it",
    "outside fan-out": "loads, within one cycle, the output of a flop outside the chains",
    "undriven": "loads, within one cycle, a net that nothing drives",
}


class MaskError(Exception):
    pass


# NETLISTS
# One graph a module: the loads of every net, the driver of every net, and the
# ports. Fill, tap and decap cells have no connections and are passed over.
class Graph:
    def __init__(self, name, module):
        self.name = name
        self.cells = module["cells"]
        self.loads = {}
        self.driven = set()
        self.ports = {}
        self.port_bits = {}
        for port, data in module["ports"].items():
            self.port_bits[port] = data["bits"]
            for index, bit in enumerate(data["bits"]):
                self.ports[bit] = (port, index, data["direction"])
                if data["direction"] == "input":
                    self.driven.add(bit)
        for cell_name, cell in self.cells.items():
            if cell["connections"] and not cell.get("port_directions"):
                raise MaskError(f"the pin directions of {cell['type']} in {name} are not known")
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driven.add(bit)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                for bit in bits if isinstance(bit, int)]

    def flops(self):
        return [name for name, cell in self.cells.items() if FLOP.match(cell["type"])]

    def undriven(self):
        return sorted(bit for bit in self.loads if bit not in self.driven)


def read_graphs(path, top):
    try:
        modules = json.loads(Path(path).read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise MaskError(f"can't read {path}: {error}")
    designs = {name: module for name, module in modules.items()
               if "blackbox" not in module.get("attributes", {})}
    allowed = {TILE_MODULE} if top == TILE_MODULE else {TILE_MODULE, TOP_MODULE}
    if top not in designs or set(designs) - allowed:
        raise MaskError(f"{path} holds the modules {sorted(designs)}, not {sorted(allowed)}")
    return {name: Graph(name, module) for name, module in designs.items()}


# ONE-CYCLE FAN-OUT
# Follows unknown values forward from their sources through combinational
# cells to the D pins of flops, across tile boundaries at the top. A clock gate
# reached at any pin takes every flop on its gated clock. SRAM inputs are not
# followed, because the macros stay off in scan test.
class Hierarchy:
    def __init__(self, graphs, top):
        self.graphs = graphs
        self.top = top
        self.tiles = {}
        if top == TOP_MODULE:
            self.tiles = {name: cell for name, cell in graphs[TOP_MODULE].cells.items() if cell["type"] == TILE_MODULE}

    def graph(self, path):
        return self.graphs[TILE_MODULE] if path else self.graphs[self.top]

    def fan_out(self, sources):
        reached = set()
        pending = list(sources)
        seen = set()
        while pending:
            path, bit = pending.pop()
            if (path, bit) in seen:
                continue
            seen.add((path, bit))
            graph = self.graph(path)
            port = graph.ports.get(bit)
            if path and port and port[2] == "output":
                pin_bits = self.graphs[self.top].cells[path]["connections"][port[0]]
                pending.append(("", pin_bits[port[1]]))
            for cell_name, pin, index in graph.loads.get(bit, []):
                cell_type = graph.cells[cell_name]["type"]
                if FLOP.match(cell_type):
                    if pin not in ("SI", "SE"):
                        reached.add(join(path, cell_name))
                elif CLOCK_GATE.match(cell_type):
                    reached.update(self.gated_flops(path, cell_name))
                elif cell_type in MACRO_TYPES:
                    continue
                elif cell_type == TILE_MODULE and not path:
                    pending.append((cell_name, self.graphs[TILE_MODULE].port_bits[pin][index]))
                else:
                    pending.extend((path, out) for out in graph.outputs(cell_name))
        return reached

    def gated_flops(self, path, gate):
        graph = self.graph(path)
        flops = set()
        pending = list(graph.outputs(gate))
        while pending:
            bit = pending.pop()
            for cell_name, pin, _ in graph.loads.get(bit, []):
                cell_type = graph.cells[cell_name]["type"]
                if FLOP.match(cell_type) and pin == "CLK":
                    flops.add(join(path, cell_name))
                elif not FLOP.match(cell_type) and cell_type not in MACRO_TYPES and cell_type != TILE_MODULE:
                    pending.extend(graph.outputs(cell_name))
        return flops


def join(path, name):
    return f"{path}/{name}" if path else name


# CHAIN ORDER
def chained_flops(order, level):
    flops = set()
    with open(order) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            if row["level"] == level:
                flops.add(row["flop"])
    if not flops:
        raise MaskError(f"{order} lists no flop of {level}")
    return flops


# SOURCES OF UNKNOWN VALUES
def level_mask(graphs, top, chained):
    hierarchy = Hierarchy(graphs, top)
    paths = sorted(hierarchy.tiles) if top == TOP_MODULE else [""]
    if top == TOP_MODULE:
        paths.append("")

    entries = {}

    def add(flops, cause, source):
        for flop in sorted(flops):
            entries.setdefault(flop, (cause, source))

    # Macro read data, the set named first so that it keeps its own flops
    for path in paths:
        graph = hierarchy.graph(path)
        for name, cell in sorted(graph.cells.items()):
            if cell["type"] in MACRO_TYPES:
                add(hierarchy.fan_out([(path, bit) for bit in graph.outputs(name)]), "macro", join(path, name))

    # Flops outside the chains and their loads
    everything = set()
    for path in paths:
        graph = hierarchy.graph(path)
        for name in graph.flops():
            everything.add(join(path, name))
    missing = sorted(chained - everything)
    if missing:
        raise MaskError(f"{len(missing)} flops of the chain order are not in the netlist, such as {missing[0]}")
    outside = sorted(everything - chained)
    for flop in outside:
        path, _, name = flop.rpartition("/")
        entries[flop] = ("outside", flop)
        add(hierarchy.fan_out([(path, bit) for bit in hierarchy.graph(path).outputs(name)]), "outside fan-out", flop)

    # Undriven nets
    for path in paths:
        graph = hierarchy.graph(path)
        for bit in graph.undriven():
            add(hierarchy.fan_out([(path, bit)]), "undriven", join(path, f"net {bit}"))
    return entries, len(everything), outside


def main():
    parser = argparse.ArgumentParser(description="List the flops whose captured value a scan test can't know.")
    parser.add_argument("--order", required=True, help="the chain order of both levels")
    parser.add_argument("--tile-json", required=True, help="the tile's final netlist as JSON")
    parser.add_argument("--top-json", required=True, help="the top's and the tile's final netlists as JSON")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for level, path in ((TILE_MODULE, args.tile_json), (TOP_MODULE, args.top_json)):
            graphs = read_graphs(path, level)
            entries, total, outside = level_mask(graphs, level, chained_flops(args.order, level))
            counts = {}
            for flop, (cause, source) in sorted(entries.items()):
                rows.append([level, flop, cause, source])
                counts[cause] = counts.get(cause, 0) + 1
            summary = ", ".join(f"{counts.get(cause, 0)} {cause}" for cause in CAUSES)
            print(f"scan_capture_mask: {level}: {total} flops, {len(outside)} outside the chains; masked: {summary}")
    except (MaskError, KeyError, IndexError) as error:
        print(f"scan_capture_mask: FAIL: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as stream:
        stream.write(f"# Generated by scripts/scan_capture_mask.py from {args.tile_json}, {args.top_json} and "
                     f"{args.order}; do not edit.\n")
        for cause, reason in CAUSES.items():
            stream.write(f"# {cause}: {reason}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["level", "flop", "cause", "source"])
        writer.writerows(rows)
    print(f"scan_capture_mask: {len(rows)} flops written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
