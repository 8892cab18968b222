#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_capture_mask import CAUSES
from scan_shift import ShiftError, break_netlist

TILE_MODULE = "npu_tile"
TOP_MODULE = "exedra_npu"
BENCH_DIR = Path(__file__).resolve().parent.parent / "tests" / "scan"
HALF_PERIOD_NS = 5
SIMULATION_TIMEOUT_S = 1800
REFERENCE_FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$")

# Ports held for the whole test. The resets stay inactive, as the integration
# notes ask for scan test, and test_mode holds every macro off.
HELD_INPUTS = {"test_mode": "1'b1", "bist_mode": "1'b0", "rst_n": "1'b1", "core_rst_n": "1'b1", "hresetn": "1'b1"}


class CaptureError(Exception):
    pass


# INPUT FILES
def read_csv(path, what):
    path = Path(path)
    if not path.is_file():
        raise CaptureError(f"{what} {path} is missing")
    with path.open() as stream:
        return list(csv.DictReader(line for line in stream if not line.startswith("#")))


def read_order(path, level):
    chains = {}
    for row in read_csv(path, "chain order"):
        if row["level"] != level:
            continue
        chains.setdefault(int(row["chain"]), []).append(
            (int(row["position"]), row["flop"], int(row["inverted_from_scan_in"]), int(row["inverted_to_scan_out"]),
             row["clock"]))
    if not chains:
        raise CaptureError(f"{path} lists no chain of {level}")
    if sorted(chains) != list(range(len(chains))):
        raise CaptureError(f"{path}: the chains of {level} are not numbered 0 to {len(chains) - 1}")
    for index, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            raise CaptureError(f"{path}: the positions of {level} chain {index} are not 0 to {len(rows) - 1}")
    flops = [row[1] for rows in chains.values() for row in rows]
    if len(set(flops)) != len(flops):
        raise CaptureError(f"{path}: a flop of {level} is listed twice")
    return chains


def read_mask(path, level):
    mask = {}
    for row in read_csv(path, "mask"):
        if row["level"] != level:
            continue
        if row["cause"] not in CAUSES:
            raise CaptureError(f"{path}: unknown cause '{row['cause']}'")
        mask[row["flop"]] = row["cause"]
    return mask


# Ports of one module, in the order of their declarations.
def read_ports(path, module):
    path = Path(path)
    if not path.is_file():
        raise CaptureError(f"netlist {path} is missing")
    text = path.read_text()
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not match:
        raise CaptureError(f"{path} has no module {module}")
    end = text.index("endmodule", match.end())
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 text[match.end():end], re.M):
        for name in names.split(","):
            width = int(msb) - int(lsb) + 1 if msb else 1
            ports[name.strip()] = (direction, width)
    return ports


def reference_flops(paths):
    flops = {}
    for path in paths:
        for cell, name in re.findall(r"^\s*(DFF\w+)\s+(\\\S+|\w+)\s*\(", Path(path).read_text(), re.M):
            flops[name.lstrip("\\")] = cell
    return flops


# HARNESS FILES
def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def hierarchical(instance, flop):
    return ".".join([instance] + [identifier(part) for part in flop.split("/")])


def port_map(ports, clocks, width):
    connections = []
    drive_width = 0
    for port, (direction, size) in sorted(ports.items()):
        if direction != "input":
            connections.append((port, "scan_out" if port == "scan_out" else ""))
        elif port in clocks:
            connections.append((port, "shift_clock"))
        elif port in ("scan_en", "scan_in"):
            connections.append((port, port))
        elif port in HELD_INPUTS:
            connections.append((port, HELD_INPUTS[port]))
        else:
            connections.append((port, f"drive[{drive_width + size - 1}:{drive_width}]"))
            drive_width += size
    for port in ("scan_in", "scan_out"):
        if ports.get(port, (None, 0))[1] != width:
            raise CaptureError(f"port {port} is not {width} bits wide")
    for port in ["test_mode", "scan_en", *clocks]:
        if port not in ports:
            raise CaptureError(f"there is no port {port}")
    return connections, drive_width


