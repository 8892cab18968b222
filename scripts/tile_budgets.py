#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import FIRST_EXCEPTION, ThreadPoolExecutor, wait
from pathlib import Path
from threading import Lock

MODES = ["func", "bist", "shift"]
CORNERS = {"slow": ["max", "min"], "fast": ["min"]}
CHECKS = {"setup": ("slow", "max"), "hold_slow": ("slow", "min"), "hold_fast": ("fast", "min")}
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
TILE_INSTANCES = ["u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"]

# PORT GROUPS
# tile_idle goes with configuration, because the spine reads it into STATUS as
# part of "stopped", which a BIST start then requires.
GROUPS = {
    "link_in": ["lin_valid", "lin_data"],
    "link_out_credit": ["lout_valid", "lout_data", "lin_credit", "lout_credit"],
    "config": ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_err", "cfg_rdata", "tile_idle"],
    "bist": ["bist_mode", "bist_start", "bist_done", "bist_fail"],
    "test": ["scan_in", "scan_out", "scan_en", "test_mode"],
    "reset": ["rst_n"],
    "clock": ["core_clk"],
}

# A flat session holds both levels and takes about 7 GB.
FREE_MEMORY_GB = 15
MEMORY_WAIT_S = 60
START_GAP_S = 120
# A slow top session walks every tile pin twice, at -max and at -min, in about
# 30 minutes.
SESSION_TIMEOUT_S = 3600

COLUMNS = ["instance", "group", "mode", "direction", "ports", "timed", "budget_ns",
           "setup_top_ns", "setup_margin_ns", "setup_worst_port",
           "hold_slow_budget_ns", "hold_slow_top_ns", "hold_slow_margin_ns", "hold_slow_worst_port",
           "hold_fast_budget_ns", "hold_fast_top_ns", "hold_fast_margin_ns", "hold_fast_worst_port",
           "setup_reference_ns", "hold_slow_reference_ns", "hold_fast_reference_ns", "note"]

# MEASUREMENT
# The tile's SDC counts every port delay from the core clock at one register
# clock pin R, the one nearest the mean arrival of the tile's registers, as
# sign-off's port budgets and the SoC's count do; R is the pin that the tile's
# sign-off took. OpenSTA, which sign-off runs, takes R's late arrival at setup
# and its early arrival at hold, for inputs and outputs alike and without
# pessimism removal. Each mode and corner is timed on the same parasitics
# twice: the tile alone with its own SDC (a BUFx4 on each input, 4 fF on each
# output), and both levels flat with the top SDC, where R is the same register
# in each copy. The tile's pins are no timing nodes, so the boundary is the
# first cell inside: the load pin L of an input and the input pin D of the cell
# that drives an output. With AT the arrival and RT the required time there on
# the worst core-clock path, and R the arrival at R that the check takes:
#
#   input    top = AT_flat(L) - R_flat - (AT_tile(L) - R_tile - input delay)
#   output   top = (RT_tile(D) - R_tile + output delay) - (RT_flat(D) - R_flat)
#
# with the -max delays for setup at the slow corner, and the -min ones for hold
# at the slow and the fast corner, each corner's own. That is the outside delay in the tile's
# own terms, from the launch at the top to the tile pin or from the tile pin to
# the capture at the top: the pin-to-cell share that the tile's sign-off counted
# (the BUFx4 or 4 fF and the wire) is taken off, and a heavier load at the top
# counts outside. Setup margin is the budget less the top side, hold margin at
# each corner the top side less that corner's -min delay. The tile SDC picks
# its hold budgets by SIGNOFF_ROLE, as in sign-off's sessions, so each session
# sets it to its corner.


class BudgetError(Exception):
    pass


def group_of(port):
    base = port.split("[")[0]
    for group, names in GROUPS.items():
        if base in names:
            return group
    raise BudgetError(f"tile port {port} belongs to no port group")


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    raise BudgetError("no MemAvailable in /proc/meminfo")


# A layout from another checkout's build is named from its level's folder on.
def shown_path(path):
    path = Path(path)
    if not path.is_absolute():
        return str(path)
    return str(Path(*path.parts[-3:]))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# SESSIONS
