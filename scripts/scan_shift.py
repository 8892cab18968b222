#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_chain_list import TILE_CHAINS, TILE_INSTANCES, TILE_MODULE, TOP_MODULE, ChainError, read_chain_file, read_netlist

HARNESS_DIR = Path(__file__).resolve().parent / "scan_shift"
KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLD_SUFFIXES = ["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"]
PROJECT_MODELS = ["models/fakeram_256x128.v", "models/fakeregfile_128x64.v", "models/asap7_cells.v"]
SHIFT_HALF_PERIOD_NS = 5
SIMULATION_TIMEOUT_S = 3600


class ShiftError(Exception):
    pass


# EXPECTED CHAINS
# Top-level ports 0 to 63 run through the tiles' own chains, 16 to a tile in
# the order of the RTL, and ports 64 to 71 through the spine's chains.
def expected_chains(level, tile_chains, top_chains):
    tile = {chain["chain"]: chain for chain in tile_chains}
    if sorted(tile) != list(range(TILE_CHAINS)):
        raise ShiftError(f"the tile chain file lists chains {sorted(tile)}")
    if level == "tile":
        return {number: (chain["length"], chain["clock"]) for number, chain in tile.items()}
    chains = {}
    for index in range(len(TILE_INSTANCES) * TILE_CHAINS):
        chain = tile[index % TILE_CHAINS]
        chains[index] = (chain["length"], chain["clock"])
    for chain in top_chains:
        if chain["chain"] in chains:
            raise ShiftError(f"spine chain {chain['chain']} takes a tile's port")
        chains[chain["chain"]] = (chain["length"], chain["clock"])
    return chains


# CELL MODELS
# The kit's combinational models, with their unused primitive tables and
# timing blocks removed, plus two-state scan flops of our own. The kit gives
# its models for one threshold voltage only, so every module is copied under
# each suffix that the netlists use.
def write_cell_models(platform_dir, path):
    texts = []
    for name in KIT_MODEL_FILES:
        source = Path(platform_dir) / "verilog" / "stdcell" / name
        if not source.is_file():
            raise ShiftError(f"kit model {source} is missing")
        text = source.read_text()
        text = re.sub(r"`ifdef\s+_udp_def_\w+.*?`endif", "", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        texts.append(text)
    texts.append((HARNESS_DIR / "scan_flops.v").read_text())
    base = "\n".join(texts)
    if "_ASAP7_75t_R" not in base:
        raise ShiftError("no cell model found in the kit files")
    with open(path, "w") as stream:
        for suffix in THRESHOLD_SUFFIXES:
            stream.write(base.replace("_ASAP7_75t_R", suffix))
            stream.write("\n")


# BROKEN COPY
# Rewires the SI pin of one flop in a copy of its netlist: tied low, or joined
# to the SI net of the flop before it, which drops that flop from the chain.
def instance_statement(text, name):
    for spelling in ("\\" + name + " ", name + " "):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(spelling) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.start())
    raise ShiftError(f"instance {name} is not in the netlist")


