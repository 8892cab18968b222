#!/usr/bin/env python3
# Deliberate test bug: swaps the first two flops of tile chain 0 in the scan chain order that the
# scan capture check reads (build/scan/scan_chain_order.csv, or the file named
# on the command line). Their places keep their positions and inversions, so
# make scan-capture-tile then loads and reads each of the two as the other.
import csv
import io
import sys
from pathlib import Path

LEVEL = "npu_tile"
CHAIN = "0"
POSITIONS = ("0", "1")
SWAPPED = ("flop", "cell", "clock", "edge")

path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/scan/scan_chain_order.csv")
if not path.is_file():
    sys.exit(f"swap_chain_order: {path} is missing; make scan-order writes it")

lines = path.read_text().splitlines(keepends=True)
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
places = [index for index, row in enumerate(rows)
          if row["level"] == LEVEL and row["chain"] == CHAIN and row["position"] in POSITIONS]
if len(places) != 2:
    sys.exit(f"swap_chain_order: {path} has no positions {POSITIONS} in {LEVEL} chain {CHAIN}")
first, second = (rows[index] for index in places)
names = (first["flop"], second["flop"])
for column in SWAPPED:
    first[column], second[column] = second[column], first[column]

text = io.StringIO()
writer = csv.DictWriter(text, fieldnames=list(rows[0]), lineterminator="\n")
writer.writeheader()
writer.writerows(rows)
path.write_text("".join(comments) + text.getvalue())
print(f"swap_chain_order: {path} ({path.resolve()}): {LEVEL} chain {CHAIN} positions {POSITIONS[0]} and {POSITIONS[1]} now name "
      f"{names[1]} and {names[0]}")
