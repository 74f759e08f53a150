#!/usr/bin/env python3
# ============================================================================
# power_ratios.py
# Idle and partial-load power against full load
# ============================================================================

import argparse
import itertools
import os
import re
import subprocess
import sys

import gate_bench
from gate_bench import BenchError

# ============================================================================
# Targets and workloads
# ============================================================================

IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 30.0
ANNOTATED_MIN_PCT = 95.0

# Bench test, and the figures that open and close its measured windows
WORKLOADS = {
    "full":    ("workload", "steady_start_ns", "steady_end_ns"),
    "idle":    ("idle", "idle_start_ns", "idle_end_ns"),
    "partial": ("partial", "partial_start_ns", "partial_end_ns"),
}

ROOT = gate_bench.ROOT
SESSION = os.path.join(ROOT, "scripts", "power_ratios.tcl")
SDC = os.path.join(ROOT, "constraints", "func.sdc")
ROOT_GATES = r"u_core\.u_clk\.\S*_gate\.u_cell$"
RUN_TIMEOUT_S = 1800
SESSION_TIMEOUT_S = 5400


class CheckFailed(Exception):
    """A figure over its limit."""


def windows_of(output, start_name, end_name):
    starts = gate_bench.figures(output, start_name)
    ends = gate_bench.figures(output, end_name)
    if not starts or len(starts) != len(ends) or any(end <= start for start, end in zip(starts, ends)):
        return None
    return list(zip(starts, ends))


# ============================================================================
# Activity over the windows
# ============================================================================

NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) "
                 r"\(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC")


def window_activity(pairs, path):
    """Writes one SAIF of the windows, each given by the dumps at its two ends.

    Every dump opens at time 0, so the counts of a window are those of its
    end less those of its start. Returns the windows' length in ps.
    """
    files = [open(name) for pair in pairs for name in pair]
    span = None
    depth = 0
    skipping = False
    with open(path, "w") as output:
        for lines in itertools.zip_longest(*files):
            if None in lines:
                raise BenchError("the dumps of one workload differ in length")

            # The simulator dumps each package as a top instance of its own,
            # which the timer's reader refuses, so only the bench is kept
            line = lines[0]
            if not NET.match(line):
                if depth == 1 and line.lstrip().startswith("(INSTANCE"):
                    skipping = line.split()[1] != "chachani_tb"
                depth += line.count("(") - line.count(")")
            if skipping:
                skipping = depth > 1
                continue

            durations = [DURATION.match(line) for line in lines]
            if all(durations):
                values = [int(found.group(1)) for found in durations]
                span = sum(end - start for start, end in zip(values[0::2], values[1::2]))
                output.write(f"(DURATION {span})\n")
                continue
            nets = [NET.match(line) for line in lines]
            if not all(nets):
                if any(line != lines[0] for line in lines):
                    raise BenchError("the dumps of one workload differ in structure")
                output.write(lines[0])
                continue
            if span is None or any(found.group(2) != nets[0].group(2) for found in nets):
                raise BenchError("the dumps of one workload differ in their nets")
            counts = [sum(int(end.group(3 + field)) - int(start.group(3 + field))
                          for start, end in zip(nets[0::2], nets[1::2]))
                      for field in range(len(FIELDS))]
            values = " ".join(f"({name} {count})" for name, count in zip(FIELDS, counts))
            output.write(f"{nets[0].group(1)}{nets[0].group(2)} {values})\n")
    for handle in files:
        handle.close()
    if not span:
        raise BenchError("no duration in the dumps")
    return span


def trace_workload(binary, workload, work):
    """Runs one workload, finds its windows and writes their activity."""
    test, start_name, end_name = WORKLOADS[workload]
    output = gate_bench.run(binary, test, os.path.join(work, f"{workload}_bench.log"), RUN_TIMEOUT_S)
    if not gate_bench.passed(output):
        raise BenchError(f"{workload}: the bench run +test={test} did not pass on the netlist")
    windows = windows_of(output, start_name, end_name)
    if not windows:
        raise BenchError(f"{workload}: no complete window {start_name} to {end_name} in the bench output")

    # One dump for each window edge, each stopping the run there
    dumps = {}
    for edge in sorted({edge for window in windows for edge in window}):
        dump = os.path.join(work, f"{workload}_{edge:.0f}.saif")
        if os.path.exists(dump):
            os.remove(dump)
        gate_bench.run(binary, test, os.path.join(work, f"{workload}_{edge:.0f}_trace.log"), RUN_TIMEOUT_S,
                       [f"+power_saif={dump}", f"+power_to_ns={edge}"])
        if not os.path.isfile(dump):
            raise BenchError(f"{workload}: no dump written at {edge:.0f} ns")
        dumps[edge] = dump

    activity = os.path.join(work, f"{workload}.saif")
    span_ps = window_activity([(dumps[start], dumps[end]) for start, end in windows], activity)
    for dump in dumps.values():
        os.remove(dump)
    expected_ps = sum(end - start for start, end in windows) * 1000
    if abs(span_ps - expected_ps) > 1000:
        raise BenchError(f"{workload}: the dumps span {span_ps / 1000:.0f} ns, the windows "
                         f"{expected_ps / 1000:.0f} ns")
    return windows, activity


