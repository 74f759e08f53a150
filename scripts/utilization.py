# ============================================================================
# utilization.py
# Standard-cell utilization of the final layout
# ============================================================================

import argparse
import os
import re
import sys

import odb

# ============================================================================
# Limit
# ============================================================================

# The placed-design check holds the same target and limit, so both are read
# from it to keep one figure for the two checks
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
floorplan_check = open(os.path.join(ROOT, "scripts", "check_floorplan.py")).read()


def constant(name):
    found = re.search(rf"^{name}\s*=\s*([0-9.]+)", floorplan_check, re.MULTILINE)
    if not found:
        print(f"FAIL  {name} not found in check_floorplan.py")
        sys.exit(1)
    return float(found.group(1))


TARGET_PCT = constant("UTILIZATION_PCT")
LIMIT_PCT = constant("UTILIZATION_LIMIT_PCT")
HALO_UM = constant("HALO_UM")
SRAM_COUNT = 11

parser = argparse.ArgumentParser(description="Standard-cell utilization of a layout")
parser.add_argument("database", help="placed or routed .odb")
parser.add_argument("--core-margin", type=float, default=0.0, metavar="UM",
                    help="measure against a core shrunk by UM on every side")
arguments = parser.parse_args()

# ============================================================================
# Database
# ============================================================================

if not os.path.isfile(arguments.database):
    print(f"FAIL  {arguments.database} does not exist")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def box_of(shape):
    return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]


def area_of(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


def overlap(first, second):
    return area_of([max(first[0], second[0]), max(first[1], second[1]),
                    min(first[2], second[2]), min(first[3], second[3])])


margin = arguments.core_margin
core = box_of(block.getCoreArea())
core = [core[0] + margin, core[1] + margin, core[2] - margin, core[3] - margin]

# ============================================================================
# Areas
# ============================================================================

# Macro halos never overlap in this floorplan (the narrowest gap between SRAMs is 30 um)
macros = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
halos = [[box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM] for box in macros]
free_area = area_of(core) - sum(overlap(halo, core) for halo in halos)

areas = {"logic": 0.0, "tap": 0.0, "filler": 0.0}
counts = {"logic": 0, "tap": 0, "filler": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    name = master.getName()
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or "tap" in name:
        group = "tap"
    elif kind in ("CORE_SPACER", "CORE_TIEHIGH_FILL") or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        group = "filler"
    elif kind.startswith("CORE"):
        group = "logic"
    else:
        continue
    areas[group] += master.getWidth() * master.getHeight() / dbu / dbu
    counts[group] += 1

utilization = 100.0 * areas["logic"] / free_area
with_taps = 100.0 * (areas["logic"] + areas["tap"]) / free_area

# ============================================================================
# Report
# ============================================================================

print("The areas of the layout are given below.")
print(f"{'item':<40} {'count':>8} {'um2':>12}")
print(f"{'core' + (f' shrunk by {margin:g} um' if margin else ''):<40} {'':>8} {area_of(core):>12.0f}")
print(f"{'SRAMs with ' + f'{HALO_UM:g} um halos':<40} {len(macros):>8} {area_of(core) - free_area:>12.0f}")
print(f"{'free of SRAMs and halos':<40} {'':>8} {free_area:>12.0f}")
print(f"{'standard cells without fillers':<40} {counts['logic']:>8} {areas['logic']:>12.0f}")
print(f"{'tap and end cells':<40} {counts['tap']:>8} {areas['tap']:>12.0f}")
print(f"{'fillers and decaps':<40} {counts['filler']:>8} {areas['filler']:>12.0f}")
print()
print(f"utilization {utilization:.1f}% of the free area (with taps {with_taps:.1f}%), "
      f"target {TARGET_PCT:g}%, limit {LIMIT_PCT:g}%")

failures = []
if len(macros) != SRAM_COUNT:
    failures.append(f"{len(macros)} macros found, expected {SRAM_COUNT} SRAMs")
if counts["logic"] == 0:
    failures.append("no standard cell found")
if with_taps > LIMIT_PCT:
    failures.append(f"utilization {with_taps:.1f}% above {LIMIT_PCT:g}%")
for failure in failures:
    print("FAIL  " + failure)
print("utilization " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
