#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from block_idle_power import (BENCH_TOP, HARNESS, ROOT, TILE_INSTANCES, WORKLOAD_WINDOW, PowerError, bench_run,
                              cell_pins, corner_libraries, option_file, read_saif, run, same_window, write_scope)

KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
POWER_FIELDS = ("internal", "switching", "leakage", "total")
MIN_ANNOTATED = 0.95


# SIMULATION SOURCES
def gate_netlist(netlist, out):
    """The tile netlist as module npu_tile_gates, with every cell on the RVT models.

    The kit has behavioural models for RVT cells only, and the threshold flavour
    does not change a cell's function.
    """
    text = Path(netlist).read_text()
    text, count = re.subn(r"^module npu_tile\b", "module npu_tile_gates", text, count=1, flags=re.M)
    if count != 1:
        raise PowerError(f"{netlist} has no module npu_tile")
    text = re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    out.write_text(text)


def top_copy(rtl, instance, out):
    text = Path(rtl).read_text()
    text, count = re.subn(rf"^(\s*)npu_tile(\s+{instance}\s*\()", r"\1npu_tile_gates\2", text, flags=re.M)
    if count != 1:
        raise PowerError(f"{rtl} has no instance {instance} of npu_tile")
    out.write_text(text)


# PIN ACTIVITY
def port_bits(netlist, module):
    """Bit names of a module's ports, as the activity file spells them."""
    text = Path(netlist).read_text()
    body = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise PowerError(f"{netlist} has no module {module}")
    bits = []
    for msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                     body.group(1), re.M):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            bits += [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
        else:
            bits.append(name)
    return bits


# The simulator's activity file is by net, and the power analysis reads pins:
# each cell pin of the gate tile takes the record of its net, and each port of
# the tile that of the net it names.
def tile_pin_saif(saif, out, cells, ports, instance):
    header, root = read_saif(saif)
    node = root
    for name in (BENCH_TOP, "dut", instance):
        if name not in node["children"]:
            raise PowerError(f"{saif} has no scope {BENCH_TOP}/dut/{instance}")
        node = node["children"][name]
    scopes = {}
    missing = []
    for cell, _, connections in cells:
        records = {}
        for pin, net in connections.items():
            if net in node["nets"]:
                records[pin] = node["nets"][net]
            else:
                missing.append(f"{cell}/{pin} ({net})")
        if records:
            scopes[cell] = {"nets": records, "children": {}}
    missing += [port for port in ports if port not in node["nets"]]
    if missing:
        raise PowerError(f"{len(missing)} cell pins and ports have no net in {saif}, such as {missing[:5]}")
    with open(out, "w") as stream:
        stream.write("\n".join(header) + "\n")
        stream.write(f"(INSTANCE {BENCH_TOP}\n(INSTANCE dut\n")
        write_scope(stream, instance, {"nets": {port: node["nets"][port] for port in ports},
                                       "children": node["children"] | scopes})
        stream.write(")\n)\n)\n")


# POWER
def router_power(args, saif, instance, log):
    env = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in corner_libraries(args, "typical")),
               POWER_NETLIST=str(ROOT / args.netlist), POWER_TOP="npu_tile", POWER_SDC=str(ROOT / args.sdc),
               POWER_SPEF=str(ROOT / args.spef), POWER_SAIF=str(saif), POWER_SCOPE=f"{BENCH_TOP}/dut/{instance}")
    text = run([*shlex.split(args.router), str(HARNESS / "power.tcl")], log, timeout=3600, env=env)

    # Only fill, tap and decap cells may link as empty boxes.
    for master in re.findall(r"(\S+) is neither a module nor a library cell", text):
        if not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            raise PowerError(f"{master} has no model, see {log}")
    report = re.search(r"^POWER JSON BEGIN$(.*?)^POWER JSON END$", text, re.M | re.S)
    if not report:
        raise PowerError(f"no power report in {log}")
    groups = json.loads(report.group(1))
    if any(group not in groups for group in POWER_GROUPS):
        raise PowerError(f"power groups missing in {log}")
    groups = {group: [groups[group][field] for field in POWER_FIELDS] for group in POWER_GROUPS}

    # Activity from the file must reach nearly every pin, or the rest falls back to defaults.
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    drivers = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not (annotated and unannotated and drivers):
        raise PowerError(f"no activity or parasitic annotation report in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if int(annotated.group(1)) < MIN_ANNOTATED * pins:
        raise PowerError(f"only {annotated.group(1)} of {pins} pins annotated from {saif}, see {log}")
    cell = [total - macro for total, macro in zip(groups["Total"], groups["Macro"])]
    return {
        "internal_w": cell[0], "switching_w": cell[1], "leakage_w": cell[2], "total_w": cell[3],
        "clock_network_w": groups["Clock"][3],
        "groups": groups,
        "annotation": f"{annotated.group(1)} of {pins} pins annotated, {drivers.group(1)} drivers without parasitics",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", default="u_tile_nw", choices=TILE_INSTANCES)
    parser.add_argument("--netlist", default="build/npu_tile/final/npu_tile.v")
    parser.add_argument("--spef", default="build/npu_tile/final/npu_tile.spef")
    parser.add_argument("--sdc", default="constraints/npu_tile/func.sdc")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--source", default=".", help="checkout whose RTL, bench and cases built the netlist")
    parser.add_argument("--simulator", required=True, help="compiles and runs an option file (-f) with plusargs")
    parser.add_argument("--activity", required=True, help="simulator words for an activity file, with {file}, "
                                                          "{scope} and {start_ps}")
    parser.add_argument("--router", default=os.environ.get("PNR", ""), help="runs a Tcl script of the router")
    parser.add_argument("--work", default="build/targets/idle_power")
    parser.add_argument("--out", default="build/targets/idle_power.json")
    args = parser.parse_args()
    args.lib_dir = Path(args.platform) / "lib" / "NLDM"

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    out = ROOT / args.out
    out.unlink(missing_ok=True)
    result = {"instance": args.instance}
    try:
        if not args.router:
            raise PowerError("no router command (--router or PNR)")
        for path in (args.netlist, args.spef, args.sdc):
            if not (ROOT / path).exists():
                raise PowerError(f"{path} is missing")
        source = (ROOT / args.source).resolve()
        design = json.loads((source / "designs/exedra_npu.json").read_text())
        macros = [source / "models/fakeram_256x128.v", source / "models/fakeregfile_128x64.v"]
        bench = [source / path for path in design["bench"]["files"]] + [HARNESS / "window.sv"]
        rtl = [source / path for path in design["files"]]
        kit_models = [Path(args.platform) / "verilog" / "stdcell" / name for name in KIT_MODEL_FILES]

        # SOURCES
        # The bench reads its cases from tests/ under the folder it runs in. The
        # gate build takes the kit's models of the two cells that the RTL
        # instantiates, which the project's own models would duplicate.
        cases = work / "tests"
        if cases.is_symlink() or cases.exists():
            cases.unlink()
        cases.symlink_to(source / "tests", target_is_directory=True)
        gate_netlist(ROOT / args.netlist, work / "npu_tile_gates.v")
        top_copy(source / "rtl/exedra_npu.sv", args.instance, work / "exedra_npu.sv")
        gate_rtl = [work / "exedra_npu.sv" if path.name == "exedra_npu.sv" else path for path in rtl]
        rtl_options = option_file(work / "rtl.f", rtl + [source / "models/asap7_cells.v"] + macros + bench)
        gate_options = option_file(work / "gates.f", kit_models + macros + gate_rtl + [work / "npu_tile_gates.v"]
                                   + bench)

        # REFERENCE RUNS
        # The RTL gives the idle window, the workload window that the gates must
        # repeat and the load of each tile.
        with ThreadPoolExecutor(2) as pool:
            rtl_workload = pool.submit(bench_run, args, rtl_options, "workload", WORKLOAD_WINDOW, work, "rtl_workload")
            rtl_idle = pool.submit(bench_run, args, rtl_options, "idle", ["+window_start_ns=0", "+window_end_ns=1"],
                                   work, "rtl_idle_bounds")
            rtl_workload, rtl_idle = rtl_workload.result(), rtl_idle.result()

        # WINDOWS
        # Full load is the bench's own throughput window, accepted events 200 to 800.
        # Idle is the bench's idle window, every tile configured and no event sent.
        if "idle_start_ns" not in rtl_idle["figures"] or "idle_end_ns" not in rtl_idle["figures"]:
            raise PowerError("the idle run printed no idle window")
        windows = {
            "workload": WORKLOAD_WINDOW,
            "idle": [f"+window_start_ns={rtl_idle['figures']['idle_start_ns']}",
                     f"+window_end_ns={rtl_idle['figures']['idle_end_ns']}"],
        }
        busy = {tile: load[0] for tile, load in rtl_workload["tiles"].items()}
        chosen = TILE_INSTANCES.index(args.instance)
        if busy[chosen] < max(busy.values()):
            busiest = TILE_INSTANCES[max(busy, key=busy.get)]
            raise PowerError(f"{busiest} is busier than {args.instance} in the workload window ({busy})")
        result["workload_busy_cycles"] = {TILE_INSTANCES[tile]: count for tile, count in busy.items()}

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

        # POWER
        cells = cell_pins(work / "npu_tile_gates.v")
        if "npu_tile_gates" not in cells:
            raise PowerError("no module npu_tile_gates in the gate netlist")
        ports = port_bits(work / "npu_tile_gates.v", "npu_tile_gates")
        for test in windows:
            pin_saif = work / f"gates_{test}_pins.saif"
            tile_pin_saif(saifs[test], pin_saif, cells["npu_tile_gates"], ports, args.instance)
            result[test] = router_power(args, pin_saif, args.instance, work / f"power_{test}.log") | {
                "window_ns": [runs[test]["open_ps"] / 1000.0, runs[test]["close_ps"] / 1000.0],
                "window_cycles": runs[test]["cycles"],
                "tile_busy_cycles": runs[test]["tiles"][chosen][0],
            }
        if result["workload"]["total_w"] <= 0.0:
            raise PowerError("full-load standard-cell power is not positive")
        result["idle_over_full"] = result["idle"]["total_w"] / result["workload"]["total_w"]
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"idle_power: FAIL {error}")
        result["error"] = str(error)
        out.write_text(json.dumps(result, indent=2, default=str) + "\n")
        return 1

    # REPORT
    print(f"idle_power: tile instance {args.instance}, typical corner, macros excluded")
    print(f"{'run':10} {'window ns':>22} {'cycles':>7} {'internal mW':>12} {'switching mW':>13} "
          f"{'leakage mW':>11} {'total mW':>9} {'clock net mW':>13}")
    for test in ("workload", "idle"):
        power = result[test]
        window = f"{power['window_ns'][0]:.1f}-{power['window_ns'][1]:.1f}"
        print(f"{test:10} {window:>22} {power['window_cycles']:>7} {power['internal_w'] * 1e3:12.3f} "
              f"{power['switching_w'] * 1e3:13.3f} {power['leakage_w'] * 1e3:11.3f} {power['total_w'] * 1e3:9.3f} "
              f"{power['clock_network_w'] * 1e3:13.3f}")
        print(f"{'':10} annotation: {power['annotation']}")
    print(f"FIGURE idle_over_full {result['idle_over_full']:.4f}")
    out.write_text(json.dumps(result, indent=2, default=str) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