def instance_text(module, instance, connections):
    lines = [f"    .{port}({net})" for port, net in connections]
    return f"  {module} {instance} (\n" + ",\n".join(lines) + "\n  );\n"


def bits(values):
    return "".join(str(value) for value in reversed(values))


# SIMULATION
def simulate(simulator, work, name, options, plusargs):
    (work / f"{name}.f").write_text("\n".join(options) + "\n")
    command = [*shlex.split(simulator), "-f", str(work / f"{name}.f"), *plusargs]
    log = open(work / f"{name}.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log


def finish(process, log, work, name, started):
    try:
        status = process.wait(timeout=max(1, SIMULATION_TIMEOUT_S - (time.time() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        raise CaptureError(f"the {name} simulation ran past {SIMULATION_TIMEOUT_S} s")
    finally:
        log.close()
    if status != 0:
        tail = (work / f"{name}.log").read_text().splitlines()[-15:]
        raise CaptureError(f"the {name} simulation exited with {status}:\n" + "\n".join(tail))
    return time.time() - started


def read_lines(path, count, width, what):
    if not path.is_file():
        raise CaptureError(f"the {what} file {path} was not written")
    lines = path.read_text().split()
    if len(lines) != count:
        raise CaptureError(f"the {what} file has {len(lines)} lines, not {count}")
    for number, line in enumerate(lines):
        if len(line) != width or set(line) - set("01xz"):
            raise CaptureError(f"line {number} of the {what} file is not {width} bits of 0, 1, x and z")
    return lines


# CHECK
def run(args):
    level = TILE_MODULE if args.level == "tile" else TOP_MODULE
    if not shlex.split(args.simulator) or shutil.which(shlex.split(args.simulator)[0]) is None:
        raise CaptureError(f"the simulator '{args.simulator}' is not on PATH")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_order(args.order, level)
    mask = read_mask(args.mask, level)
    width = len(chains)
    shift = max(len(rows) for rows in chains.values())
    flops = [row for index in sorted(chains) for row in chains[index]]
    clocks = sorted({row[4] for row in flops})

    # Netlists
    dut_files = [Path(args.tile_netlist)] + ([Path(args.top_netlist)] if level == TOP_MODULE else [])
    reference_files = [Path(args.tile_reference)] + ([Path(args.top_reference)] if level == TOP_MODULE else [])
    if args.cut_chain is not None:
        rows = chains[args.cut_chain]
        if level == TOP_MODULE and any("/" in row[1] for row in rows):
            raise CaptureError(f"top chain {args.cut_chain} runs through a tile; cut it at the tile level")
        position = args.cut_position if args.cut_position is not None else len(rows) // 2
        cut = work / f"cut_{dut_files[-1].name}"
        break_netlist(dut_files[-1], cut, {"chain": args.cut_chain, "flops": [row[1] for row in rows]},
                      position, "open")
        dut_files[-1] = cut
    dut_ports = read_ports(dut_files[-1], level)
    reference_ports = read_ports(reference_files[-1], level)
    if dut_ports != reference_ports:
        raise CaptureError(f"the ports of {dut_files[-1]} and {reference_files[-1]} differ")
    connections, drive_width = port_map(dut_ports, clocks, width)
    drive_width = max(drive_width, 1)
    (work / "dut_instance.svh").write_text(instance_text(level, "dut", connections))
    reference_connections = [(port, "'0" if port == "scan_in" else "" if port == "scan_out" else net)
                             for port, net in connections]
    (work / "reference_instance.svh").write_text(instance_text(level, "reference", reference_connections))

    # Reference flops, found by name
    tile_flops = reference_flops(reference_files[:1])
    if level == TILE_MODULE:
        known = tile_flops
    else:
        known = reference_flops(reference_files[1:])
        tiles = sorted({row[1].split("/")[0] for row in flops if "/" in row[1]})
        for tile in tiles:
            known.update({f"{tile}/{name}": cell for name, cell in tile_flops.items()})
    chained = {row[1] for row in flops}
    for flop, cause in mask.items():
        if (cause == "outside") == (flop in chained):
            raise CaptureError(f"the mask gives {flop} as '{cause}', which the chain order contradicts")
    for row in flops:
        cell = known.get(row[1])
        if cell is None or not REFERENCE_FLOP.match(cell):
            raise CaptureError(f"the reference has no flop {row[1]} that can be loaded by name ({cell})")
    unloaded = sorted(name for name in known if name not in chained)
    for name in unloaded:
        if mask.get(name) != "outside":
            raise CaptureError(f"the reference flop {name} is in no chain and not masked as outside the chains")
    with open(work / "reference_force.svh", "w") as force, open(work / "reference_release.svh", "w") as release, \
            open(work / "reference_read.svh", "w") as read:
        for index, row in enumerate(flops):
            path = hierarchical("reference", row[1])
            force.write(f"force {path}.int_fwire_d = ~load[{index}];\n")
            release.write(f"release {path}.int_fwire_d;\n")
            read.write(f"stored[{index}] = ~{path}.QN;\n")

    # Patterns
    generator = random.Random(args.seed)
    patterns = args.patterns
    stimulus = []
    loads, drives = [], []
    for pattern in range(patterns + 1):
        drive = [generator.getrandbits(1) for _ in range(drive_width)]
        shifted = {index: [generator.getrandbits(1) for _ in range(shift)] for index in chains}
        for cycle in range(shift):
            stimulus.append(bits(drive) + "1" + "".join(str(shifted[index][cycle]) for index in reversed(range(width))))
        if pattern == patterns:
            break
        stimulus.append(bits(drive) + "0" + "0" * width)
        drives.append(bits(drive))
        load = []
        for index in sorted(chains):
            for position, _, inverted_in, _, _ in chains[index]:
                load.append(shifted[index][shift - 1 - position] ^ inverted_in)
        loads.append(bits(load))
    (work / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (work / "drives.mem").write_text("\n".join(drives) + "\n")
    (work / "loads.mem").write_text("\n".join(loads) + "\n")
    for name in ("response.txt", "capture.txt"):
        (work / name).unlink(missing_ok=True)

    # Both simulations at once
    models = [line.strip() for line in Path(args.models).read_text().splitlines() if line.strip()]
    for model in models:
        if not Path(model).is_file():
            raise CaptureError(f"cell model {model} is missing")
    print(f"scan_capture: {level}, {width} chains of up to {shift} flops, {len(flops)} flops, {patterns} patterns, "
          f"seed {args.seed}; netlist {dut_files[-1]}, reference {reference_files[-1]}")
    started = time.time()
    dut = simulate(args.simulator, work, "dut",
                   ["--top-module scan_capture_bench", f"-GWIDTH={width}", f"-GDRIVE_WIDTH={drive_width}",
                    f"-GCYCLES={len(stimulus)}", f"-GHALF_PERIOD_NS={HALF_PERIOD_NS}", f"+incdir+{work}",
                    *models, *map(str, dut_files), str(BENCH_DIR / "scan_capture_bench.sv")],
                   [f"+stimulus={work / 'stimulus.mem'}", f"+response={work / 'response.txt'}"])
    reference = simulate(args.simulator, work, "reference",
                         ["--top-module scan_reference_bench", f"-GFLOPS={len(flops)}", f"-GDRIVE_WIDTH={drive_width}",
                          f"-GPATTERNS={patterns}", f"-GHALF_PERIOD_NS={HALF_PERIOD_NS}", f"+incdir+{work}",
                          *models, *map(str, reference_files), str(BENCH_DIR / "scan_reference_bench.sv")],
                         [f"+drive={work / 'drives.mem'}", f"+load={work / 'loads.mem'}",
                          f"+capture={work / 'capture.txt'}"])
    seconds = {"netlist": finish(*dut, work, "dut", started), "reference": finish(*reference, work, "reference", started)}
    print(f"scan_capture: netlist simulation {seconds['netlist']:.0f} s, reference {seconds['reference']:.0f} s")

    response = read_lines(work / "response.txt", len(stimulus), width, "response")
    captured = read_lines(work / "capture.txt", patterns, len(flops), "capture")
    return compare(chains, flops, mask, response, captured, shift, patterns, width)


def compare(chains, flops, mask, response, captured, shift, patterns, width):
    index_of = {row[1]: index for index, row in enumerate(flops)}
    compared = 0
    masked = {cause: 0 for cause in CAUSES}
    mismatches = []
    unknown = []
    for pattern in range(patterns):
        capture_line = captured[pattern]
        first = pattern * (shift + 1) + shift + 1
        for index, rows in chains.items():
            length = len(rows)
            for position, flop, _, inverted_out, _ in rows:
                cause = mask.get(flop)
                if cause:
                    masked[cause] += 1
                    continue
                stored = capture_line[len(flops) - 1 - index_of[flop]]
                seen = response[first + length - 1 - position][width - 1 - index]
                compared += 1
                where = (pattern, index, position, flop)
                if stored not in "01" or seen not in "01":
                    unknown.append((*where, stored, seen))
                elif int(stored) ^ inverted_out != int(seen):
                    mismatches.append((*where, int(stored) ^ inverted_out, seen))

    chained = {row[1] for row in flops}
    print(f"scan_capture: {patterns} patterns, {len(flops)} chained flops, {compared} bits compared")
    for cause in CAUSES:
        listed = [flop for flop, listed_cause in mask.items() if listed_cause == cause]
        if cause != "outside":
            in_chains = sum(1 for flop in listed if flop in chained)
            print(f"scan_capture: masked, {cause}: {in_chains} of the {len(listed)} flops listed, "
                  f"{masked[cause]} bits")
    outside = sum(1 for cause in mask.values() if cause == "outside")
    print(f"scan_capture: {outside} flops outside the chains, never unloaded")
    for pattern, index, position, flop, expected, seen in mismatches[:20]:
        print(f"mismatch: pattern {pattern} chain {index} position {position} {flop}: expected {expected}, got {seen}")
    for pattern, index, position, flop, stored, seen in unknown[:20]:
        print(f"unknown: pattern {pattern} chain {index} position {position} {flop}: reference {stored}, "
              f"scan_out {seen}")
    print(f"scan_capture: {len(mismatches)} mismatches, {len(unknown)} unknown bits outside the mask")
    return compared > 0 and not mismatches and not unknown


def main():
    parser = argparse.ArgumentParser(description="Scan capture simulation of a final netlist against a reference "
                                                 "loaded by name.")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--order", required=True, help="the chain order of both levels")
    parser.add_argument("--mask", required=True, help="the flops left out of the comparison, with their causes")
    parser.add_argument("--tile-netlist", required=True, help="the tile's final netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-reference", required=True, help="the tile's netlist before scan")
    parser.add_argument("--top-reference")
    parser.add_argument("--models", required=True, help="file listing the cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs an option file (-f)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="leave the scan input of one flop of this chain open in a copy")
    parser.add_argument("--cut-position", type=int)
    args = parser.parse_args()

    start = time.time()
    try:
        if args.level == "top" and not (args.top_netlist and args.top_reference):
            raise CaptureError("the top needs --top-netlist and --top-reference")
        if args.patterns < 1:
            raise CaptureError("at least one pattern is needed")
        passed = run(args)
    except (CaptureError, ShiftError, OSError, ValueError, KeyError) as error:
        print(f"scan_capture: {error}")
        passed = False
    print(f"scan_capture: {time.time() - start:.0f} s in all")
    print("SCAN CAPTURE PASS" if passed else "SCAN CAPTURE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
