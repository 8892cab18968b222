#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "idle_power"
BENCH_TOP = "exedra_npu_tb"
TILE_INSTANCES = ["u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"]
PERIOD_NS = "0.678"
KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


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


# SIMULATION SOURCES
def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def kit_cell_models(platform_dir, defined, out):
    """Combinational kit models without the sequential UDPs that the simulator can't take."""
    blocks = []
    for name in KIT_MODEL_FILES:
        text = (Path(platform_dir) / "verilog" / "stdcell" / name).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", text, re.M | re.S):
            if match.group(1) not in defined:
                defined.add(match.group(1))
                blocks.append(match.group(0).strip())
    out.write_text("\n\n".join(blocks) + "\n")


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


def build(name, sources, work, threads, gates):
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", str(threads),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--trace-saif", "--trace-underscore", "--top-module", BENCH_TOP,
               "-Mdir", str(work / f"{name}_obj")]
    if gates:
        command += ["--x-initial", "unique", "--x-assign", "unique"]
    command += [str(path) for path in sources]
    run(command, work / f"{name}_build.log", timeout=3600)
    return work / f"{name}_obj" / f"V{BENCH_TOP}"


# BENCH RUNS
def bench_run(binary, test, window, work, name, seed):
    saif = work / f"{name}.saif"
    command = [str(binary), f"+test={test}", f"+period_ns={PERIOD_NS}", "+verilator+quiet",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+saif={saif}"] + window
    log = run(command, work / f"{name}.log", timeout=3600, cwd=work)
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in log:
        raise PowerError(f"the {name} run did not pass, see {work / f'{name}.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
    opened = re.search(r"^SAIF open_ps (\d+)", log, re.M)
    closed = re.search(r"^SAIF close_ps (\d+)", log, re.M)
    cycles = re.search(r"^WINDOW cycles (\d+)", log, re.M)
    tiles = {int(tile): (int(busy), int(inputs))
             for tile, busy, inputs in re.findall(r"^WINDOW tile (\d) busy (\d+) inputs (\d+)", log, re.M)}
    if not (opened and closed and cycles) or len(tiles) != len(TILE_INSTANCES):
        raise PowerError(f"the {name} run printed no complete window, see {work / f'{name}.log'}")
    return {"saif": saif, "figures": figures, "open_ps": int(opened.group(1)), "close_ps": int(closed.group(1)),
            "cycles": int(cycles.group(1)), "tiles": tiles}


def fix_saif(path, open_ps, close_ps):
    """Gives the SAIF the window's duration, since the writer counts T0 from time zero."""
    duration = close_ps - open_ps
    text = path.read_text()
    if "(TIMESCALE 1ps)" not in text:
        raise PowerError(f"{path} is not in picoseconds")
    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)

    def window_t0(match):
        high, unknown, floating = int(match.group(2)), int(match.group(4)), int(match.group(3))
        return f"(T0 {max(0, duration - high - unknown - floating)}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", window_t0, text)
    path.write_text(text)