def si_connection(text, name):
    start, end = instance_statement(text, name)
    match = re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        raise ShiftError(f"instance {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def break_netlist(source, target, chain, position, mode):
    text = Path(source).read_text()
    flops = chain["flops"]
    if not 0 < position < len(flops):
        raise ShiftError(f"position {position} is not inside chain {chain['chain']} of {len(flops)} flops")
    begin, end, old = si_connection(text, flops[position])
    if mode == "tie":
        new = "1'b0"
    elif mode == "open":
        new = ""
    else:
        new = si_connection(text, flops[position - 1])[2]
    Path(target).write_text(text[:begin] + new + text[end:])
    print(f"scan_shift: broken copy {target}: {flops[position]} SI {old} -> {new}")


# HARNESS
def write_dut_instance(path, module, width, clocks):
    names = {"scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    for clock in clocks:
        names[clock] = "shift_clock"
    for port in ("scan_in", "scan_out"):
        if module.ranges.get(port) != (width - 1, 0):
            raise ShiftError(f"{module.name} port {port} is not [{width - 1}:0]")
    for port in list(names):
        if port not in module.directions:
            raise ShiftError(f"{module.name} has no port {port}")
    lines = []
    for port, direction in sorted(module.directions.items()):
        if port in names:
            lines.append(f"    .{port}({names[port]})")
        elif direction == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    Path(path).write_text(f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n")


def simulate(simulator, work, files, width, cycles):
    options = ["--top-module scan_shift_bench", f"-GWIDTH={width}", f"-GCYCLES={cycles}",
               f"-GHALF_PERIOD_NS={SHIFT_HALF_PERIOD_NS}", f"+incdir+{work}",
               *map(str, files), str(HARNESS_DIR / "scan_shift_bench.sv")]
    (work / "sources.f").write_text("\n".join(options) + "\n")
    command = [*shlex.split(simulator), "-f", str(work / "sources.f"),
               f"+stimulus={work / 'stimulus.mem'}", f"+response={work / 'response.txt'}"]
    (work / "response.txt").unlink(missing_ok=True)
    started = time.time()
    with open(work / "simulation.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise ShiftError(f"the simulation ran past {SIMULATION_TIMEOUT_S} s")
    if result.returncode != 0:
        tail = (work / "simulation.log").read_text().splitlines()[-20:]
        raise ShiftError(f"the simulation exited with {result.returncode}:\n" + "\n".join(tail))
    return time.time() - started


# CHECK
# Bit t of a chain's response must be bit t - LENGTH of its stimulus, or its
# complement, for every t from LENGTH on. Every flop starts unknown, so the
# first LENGTH bits are unknown and are not compared, and an unknown bit from
# LENGTH on is wrong. A failing chain also reports the delay that fits its
# response best, which tells a short chain from a cut one.
def as_integers(lines, width):
    values = [0] * width
    unknown = [0] * width
    for cycle, line in enumerate(lines):
        if len(line) != width or set(line) - {"0", "1", "x", "z"}:
            raise ShiftError(f"response line {cycle} is '{line}', not {width} bits of 0, 1, x and z")
        for index in range(width):
            bit = line[width - 1 - index]
            if bit == "1":
                values[index] |= 1 << cycle
            elif bit != "0":
                unknown[index] |= 1 << cycle
    return values, unknown


def mismatches(stimulus, response, unknown, delay, cycles):
    compared = cycles - delay
    mask = (1 << compared) - 1
    difference = ((response >> delay) ^ stimulus) & mask
    unknown_bits = (unknown >> delay) & mask
    plain = (difference | unknown_bits).bit_count()
    inverted = ((~difference & mask) | unknown_bits).bit_count()
    return plain, inverted, unknown_bits.bit_count(), compared


def check(chains, stimulus, response, unknown, cycles, margin):
    failed = 0
    for index, (length, clock) in sorted(chains.items()):
        plain, inverted, unknown_count, compared = mismatches(stimulus[index], response[index], unknown[index],
                                                              length, cycles)
        if plain == 0:
            verdict = f"pass  {compared} bits, not inverted"
        elif inverted == 0:
            verdict = f"pass  {compared} bits, inverted"
        else:
            failed += 1
            fits = [delay for delay in range(cycles - margin)
                    if 0 in mismatches(stimulus[index], response[index], unknown[index], delay, cycles)[:2]]
            verdict = (f"FAIL  {min(plain, inverted)} of {compared} bits wrong at delay {length}"
                       + (f", {unknown_count} of them unknown" if unknown_count else "") + "; "
                       + (f"the response fits delay {fits[0]}" if fits else "no delay fits the response"))
        print(f"chain {index:2d} scan_in[{index}] -> scan_out[{index}] {clock:8s} {length:4d} flops  {verdict}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a final netlist through every chain.")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs an option file (-f)")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--break-chain", type=int, help="simulate a copy of the netlist with this chain broken")
    parser.add_argument("--break-position", type=int, help="flop whose SI is rewired (default: mid-chain)")
    parser.add_argument("--break-mode", choices=["tie", "open", "skip"], default="tie")
    args = parser.parse_args()

    try:
        failed = shift(args)
    except (ShiftError, ChainError, OSError) as error:
        print(f"scan_shift: {error}")
        failed = None
    if failed == 0:
        print("SCAN SHIFT PASS")
        return 0
    print("SCAN SHIFT FAIL")
    return 1


def shift(args):
    if args.level == "top" and not (args.top_netlist and args.top_chains):
        raise ShiftError("the top level needs --top-netlist and --top-chains")
    if not shlex.split(args.simulator) or shutil.which(shlex.split(args.simulator)[0]) is None:
        raise ShiftError(f"the simulator '{args.simulator}' is not on PATH")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    tile_chains = read_chain_file(args.tile_chains)
    top_chains = read_chain_file(args.top_chains) if args.level == "top" else []
    chains = expected_chains(args.level, tile_chains, top_chains)
    width = max(chains) + 1
    if sorted(chains) != list(range(width)):
        raise ShiftError(f"chains {sorted(set(range(width)) - set(chains))} are missing")

    tile_netlist = Path(args.tile_netlist)
    top_netlist = Path(args.top_netlist) if args.top_netlist else None
    if args.break_chain is not None:
        spine = {chain["chain"]: chain for chain in top_chains}
        if args.break_chain in spine:
            broken_chain = spine[args.break_chain]
            source, top_netlist = top_netlist, work / "broken_top.v"
            target = top_netlist
        elif args.break_chain in chains:
            # A tile chain is broken in the tile netlist, so at the top it is
            # broken in all four tiles.
            broken_chain = next(c for c in tile_chains if c["chain"] == args.break_chain % TILE_CHAINS)
            source, tile_netlist = tile_netlist, work / "broken_tile.v"
            target = tile_netlist
        else:
            raise ShiftError(f"there is no chain {args.break_chain}")
        position = args.break_position if args.break_position is not None else broken_chain["length"] // 2
        break_netlist(source, target, broken_chain, position, args.break_mode)

    dut_netlist = tile_netlist if args.level == "tile" else top_netlist
    dut_name = TILE_MODULE if args.level == "tile" else TOP_MODULE
    modules = read_netlist(dut_netlist)
    if dut_name not in modules:
        raise ShiftError(f"{dut_netlist} has no module {dut_name}")
    clocks = sorted({clock for _, clock in chains.values()})
    write_dut_instance(work / "dut_instance.svh", modules[dut_name], width, clocks)
    write_cell_models(args.platform_dir, work / "cells.v")

    cycles = max(2 * length for length, _ in chains.values()) + args.margin
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(cycles) for _ in range(width)]
    with open(work / "stimulus.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str((stimulus[index] >> cycle) & 1) for index in reversed(range(width))) + "\n")

    files = [work / "cells.v", *PROJECT_MODELS, tile_netlist]
    if args.level == "top":
        files.append(top_netlist)
    print(f"scan_shift: {dut_name} from {dut_netlist}, {width} chains, {cycles} shift cycles, seed {args.seed}")
    seconds = simulate(args.simulator, work, files, width, cycles)
    print(f"scan_shift: simulation took {seconds:.0f} s")

    lines = (work / "response.txt").read_text().split()
    if len(lines) != cycles:
        raise ShiftError(f"the response has {len(lines)} lines, not {cycles}")
    response, unknown = as_integers(lines, width)
    failed = check(chains, stimulus, response, unknown, cycles, args.margin)
    print(f"scan_shift: {width - failed} of {width} chains shift correctly")
    return failed


if __name__ == "__main__":
    sys.exit(main())
