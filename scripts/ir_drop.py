#!/usr/bin/env python3
# ============================================================================
# ir_drop.py
# Static drop of the core rails above full load
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys

import gate_bench
import power_ratios
from gate_bench import BenchError

# ============================================================================
# Target
# ============================================================================

LIMIT_PCT = 2.0
LOAD_FACTOR = 1.25
SUPPLY_V = 1.20
RAILS = ("VDD", "VSS")
PADS_PER_RAIL = 6
KIT_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
              "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# Leakage alone is about 0.03 mW and the stopped clock tree at idle about
# 3 mW, so a full-load figure below this floor means the activity was lost
POWER_FLOOR_MW = 10.0

# The self-test multiplies the power once more, well past the limit
SELF_TEST_FACTOR = 100.0

ROOT = gate_bench.ROOT
SESSION = os.path.join(ROOT, "scripts", "ir_drop.tcl")
DEFAULT_WORK = os.path.join(ROOT, "build", "ir_drop")
SESSION_TIMEOUT_S = 3600


class CheckFailed(Exception):
    """A rail over its limit or fed by no pad."""


def openroad(environment, log_path):
    command = ["openroad", "-exit", "-no_splash", "-threads", "2", SESSION]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S,
                                env=dict(os.environ, **environment))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BenchError(f"openroad did not finish: {error}")
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if result.returncode != 0:
        errors = re.findall(r"^\[ERROR .*", output, re.M)
        raise BenchError(f"openroad exit {result.returncode}{', ' + errors[-1] if errors else ''} "
                         f"(log {log_path})")
    return output


# ============================================================================
# Full-load power of each cell
# ============================================================================

def full_load_activity(arguments, work):
    if arguments.activity:
        return arguments.activity, arguments.activity
    netlist = os.path.abspath(arguments.netlist or os.path.splitext(arguments.database)[0] + ".v")
    binary = gate_bench.build(netlist, arguments.bench_work, arguments.threads)
    windows, activity = power_ratios.trace_workload(binary, "full", work)
    text = ", ".join(f"{start:.0f} to {end:.0f} ns" for start, end in windows)
    return activity, f"gate-level simulation of {netlist}, {text}"


def cell_power(arguments, activity, work):
    power_file = os.path.join(work, "full.power")
    output = openroad({"IR_STEP": "power", "IR_ODB": arguments.database, "IR_SPEF": arguments.spef,
                       "IR_SDC": power_ratios.SDC, "IR_SAIF": activity, "IR_POWER_FILE": power_file},
                      os.path.join(work, "power.log"))
    found = re.search(r"^POWER core (\S+) pads (\S+)", output, re.M)
    origins = re.search(r"^ORIGINS (.*)", output, re.M)
    if not found or not origins or not os.path.isfile(power_file):
        raise BenchError(f"no cell power written (log {work}/power.log)")

    words = origins.group(1).split()
    counts = dict((name, int(count)) for name, count in zip(words[0::2], words[1::2]))
    from_simulation = counts.get("saif", 0) + counts.get("clock", 0) + counts.get("constant", 0)
    share = 100.0 * from_simulation / max(sum(counts.values()), 1)
    if share < power_ratios.ANNOTATED_MIN_PCT:
        raise BenchError(f"only {share:.1f}% of the pins have their activity from the simulation, "
                         f"at least {power_ratios.ANNOTATED_MIN_PCT:g}% needed")
    core_mw, pads_mw = float(found.group(1)) * 1e3, float(found.group(2)) * 1e3
    if core_mw < POWER_FLOOR_MW:
        raise BenchError(f"core power {core_mw:.3f} mW at full load, below the floor of "
                         f"{POWER_FLOOR_MW:g} mW")
    return power_file, core_mw, pads_mw, share


# ============================================================================
# Grid analysis
# ============================================================================

