#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

from scan_chain_list import (SCAN_FLOP_MASTER, SPINE_CHAINS, TILE_CHAINS, TILE_INSTANCES, TILE_MODULE, TOP_MODULE,
                             ChainError, Connectivity, flop_domain, read_chain_file, read_netlist, tile_clock)

MAX_CHAIN_FLOPS = 800
COLUMNS = ["level", "chain", "position", "flop", "cell", "clock", "edge", "inverted_from_scan_in",
           "inverted_to_scan_out"]


# TRACE
# A chain is followed from its scan_out port back to its scan_in port: each
# SI net back through buffers and inverters to the QN pin of the flop before.
# At the top a trace may reach a tile's scan_out pin, and goes on from the
# scan_in pin of the same tile chain. The items come back in shift order, each
# with the inversion of the wire that leaves it.
def trace(connectivity, index, tile_module=None):
    items = []
    seen = set()
    kind, source, inverted = connectivity.backward(f"scan_out[{index}]")
    while True:
        if kind == "port":
            if source != f"scan_in[{index}]":
                raise ChainError(f"{connectivity.module.name} chain {index} starts at port {source}")
            items.reverse()
            return inverted, items
        if kind == "undriven":
            raise ChainError(f"{connectivity.module.name} chain {index} is cut: net {source} has no driver")
        name, pin = kind, source
        if name in seen:
            raise ChainError(f"{connectivity.module.name} chain {index} runs through {name} twice")
        seen.add(name)
        master = connectivity.master(name)
        if SCAN_FLOP_MASTER.match(master) and pin == "QN":
            items.append(("flop", name, inverted))
            net = connectivity.net(name, "SI")
        elif tile_module is not None and master == TILE_MODULE and re.fullmatch(r"scan_out\[\d+\]", pin):
            tile_chain = int(pin[9:-1])
            items.append(("tile", (name, tile_chain), inverted))
            net = tile_pin_net(connectivity, tile_module, name, f"scan_in[{tile_chain}]")
        else:
            raise ChainError(f"{connectivity.module.name} chain {index} reaches {master} {name} pin {pin}, "
                             f"not a scan flop's QN")
        if net is None:
            raise ChainError(f"{connectivity.module.name} chain {index}: {name} has no scan input connected")
        if len(items) > MAX_CHAIN_FLOPS + len(TILE_INSTANCES) * TILE_CHAINS:
            raise ChainError(f"{connectivity.module.name} chain {index} does not reach its scan_in")
        kind, source, inverted = connectivity.backward(net)


def tile_pin_net(connectivity, tile_module, instance, pin_bit):
    base = pin_bit.split("[")[0]
    nets = connectivity.module.instances[instance][1].get(base)
    bits = tile_module.bits(base)
    if not nets or len(nets) != len(bits):
        raise ChainError(f"{instance} pin {base} is not fully connected")
    return nets[bits.index(pin_bit)]


# INVERSIONS
# The stored value of a flop is the value that it took in (its Q, the
# complement of the QN pin). Each flop of the chain inverts once, and each
# inverter between flops once more.
def chain_rows(level, index, input_inversion, items, cells, clocks, tile_orders):
    rows = []
    parity = int(input_inversion)
    for kind, what, wire in items:
        if kind == "flop":
            rows.append([level, index, len(rows), what, cells[what], *clocks[what], parity])
            parity ^= 1
        else:
            instance, tile_chain = what
            order = tile_orders[tile_chain]
            clock, inverted = clocks[instance]
            for row in order:
                edge = {"rise": "fall", "fall": "rise"}[row[6]] if inverted else row[6]
                rows.append([level, index, len(rows), f"{instance}/{row[3]}", row[4], clock, edge, parity ^ row[7]])
            parity ^= order[0][7] ^ order[0][8]
        parity ^= int(wire)
    if len(rows) > MAX_CHAIN_FLOPS:
        raise ChainError(f"{level} chain {index} holds {len(rows)} flops, more than {MAX_CHAIN_FLOPS}")
    for row in rows:
        row.append(parity ^ row[7])
    return rows


def level_clocks(connectivity, flops):
    cache = {}
    return {flop: flop_domain(connectivity, flop, cache) for flop in flops}


# CROSS-CHECK WITH THE STITCH REPORT
def compare(level, traced, reported):
    reported = {chain["chain"]: chain for chain in reported}
    for index, rows in traced.items():
        chain = reported.get(index)
        if chain is None:
            raise ChainError(f"{level} chain {index} is in the netlist but not in the stitch report")
        names = [row[3] for row in rows]
        if names != chain["flops"]:
            where = next((position for position, (a, b) in enumerate(zip(names, chain["flops"])) if a != b),
                         min(len(names), len(chain["flops"])))
            raise ChainError(f"{level} chain {index} differs from the stitch report at position {where}: "
                             f"netlist {names[where] if where < len(names) else 'end'}, "
                             f"report {chain['flops'][where] if where < len(chain['flops']) else 'end'}")
        if (rows[0][5], rows[0][6]) != (chain["clock"], chain["edge"]):
            raise ChainError(f"{level} chain {index} is on {rows[0][5]}/{rows[0][6]}, the report says "
                             f"{chain['clock']}/{chain['edge']}")
    missing = sorted(set(reported) - set(traced))
    if missing:
        raise ChainError(f"{level} chains {missing} are in the stitch report but not traced")


