#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
import textwrap
from pathlib import Path

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
RTL_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
SUPPLY_USES = {"POWER", "GROUND"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "FIXEDMASK", "DENSITY"}
PIN_STATEMENTS = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class PinTableError(Exception):
    pass


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise PinTableError(f"{where}: '{text}' is not a number") from None


# LEF
# The abstract is written one statement a line. Every line inside the macro
# must be understood, so that a shape is never passed over unseen.
def read_lef(path, macro_name):
    path = Path(path)
    if not path.is_file():
        raise PinTableError(f"{path}: abstract is missing")
    macro = None
    other = None
    state = []
    pin = None
    layer = None
    for line_number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.rstrip(";").split()
        keyword = fields[0]

        if not state:
            if keyword == "MACRO":
                if len(fields) != 2:
                    raise PinTableError(f"{where}: can't parse '{line}'")
                if fields[1] == macro_name:
                    if macro is not None:
                        raise PinTableError(f"{where}: macro {macro_name} is defined twice")
                    macro = {"size": None, "pins": {}, "obstructions": {}}
                    state.append("macro")
                else:
                    other = fields[1]
                    state.append("other")
            continue

        if state[-1] == "other":
            if fields == ["END", other]:
                state.pop()
            continue

        if state[-1] == "macro":
            if keyword == "END":
                if fields[1:] != [macro_name]:
                    raise PinTableError(f"{where}: macro {macro_name} ends with '{line}'")
                state.pop()
            elif keyword == "SIZE":
                if len(fields) != 4 or fields[2] != "BY":
                    raise PinTableError(f"{where}: can't parse '{line}'")
                macro["size"] = (number_of(fields[1], where), number_of(fields[3], where))
            elif keyword == "PIN":
                name = fields[1].replace("\\", "")
                if name in macro["pins"]:
                    raise PinTableError(f"{where}: pin {name} is defined twice")
                pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][name] = pin
                state.append("pin")
            elif keyword == "OBS":
                layer = None
                state.append("obs")
            elif keyword in MACRO_STATEMENTS:
                pass
            else:
                raise PinTableError(f"{where}: unexpected '{line}' in macro {macro_name}")
            continue

        if state[-1] == "pin":
            if keyword == "END":
                if len(fields) != 2 or fields[1].replace("\\", "") != pin["name"]:
                    raise PinTableError(f"{where}: pin {pin['name']} ends with '{line}'")
                state.pop()
            elif keyword == "DIRECTION":
                if fields[1] not in DIRECTIONS:
                    raise PinTableError(f"{where}: direction '{fields[1]}' of pin {pin['name']}")
                pin["direction"] = fields[1]
            elif keyword == "USE":
                pin["use"] = fields[1]
            elif keyword == "PORT":
                layer = None
                state.append("port")
            elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                pass
            else:
                raise PinTableError(f"{where}: unexpected '{line}' in pin {pin['name']}")
            continue

        if state[-1] in ("port", "obs"):
            if keyword == "END" and len(fields) == 1:
                state.pop()
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                numbers = fields[1:]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4 or layer is None:
                    raise PinTableError(f"{where}: can't parse '{line}'")
                x1, y1, x2, y2 = (number_of(value, where) for value in numbers)
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if state[-1] == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif keyword == "CLASS" and state[-1] == "port":
                pass
            else:
                raise PinTableError(f"{where}: unexpected '{line}' in a {state[-1]}")
            continue

    if macro is None:
        raise PinTableError(f"{path}: no macro {macro_name}")
    if state:
        raise PinTableError(f"{path}: ends inside a {state[-1]}")
    if macro["size"] is None:
        raise PinTableError(f"{path}: macro {macro_name} has no size")
    for pin in macro["pins"].values():
        if pin["direction"] is None:
            raise PinTableError(f"{path}: pin {pin['name']} has no direction")
        if not pin["shapes"]:
            raise PinTableError(f"{path}: pin {pin['name']} has no shape")
    return macro