# ============================================================================
# Power session
# ============================================================================

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def power_of(database, spef, activities, log_path):
    workloads = " ".join(f"{workload} {path}" for workload, path in activities.items())
    environment = dict(os.environ, POWER_ODB=database, POWER_SPEF=spef or "", POWER_SDC=SDC,
                       POWER_WORKLOADS=workloads)
    command = ["openroad", "-exit", "-no_splash", "-threads", "2", SESSION]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S,
                                env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BenchError(f"openroad did not finish: {error}")
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if result.returncode != 0 or "ORIGINS" not in output:
        raise BenchError(f"openroad exit {result.returncode} (log {log_path})")

    parasitics = re.search(r"^PARASITICS (.*)", output, re.M).group(1)
    words = re.search(r"^ORIGINS (.*)", output, re.M).group(1).split()
    origins = dict((name, int(count)) for name, count in zip(words[0::2], words[1::2]))
    found = re.search(r"^UNKNOWN (.*)", output, re.M)
    origins_sample = found.group(1).split() if found else []

    results = {}
    sections = re.split(r"^WORKLOAD (\S+)\n", output, flags=re.M)
    for workload, text in zip(sections[1::2], sections[2::2]):
        groups = {}
        for group in GROUPS:
            found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
            if not found:
                raise BenchError(f"{workload}: no {group} line in the power report (log {log_path})")
            groups[group] = [float(value) for value in found.groups()]
        for rail in ("iovdd", "vdd"):
            found = re.search(rf"^PAD_SWITCHING {rail} (\S+)", text, re.M)
            if not found:
                raise BenchError(f"{workload}: no pad switching for {rail} (log {log_path})")
            groups[f"pad_switching_{rail}"] = float(found.group(1))
        results[workload] = groups
    if sorted(results) != sorted(activities):
        raise BenchError(f"power reported for {sorted(results)}, expected {sorted(activities)}")
    return results, origins, origins_sample, parasitics


# ============================================================================
# Report
# ============================================================================

def report(results, windows, origins, unknown, parasitics, netlist, database):
    milliwatts = lambda watts: f"{watts * 1e3:>9.3f}"
    print()
    print(f"netlist     {netlist}")
    print(f"database    {database}")
    print(f"parasitics  {parasitics}")
    print("corner      typical, 1.20 V core and 3.3 V pad supply, 25 C")
    print("activity    gate-level simulation of the netlist over each window")
    for workload, spans in windows.items():
        text = ", ".join(f"{start:.0f} to {end:.0f} ns" for start, end in spans)
        print(f"window      {workload:<8} {text}")
    print("pins        " + ", ".join(f"{count} {origin}" for origin, count in sorted(origins.items()))
          + f" of {sum(origins.values())}")
    if unknown:
        print("unknown     " + " ".join(unknown[:4]) + " and more")

    # Groups
    print()
    print("Power by group is given below in mW. Cells are the standard cells, the clock tree and")
    print("its gates included, and clock is that part of them.")
    print(f"{'workload':<9} {'window us':>9} {'cells':>9} {'clock':>9} {'SRAMs':>9} {'pads':>9} "
          f"{'total':>9} {'of full':>8} {'limit':>6}")
    limits = {"idle": IDLE_LIMIT_PCT, "partial": PARTIAL_LIMIT_PCT}
    full = None
    failures = []
    for workload, groups in results.items():
        total = groups["Total"][3]
        cells = total - groups["Macro"][3] - groups["Pad"][3]
        if workload == "full":
            full = cells
        share = 100.0 * cells / full if full else float("nan")
        limit = limits.get(workload)
        span = sum(end - start for start, end in windows[workload]) / 1000
        print(f"{workload:<9} {span:>9.1f} {milliwatts(cells)} {milliwatts(groups['Clock'][3])} "
              f"{milliwatts(groups['Macro'][3])} {milliwatts(groups['Pad'][3])} {milliwatts(total)} "
              f"{share:>7.1f}% {(f'{limit:g}%' if limit else ''):>6}")
        if limit is not None and not share <= limit:
            failures.append(f"{workload} standard-cell power {share:.1f}% of full load, over {limit:g}%")

    # Rails
    print()
    print("Power by rail is given below in mW. VDD holds the standard cells, the SRAMs and the")
    print("switching of the input pads, IOVDD the switching of the output pads into their board")
    print("loads. The timer adds up a pad's internal and leakage power over both of its supplies,")
    print("so that part is given undivided.")
    print(f"{'workload':<9} {'VDD':>9} {'IOVDD':>9} {'undivided':>9}")
    for workload, groups in results.items():
        input_pads = groups["pad_switching_vdd"]
        output_pads = groups["pad_switching_iovdd"]
        core = groups["Total"][3] - groups["Pad"][3] + input_pads
        print(f"{workload:<9} {milliwatts(core)} {milliwatts(output_pads)} "
              f"{milliwatts(groups['Pad'][3] - input_pads - output_pads)}")

    print()
    print("NOTE  estimate: SRAM power rests on the kit's abstract Liberty model and its behavioural")
    print("      simulation model")
    if not parasitics.startswith("extracted"):
        print("NOTE  estimate: wire loads estimated from the placement, not extracted")
    return failures


