#!/usr/bin/env python3
import argparse
import csv
import random
import re
import sys
from pathlib import Path

PASSES = 5
TILE_NAMES = ["u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"]
WINDOW_BASE = 0x040000
RESULT_WORD = 0x0004

# words, bits
CELLS = {"fakeram_256x128": (256, 128), "fakeregfile_128x64": (128, 64)}

# Codes of the fault hooks in the SRAM models
CLASSES = [
    (1, "stuck-at-0"),
    (2, "stuck-at-1"),
    (3, "transition up"),
    (4, "transition down"),
    (5, "address"),
    (6, "coupling idempotent"),
    (7, "coupling inversion"),
    (8, "coupling state"),
]
STUCK_ONE = 2
ADDRESS = 5
FIRST_COUPLING = 6
TWO_CELL_KINDS = {5, 6, 7, 8}
SEED = 11


def fail(message):
    sys.exit(f"bist_fault_plan: {message}")


# MAP
def read_map(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    needed = {"tile", "result_address", "bit", "macro", "cell"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} lacks the columns {', '.join(sorted(needed))}")
    macros = []
    for row in rows:
        tile = row["tile"]
        if tile not in TILE_NAMES:
            fail(f"unknown tile {tile}")
        if row["cell"] not in CELLS:
            fail(f"unknown cell {row['cell']} of {row['macro']}")
        address = int(row["result_address"], 16)
        if address != WINDOW_BASE * (TILE_NAMES.index(tile) + 1) + 4 * RESULT_WORD:
            fail(f"{row['macro']}: result address {row['result_address']} is not the BIST_RESULT of {tile}")
        path = row["macro"]
        if not path.startswith(tile + "/") or path.count("/") != 1:
            fail(f"{path} is not a path inside {tile}")
        if not re.fullmatch(r"[\w/]+(\[\d+\])?(\.\w+(\[\d+\])?)*", path):
            fail(f"{path} is not an instance path")
        macros.append({"tile": TILE_NAMES.index(tile), "bit": int(row["bit"]), "path": path,
                       "rtl": "dut." + path.replace("/", "."), "cell": row["cell"], "address": address})
    return macros


def check_map(macros):
    paths = [macro["path"] for macro in macros]
    if len(set(paths)) != len(paths):
        fail("a macro is listed twice")
    for tile in range(len(TILE_NAMES)):
        bits = sorted(macro["bit"] for macro in macros if macro["tile"] == tile)
        if bits != list(range(len(bits))) or len(bits) > 31:
            fail(f"{TILE_NAMES[tile]} has result bits {bits}, not 0 to N without gaps below 31")


# PLAN
# Macro k of a tile has a fault in pass p when bit p of k + 1 is set. Each cell kind takes
# the classes in turn and, class by class, the first and last word with the highest and
# lowest bit before any other position.
def position(rng, pattern, words, bits):
    last_word = words - 1
    high_bit = bits - 1
    if pattern == 0:
        return 0, high_bit
    if pattern == 1:
        return last_word, 0
    if pattern == 2:
        return 0, 0
    if pattern == 3:
        return last_word, high_bit
    return rng.randrange(words), rng.randrange(bits)


def other_word(rng, word, words):
    choices = [candidate for candidate in range(words) if candidate != word]
    if rng.random() < 0.25:
        near = [candidate for candidate in (word - 1, word + 1) if 0 <= candidate < words]
        return rng.choice(near)
    return rng.choice(choices)


def make_plan(macros):
    rng = random.Random(SEED)
    counts = {cell: 0 for cell in CELLS}
    plan = []
    for pass_index in range(PASSES):
        for index, macro in enumerate(macros):
            if not (macro["bit"] + 1) >> pass_index & 1:
                continue
            words, bits = CELLS[macro["cell"]]
            count = counts[macro["cell"]]
            counts[macro["cell"]] += 1
            kind, _ = CLASSES[count % len(CLASSES)]
            word, bit = position(rng, count // len(CLASSES) % 5, words, bits)
            other = other_word(rng, word, words) if kind in TWO_CELL_KINDS else 0
            plan.append({"pass": pass_index, "macro": index, "kind": kind, "word": word, "bit": bit, "other": other})
    return plan


def check_plan(macros, plan):
    for cell, (words, bits) in CELLS.items():
        for kind, name in CLASSES:
            faults = [fault for fault in plan if fault["kind"] == kind and macros[fault["macro"]]["cell"] == cell]
            reached = {fault["word"] for fault in faults}
            flipped = {fault["bit"] for fault in faults}
            if not {0, words - 1} <= reached or not {0, bits - 1} <= flipped:
                fail(f"{name} at {cell} misses the first or last word or the lowest or highest bit")
    faulted = {fault["macro"] for fault in plan}
    if len(faulted) != len(macros):
        fail(f"{len(macros) - len(faulted)} macros have no fault")


# INCLUDE FILE
def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def include_text(macros, plan):
    lines = [f"localparam int MAP_MACROS = {len(macros)};",
             f"localparam int PLAN_FAULTS = {len(plan)};",
             f"localparam int FAULT_CLASSES = {len(CLASSES)};",
             f"localparam int STUCK_ONE_FAULT = {STUCK_ONE};",
             f"localparam int ADDRESS_FAULT = {ADDRESS};",
             f"localparam int FIRST_COUPLING_FAULT = {FIRST_COUPLING};", ""]
    lines.append(f"string class_name [FAULT_CLASSES + 1] = '{{\"none\", "
                 + ", ".join(sv_string(name) for _, name in CLASSES) + "};")
    lines.append("")
    for name, key in [("map_tile", "tile"), ("map_bit", "bit"), ("map_address", "address")]:
        values = ", ".join(str(macro[key]) for macro in macros)
        lines.append(f"int {name} [MAP_MACROS] = '{{{values}}};")
    two_port = ", ".join("1" if macro["cell"] == "fakeregfile_128x64" else "0" for macro in macros)
    lines.append(f"bit map_two_port [MAP_MACROS] = '{{{two_port}}};")
    lines.append("string map_path [MAP_MACROS] = '{")
    lines.append(",\n".join("  " + sv_string(macro["path"]) for macro in macros))
    lines.append("};")
    lines.append("")
    for name in ["pass", "macro", "kind", "word", "bit", "other"]:
        values = ", ".join(str(fault[name]) for fault in plan)
        lines.append(f"int plan_{name} [PLAN_FAULTS] = '{{{values}}};")
    lines.append("")
    lines.append("task automatic plant_fault(input int macro, input int kind, input int word, input int bit_index,")
    lines.append("                           input int other);")
    lines.append("  case (macro)")
    for index, macro in enumerate(macros):
        lines.append(f"    {index}: begin")
        for register, value in [("fault_kind", "kind"), ("fault_word", "word"), ("fault_bit", "bit_index"),
                                ("fault_other_word", "other")]:
            lines.append(f"      {macro['rtl']}.{register} = {value};")
        lines.append("    end")
    lines.append("    default: fail($sformatf(\"no macro %0d in the BIST map\", macro));")
    lines.append("  endcase")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Fault plan of the BIST fault bench, from the BIST map")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_map(args.map)
    check_map(macros)
    plan = make_plan(macros)
    check_plan(macros, plan)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(include_text(macros, plan))
    kinds = {cell: sum(1 for fault in plan if macros[fault["macro"]]["cell"] == cell) for cell in CELLS}
    print(f"bist_fault_plan: {len(macros)} macros, {len(plan)} faults in {PASSES} passes "
          + ", ".join(f"{count} in {cell}" for cell, count in kinds.items()) + f", written to {args.out}")


if __name__ == "__main__":
    main()
