#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import area, core_box, read_lef  # noqa: E402

SLVT_MAX_PCT = 25.0
IDLE_MAX_PCT = 15.0
IR_MAX_PCT = 3.0
UTILIZATION_PCT = 62.0
RAILS = ("VDD", "VSS")

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Targets:
    def __init__(self):
        self.pending = []
        self.missed = 0

    def figure(self, name, value, unit=""):
        print(f"FIGURE {name} {value:.3f}{unit}")

    def note(self, text):
        print(f"  {text}")

    def judge(self, key, passed, reason):
        print(f"{'met   ' if passed else 'MISSED'} {key}: {reason}")
        if not passed:
            self.missed += 1
            self.pending.append((key, reason))

    def unknown(self, key, reason):
        print(f"FAILED {key}: {reason}")
        self.missed += 1
        self.pending.append((key, f"not computed: {reason}"))


# NETLISTS
def cell_counts(path):
    """Instances by master in a flat Verilog netlist."""
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise ValueError(f"no cell instance found in {path}")
    return counts


def threshold_counts(counts):
    """Standard cells by threshold flavour, without fill, decap and tap cells."""
    flavours = {"R": 0, "L": 0, "SL": 0}
    for master, count in counts.items():
        match = CELL.search(master)
        if match and not master.startswith(PHYSICAL):
            flavours[match.group(1)] += count
    return flavours


def slvt_share(targets, tile_netlist, top_netlist):
    tile = threshold_counts(cell_counts(tile_netlist))
    top_counts = cell_counts(top_netlist)
    top = threshold_counts(top_counts)
    tiles = top_counts.get("npu_tile", 0)
    if tiles != 4:
        raise ValueError(f"{top_netlist} holds {tiles} npu_tile instances, 4 expected")
    for level, flavours in (("tile", tile), ("top", top)):
        total = sum(flavours.values())
        if total == 0:
            raise ValueError(f"no standard cell in the {level} netlist")
        targets.figure(f"slvt_share_pct_{level}", 100.0 * flavours["SL"] / total)
        targets.note(f"{level}: {flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT cells")
    slvt = tiles * tile["SL"] + top["SL"]
    total = tiles * sum(tile.values()) + sum(top.values())
    share = 100.0 * slvt / total
    targets.figure("slvt_share_pct", share)
    targets.judge("slvt_share", share <= SLVT_MAX_PCT,
                  f"{share:.2f}% SLVT of {total} standard cells (four tiles and the top), limit {SLVT_MAX_PCT:.0f}%")


# TILE LAYOUT
def read_placement(path):
    """Rows and component masters of a DEF, without its nets."""
    rows, masters = [], []
    scale = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS "):
                in_components = True
    if scale is None or not rows or not masters:
        raise ValueError(f"{path} has no units, rows or components")
    return {"rows": [(x / scale, y / scale, end / scale) for x, y, end in rows]}, masters


def utilization(def_path, lef):
    design, placed = read_placement(def_path)
    core = area(core_box(design))
    cells = taps = macros = 0.0
    skipped = 0
    for master in placed:
        if master not in lef:
            raise ValueError(f"no LEF size for {master}")
        size = lef[master]["size"][0] * lef[master]["size"][1]
        if master.startswith(("FILLER", "DECAP")) or lef[master]["class"].startswith("CORE SPACER"):
            skipped += 1
        elif master.startswith("TAPCELL"):
            taps += size
        elif lef[master]["class"].startswith("BLOCK"):
            macros += size
        else:
            cells += size
    with_taps = 100.0 * (cells + taps + macros) / core
    without_taps = 100.0 * (cells + macros) / core
    note = (f"core {core:.1f} um2: cells {cells:.1f}, taps {taps:.1f}, macros {macros:.1f} um2; "
            f"{skipped} fill and decap cells not counted")
    return with_taps, without_taps, note


# The goal holds at RTL freeze for the placed tile, as the outline is sized
# from the placed area. The routed figure is reported beside it.
def tile_utilization(targets, placed_def, routed_def, lef_dir, tolerance):
    lef = read_lef(lef_dir)
    with_taps, without_taps, note = utilization(placed_def, lef)
    routed, _, routed_note = utilization(routed_def, lef)
    targets.figure("tile_utilization_pct", with_taps)
    targets.figure("tile_utilization_no_taps_pct", without_taps)
    targets.figure("tile_utilization_routed_pct", routed)
    targets.note(f"placed, {note}")
    targets.note(f"routed, {routed_note}")
    targets.judge("tile_utilization", abs(with_taps - UTILIZATION_PCT) <= tolerance,
                  f"{with_taps:.2f}% after placement (cells, taps and macros over the core; {routed:.2f}% routed), "
                  f"target {UTILIZATION_PCT:.0f}% within {tolerance:g} point")


