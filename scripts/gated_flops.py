# ============================================================================
# gated_flops.py
# Share of flops behind clock gates
# ============================================================================

import argparse
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

SHARE_LIMIT_PCT = 95.0

FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT_SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
LEFS += [os.path.join(KIT_SRAM_LEF, f"{macro}.lef") for macro in
         ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")]

parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
parser.add_argument("design", help=".odb database, or a .v netlist with --top")
parser.add_argument("--top", default="chachani", help="top module of a .v netlist")
arguments = parser.parse_args()

# ============================================================================
# Design
# ============================================================================

if not os.path.isfile(arguments.design):
    print(f"FAIL  {arguments.design} does not exist")
    sys.exit(1)

tech = Tech()
if arguments.design.endswith(".odb"):
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.design)
    block = database.getChip().getBlock()
else:
    for lef in LEFS:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(arguments.design)
    design.link(arguments.top)
    block = design.getBlock()
    if block is None:
        print(f"FAIL  {arguments.top} not linked from {arguments.design}")
        sys.exit(1)

# ============================================================================
# Clock tracing
# ============================================================================

# Result per clock net: (gated, what ends the trace)
traced = {}


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    bterms = list(net.getBTerms())
    return bterms[0] if bterms else None


def trace(net):
    path = []
    outcome = None
    while outcome is None:
        if net is None:
            outcome = (False, "unconnected clock pin")
            break
        if net.getName() in traced:
            outcome = traced[net.getName()]
            break
        path.append(net.getName())
        driver = driver_of(net)
        if driver is None:
            outcome = (False, f"undriven net {net.getName()}")
        elif isinstance(driver, odb.dbBTerm):
            outcome = (False, f"port {driver.getName()}")
        else:
            master = driver.getInst().getMaster().getName()
            if CLOCK_GATE.match(master):
                outcome = (True, driver.getInst().getName())
            elif PASS_THROUGH.match(master):
                source = driver.getInst().findITerm("A")
                net = source.getNet() if source else None
                if len(path) > 1000:
                    outcome = (False, f"loop through {driver.getInst().getName()}")
            else:
                outcome = (False, f"{master} {driver.getInst().getName()}")
    for name in path:
        traced[name] = outcome
    return outcome


def module_of(name):
    name = name.replace("\\", "")
    prefix = name.rsplit(".", 1)[0] if "." in name else "(top)"
    return re.sub(r"\[\d+\]", "[*]", prefix)


flops = 0
gated = 0
ungated_modules = collections.Counter()
ungated_sources = collections.Counter()
for inst in block.getInsts():
    if not FLOP.match(inst.getMaster().getName()):
        continue
    flops += 1
    clock = inst.findITerm("CLK")
    behind_gate, source = trace(clock.getNet() if clock else None)
    if behind_gate:
        gated += 1
    else:
        ungated_modules[module_of(inst.getName())] += 1
        ungated_sources[re.sub(r"\[\d+\]", "[*]", source.replace("\\", ""))] += 1

# ============================================================================
# Report
# ============================================================================

if flops == 0:
    print(f"FAIL  no flop found in {arguments.design}")
    sys.exit(1)
share = 100.0 * gated / flops

print("Ungated flops are grouped by module below.")
print(f"{'module':<48} {'flops':>7}")
for module, count in sorted(ungated_modules.items()):
    print(f"{module:<48} {count:>7}")
print()
print("Their clocks start at the following sources.")
print(f"{'source':<48} {'flops':>7}")
for source, count in ungated_sources.most_common():
    print(f"{source:<48} {count:>7}")
print()
print(f"flops {flops}, behind a clock gate {gated}, ungated {flops - gated}")
print(f"share behind clock gates {share:.2f}% (at least {SHARE_LIMIT_PCT:g}%)")
passed = share >= SHARE_LIMIT_PCT
if not passed:
    print(f"FAIL  share {share:.2f}% under {SHARE_LIMIT_PCT:g}%")
print("gated_flops " + ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
