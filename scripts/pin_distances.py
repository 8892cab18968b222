#!/usr/bin/env python3

import argparse
import csv
import re
import sys

HELD_PORTS = re.compile(r"^(scan_in|scan_out|ev_in_|ev_out_|core_clk$|core_rst_n$|hclk$)")
TILES = ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se")


def fail(message):
    print(f"pin distances: {message}")
    sys.exit(1)


def read_tile_width(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+npu_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{lef_path} gives no size for npu_tile")
    return float(match.group(1))


def read_def(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    dbu = float(units.group(1))
    tiles = {}
    for name in TILES:
        match = re.search(rf"- {name} npu_tile \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            fail(f"{def_path} places no {name}")
        tiles[name] = int(match.group(1)) / dbu
    pins_section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not pins_section:
        fail(f"{def_path} has no PINS section")
    ports = {}
    for block in pins_section.group(2).split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not shape or not place:
            fail(f"pin {name} in {def_path} has no shape or place")
        x = (int(place.group(1)) + (int(shape.group(1)) + int(shape.group(3))) / 2) / dbu
        ports[name] = x
    if len(ports) != int(pins_section.group(1)):
        fail(f"{def_path} declares {pins_section.group(1)} pins and holds {len(ports)}")
    return tiles, ports


def read_pin_table(path):
    ports = {}
    with open(path) as table:
        rows = [line for line in table if not line.startswith("#")]
    for row in csv.DictReader(rows):
        ports[row["pin"]] = float(row["x_um"])
    if not ports:
        fail(f"{path} lists no pins")
    return ports


def distances(ports, column_x1, column_x2):
    return {name: max(0.0, column_x1 - x, x - column_x2) for name, x in ports.items() if HELD_PORTS.match(name)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", help="layout whose ports are measured")
    parser.add_argument("--pins", help="pin table (x_um column) instead of a DEF")
    parser.add_argument("--column", nargs=2, type=float, help="column edges for --pins, um")
    parser.add_argument("--lef", help="tile abstract, for its width")
    parser.add_argument("--limits", help="distances that no port may exceed")
    parser.add_argument("--out", help="CSV of the distances")
    parser.add_argument("--note", default="", help="first line of --out")
    args = parser.parse_args()

    if args.def_path:
        if not args.lef:
            fail("--def needs --lef")
        tile_width = read_tile_width(args.lef)
        tiles, ports = read_def(args.def_path)
        column_x1 = max(tiles["u_tile_nw"], tiles["u_tile_sw"]) + tile_width
        column_x2 = min(tiles["u_tile_ne"], tiles["u_tile_se"])
    elif args.pins and args.column:
        ports = read_pin_table(args.pins)
        column_x1, column_x2 = args.column
    else:
        fail("give --def and --lef, or --pins and --column")
    measured = distances(ports, column_x1, column_x2)

    if args.out:
        with open(args.out, "w") as out:
            if args.note:
                out.write(f"# {args.note}\n")
            out.write("port,column_distance_um\n")
            for name in sorted(measured):
                out.write(f"{name},{measured[name]:.3f}\n")

    if args.limits:
        with open(args.limits) as table:
            rows = [line for line in table if not line.startswith("#")]
        limits = {row["port"]: float(row["column_distance_um"]) for row in csv.DictReader(rows)}
        if set(limits) != set(measured):
            fail(f"the limits name {len(limits)} ports and the layout {len(measured)}; "
                 f"differing: {sorted(set(limits) ^ set(measured))[:5]}")
        over = [(name, measured[name], limits[name]) for name in sorted(measured) if measured[name] > limits[name] + 0.001]
        margin = min(limits[name] - measured[name] for name in measured) + 0.0
        print(f"pin distances: column {column_x1:.3f} to {column_x2:.3f} um, {len(measured)} ports, "
              f"least margin to a limit {margin:.3f} um")
        for name, distance, limit in over:
            print(f"pin distances: {name} lies {distance:.3f} um from the column, limit {limit:.3f} um")
        if over:
            fail(f"{len(over)} ports lie further from the column than their limit")
        print("pin distances: no scan, event or clock port lies further from the column than its limit")


if __name__ == "__main__":
    main()
