#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys

CONTENTS = {
    "weight_capture": "weights",
    "acc_capture": "pre-activations",
    "last_capture": "last-sent values",
    "mask_capture": "change masks",
}


def fail(message):
    sys.exit(f"handoff_bist_map: {message}")


def read(path):
    with open(path) as source:
        return source.read()


def evaluate(expression, values):
    names = re.findall(r"[A-Za-z_]\w*", expression)
    for name in names:
        if name not in values:
            fail(f"unknown name {name} in '{expression}'")
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        fail(f"expression '{expression}' is not plain arithmetic")
    return int(eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(values)))


def integer_parameters(text, values):
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = evaluate(expression.strip(), values)
    return values


def search(pattern, text, what):
    found = re.search(pattern, text, re.S)
    if not found:
        fail(f"no {what} found")
    return found


def bit_groups(rtl, sizes):
    # Each macro group's first result bit, its capture bus and its macro count
    text = read(os.path.join(rtl, "tile_bist.sv"))
    values = integer_parameters(text, dict(sizes))
    groups = []
    for first, capture in re.findall(r"row_zero\[(\w+_FIRST)(?:\s*\+\s*\w+)?\]\s*<=\s*(\w+)", text):
        prefix = first[: -len("_FIRST")]
        count = sizes.get(f"{prefix}_MACROS")
        lanes = sizes.get(f"{prefix}_LANES", sizes["LANES"])
        if count is None:
            fail(f"{first} has no {prefix}_MACROS in the package")
        if capture not in CONTENTS:
            fail(f"capture bus {capture} has no contents listed")
        groups.append((values[first], capture, count, lanes))
    if not groups:
        fail("tile_bist.sv assigns no row flags")
    if sum(count for _, _, count, _ in groups) != sizes["TILE_MACROS"]:
        fail("the macro groups do not add up to TILE_MACROS")
    return sorted(groups)


def capture_units(rtl):
    # The tile unit that drives each capture bus
    tile = read(os.path.join(rtl, "npu_tile.sv"))
    units = {}
    for module, instance in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\(", tile, re.M):
        path = os.path.join(rtl, f"{module}.sv")
        if not os.path.exists(path):
            continue
        for capture in re.findall(r"output\s+logic[^;,]*?\b(\w+_capture)\b", read(path)):
            units[capture] = instance
    return units


def macro_cells(rtl):
    cells = set()
    for path in glob.glob(os.path.join(rtl, "sram_*.sv")):
        cells.update(re.findall(r"^\s*(\w+)\s+u_macro\s*\(", read(path), re.M))
    if not cells:
        fail("no SRAM wrapper instantiates a macro")
    return cells


def netlist_macros(path, cells):
    macros = {}
    pattern = re.compile(rf"^\s*({'|'.join(map(re.escape, sorted(cells)))})\s+\\?(\S+)\s*\(", re.M)
    for cell, name in pattern.findall(read(path)):
        unit = re.split(r"[./]", name, 1)[0]
        index = re.search(r"\[(\d+)\]", name)
        macros[(unit, int(index.group(1)) if index else 0)] = (name, cell)
    return macros


def tile_windows(rtl):
    top = read(os.path.join(rtl, "exedra_npu.sv"))
    tiles = []
    for instance, body in re.findall(r"npu_tile\s+(u_\w+)\s*\((.*?)\);", top, re.S):
        index = search(r"\.bist_fail\s*\(\s*\w+\[(\d+)\]\s*\)", body, f"bist_fail index of {instance}")
        tiles.append((int(index.group(1)), instance))
    if not tiles:
        fail("exedra_npu.sv instantiates no tile")

    master = read(os.path.join(rtl, "npu_cfg_master.sv"))
    offset = int(search(r"access_window\s*==\s*3'\(tile\s*\+\s*(\d+)\)", master, "tile window offset").group(1))
    slave = read(os.path.join(rtl, "npu_ahb_slave.sv"))
    window_shift = int(search(r"xfer_window\s*<=\s*ahb_haddr\[\d+:(\d+)\]", slave, "window field").group(1))
    word_shift = int(search(r"xfer_word\s*<=\s*ahb_haddr\[\d+:(\d+)\]", slave, "word field").group(1))
    return sorted(tiles), offset, window_shift, word_shift


def result_register(rtl, sizes):
    # The BIST_RESULT word and the bit that tells a finished pass
    text = read(os.path.join(rtl, "tile_config.sv"))
    word = int(search(r"BIST_RESULT_WORD\s*=\s*\d+'h([0-9A-Fa-f_]+)", text, "BIST_RESULT_WORD").group(1).replace("_", ""), 16)
    fields = search(r"is_bist_result\}\}\s*&\s*\{([^}]*)\}", text, "BIST_RESULT read data").group(1)
    widths = []
    for field in (item.strip() for item in fields.split(",")):
        constant = re.fullmatch(r"(\d+)'[dbh]\w+", field)
        if constant:
            widths.append((field, int(constant.group(1))))
        elif field == "bist_result":
            widths.append((field, sizes["TILE_MACROS"]))
        elif field == "bist_done":
            widths.append((field, 1))
        else:
            fail(f"unknown field {field} in BIST_RESULT")
    names = [name for name, _ in widths]
    if names[-1] != "bist_result" or "bist_done" not in names:
        fail("BIST_RESULT is not laid out as done bit over the result bits")
    done = sum(width for _, width in widths[names.index("bist_done") + 1:])
    return word, done


def main():
    parser = argparse.ArgumentParser(description="Write the BIST map of every macro from the RTL and a tile netlist.")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = integer_parameters(read(os.path.join(args.rtl, "npu_pkg.sv")), {})
    groups = bit_groups(args.rtl, sizes)
    units = capture_units(args.rtl)
    macros = netlist_macros(args.tile_netlist, macro_cells(args.rtl))
    tiles, offset, window_shift, word_shift = tile_windows(args.rtl)
    word, done = result_register(args.rtl, sizes)

    rows = []
    for first, capture, count, lanes in groups:
        unit = units.get(capture)
        if unit is None:
            fail(f"no tile unit drives {capture}")
        for index in range(count):
            if (unit, index) not in macros:
                fail(f"{unit} has no macro {index} in {args.tile_netlist}")
            name, cell = macros[(unit, index)]
            rows.append((first + index, name, cell, unit, index, CONTENTS[capture],
                         f"{lanes * index}-{lanes * index + lanes - 1}" if count > 1 else f"0-{lanes - 1}"))
    if len(rows) != len(macros):
        fail(f"{len(macros)} macros in the netlist, {len(rows)} in the map")

    with open(args.out, "w", newline="") as out:
        out.write(f"# Generated by scripts/handoff_bist_map.py from the RTL and {args.tile_netlist}; do not edit.\n")
        out.write(f"# A set bit of a tile's BIST_RESULT marks a failed macro; bit {done} is set once the pass is done.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["tile", "result_address", "bit", "macro", "cell", "unit", "index", "contents", "lanes"])
        for tile_index, instance in tiles:
            address = ((tile_index + offset) << window_shift) | (word << word_shift)
            for bit, name, cell, unit, index, contents, lanes in rows:
                writer.writerow([instance, f"0x{address:06X}", bit, f"{instance}/{name}", cell, unit, index, contents, lanes])
    print(f"handoff_bist_map: {len(rows)} macros in each of {len(tiles)} tiles, done bit {done}")


if __name__ == "__main__":
    main()
