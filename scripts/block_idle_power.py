#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "idle_power"
BLOCK_HARNESS = ROOT / "scripts" / "block_idle_power"
BENCH_TOP = "exedra_npu_tb"
TILE_INSTANCES = ["u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"]
PERIOD_NS = "0.678"
SCOPE = [BENCH_TOP, "dut"]
CORNERS = {"slow": "SS", "typical": "TT"}
CORNER_NAMES = {"slow": "SS 0.63 V 100 C", "typical": "TT 0.70 V 25 C"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"(SDF|DFF)")
WORKLOAD_WINDOW = ["+window_first_event=200", "+window_last_event=800"]
MIN_ANNOTATED = 0.99


class PowerError(Exception):
    pass


def run(command, log, timeout, env=None, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise PowerError(f"{Path(command[0]).name} exited {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


# NETLISTS
def rvt_copy(netlist, out):
    """A copy with every cell on its RVT name, since the kit models RVT cells alone.

    The threshold flavour does not change a cell's function.
    """
    text = Path(netlist).read_text()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise PowerError(f"{netlist} holds no module")
    out.write_text(re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text))


def plain_name(name):
    """A Verilog or SAIF name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def cell_pins(netlist):
    """Standard-cell instances of each module, with the net on each pin."""
    text = Path(netlist).read_text()
    modules = {}
    for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        cells = []
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                 module.group(2), re.M | re.S):
            master, instance, body = match.groups()
            if not STANDARD_CELL.search(master):
                continue
            pins = {pin: plain_name(net)
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s{},]+)\s*\)", body)}
            if pins:
                cells.append((plain_name(instance), master, pins))
        modules[module.group(1)] = cells
    return modules


# ACTIVITY FILES
def read_saif(path):
    """Header lines and the scope tree of a SAIF file that lists one record a line."""
    header = []
    root = {"nets": {}, "children": {}}
    stack = [root]
    in_net = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("(INSTANCE "):
                node = {"nets": {}, "children": {}}
                stack[-1]["children"][plain_name(line[len("(INSTANCE "):])] = node
                stack.append(node)
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif len(stack) > 1:
                    stack.pop()
            elif in_net:
                match = re.match(r"\((\S+)\s+(\(.*\))\)$", line)
                if not match:
                    raise PowerError(f"{path} line {number}: unreadable net record '{line}'")
                stack[-1]["nets"][plain_name(match.group(1))] = match.group(2)
            elif len(stack) == 1:
                header.append(line)
            else:
                raise PowerError(f"{path} line {number}: unexpected '{line}'")
    return header, root


# Instance names go unescaped, which both the router's and OpenSTA's readers take.
def write_scope(stream, name, node):
    stream.write(f"(INSTANCE {name}\n")
    if node["nets"]:
        stream.write("(NET\n")
        for net, record in node["nets"].items():
            stream.write(f"({saif_name(net)} {record})\n")
        stream.write(")\n")
    for child_name, child in node["children"].items():
        write_scope(stream, child_name, child)
    stream.write(")\n")


# The simulator's activity file is by net, and the power analysis reads pins:
# each cell pin takes the record of its net, in the scope of its module.
def pin_saif(saif, out, cells, tile_module="npu_tile", top_module="exedra_npu"):
    header, root = read_saif(saif)
    node = root
    for name in SCOPE:
        if name not in node["children"]:
            raise PowerError(f"{saif} has no scope {'/'.join(SCOPE)}")
        node = node["children"][name]
    missing = []
    pins = 0
    flops = {}

    # Flops whose clock pin toggles in the window, by partition
    def cell_scopes(scope, module, path):
        nonlocal pins
        scopes = {}
        flops[path] = [0, 0]
        for instance, master, connections in cells[module]:
            records = {}
            for pin, net in connections.items():
                if net in scope["nets"]:
                    records[pin] = scope["nets"][net]
                    pins += 1
                else:
                    missing.append(f"{path}/{instance}/{pin} ({net})")
            if records:
                scopes[instance] = {"nets": records, "children": {}}
            if FLOP.match(master) and "CLK" in records:
                flops[path][0] += 1
                flops[path][1] += int(re.search(r"\(TC (\d+)\)", records["CLK"]).group(1)) > 0
        return scopes

    absent = [tile for tile in TILE_INSTANCES if tile not in node["children"]]
    if absent:
        raise PowerError(f"{saif} has no scope for {', '.join(absent)}")
    dut = {"nets": {}, "children": cell_scopes(node, top_module, "top")}
    for name, child in node["children"].items():
        if name in TILE_INSTANCES:
            child = {"nets": {}, "children": cell_scopes(child, tile_module, name) | child["children"]}
        dut["children"][name] = child
    with open(out, "w") as stream:
        stream.write("\n".join(header) + "\n")
        stream.write(f"(INSTANCE {SCOPE[0]}\n")
        write_scope(stream, SCOPE[1], dut)
        stream.write(")\n)\n")
    return pins, missing, flops


# BENCH RUNS
def option_file(path, files):
    path.write_text("\n".join([f"--top-module {BENCH_TOP}"] + [str(file) for file in files]) + "\n")
    return path


def window(log, name):
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
    opened = re.search(r"^WINDOW open_ns ([0-9.]+)", log, re.M)
    closed = re.search(r"^WINDOW close_ns ([0-9.]+)", log, re.M)
    cycles = re.search(r"^WINDOW cycles (\d+)", log, re.M)
    tiles = {int(tile): (int(busy), int(inputs))
             for tile, busy, inputs in re.findall(r"^WINDOW tile (\d) busy (\d+) inputs (\d+)", log, re.M)}
    if not (opened and closed and cycles) or len(tiles) != len(TILE_INSTANCES):
        raise PowerError(f"the {name} run printed no complete window")
    return {"figures": figures, "open_ps": round(float(opened.group(1)) * 1000),
            "close_ps": round(float(closed.group(1)) * 1000), "cycles": int(cycles.group(1)), "tiles": tiles}


def bench_run(args, options, test, plusargs, work, name, activity=None):
    """A run of the bench; with an activity file it ends where the window closes."""
    command = shlex.split(args.simulator)
    if activity:
        command += shlex.split(args.activity.format(file=activity["file"], scope=".".join(SCOPE),
                                                    start_ps=activity["start_ps"]))
        plusargs = plusargs + ["+window_finish"]
    command += ["-f", str(options), f"+test={test}", f"+period_ns={PERIOD_NS}"] + plusargs
    log = run(command, work / f"{name}.log", timeout=3600, cwd=work)
    if "BENCH FAIL" in log:
        raise PowerError(f"the {name} run failed, see {work / f'{name}.log'}")
    if not activity and not re.search(r"^BENCH PASS$", log, re.M):
        raise PowerError(f"the {name} run did not pass, see {work / f'{name}.log'}")
    return window(log, name)


def same_window(first, second, name):
    for key in ("open_ps", "close_ps", "cycles"):
        if first[key] != second[key]:
            raise PowerError(f"{name}: window {key} {second[key]}, {first[key]} in the run it must repeat")


# POWER
def corner_libraries(args, corner):
    libraries = sorted(Path(args.lib_dir).glob(f"asap7sc7p5t_*VT_{CORNERS[corner]}_nldm_2*.lib*"))
    if len(libraries) != 15:
        raise PowerError(f"{len(libraries)} {CORNERS[corner]} libraries in {args.lib_dir}, 15 expected")
    macros = [Path(args.views) / "fakeram_256x128.lib", Path(args.views) / "fakeregfile_128x64.lib"]
    missing = [str(path) for path in macros if not path.exists()]
    if missing:
        raise PowerError(f"missing macro views: {missing}")
    return libraries + macros


def router_power(args, corner, saif, log):
    env = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in corner_libraries(args, corner)),
               POWER_NETLISTS=f"{ROOT / args.tile_netlist} {ROOT / args.top_netlist}", POWER_SDC=str(ROOT / args.sdc),
               POWER_SPEF=str(ROOT / args.top_spef), POWER_TILE_SPEF=str(ROOT / args.tile_spef),
               POWER_SCOPE="/".join(SCOPE), POWER_SAIF=str(saif), POWER_OUT=str(log.with_suffix("")))
    top_reports = {group: Path(f"{log.with_suffix('')}_top_{group}.json")
                   for group in ("sequential", "combinational", "clock")}
    for path in top_reports.values():
        path.unlink(missing_ok=True)
    text = run([*shlex.split(args.router), str(BLOCK_HARNESS / "power.tcl")], log, timeout=3600, env=env)

    # Only fill, tap and decap cells may link as empty boxes.
    for master in re.findall(r"(\S+) is neither a module nor a library cell", text):
        if not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            raise PowerError(f"{master} has no model, see {log}")
    report = re.search(r"^POWER JSON BEGIN$(.*?)^POWER JSON END$", text, re.M | re.S)
    if not report:
        raise PowerError(f"no power report in {log}")
    groups = json.loads(report.group(1))
    if any(group not in groups for group in GROUPS):
        raise PowerError(f"power groups missing in {log}")
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    drivers = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not (annotated and unannotated and drivers):
        raise PowerError(f"no activity or parasitic annotation report in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if int(annotated.group(1)) < MIN_ANNOTATED * pins:
        raise PowerError(f"only {annotated.group(1)} of {pins} pins annotated from {saif}, see {log}")
    top = {}
    for group in ("sequential", "combinational", "clock"):
        cells = json.loads(top_reports[group].read_text())
        top[group] = {field: sum(cell[field] for cell in cells)
                      for field in ("internal", "switching", "leakage", "total")}
    standard_cell = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    top_total = sum(group["total"] for group in top.values())
    return {
        "standard_cell_w": standard_cell,
        "leakage_w": groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"],
        "groups": {group: groups[group] for group in GROUPS},
        "partitions": {"top_w": top_total, "tiles_w": standard_cell - top_total, "top_groups": top},
        "annotation": f"{annotated.group(1)} of {pins} pins annotated, "
                      f"{drivers.group(1)} drivers without parasitics",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/exedra_npu/final/exedra_npu.v")
    parser.add_argument("--top-spef", default="build/exedra_npu/final/exedra_npu.spef")
    parser.add_argument("--tile-netlist", default="build/npu_tile/final/npu_tile.v")
    parser.add_argument("--tile-spef", default="build/npu_tile/final/npu_tile.spef")
    parser.add_argument("--sdc", help="the top's functional SDC, from --source by default")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--source", default=".", help="checkout whose RTL, bench and cases built the netlists")
    parser.add_argument("--tile-result", default="build/targets/idle_power.json",
                        help="the one-tile typical estimate, reported beside")
    parser.add_argument("--simulator", required=True, help="compiles and runs an option file (-f) with plusargs")
    parser.add_argument("--activity", required=True, help="simulator words for an activity file, with {file}, "
                                                          "{scope} and {start_ps}")
    parser.add_argument("--router", default=os.environ.get("PNR", ""), help="runs a Tcl script of the router")
    parser.add_argument("--work", default="build/block_idle_power/work")
    parser.add_argument("--out", default="build/block_idle_power/block_idle_power.json")
    args = parser.parse_args()
    args.lib_dir = Path(args.platform) / "lib" / "NLDM"

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    out = ROOT / args.out
    out.unlink(missing_ok=True)
    result = {"inputs": {name: getattr(args, name) for name in ("top_netlist", "top_spef", "tile_netlist",
                                                                  "tile_spef", "sdc")}}
    try:
        if not args.router:
            raise PowerError("no router command (--router or PNR)")
        source = (ROOT / args.source).resolve()
        args.sdc = args.sdc or str(source / "constraints/exedra_npu/func.sdc")
        result["inputs"]["sdc"] = args.sdc
        for path in (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef, args.sdc):
            if not (ROOT / path).exists():
                raise PowerError(f"{path} is missing")
        design = json.loads((source / "designs/exedra_npu.json").read_text())
        macros = [source / "models/fakeram_256x128.v", source / "models/fakeregfile_128x64.v"]
        bench = [source / path for path in design["bench"]["files"]] + [HARNESS / "window.sv"]
        rtl = [source / path for path in design["files"]] + [source / "models/asap7_cells.v"]
        result["source"] = str(source)
        result["method"] = ("gate-level runs of the testbench on the final netlists of the top and of the four "
                            "tiles, in four states from a known start; the window's net activity on every cell pin; "
                            "power by the router's analysis on the top's and the tile's extracted parasitics")
        kit_models = [Path(args.platform) / "verilog" / "stdcell" / name for name in (
            "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
            "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")]

        # SOURCES
        # The bench reads its cases from tests/ under the folder it runs in.
        cases = work / "tests"
        if cases.is_symlink() or cases.exists():
            cases.unlink()
        cases.symlink_to(source / "tests", target_is_directory=True)
        rvt_copy(ROOT / args.tile_netlist, work / "npu_tile_gates.v")
        rvt_copy(ROOT / args.top_netlist, work / "exedra_npu_gates.v")
        rtl_options = option_file(work / "rtl.f", rtl + macros + bench)
        gate_options = option_file(work / "gates.f", kit_models + macros + [work / "npu_tile_gates.v",
                                                                            work / "exedra_npu_gates.v"] + bench)

        # REFERENCE RUNS
        # The RTL gives the idle window and the workload window that the gates must repeat.
        with ThreadPoolExecutor(2) as pool:
            rtl_workload = pool.submit(bench_run, args, rtl_options, "workload", WORKLOAD_WINDOW, work, "rtl_workload")
            rtl_idle = pool.submit(bench_run, args, rtl_options, "idle", ["+window_start_ns=0", "+window_end_ns=1"],
                                   work, "rtl_idle_bounds")
            rtl_workload, rtl_idle = rtl_workload.result(), rtl_idle.result()
        if "idle_start_ns" not in rtl_idle["figures"] or "idle_end_ns" not in rtl_idle["figures"]:
            raise PowerError("the idle run printed no idle window")
        windows = {
            "workload": WORKLOAD_WINDOW,
            "idle": [f"+window_start_ns={rtl_idle['figures']['idle_start_ns']}",
                     f"+window_end_ns={rtl_idle['figures']['idle_end_ns']}"],
        }

        # GATE-LEVEL RUNS
        # Whole runs must pass the bench. The activity runs repeat them up to the
        # window's end, with the activity file open from the window's start.
        with ThreadPoolExecutor(2) as pool:
            runs = {test: pool.submit(bench_run, args, gate_options, test, windows[test], work, f"gates_{test}")
                    for test in windows}
            runs = {test: future.result() for test, future in runs.items()}
        same_window(rtl_workload, runs["workload"], "gate-level workload run")
        saifs = {test: work / f"gates_{test}_nets.saif" for test in windows}
        for saif in saifs.values():
            saif.unlink(missing_ok=True)
        with ThreadPoolExecutor(2) as pool:
            repeats = {test: pool.submit(bench_run, args, gate_options, test, windows[test], work,
                                         f"gates_{test}_activity",
                                         {"file": saifs[test], "start_ps": runs[test]["open_ps"]})
                       for test in windows}
            repeats = {test: future.result() for test, future in repeats.items()}
        for test in windows:
            same_window(runs[test], repeats[test], f"gate-level {test} activity run")
            duration = re.search(r"\(DURATION (\d+)\)", saifs[test].read_text(errors="replace")[:2000])
            expected = runs[test]["close_ps"] - runs[test]["open_ps"]
            if not duration or abs(int(duration.group(1)) - expected) > 1:
                raise PowerError(f"{saifs[test]} spans {duration and duration.group(1)} ps, the window {expected} ps")
        result["windows"] = {
            test: {"window_ns": [runs[test]["open_ps"] / 1000.0, runs[test]["close_ps"] / 1000.0],
                   "cycles": runs[test]["cycles"],
                   "tile_busy_cycles": {TILE_INSTANCES[tile]: load[0] for tile, load in runs[test]["tiles"].items()},
                   "tile_inputs": {TILE_INSTANCES[tile]: load[1] for tile, load in runs[test]["tiles"].items()}}
            for test in windows}

        # PIN ACTIVITY
        cells = cell_pins(work / "npu_tile_gates.v") | cell_pins(work / "exedra_npu_gates.v")
        for module in ("npu_tile", "exedra_npu"):
            if module not in cells:
                raise PowerError(f"no module {module} in the final netlists")
        pin_saifs = {}
        for test in windows:
            pin_saifs[test] = work / f"gates_{test}_pins.saif"
            pins, missing, flops = pin_saif(saifs[test], pin_saifs[test], cells)
            if missing:
                raise PowerError(f"{len(missing)} cell pins have no net in {saifs[test]}, such as {missing[:5]}")
            result["windows"][test]["pins_from_nets"] = pins
            result["windows"][test]["clocked_flops"] = {path: {"flops": count[0], "clocked": count[1]}
                                                        for path, count in flops.items()}

        # POWER
        result["corners"] = {}
        for corner in CORNERS:
            record = {"libraries": CORNER_NAMES[corner]}
            for test in windows:
                record[test] = router_power(args, corner, pin_saifs[test], work / f"power_{corner}_{test}.log")
            if record["workload"]["standard_cell_w"] <= 0.0:
                raise PowerError(f"full-load standard-cell power at the {corner} corner is not positive")
            record["idle_over_full"] = record["idle"]["standard_cell_w"] / record["workload"]["standard_cell_w"]
            result["corners"][corner] = record
        result["corner"] = "slow"
        result["idle_over_full"] = result["corners"]["slow"]["idle_over_full"]

        tile = ROOT / args.tile_result
        if tile.exists():
            tile_result = json.loads(tile.read_text())
            if "idle_over_full" in tile_result:
                result["tile_typical"] = {"instance": tile_result["instance"],
                                          "idle_over_full": tile_result["idle_over_full"],
                                          "idle_w": tile_result["idle"]["total_w"],
                                          "full_w": tile_result["workload"]["total_w"]}
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"block_idle_power: FAIL {error}")
        result["error"] = str(error)
        out.write_text(json.dumps(result, indent=2, default=str) + "\n")
        return 1

    # REPORT
    print("block_idle_power: four tiles, spine, clock tree and port buffers of exedra_npu; macros excluded")
    for test, record in result["windows"].items():
        window_ns = record["window_ns"]
        clocked = ", ".join(f"{path} {count['clocked']} of {count['flops']}"
                            for path, count in record["clocked_flops"].items())
        print(f"{test:9} window {window_ns[0]:.1f}-{window_ns[1]:.1f} ns, {record['cycles']} cycles, "
              f"tiles busy {list(record['tile_busy_cycles'].values())}, {record['pins_from_nets']} pins from nets")
        print(f"{'':9} flops clocked: {clocked}")
    print(f"{'corner':8} {'run':9} {'sequential':>11} {'combinational':>14} {'clock':>9} {'leakage':>9} "
          f"{'cells mW':>9} {'top mW':>8} {'tiles mW':>9} {'macro mW':>9}")
    for corner, record in result["corners"].items():
        for test in ("workload", "idle"):
            power = record[test]
            groups = power["groups"]
            top = power["partitions"]["top_groups"]
            print(f"{CORNERS[corner]:8} {test:9} {groups['Sequential']['total'] * 1e3:11.3f} "
                  f"{groups['Combinational']['total'] * 1e3:14.3f} {groups['Clock']['total'] * 1e3:9.3f} "
                  f"{power['leakage_w'] * 1e3:9.3f} {power['standard_cell_w'] * 1e3:9.3f} "
                  f"{power['partitions']['top_w'] * 1e3:8.3f} {power['partitions']['tiles_w'] * 1e3:9.3f} "
                  f"{groups['Macro']['total'] * 1e3:9.3f}")
            top_leakage = sum(group["leakage"] for group in top.values())
            print(f"{'':8} {'top':9} {top['sequential']['total'] * 1e3:11.3f} "
                  f"{top['combinational']['total'] * 1e3:14.3f} {top['clock']['total'] * 1e3:9.3f} "
                  f"{top_leakage * 1e3:9.3f}")
            print(f"{'':18} {power['annotation']}")
        print(f"FIGURE idle_over_full_{corner} {record['idle_over_full']:.4f}")
    if "tile_typical" in result:
        print(f"tile {result['tile_typical']['instance']} alone, typical corner: "
              f"FIGURE tile_idle_over_full {result['tile_typical']['idle_over_full']:.4f}")
    else:
        print(f"tile figure: {args.tile_result} holds no result")
    out.write_text(json.dumps(result, indent=2, default=str) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
