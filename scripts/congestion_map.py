#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global-route overflow binned over the die
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Overflow map of a global-route congestion report")
parser.add_argument("report", help="congestion report of global_route (-congestion_report_file)")
parser.add_argument("--bin", type=float, default=150.0, help="bin size in um")
parser.add_argument("--spine", type=float, nargs=2, metavar=("LEFT", "RIGHT"),
                    help="x range of the spine in um, for a separate total")
arguments = parser.parse_args()

PATTERN = re.compile(r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n"
                     r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
                     r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

try:
    text = open(arguments.report).read()
except OSError as error:
    sys.exit(f"congestion map: {error}")

entries = PATTERN.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit(f"congestion map: {text.count('violation type:') - len(entries)} entries not parsed")

# ============================================================================
# Totals
# ============================================================================

totals = collections.Counter()
grid = collections.Counter()
for direction, capacity, usage, overflow, x0, y0, x1, y1 in entries:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    place = "no capacity" if capacity == "0" else "over capacity"
    if arguments.spine and arguments.spine[0] <= x <= arguments.spine[1]:
        place = "spine"
    totals[(direction, place)] += int(overflow)
    grid[(int(x // arguments.bin), int(y // arguments.bin))] += int(overflow)

print(f"{len(entries)} overflowed cells, total overflow {sum(totals.values())}")
print(f"{'direction':<12}{'where':<16}{'overflow':>10}")
for (direction, place), overflow in sorted(totals.items()):
    print(f"{direction:<12}{place:<16}{overflow:>10}")

# ============================================================================
# Map
# ============================================================================

if grid:
    columns = range(min(key[0] for key in grid), max(key[0] for key in grid) + 1)
    rows = range(max(key[1] for key in grid), min(key[1] for key in grid) - 1, -1)
    print(f"\noverflow per {arguments.bin:.0f} um bin, north up, x from {columns[0] * arguments.bin:.0f} um")
    for row in rows:
        cells = "".join(f"{grid[(column, row)]:7d}" for column in columns)
        print(f"{row * arguments.bin:6.0f} {cells}")