# POWER
def sta_power(args, saif, instance, log):
    libraries = sorted(Path(args.lib_dir).glob("asap7sc7p5t_*VT_TT_nldm_2*.lib*")) + \
        [Path(args.views) / "fakeram_256x128.lib", Path(args.views) / "fakeregfile_128x64.lib"]
    missing = [str(path) for path in libraries if not path.exists()]
    if missing or not libraries:
        raise PowerError(f"missing libraries: {missing or args.lib_dir}")
    env = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in libraries),
               POWER_NETLIST=str(args.netlist), POWER_TOP="npu_tile", POWER_SDC=str(args.sdc),
               POWER_SPEF=str(args.spef), POWER_SAIF=str(saif), POWER_SCOPE=f"TOP/{BENCH_TOP}/dut/{instance}")
    text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HARNESS / "power.tcl")],
               log, timeout=3600, env=env)
    groups = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in POWER_GROUPS and len(words) >= 5:
            try:
                groups[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                continue
    if "Total" not in groups or "Macro" not in groups:
        raise PowerError(f"no power table in {log}")
    # Activity from the SAIF must reach nearly every pin, or the rest falls back to defaults.
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise PowerError(f"no activity annotation report in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if int(annotated.group(1)) < 0.95 * pins:
        raise PowerError(f"only {annotated.group(1)} of {pins} pins annotated from {saif}, see {log}")
    cell = [total - macro for total, macro in zip(groups["Total"], groups["Macro"])]
    return {
        "internal_w": cell[0], "switching_w": cell[1], "leakage_w": cell[2], "total_w": cell[3],
        "clock_network_w": groups.get("Clock", [0.0] * 4)[3],
        "groups": groups,
        "annotation": f"{annotated.group(1)} of {pins} pins annotated",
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
    parser.add_argument("--work", default="build/targets/idle_power")
    parser.add_argument("--out", default="build/targets/idle_power.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.lib_dir = Path(args.platform) / "lib" / "NLDM"

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    out = ROOT / args.out
    out.unlink(missing_ok=True)
    result = {"instance": args.instance}
    try:
        for path in (args.netlist, args.spef, args.sdc):
            if not (ROOT / path).exists():
                raise PowerError(f"{path} is missing")
        source = (ROOT / args.source).resolve()
        design = json.loads((source / "designs/exedra_npu.json").read_text())
        models = [source / "models/fakeram_256x128.v", source / "models/fakeregfile_128x64.v",
                  source / "models/asap7_cells.v"]
        bench = [source / path for path in design["bench"]["files"]]
        harness = [HARNESS / "window.sv", HARNESS / "main.cpp"]
        rtl = [source / path for path in design["files"]]

        # SOURCES
        # The bench reads its cases from tests/ under the folder it runs in.
        cases = work / "tests"
        if cases.is_symlink() or cases.exists():
            cases.unlink()
        cases.symlink_to(source / "tests", target_is_directory=True)
        defined = set()
        for path in models + [HARNESS / "scan_flops.v"]:
            defined |= module_names(path.read_text())
        kit_cell_models(args.platform, defined, work / "kit_cells.v")
        gate_netlist(ROOT / args.netlist, work / "npu_tile_gates.v")
        top_copy(source / "rtl/exedra_npu.sv", args.instance, work / "exedra_npu.sv")
        gate_rtl = [work / "exedra_npu.sv" if path.name == "exedra_npu.sv" else path for path in rtl]
        gate_sources = gate_rtl + models + [HARNESS / "scan_flops.v", work / "kit_cells.v",
                                            work / "npu_tile_gates.v"] + bench + harness

        # BUILDS
        # The RTL bench gives the idle run's window and the load of each tile; the
        # gate build, the long one, runs beside it.
        gate_threads = max(1, args.threads - 1)
        with ThreadPoolExecutor(2) as pool:
            rtl_build = pool.submit(build, "rtl", rtl + models + bench + harness, work, 1, False)
            gate_build = pool.submit(build, "gates", gate_sources, work, gate_threads, True)
            rtl_binary = rtl_build.result()
            reference = {
                "workload": bench_run(rtl_binary, "workload", ["+window_first_event=200", "+window_last_event=800"],
                                      work, "rtl_workload", args.seed),
            }
            idle_figures = bench_run(rtl_binary, "idle", ["+window_start_ns=0", "+window_end_ns=1"],
                                     work, "rtl_idle_bounds", args.seed)["figures"]
            gate_binary = gate_build.result()

        # WINDOWS
        # Full load is the bench's own throughput window, accepted events 200 to 800.
        # Idle is the bench's idle window, every tile configured and no event sent.
        if "idle_start_ns" not in idle_figures or "idle_end_ns" not in idle_figures:
            raise PowerError("the idle run printed no idle window")
        windows = {
            "workload": ["+window_first_event=200", "+window_last_event=800"],
            "idle": [f"+window_start_ns={idle_figures['idle_start_ns']}",
                     f"+window_end_ns={idle_figures['idle_end_ns']}"],
        }
        busy = {tile: load[0] for tile, load in reference["workload"]["tiles"].items()}
        chosen = TILE_INSTANCES.index(args.instance)
        if busy[chosen] < max(busy.values()):
            busiest = TILE_INSTANCES[max(busy, key=busy.get)]
            raise PowerError(f"{busiest} is busier than {args.instance} in the workload window ({busy})")
        result["workload_busy_cycles"] = {TILE_INSTANCES[tile]: count for tile, count in busy.items()}

        with ThreadPoolExecutor(2) as pool:
            runs = {test: pool.submit(bench_run, gate_binary, test, windows[test], work, f"gates_{test}", args.seed)
                    for test in windows}
            runs = {test: future.result() for test, future in runs.items()}

        # A gate tile that loses a cycle against the RTL would shift the window.
        if runs["workload"]["cycles"] != reference["workload"]["cycles"]:
            raise PowerError(f"workload window of {runs['workload']['cycles']} cycles at gate level, "
                             f"{reference['workload']['cycles']} in RTL")
        for test, record in runs.items():
            fix_saif(record["saif"], record["open_ps"], record["close_ps"])

        with ThreadPoolExecutor(2) as pool:
            powers = {test: pool.submit(sta_power, args, runs[test]["saif"], args.instance,
                                        work / f"sta_{test}.log") for test in runs}
            powers = {test: future.result() for test, future in powers.items()}

        for test in runs:
            result[test] = powers[test] | {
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
        out.write_text(json.dumps(result, indent=2) + "\n")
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