# RTL PORTS
def read_rtl_ports(path, module_name):
    path = Path(path)
    if not path.is_file():
        raise PinTableError(f"{path}: RTL is missing")
    text = path.read_text()
    header = re.search(rf"\bmodule\s+{module_name}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise PinTableError(f"{path}: no module {module_name}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not found:
            raise PinTableError(f"{path}: can't parse port line '{line}' of {module_name}")
        direction, msb, lsb, name = found.groups()
        if msb is None:
            ports[name] = RTL_DIRECTIONS[direction]
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = RTL_DIRECTIONS[direction]
    return ports


def compare_with_rtl(signal_pins, rtl_ports):
    problems = []
    for name in sorted(set(rtl_ports) - set(signal_pins)):
        problems.append(f"{name} is a port of the RTL but no pin of the abstract")
    for name in sorted(set(signal_pins) - set(rtl_ports)):
        problems.append(f"{name} is a pin of the abstract but no port of the RTL")
    for name in sorted(set(rtl_ports) & set(signal_pins)):
        if rtl_ports[name] != signal_pins[name]["direction"]:
            problems.append(f"{name} is {rtl_ports[name]} in the RTL, {signal_pins[name]['direction']} in the abstract")
    if problems:
        shown = "\n  ".join(problems[:10])
        more = f"\n  and {len(problems) - 10} more" if len(problems) > 10 else ""
        raise PinTableError(f"the abstract does not match the RTL ports:\n  {shown}{more}")


# MANIFEST
# The package's manifest names the run and the commit of its layouts, and the
# abstract must be the one that it lists.
def read_manifest(path, lef_path):
    path = Path(path)
    if not path.is_file():
        raise PinTableError(f"{path}: manifest is missing")
    rows = list(csv.DictReader(line for line in path.read_text().splitlines() if not line.startswith("#")))
    entry = [row for row in rows if row.get("file") == Path(lef_path).name]
    if len(entry) != 1:
        raise PinTableError(f"{path}: lists {Path(lef_path).name} {len(entry)} times")
    digest = hashlib.sha256(Path(lef_path).read_bytes()).hexdigest()
    if digest != entry[0]["sha256"]:
        raise PinTableError(f"{lef_path} differs from its entry in {path}; the package has changed since its manifest")
    commit = entry[0]["layout_commit"]
    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit):
        raise PinTableError(f"{path}: layout commit '{commit}' is not a commit")
    layouts = f"layouts of commit {commit[:7]}" + (" with local changes" if commit.endswith("-dirty") else "")
    return entry[0]["run"], layouts


# PIN ROWS
# Pins are taken west to east. A run of bits of one bus with consecutive
# indices, one direction and one layer makes a row.
def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def signal_rows(signal_pins):
    ordered = sorted(signal_pins.values(), key=lambda pin: centre(pin["shapes"][0][1])[0])
    rows = []
    for pin in ordered:
        layer, rect = pin["shapes"][0]
        x, y = centre(rect)
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        if rows and index is not None:
            row = rows[-1]
            step = index - row["indices"][-1] if row["indices"][-1] is not None else None
            same = row["base"] == base and row["direction"] == pin["direction"] and row["layer"] == layer
            if same and step in (1, -1) and (len(row["indices"]) == 1 or step == row["step"]):
                row["indices"].append(index)
                row["xs"].append(x)
                row["ys"].append(y)
                row["step"] = step
                continue
        rows.append({"base": base, "indices": [index], "xs": [x], "ys": [y], "step": None,
                     "direction": pin["direction"], "layer": layer})
    return rows


def row_cells(row):
    if row["indices"][0] is None:
        name = row["base"]
    elif len(row["indices"]) == 1:
        name = f"{row['base']}[{row['indices'][0]}]"
    else:
        name = f"{row['base']}[{max(row['indices'])}:{min(row['indices'])}]"
    low = row["indices"].index(min(row["indices"])) if row["indices"][0] is not None else 0
    high = row["indices"].index(max(row["indices"])) if row["indices"][0] is not None else 0
    if low == high:
        x_text = f"{row['xs'][low]:.3f}"
    else:
        x_text = f"{row['xs'][low]:.3f} to {row['xs'][high]:.3f}"
    ys = sorted(set(round(y, 3) for y in row["ys"]))
    y_text = f"{ys[0]:.3f}" if len(ys) == 1 else f"{ys[0]:.3f} to {ys[-1]:.3f}"
    return [f"``{name}``", DIRECTIONS[row["direction"]], str(len(row["indices"])), row["layer"], x_text, y_text]