# ============================================================================
# Driver
# ============================================================================

def measure(arguments, netlist, work):
    binary = gate_bench.build(netlist, work, arguments.threads)
    workloads = ["full", "idle"] if arguments.self_test else list(WORKLOADS)
    windows = {}
    activities = {}
    for workload in workloads:
        windows[workload], activities[workload] = trace_workload(binary, workload, work)
        print(f"NOTE  {workload}: activity of {len(windows[workload])} window(s) written")

    results, origins, unknown, parasitics = power_of(arguments.database, arguments.spef, activities,
                                                     os.path.join(work, "power.log"))
    failures = report(results, windows, origins, unknown, parasitics, netlist, arguments.database)
    from_simulation = origins.get("saif", 0) + origins.get("clock", 0) + origins.get("constant", 0)
    share = 100.0 * from_simulation / max(sum(origins.values()), 1)
    if share < ANNOTATED_MIN_PCT:
        raise BenchError(f"only {share:.1f}% of the pins have their activity from the simulation "
                         f"or a constant, at least {ANNOTATED_MIN_PCT:g}% needed")
    if failures:
        raise CheckFailed("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power against full load")
    parser.add_argument("database", help="placed or routed .odb")
    parser.add_argument("--spef", help="extracted parasitics of the typical corner")
    parser.add_argument("--netlist", help="netlist of the database to simulate (default: the "
                                          "database's name with .v)")
    parser.add_argument("--work", default=gate_bench.DEFAULT_WORK,
                        help="folder for the bench, dumps and logs (default: build/gate_bench)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--self-test", action="store_true",
                        help="simulate the netlist with its root clock gates held open; passes "
                             "only if the idle ratio fails")
    arguments = parser.parse_args()

    arguments.database = os.path.abspath(arguments.database)
    arguments.spef = os.path.abspath(arguments.spef) if arguments.spef else None
    netlist = os.path.abspath(arguments.netlist or os.path.splitext(arguments.database)[0] + ".v")
    work = os.path.abspath(arguments.work + ("_gates_open" if arguments.self_test else ""))
    status = 0
    try:
        for path in filter(None, (arguments.database, arguments.spef, netlist)):
            if not os.path.isfile(path):
                raise BenchError(f"{path} does not exist")
        os.makedirs(work, exist_ok=True)

        # Root gates held open keep every clock branch running down to the
        # leaf gates, whose enables still hold the function
        if arguments.self_test:
            copy = os.path.join(work, "root_gates_open.v")
            tied = gate_bench.tie_pins(netlist, copy, "sg13g2_slgcp_1", ROOT_GATES, "GATE", "1'b1")
            if tied == 0:
                raise BenchError("no root clock gate found in the netlist")
            print(f"NOTE  self-test: {tied} root clock gates held open")
            netlist = copy

        measure(arguments, netlist, work)
    except CheckFailed as error:
        print(f"FAIL  {error}")
        status = 1
    except (BenchError, OSError) as error:
        print(f"FAIL  {error}")
        status = 2

    if arguments.self_test:
        if status != 1:
            print("SELF-TEST FAIL: the idle ratio with the root gates open was not caught")
            return 1
        print("SELF-TEST PASS: the check failed with the root clock gates held open")
        return 0
    print("power_ratios " + ("PASS" if status == 0 else "FAIL"))
    return status and 1


if __name__ == "__main__":
    sys.exit(main())
