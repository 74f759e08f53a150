# ============================================================================
# tm2_spacing.py
# TopMetal2 spacing of wide parallel lines
# ============================================================================

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# ============================================================================
# Rule TM2.bR
# ============================================================================

SPACE_UM = 5.0
WIDE_UM = 5.0
PARALLEL_RUN_UM = 50.0
LISTED = 20

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                "libs.tech", "klayout", "tech", "sg13g2.lyp")


def layer_of(name):
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise SystemExit(f"FAIL  layer {name} not found in {LAYER_PROPERTIES}")


TOPMETAL2 = layer_of("TopMetal2.drawing")
INDUCTOR = layer_of("IND.drawing")

parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide parallel lines")
parser.add_argument("gds", help="GDS to check, or the GDS to write with --make-case")
parser.add_argument("--top", help="top cell (default: the only top cell)")
parser.add_argument("--make-case", metavar="BOXES",
                    help="write the boxes of a case file (x1 y1 x2 y2 in um, one a line) to GDS and check it")
arguments = parser.parse_args()

# ============================================================================
# Case layout
# ============================================================================

if arguments.make_case:
    case = kdb.Layout()
    case.dbu = 0.001
    cell = case.create_cell(os.path.splitext(os.path.basename(arguments.make_case))[0])
    shapes = cell.shapes(case.layer(*TOPMETAL2))
    for line in open(arguments.make_case):
        fields = line.split("#")[0].split()
        if fields:
            shapes.insert(kdb.DBox(*(float(value) for value in fields)))
    case.write(arguments.gds)
    print(f"NOTE  {arguments.make_case} written to {arguments.gds}")

# ============================================================================
# Layout
# ============================================================================

if not os.path.isfile(arguments.gds):
    print(f"FAIL  {arguments.gds} does not exist")
    sys.exit(1)
layout = kdb.Layout()
layout.read(arguments.gds)
if arguments.top:
    top = layout.cell(arguments.top)
else:
    tops = layout.top_cells()
    top = tops[0] if len(tops) == 1 else None
if top is None:
    print(f"FAIL  top cell not found ({', '.join(cell.name for cell in layout.top_cells())}); name it with --top")
    sys.exit(1)


def micron(value):
    return int(round(value / layout.dbu))


def region_of(layer):
    index = layout.find_layer(*layer)
    region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


metal = region_of(TOPMETAL2)
if metal.is_empty():
    print(f"FAIL  no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
    sys.exit(1)

# ============================================================================
# Check
# ============================================================================

# An opening by half the width keeps the parts of a line that are at least
# that wide, and inductors are left out of the rule as the kit states
half_width = micron(WIDE_UM / 2)
wide = (metal - region_of(INDUCTOR)).sized(-half_width).sized(half_width)

# The parallel run is the projection of one edge onto the other, which must
# exceed the run length, so the smallest projection is one unit above it.
# Shielding is off because a wide line's own opening lies on its edges and
# would hide the neighbour.
pairs = metal.separation_check(wide, micron(SPACE_UM), metrics=kdb.Metrics.Projection,
                               min_projection=micron(PARALLEL_RUN_UM) + 1, shielded=False)

# ============================================================================
# Report
# ============================================================================

print(f"top cell {top.name}, TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}: "
      f"{metal.count()} merged shapes, {wide.count()} wider than {WIDE_UM:g} um")
print(f"rule TM2.bR: space at least {SPACE_UM:g} um where a line wider than {WIDE_UM:g} um "
      f"runs beside another for more than {PARALLEL_RUN_UM:g} um")

# Two wide lines report each other, so a pair is counted once by its extent
unique = {}
for pair in pairs.each():
    unique.setdefault(str(pair.bbox()), pair)
violations = list(unique.values())
if violations:
    print(f"The first {min(len(violations), LISTED)} of {len(violations)} violations are listed below.")
    print(f"{'x um':>10} {'y um':>10} {'space um':>9} {'run um':>8}")
    for pair in violations[:LISTED]:
        first, second = pair.first, pair.second
        space = first.distance_abs(second.p1) if first.length() else 0
        run = min(first.length(), second.length())
        centre = pair.bbox().center()
        print(f"{centre.x * layout.dbu:>10.2f} {centre.y * layout.dbu:>10.2f} "
              f"{space * layout.dbu:>9.2f} {run * layout.dbu:>8.2f}")
    print(f"FAIL  {len(violations)} TopMetal2 pairs closer than {SPACE_UM:g} um")
print("tm2_spacing " + ("FAIL" if violations else "PASS"))
sys.exit(1 if violations else 0)