def pin_pitches(rows):
    pitches = set()
    for row in rows:
        ordered = sorted(row["xs"])
        pitches.update(round(b - a, 3) for a, b in zip(ordered, ordered[1:]))
    return sorted(pitches)


# SUPPLY PINS
def supply_rows(pins):
    rows = []
    for pin in sorted((pin for pin in pins.values() if pin["use"] in SUPPLY_USES), key=lambda pin: pin["name"]):
        by_layer = {}
        for layer, rect in pin["shapes"]:
            by_layer.setdefault(layer, []).append(rect)
        for layer in sorted(by_layer, key=layer_order):
            rects = by_layer[layer]
            vertical = [rect for rect in rects if rect[3] - rect[1] > rect[2] - rect[0]]
            horizontal = [rect for rect in rects if rect[3] - rect[1] <= rect[2] - rect[0]]
            for run, group, width_of in (("north to south", vertical, lambda r: r[2] - r[0]),
                                         ("east to west", horizontal, lambda r: r[3] - r[1])):
                if not group:
                    continue
                widths = sorted(set(round(width_of(rect), 3) for rect in group))
                width_text = " and ".join(f"{width:.3f}" for width in widths)
                rows.append([pin["name"], layer, str(len(group)), run, width_text])
    return rows


def straps_span_block(pins, size):
    width, height = size
    for pin in pins.values():
        if pin["use"] not in SUPPLY_USES:
            continue
        for _, rect in pin["shapes"]:
            vertical = rect[3] - rect[1] > rect[2] - rect[0]
            if vertical and (rect[1] > 0 or rect[3] < height):
                return False
            if not vertical and (rect[0] > 0 or rect[2] < width):
                return False
    return True


def layer_order(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return (0, int(found.group(1)), layer) if found else (1, 0, layer)


def covered_layers(macro):
    width, height = macro["size"]
    full = []
    partial = []
    for layer in sorted(macro["obstructions"], key=layer_order):
        if any(r[0] <= 0 and r[1] <= 0 and r[2] >= width and r[3] >= height for r in macro["obstructions"][layer]):
            full.append(layer)
        else:
            partial.append(layer)
    return full, partial


def name_layers(layers):
    metals = [int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer)]
    others = [layer for layer in layers if not re.fullmatch(r"M\d+", layer)]
    parts = []
    start = None
    for index, metal in enumerate(metals):
        if start is None:
            start = metal
        if index + 1 == len(metals) or metals[index + 1] != metal + 1:
            if metal - start >= 2:
                parts.append(f"M{start} to M{metal}")
            else:
                parts += [f"M{number}" for number in range(start, metal + 1)]
            start = None
    names = others + parts
    if len(names) <= 1:
        return "".join(names)
    return ", ".join(names[:-1]) + " and " + names[-1]