def run_session(level, mode, corner, reference, args):
    name = f"{level}_{mode}_{corner}"
    log = args.work / f"{name}.log"
    records = {path_delay: args.work / f"{name}_{path_delay}.txt" for path_delay in CORNERS[corner]}
    for path in records.values():
        path.unlink(missing_ok=True)
    environment = dict(os.environ, BUDGET_LEVEL=level, BUDGET_MODE=mode, BUDGET_CORNER=corner,
                       BUDGET_OUT=str(args.work), BUDGET_TOP_NETLIST=args.top_netlist,
                       BUDGET_TOP_SPEF=args.top_spef, BUDGET_TILE_NETLIST=args.tile_netlist,
                       BUDGET_TILE_SPEF=args.tile_spef, PLATFORM_DIR=args.platform_dir,
                       VIEWS_DIR=args.views_dir, BUDGET_CONSTRAINTS=args.constraints,
                       BUDGET_REFERENCE=reference, SIGNOFF_ROLE=corner)
    command = shlex.split(args.timer) + ["scripts/tile_budgets.tcl"]

    # Sessions start one at a time, so that each sees the memory that the
    # previous one has already taken.
    with args.start_lock:
        while available_gb() < FREE_MEMORY_GB:
            print(f"{name}: {available_gb():.0f} GB available, waiting", flush=True)
            time.sleep(MEMORY_WAIT_S)
        start = time.time()
        output = open(log, "w")
        if args.stopping:
            output.close()
            raise BudgetError(f"{name}: not started after an earlier failure")
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
        args.running.add(process)
        time.sleep(START_GAP_S if level == "top" else 0)
    try:
        status = process.wait(timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise BudgetError(f"{name}: timed out after {SESSION_TIMEOUT_S} s, see {log}")
    finally:
        output.close()
        args.running.discard(process)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or errors:
        raise BudgetError(f"{name}: exit {status}: " + (errors[-1] if errors else f"see {log}"))
    print(f"{name}: {time.time() - start:.0f} s", flush=True)
    return {path_delay: parse_records(path, level, mode, corner, path_delay) for path_delay, path in records.items()}


def parse_records(path, level, mode, corner, path_delay):
    if not path.is_file():
        raise BudgetError(f"{path} was not written")
    session = {"references": {}, "clock_roots": {}, "ports": {}}
    lines = path.read_text().splitlines()
    expected = f"SESSION {level} {mode} {corner} {path_delay}"
    if not lines or lines[0] != expected or lines[-1] != f"END {level}_{mode}_{corner}_{path_delay}":
        raise BudgetError(f"{path}: not a whole record of {level} {mode} {corner} {path_delay}")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        where = f"{path}:{number}"
        try:
            if fields[0] == "REFERENCE" and len(fields) == 5:
                session["references"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "CLOCKROOT" and len(fields) == 5:
                session["clock_roots"].setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] == "PORT" and len(fields) >= 5:
                instance, port, direction, state = fields[1:5]
                entry = session["ports"].setdefault((instance, port), {"direction": direction, "pins": []})
                if entry["direction"] != direction or direction not in ("in", "out"):
                    raise ValueError
                pin = {"state": state, "pin": fields[5] if len(fields) > 5 else None}
                if state == "timed" and len(fields) == 11:
                    pin.update(arrival=float(fields[6]), required=float(fields[7]), slack=float(fields[8]),
                               start=fields[9], end=fields[10])
                elif state == "constant" and len(fields) == 7 and fields[6] in ("0", "1"):
                    pin["value"] = fields[6]
                elif state not in ("untimed", "unloaded") or len(fields) > 6:
                    raise ValueError
                entry["pins"].append(pin)
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise BudgetError(f"{where}: can't parse '{line}'")
    return session


# The tile SDC as the session wrote it back: each port's delays and reference.
DELAY = re.compile(r"^set_(?:input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(\S+)\}\]")


def signoff_reference(timing_dir, mode, corner):
    path = Path(timing_dir) / mode / SIGNOFF_CORNERS[corner] / "effective.sdc"
    if not path.is_file():
        raise BudgetError(f"{path} is missing: the tile's sign-off has not timed these layouts")
    references = {match.group(1) for match in REFERENCE.finditer(path.read_text())}
    if len(references) != 1:
        raise BudgetError(f"{path}: {len(references)} reference pins, expected one")
    return references.pop()


def read_tile_delays(path):
    delays = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            raise BudgetError(f"{path}:{number}: can't parse '{line}'")
        value, clock, flags, port = match.groups()
        if clock != "core_clk":
            raise BudgetError(f"{path}:{number}: {port} is timed on {clock}")
        reference = REFERENCE.search(flags)
        if not reference:
            raise BudgetError(f"{path}:{number}: {port} has no reference pin")
        words = flags.split()
        sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
        for side in sides:
            key = (port, side)
            if key in delays and delays[key] != (float(value), reference.group(1)):
                raise BudgetError(f"{path}:{number}: {port} has two {side} delays")
            delays[key] = (float(value), reference.group(1))
    if not delays:
        raise BudgetError(f"{path}: no port delay")
    return delays


# TOP SIDE
def port_top_side(instance, port, direction, path_delay, tile, top, delays):
    flat = top["ports"].get((instance, port))
    alone = tile["ports"].get(("-", port))
    if flat is None or alone is None:
        raise BudgetError(f"{instance}/{port}: missing from the {'top' if flat is None else 'tile'} session")
    flat_states = {pin["state"] for pin in flat["pins"]}
    alone_states = {pin["state"] for pin in alone["pins"]}
    if flat_states <= {"constant"} or alone_states <= {"constant"}:
        held = {(True, True): "both levels", (True, False): "the top", (False, True): "the tile"}
        return {"state": "constant", "held": held[(flat_states <= {"constant"}, alone_states <= {"constant"})]}
    if flat_states == {"unloaded"}:
        return {"state": "unloaded"}
    if (port, path_delay) not in delays:
        raise BudgetError(f"{port}: the tile constraints give no {path_delay} delay in this mode")
    delay, reference = delays[(port, path_delay)]
    side_index = 1 if path_delay == "max" else 0
    tile_reference = tile["references"][("-", reference)][side_index]
    flat_reference = top["references"][(instance, reference)][side_index]
    alone_pins = {pin["pin"]: pin for pin in alone["pins"]}
    worst = None
    for pin in flat["pins"]:
        if pin["state"] == "constant":
            continue
        if pin["state"] != "timed":
            raise BudgetError(f"{instance}/{port}: no core clock path through {pin['pin']} at the top")
        own = alone_pins.get(pin["pin"])
        if own is None or own["state"] != "timed":
            raise BudgetError(f"{port}: no core clock path through {pin['pin']} in the tile alone")
        if direction == "in":
            top_side = pin["arrival"] - flat_reference - (own["arrival"] - tile_reference - delay)
        else:
            top_side = (own["required"] - tile_reference + delay) - (pin["required"] - flat_reference)
        if worst is None or (top_side > worst["top"] if path_delay == "max" else top_side < worst["top"]):
            worst = {"top": top_side, "pin": pin["pin"], "start": pin["start"], "end": pin["end"]}
    if worst is None:
        raise BudgetError(f"{instance}/{port}: no timed pin")
    return {"state": "timed", "delay": delay, "reference": flat_reference, **worst}


# TABLE
def build_rows(results, args):
    rows = []
    details = []
    for instance in args.instances:
        for mode in args.modes:
            top_slow = results[(mode, "setup")]["top"]
            ports = sorted({port for (name, port) in top_slow["ports"] if name == instance})
            if not ports:
                raise BudgetError(f"{instance}: no port in the top session")
            keyed = {}
            for port in ports:
                direction = top_slow["ports"][(instance, port)]["direction"]
                keyed.setdefault((group_of(port), direction), []).append(port)
            keyed[("clock", "in")] = ["core_clk"]
            for group in GROUPS:
                for direction in ("in", "out"):
                    if (group, direction) not in keyed:
                        continue
                    row = {"instance": instance, "group": group, "mode": mode, "direction": direction,
                           "ports": len(keyed[(group, direction)])}
                    if group == "clock":
                        rows.append(clock_row(row, instance, {check: results[(mode, check)]["top"] for check in CHECKS}))
                        continue
                    rows.append(group_row(row, keyed[(group, direction)], instance, mode, direction, results, args, details))
    return rows, details


# The budget counts from R, so the clock group gives each copy's clock root
# arrival against the mean of the four instead: late at setup, early at hold.
def clock_row(row, instance, tops):
    notes = []
    for check, index in (("setup", 2), ("hold_slow", 1), ("hold_fast", 1)):
        roots = tops[check]["clock_roots"]
        if set(roots) != set(TILE_INSTANCES) or any(len(pins) != 1 for pins in roots.values()):
            raise BudgetError(f"expected one clock root in each tile, found {roots}")
        mean = sum(pins[0][index] for pins in roots.values()) / len(roots)
        row[f"{check}_top_ns"] = ns(roots[instance][0][index] - mean)
        notes.append(roots[instance][0][0])
    row.update(timed=1, setup_worst_port="core_clk", hold_slow_worst_port="core_clk", hold_fast_worst_port="core_clk",
               note=f"clock root {notes[0]} late (slow) and early (slow and fast) arrival less the mean of the four tiles")
    return row


def group_row(row, ports, instance, mode, direction, results, args, details):
    measured = {}
    held = []
    for check in CHECKS:
        session = results[(mode, check)]
        for port in ports:
            value = port_top_side(instance, port, direction, CHECKS[check][1], session["tile"], session["top"],
                                  session["delays"])
            if value["state"] == "timed":
                measured.setdefault(port, {})[check] = value
            elif check == "setup":
                held.append(f"{port} {'unloaded at the top' if value['state'] == 'unloaded' else 'held by case analysis at ' + value['held']}")
    timed = [port for port in ports if set(measured.get(port, {})) == set(CHECKS)]
    partial = [port for port in measured if port not in timed]
    if partial:
        raise BudgetError(f"{instance} {mode}: {' '.join(partial)} timed in some checks only")
    row["timed"] = len(timed)
    row["note"] = "; ".join(compress(held))
    if not timed:
        return row
    for port in timed:
        setup = measured[port]["setup"]
        setup["budget"] = args.budget_ns * 1000 if args.budget_ns is not None else setup["delay"]
        setup["margin"] = setup["budget"] - setup["top"]
        for check in ("hold_slow", "hold_fast"):
            hold = measured[port][check]
            hold["budget"] = args.hold_budget_ns * 1000 if args.hold_budget_ns is not None else hold["delay"]
            hold["margin"] = hold["top"] - hold["budget"]
        detail = {"instance": instance, "port": port, "mode": mode, "direction": direction,
                  "budget_ns": ns(setup["budget"]), "setup_top_ns": ns(setup["top"]),
                  "setup_margin_ns": ns(setup["margin"]), "setup_pin": setup["pin"],
                  "setup_path": f"{setup['start']} -> {setup['end']}"}
        for check in ("hold_slow", "hold_fast"):
            hold = measured[port][check]
            detail.update({f"{check}_top_ns": ns(hold["top"]), f"{check}_margin_ns": ns(hold["margin"]),
                           f"{check}_pin": hold["pin"], f"{check}_path": f"{hold['start']} -> {hold['end']}"})
        details.append(detail)

    # One hold budget column a corner, so the row's ports must share it.
    for check in ("hold_slow", "hold_fast"):
        hold_budgets = {measured[port][check]["budget"] for port in timed}
        if len(hold_budgets) != 1:
            raise BudgetError(f"{instance} {mode}: the ports of {row['group']} {direction} have {check.split('_')[1]} "
                              f"-min delays {' '.join(ns(value) for value in sorted(hold_budgets))}")
        row[f"{check}_budget_ns"] = ns(hold_budgets.pop())
    setup_port = min(timed, key=lambda port: measured[port]["setup"]["margin"])
    setup = measured[setup_port]["setup"]
    row.update(budget_ns=ns(setup["budget"]), setup_top_ns=ns(setup["top"]), setup_margin_ns=ns(setup["margin"]),
               setup_worst_port=setup_port, setup_reference_ns=ns(setup["reference"]))
    for check in ("hold_slow", "hold_fast"):
        hold_port = min(timed, key=lambda port: measured[port][check]["margin"])
        hold = measured[hold_port][check]
        row.update({f"{check}_top_ns": ns(hold["top"]), f"{check}_margin_ns": ns(hold["margin"]),
                    f"{check}_worst_port": hold_port, f"{check}_reference_ns": ns(hold["reference"])})
    return row


def compress(notes):
    # scan_en and test_mode held alike read better than one note a bit.
    grouped = {}
    for note in notes:
        port, reason = note.split(" ", 1)
        grouped.setdefault(reason, []).append(port)
    return [f"{' '.join(bus_names(ports))} {reason}" for reason, ports in grouped.items()]


def bus_names(ports):
    names = []
    for port in ports:
        base = port.split("[")[0] + ("[*]" if "[" in port else "")
        if base not in names:
            names.append(base)
    return names


def ns(ps):
    return f"{ps / 1000:.4f}"


# OUTPUT
def write_table(path, rows, args):
    label = f"the layouts of {args.layouts}" if args.layouts else "the layouts"
    sources = " and ".join(f"{shown_path(file)} ({digest(file)})" for file in
                           (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef))
    given = [f"a budget of {args.budget_ns} ns" if args.budget_ns is not None else "",
             f"a -min delay of {args.hold_budget_ns} ns" if args.hold_budget_ns is not None else ""]
    given = " and ".join(text for text in given if text)
    budget = f" against {given} given on the command line" if given else ""
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/tile_budgets.py from {label}{budget}: {sources}; do not edit.\n")
        stream.write("# Times in ns from flat timing on extracted parasitics: setup at the slow corner, and hold at both "
                     "the slow and the fast corner. A negative margin is a port group whose top side breaks the tile's budget.\n")
        writer = csv.DictWriter(stream, COLUMNS, lineterminator="\n", restval="")
        writer.writeheader()
        writer.writerows(rows)


def write_details(path, details):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, list(details[0]) if details else ["instance"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(details)


def summary(rows):
    lines = [f"{'group':<16} {'dir':<4} {'mode':<6} {'budget':>7} {'setup top':>10} {'margin':>8}  {'worst (setup)':<28}"
             f" {'hold SS':>8} {'margin':>8}  {'worst (hold SS)':<28} {'hold FF':>8} {'margin':>8}  worst (hold FF)"]
    failing = []
    for group in GROUPS:
        for direction in ("in", "out"):
            for mode in MODES:
                selected = [row for row in rows if (row["group"], row["direction"], row["mode"]) == (group, direction, mode)]
                if not selected:
                    continue
                if group == "clock":
                    spread = {check: [float(row[f"{check}_top_ns"]) for row in selected] for check in CHECKS}
                    lines.append(f"{group:<16} {direction:<4} {mode:<6} {'-':>7}  clock root against the mean of the copies: "
                                 f"late {min(spread['setup']):+.4f} to {max(spread['setup']):+.4f}, "
                                 f"early SS {min(spread['hold_slow']):+.4f} to {max(spread['hold_slow']):+.4f}, "
                                 f"early FF {min(spread['hold_fast']):+.4f} to {max(spread['hold_fast']):+.4f}")
                    continue
                timed = [row for row in selected if row["timed"]]
                if not timed:
                    lines.append(f"{group:<16} {direction:<4} {mode:<6} {'-':>7} {'-':>10} {'-':>8}  {selected[0]['note']}")
                    continue
                setup = min(timed, key=lambda row: float(row["setup_margin_ns"]))
                line = (f"{group:<16} {direction:<4} {mode:<6} {setup['budget_ns']:>7} {setup['setup_top_ns']:>10} "
                        f"{setup['setup_margin_ns']:>8}  {setup['instance'] + '/' + setup['setup_worst_port']:<28}")
                for check in ("hold_slow", "hold_fast"):
                    hold = min(timed, key=lambda row: float(row[f"{check}_margin_ns"]))
                    line += (f" {hold[f'{check}_top_ns']:>8} {hold[f'{check}_margin_ns']:>8}  "
                             f"{hold['instance'] + '/' + hold[f'{check}_worst_port']:<28}")
                lines.append(line.rstrip())
                for row in timed:
                    misses = [f"{check.replace('_', ' ')} top side {row[f'{check}_top_ns']} ns, margin "
                              f"{row[f'{check}_margin_ns']} ns at {row[f'{check}_worst_port']}"
                              for check in CHECKS if float(row[f"{check}_margin_ns"]) < 0]
                    if misses:
                        failing.append(f"{row['instance']} {group} {direction} {mode}: {'; '.join(misses)}")
    return "\n".join(lines) + "\n", failing


def main():
    parser = argparse.ArgumentParser(description="Per-tile port budgets from flat timing on extracted parasitics.")
    parser.add_argument("--top-netlist", default="build/exedra_npu/final/exedra_npu.v")
    parser.add_argument("--top-spef", default="build/exedra_npu/final/exedra_npu.spef")
    parser.add_argument("--tile-netlist", default="build/npu_tile/final/npu_tile.v")
    parser.add_argument("--tile-spef", default="build/npu_tile/final/npu_tile.spef")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--views-dir", default=os.environ.get("VIEWS_DIR", "build/views"))
    parser.add_argument("--constraints", default="constraints", help="the folder of both levels' SDC, by level")
    parser.add_argument("--signoff-timing", default="build/signoff/npu_tile/timing",
                        help="the tile sign-off's timing folder, whose constraints as read name the budgets' reference pin")
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 2 -exit",
                        help="command that runs the timing Tcl")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--work", type=Path, default=Path("build/tile_budgets"))
    parser.add_argument("--out", type=Path, default=Path("handoff/tile_budgets.csv"))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--layouts", default="", help="the run that made the layouts, for the table's first line")
    parser.add_argument("--budget-ns", type=float,
                        help="judge every port against this outside delay instead of the tile's own (trials only)")
    parser.add_argument("--hold-budget-ns", type=float,
                        help="judge hold at both corners against this -min delay instead of the tile's own (trials only)")
    args = parser.parse_args()
    args.instances = TILE_INSTANCES
    for file in (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef):
        if not Path(file).is_file():
            parser.error(f"{file} is missing")
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        references = {(mode, corner): signoff_reference(args.signoff_timing, mode, corner)
                      for mode in args.modes for corner in CORNERS}
        sessions = [(level, mode, corner) for level in ("tile", "top") for mode in args.modes for corner in CORNERS]
        args.start_lock = Lock()
        args.running = set()
        args.stopping = False
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {session: pool.submit(run_session, *session, references[session[1:]], args) for session in sessions}
            done, pending = wait(futures.values(), return_when=FIRST_EXCEPTION)
            failed = [future for future in done if future.exception()]
            if failed:
                # The other sessions would only hold the machine: stop them.
                args.stopping = True
                for process in list(args.running):
                    process.kill()
                raise failed[0].exception()
            records = {session: future.result() for session, future in futures.items()}
        results = {}
        for mode in args.modes:
            for check, (corner, path_delay) in CHECKS.items():
                top = records[("top", mode, corner)][path_delay]
                instances = sorted({name for (name, port) in top["ports"]})
                if instances != sorted(args.instances):
                    raise BudgetError(f"top session found tile instances {instances}")
                results[(mode, check)] = {"tile": records[("tile", mode, corner)][path_delay], "top": top,
                                          "delays": read_tile_delays(args.work / f"tile_{mode}_{corner}.sdc")}
        rows, details = build_rows(results, args)
    except BudgetError as error:
        print(f"tile budgets: {error}")
        return 1

    write_table(args.out, rows, args)
    write_details(args.work / "ports.csv", details)
    text, failing = summary(rows)
    (args.work / "summary.txt").write_text(text + "".join(line + "\n" for line in failing))
    (args.work / "pending.txt").write_text("".join(
        f"tile_budgets_{'_'.join(line.split(':')[0].split())}  {line.split(': ', 1)[1]}\n" for line in failing))
    print(text, end="")
    print(f"tile budgets: {len(rows)} rows written to {args.out}")
    timed = sum(1 for row in rows if row["group"] != "clock" and row["timed"])
    if failing:
        print(f"tile budgets: {len(failing)} of {timed} timed rows over budget:")
        for line in failing:
            print(f"  {line}")
        return 1
    print(f"tile budgets: all {timed} timed rows keep to the tile's budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