# IR DROP
def rail_drops(report_path):
    report = json.loads(Path(report_path).read_text())
    check = report["checks"]["ir"]
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the IR check in {report_path} has status {check.get('status')!r}")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if match:
            value = re.match(r"\s*([0-9.]+) %", item["text"])
            if not value:
                raise ValueError(f"unreadable IR item {item['name']} in {report_path}: {item['text']!r}")
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{report_path} gives no IR drop for {', '.join(missing)}")
    return drops


def ir_drop_sum(targets, tile_report, top_report):
    for path in (tile_report, top_report):
        if not Path(path).exists():
            raise ValueError(f"{path} is missing (no whole sign-off run at that level yet)")
    tile = rail_drops(tile_report)
    top = rail_drops(top_report)
    for rail in RAILS:
        total = tile[rail] + top[rail]
        targets.figure(f"ir_drop_sum_pct_{rail.lower()}", total)
        targets.judge(f"ir_drop_{rail.lower()}", total <= IR_MAX_PCT,
                      f"{total:.3f}% ({tile[rail]:.3f}% tile plus {top[rail]:.3f}% top), limit {IR_MAX_PCT:.0f}%")


# IDLE POWER
# The target holds for the whole block at the slow corner. The typical corner
# and the one-tile estimate are reported beside it.
def idle_over_full(targets, block_file, tile_file):
    if not Path(block_file).exists():
        raise ValueError(f"{block_file} is missing (run the whole-block idle power estimate first)")
    result = json.loads(Path(block_file).read_text())
    if "error" in result:
        raise ValueError(f"the whole-block idle power estimate failed: {result['error']}")
    figures = {}
    for corner in ("slow", "typical"):
        record = result["corners"][corner]
        idle = record["idle"]["standard_cell_w"]
        full = record["workload"]["standard_cell_w"]
        if full <= 0.0:
            raise ValueError(f"full-load standard-cell power at the {corner} corner is {full} W")
        figures[corner] = 100.0 * idle / full
        targets.figure(f"idle_over_full_pct_{corner}", figures[corner])
        targets.note(f"whole block, {record['libraries']}: idle {1e3 * idle:.3f} mW, full load {1e3 * full:.3f} mW "
                     f"of standard-cell power")
    if Path(tile_file).exists():
        tile = json.loads(Path(tile_file).read_text())
        if "error" in tile:
            targets.note(f"one tile, typical corner: the estimate failed ({tile['error']})")
        else:
            targets.figure("idle_over_full_pct_tile", 100.0 * tile["idle_over_full"])
            targets.note(f"{tile['instance']} alone, typical corner: idle {1e3 * tile['idle']['total_w']:.3f} mW, "
                         f"full load {1e3 * tile['workload']['total_w']:.3f} mW")
    else:
        targets.note(f"one tile, typical corner: {tile_file} is missing")
    ratio = figures["slow"]
    targets.figure("idle_over_full_pct", ratio)
    targets.judge("idle_power", ratio <= IDLE_MAX_PCT,
                  f"idle standard-cell power {ratio:.1f}% of full load for the whole block at the slow corner "
                  f"({figures['typical']:.1f}% typical), limit {IDLE_MAX_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/npu_tile/final/npu_tile.v")
    parser.add_argument("--top-netlist", default="build/exedra_npu/final/exedra_npu.v")
    parser.add_argument("--tile-placed-def", default="build/npu_tile/6_place.def")
    parser.add_argument("--tile-def", default="build/npu_tile/final/npu_tile.def")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                      "lef"))
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="points around 62%%")
    parser.add_argument("--tile-report", default="build/signoff/npu_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/exedra_npu/report.json")
    parser.add_argument("--idle-power", default="build/targets/idle_power.json", help="one tile, typical corner")
    parser.add_argument("--block-idle-power", default="build/block_idle_power/block_idle_power.json")
    parser.add_argument("--only", help="comma-separated keys to judge, all by default")
    parser.add_argument("--pending", default="build/targets/pending.txt")
    args = parser.parse_args()

    targets = Targets()
    steps = [
        ("slvt_share", lambda: slvt_share(targets, args.tile_netlist, args.top_netlist)),
        ("tile_utilization", lambda: tile_utilization(targets, args.tile_placed_def, args.tile_def, args.lef,
                                                                      args.utilization_tolerance)),
        ("ir_drop", lambda: ir_drop_sum(targets, args.tile_report, args.top_report)),
        ("idle_power", lambda: idle_over_full(targets, args.block_idle_power, args.idle_power)),
    ]
    if args.only:
        keys = args.only.split(",")
        unknown = [key for key in keys if key not in dict(steps)]
        if unknown:
            parser.error(f"no target {', '.join(unknown)}")
        steps = [(key, step) for key, step in steps if key in keys]
    for key, step in steps:
        try:
            step()
        except (OSError, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
            targets.unknown(key, str(error))

    pending = Path(args.pending)
    pending.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text("".join(f"{key:<30}{reason}\n" for key, reason in targets.pending))
    print(f"targets: {'FAIL' if targets.missed else 'PASS'} ({targets.missed} missed or not computed, "
          f"see {pending})")
    return 1 if targets.missed else 0


if __name__ == "__main__":
    sys.exit(main())