def check_complete(level, connectivity, rows):
    chained = [row[3] for row in rows if "/" not in row[3]]
    if len(set(chained)) != len(chained):
        raise ChainError(f"{level}: a flop sits in two chains")
    scan_flops = {name for name, (master, _) in connectivity.module.instances.items()
                  if SCAN_FLOP_MASTER.match(master)}
    outside = sorted(scan_flops - set(chained))
    if outside:
        raise ChainError(f"{level}: {len(outside)} scan flops are in no chain, such as {outside[0]}")
    clocks = {}
    for row in rows:
        clocks.setdefault(row[1], set()).add((row[5], row[6]))
    for chain, domains in clocks.items():
        if len(domains) != 1:
            raise ChainError(f"{level} chain {chain} mixes clock domains: {sorted(domains)}")


# LEVELS
def tile_level(netlist, report):
    modules = read_netlist(netlist)
    if TILE_MODULE not in modules:
        raise ChainError(f"{netlist}: no module {TILE_MODULE}")
    module = modules[TILE_MODULE]
    connectivity = Connectivity(module, {})
    traced = {}
    for index in range(TILE_CHAINS):
        inversion, items = trace(connectivity, index)
        flops = [what for _, what, _ in items]
        cells = {flop: connectivity.master(flop) for flop in flops}
        traced[index] = chain_rows(TILE_MODULE, index, inversion, items, cells,
                                   level_clocks(connectivity, flops), {})
    compare(TILE_MODULE, traced, report)
    rows = [row for index in sorted(traced) for row in traced[index]]
    check_complete(TILE_MODULE, connectivity, rows)
    return module, traced, rows


def top_level(netlist, report, tile_module, tile_orders):
    modules = read_netlist(netlist)
    if TOP_MODULE not in modules:
        raise ChainError(f"{netlist}: no module {TOP_MODULE}")
    connectivity = Connectivity(modules[TOP_MODULE], {TILE_MODULE: tile_module})
    tiles = sorted(name for name, (master, _) in connectivity.module.instances.items() if master == TILE_MODULE)
    if tiles != sorted(TILE_INSTANCES):
        raise ChainError(f"the top holds tiles {tiles}, not {sorted(TILE_INSTANCES)}")
    width = len(TILE_INSTANCES) * TILE_CHAINS + len(SPINE_CHAINS)
    if connectivity.module.ranges.get("scan_out") != (width - 1, 0):
        raise ChainError(f"the top's scan_out is not [{width - 1}:0]")

    rows_by_chain = {}
    for index in range(width):
        inversion, items = trace(connectivity, index, tile_module)
        flops = [what for kind, what, _ in items if kind == "flop"]
        segments = [what for kind, what, _ in items if kind == "tile"]
        if index < len(TILE_INSTANCES) * TILE_CHAINS:
            expected = (TILE_INSTANCES[index // TILE_CHAINS], index % TILE_CHAINS)
            if flops or segments != [expected]:
                raise ChainError(f"top chain {index} runs through {segments} and {len(flops)} spine flops, "
                                 f"not through {expected[0]} chain {expected[1]} alone")
        elif segments:
            raise ChainError(f"spine chain {index} runs through the tile chains {segments}")
        cells = {flop: connectivity.master(flop) for flop in flops}
        clocks = level_clocks(connectivity, flops)
        for instance, _ in segments:
            clocks[instance] = tile_clock(connectivity, instance)
        rows_by_chain[index] = chain_rows(TOP_MODULE, index, inversion, items, cells, clocks, tile_orders)

    compare(TOP_MODULE, {index: rows for index, rows in rows_by_chain.items() if index in SPINE_CHAINS}, report)
    rows = [row for index in sorted(rows_by_chain) for row in rows_by_chain[index]]
    check_complete(TOP_MODULE, connectivity, rows)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write every scan chain of both levels flop by flop.")
    parser.add_argument("--tile-chains", required=True, help="the tile's stitch report")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-chains", required=True, help="the top's stitch report")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        tile_module, tile_orders, tile_rows = tile_level(args.tile_netlist, read_chain_file(args.tile_chains))
        top_rows = top_level(args.top_netlist, read_chain_file(args.top_chains), tile_module, tile_orders)
    except (ChainError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_chain_order: FAIL: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as stream:
        stream.write("# Generated by scripts/scan_chain_order.py from the final netlists of npu_tile and exedra_npu, "
                     "checked against their stitch reports; do not edit.\n")
        stream.write("# Position 0 is the flop next to scan_in. An inversion of 1 means that the flop stores (as Q, "
                     "the complement of its QN pin) the complement of the bit at scan_in, or that scan_out shows "
                     "the complement of the stored bit.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(top_rows)
        writer.writerows(tile_rows)
    for level, rows in ((TOP_MODULE, top_rows), (TILE_MODULE, tile_rows)):
        firsts = [row for row in rows if row[2] == 0]
        lengths = [row[2] + 1 for row, after in zip(rows, rows[1:] + [None]) if after is None or after[2] == 0]
        inverting = sum(row[7] ^ row[8] for row in firsts)
        print(f"scan_chain_order: {level}: {len(firsts)} chains, {len(rows)} flops, {min(lengths)} to "
              f"{max(lengths)} a chain, {inverting} chains invert")
    print(f"scan_chain_order: the stitch reports agree with the netlists; written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