# OUTPUT
def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, source, run_text, macro, tile_size, rows, supply, span, obstructions):
    width, height = macro["size"]
    shapes = sorted(set((round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3))
                        for pin in macro["pins"].values() if pin["use"] not in SUPPLY_USES
                        for _, rect in pin["shapes"]))
    signal_count = sum(len(row["indices"]) for row in rows)
    layers = sorted(set(row["layer"] for row in rows), key=layer_order)
    pitches = pin_pitches(rows)
    full, partial = obstructions

    lines = [f".. Generated by scripts/pin_table.py from {source}; do not edit.", ""]
    lines.append(f".. |die outline| replace:: {width:.3f} x {height:.3f} um")
    if tile_size:
        lines.append(f".. |tile outline| replace:: {tile_size[0]:.3f} x {tile_size[1]:.3f} um")
    lines.append("")

    text = f"The abstract of {run_text} has {signal_count} signal pins, all at the south edge on {name_layers(layers)}."
    if len(shapes) == 1:
        text += f" Every pin shape is {shapes[0][0]:.3f} um wide and {shapes[0][1]:.3f} um deep."
    text += (" The columns x and y give the centre of each shape in um from the lower left corner of the block. A bus "
             "takes one row, and x runs from its lowest bit to its highest.")
    if len(pitches) == 1:
        text += f" Within a row the pins are {pitches[0]:.3f} um apart."
    lines += textwrap.wrap(text, 79) + [""]
    lines.append(table(["pins", "dir", "bits", "layer", "x (um)", "y (um)"], [row_cells(row) for row in rows]))
    lines.append("")

    supply_layers = sorted(set(row[1] for row in supply), key=layer_order)
    text = f"The supply pins are the straps of the top grid on {name_layers(supply_layers)}"
    text += ", each across the whole block." if span else "."
    lines += textwrap.wrap(text, 79) + [""]
    lines.append(table(["net", "layer", "straps", "run", "width (um)"], supply))
    lines.append("")
    text = f"Obstructions cover the whole block on {name_layers(full)}."
    if partial:
        text += f" {name_layers(partial)} {'is' if len(partial) == 1 else 'are'} obstructed in part."
    lines += textwrap.wrap(text, 79) + [""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def write_csv(path, source, signal_pins):
    ordered = sorted(signal_pins.values(), key=lambda pin: centre(pin["shapes"][0][1])[0])
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as out:
        out.write(f"# Generated by scripts/pin_table.py from {source}; do not edit.\n")
        out.write("# Signal pins west to east, in um from the lower left corner of the block; x and y are the centre of the shape.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["pin", "direction", "layer", "x_um", "y_um", "x_min_um", "y_min_um", "x_max_um", "y_max_um"])
        for pin in ordered:
            layer, rect = pin["shapes"][0]
            x, y = centre(rect)
            writer.writerow([pin["name"], pin["direction"].lower(), layer, f"{x:.3f}", f"{y:.3f}",
                             *(f"{value:.3f}" for value in rect)])


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the integration notes from the top abstract.")
    parser.add_argument("--lef", required=True, help="abstract of the top level")
    parser.add_argument("--macro", default="exedra_npu")
    parser.add_argument("--tile-lef", help="abstract of the tile, for its outline")
    parser.add_argument("--tile-macro", default="npu_tile")
    parser.add_argument("--rtl", required=True, help="RTL of the top level, whose ports the pins must match")
    parser.add_argument("--manifest", help="manifest of the package that holds the abstract")
    parser.add_argument("--run", help="name of the run in the text, else the manifest's")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef, args.macro)
        tile_size = read_lef(args.tile_lef, args.tile_macro)["size"] if args.tile_lef else None

        signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
        for pin in signal_pins.values():
            if len(pin["shapes"]) != 1:
                raise PinTableError(f"pin {pin['name']} has {len(pin['shapes'])} shapes; the table takes one")
            if pin["shapes"][0][1][1] != 0.0:
                raise PinTableError(f"pin {pin['name']} is not at the south edge")
        compare_with_rtl(signal_pins, read_rtl_ports(args.rtl, args.macro))

        supply = supply_rows(macro["pins"])
        if not supply:
            raise PinTableError(f"{args.lef}: no supply pin")
        full, partial = covered_layers(macro)
        if not full:
            raise PinTableError(f"{args.lef}: no layer is obstructed over the whole block")

        if args.manifest:
            package_run, layouts = read_manifest(args.manifest, args.lef)
            source = f"{args.lef} (package of run {package_run}, {layouts})"
            run_text = f"run {args.run or package_run} ({layouts})"
        elif args.run:
            source = args.lef
            run_text = f"run {args.run}"
        else:
            raise PinTableError("name the run (--run) or give the package's manifest (--manifest)")
        if args.tile_lef:
            source += f" and {args.tile_lef}"

        rows = signal_rows(signal_pins)
        span = straps_span_block(macro["pins"], macro["size"])
        write_rst(args.rst, source, run_text, macro, tile_size, rows, supply, span, (full, partial))
        write_csv(args.csv, source, signal_pins)
    except PinTableError as error:
        sys.exit(f"pin_table: {error}")

    width, height = macro["size"]
    print(f"pin_table: {len(signal_pins)} signal pins in {len(rows)} rows, die {width:.3f} x {height:.3f} um, "
          f"{len(supply)} supply rows; {run_text}")


if __name__ == "__main__":
    main()