def worst_point(path, rail):
    """Instance pin with the largest drop, from the solver's voltage file."""
    worst = None
    with open(path) as table:
        for row in csv.DictReader(table):
            drop = float(row["Voltage"]) if rail == "VSS" else SUPPLY_V - float(row["Voltage"])
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def analyse(arguments, power_file, scale, work):
    for rail in RAILS:
        if os.path.exists(os.path.join(work, f"{rail}.voltage.csv")):
            os.remove(os.path.join(work, f"{rail}.voltage.csv"))
    output = openroad({"IR_STEP": "grid", "IR_ODB": arguments.database, "IR_POWER_FILE": power_file,
                       "IR_WORK": work, "IR_VOLTS": str(SUPPLY_V), "IR_SCALE": str(scale)},
                      os.path.join(work, "grid.log"))
    pads = []
    for rail, name, edge, joined, net, x, y in re.findall(r"^PAD (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                         output, re.M):
        pads.append((rail, name.replace("\\", ""), edge, joined, net, float(x), float(y)))
    resistances = dict(re.findall(r"^RESISTANCE (\S+) (\S+)$", output, re.M))
    missing = [layer for layer in KIT_LAYERS if layer not in resistances]
    if missing:
        raise BenchError(f"no kit resistance for {', '.join(missing)} (log {work}/grid.log)")
    scaled = re.search(r"^SCALED (\d+) instances (\S+) W", output, re.M)
    if not scaled:
        raise BenchError(f"no instance power set (log {work}/grid.log)")

    drops = {}
    for rail in RAILS:
        found = re.search(rf"^Net\s+: {rail}\n(?:.*\n)*?Worstcase IR drop: (\S+) V", output, re.M)
        voltages = os.path.join(work, f"{rail}.voltage.csv")
        if not found or not os.path.isfile(voltages):
            raise BenchError(f"{rail} was not analysed (log {work}/grid.log)")
        drops[rail] = (float(found.group(1)), worst_point(voltages, rail))
    return pads, float(scaled.group(2)) * 1e3, drops


# ============================================================================
# Report
# ============================================================================

def report(arguments, origin, core_mw, pads_mw, share, scale, scaled_mw, pads, drops):
    print()
    print(f"database    {arguments.database}")
    print(f"parasitics  {arguments.spef}")
    print(f"activity    {origin}, {share:.1f}% of the pins annotated")
    print(f"corner      typical, {SUPPLY_V:.2f} V, 25 C; sheet and via resistance from the kit's LEF")
    print(f"power       core cells and SRAMs {core_mw:.3f} mW at full load, {scaled_mw:.3f} mW as analysed "
          f"({scale:g} times); pads {pads_mw:.3f} mW, left out")

    failures = []
    print()
    print("The core supply pads and their feed points are listed below. A pad on its rail feeds")
    print("it at the two nearest stubs where the rail's straps join the pad ring's bus (the")
    print("first is given); a pad apart from its rail, or with no stub within reach, is fed on")
    print("the rail's ring where the ring faces it.")
    print(f"{'rail':<5} {'pad':<24} {'edge':<6} {'feed':<5} {'x um':>7} {'y um':>7}  pin net")
    for rail, name, edge, joined, net, x, y in pads:
        print(f"{rail:<5} {name:<24} {edge:<6} {'stub' if joined == 'joined' else 'ring':<5} "
              f"{x:>7.1f} {y:>7.1f}  {net}")
    for rail in RAILS:
        count = sum(1 for pad in pads if pad[0] == rail)
        apart = [pad[1] for pad in pads if pad[0] == rail and pad[3] == "apart"]
        far = [pad[1] for pad in pads if pad[0] == rail and pad[3] == "far"]
        unknown = [pad[1] for pad in pads if pad[0] == rail and pad[3] not in ("joined", "apart", "far")]
        if count != PADS_PER_RAIL:
            failures.append(("pads", f"{rail} has {count} supply pads, expected {PADS_PER_RAIL}"))
        if apart:
            failures.append(("pads", f"{len(apart)} of the {count} {rail} pads are not on {rail}, so "
                                     f"they feed no core rail in this layout"))
        if far:
            failures.append(("pads", f"{len(far)} of the {count} {rail} pads have no strap of {rail} "
                                     f"joining the pad ring's bus within reach"))
        if unknown:
            raise BenchError(f"unparsed pad state for {', '.join(unknown)}")

    print()
    print(f"The worst static drop of each rail is given below, at {scale:g} times the full-load")
    print("power and, since the grid is linear, at full load itself.")
    print(f"{'rail':<5} {'drop mV':>8} {'of 1.20 V':>10} {'limit':>6} {'full load mV':>13}  worst pin")
    for rail in RAILS:
        drop, (_, instance, x, y) = drops[rail]
        instance = instance.replace("\\", "")
        percent = 100.0 * drop / SUPPLY_V
        print(f"{rail:<5} {drop * 1e3:>8.2f} {percent:>9.3f}% {LIMIT_PCT:>5g}% "
              f"{drop * 1e3 / scale:>13.2f}  {instance} ({x:.1f}, {y:.1f}) um")
        if not percent <= LIMIT_PCT:
            failures.append(("drop", f"{rail} drops {percent:.3f}% at {scale:g} times full load, "
                                     f"over {LIMIT_PCT:g}%"))

    print()
    print("NOTE  estimate: SRAM power rests on the kit's abstract Liberty model and its behavioural")
    print("      simulation model")
    print("NOTE  the supplies are ideal at the feed points, and the pads' own resistance is left out")
    return failures


# ============================================================================
# Driver
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static drop of the core rails above full load")
    parser.add_argument("database", help="routed .odb")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the typical corner")
    parser.add_argument("--activity", help="SAIF of the full-load window (default: simulate the "
                                           "netlist over the steady window of the workload test)")
    parser.add_argument("--netlist", help="netlist of the database to simulate (default: the "
                                          "database's name with .v)")
    parser.add_argument("--scale", type=float, default=LOAD_FACTOR,
                        help=f"multiple of the full-load power analysed (default {LOAD_FACTOR:g})")
    parser.add_argument("--work", default=DEFAULT_WORK, help="folder for dumps and logs")
    parser.add_argument("--bench-work", default=gate_bench.DEFAULT_WORK,
                        help="folder of the bench build, shared with power_ratios.py")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--self-test", action="store_true",
                        help=f"multiply the power by {SELF_TEST_FACTOR:g} more; passes only if "
                             f"both rails then fail the limit")
    arguments = parser.parse_args()

    arguments.database = os.path.abspath(arguments.database)
    arguments.spef = os.path.abspath(arguments.spef)
    arguments.activity = arguments.activity and os.path.abspath(arguments.activity)
    arguments.bench_work = os.path.abspath(arguments.bench_work)
    work = os.path.abspath(arguments.work + ("_self_test" if arguments.self_test else ""))
    scale = arguments.scale * (SELF_TEST_FACTOR if arguments.self_test else 1.0)
    failures = []
    status = 0
    try:
        for path in filter(None, (arguments.database, arguments.spef, arguments.activity)):
            if not os.path.isfile(path):
                raise BenchError(f"{path} does not exist")
        os.makedirs(work, exist_ok=True)

        activity, origin = full_load_activity(arguments, work)
        power_file, core_mw, pads_mw, share = cell_power(arguments, activity, work)
        pads, scaled_mw, drops = analyse(arguments, power_file, scale, work)
        failures = report(arguments, origin, core_mw, pads_mw, share, scale, scaled_mw, pads, drops)
        if failures:
            raise CheckFailed("; ".join(text for _, text in failures))
    except CheckFailed as error:
        print(f"FAIL  {error}")
        status = 1
    except (BenchError, OSError) as error:
        print(f"FAIL  {error}")
        status = 2

    if arguments.self_test:
        over = [text for kind, text in failures if kind == "drop"]
        if status == 2 or len(over) != len(RAILS):
            print("SELF-TEST FAIL: the drop at the multiplied power was not caught on both rails")
            return 1
        print("SELF-TEST PASS: both rails failed the limit at the multiplied power")
        return 0
    print("ir_drop " + ("PASS" if status == 0 else "FAIL"))
    return status and 1


if __name__ == "__main__":
    sys.exit(main())
