#!/usr/bin/env python3
# ============================================================================
# sram_enables.py
# SRAM enables without an access in three workloads
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

import gate_bench
from gate_bench import BenchError

ROOT = gate_bench.ROOT
WORKLOADS = ["workload", "idle", "partial"]
SRAM_COUNT = 11
RTL_SELF_TEST = {"rtl/sram_512x64.sv": "tests/cases/sram_512x64_men_high.sv"}
SELF_TEST_MACRO = ("RM_IHPSG13_1P_512x64_c2_bm_bist", r"u_bank\[3\]")
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 1200

FIGURE = re.compile(r"^FIGURE sram_idle_enables (.+?)\s*\.u_sram_monitor (\d+)$", re.M)
ACTIVITY = re.compile(r"^SRAM (.+?)\s*\.u_sram_monitor enabled (\d+) accesses (\d+)", re.M)


# ============================================================================
# RTL build
# ============================================================================

def build_rtl(replace, work, threads):
    settings = gate_bench.design()
    sources = []
    for name in settings["files"] + settings["bench"]["files"]:
        origin = replace.pop(name, name)
        if origin != name:
            print(f"{name} replaced by {origin}")
        sources.append(os.path.join(ROOT, origin))
    if replace:
        raise BenchError(f"replaced files not in design.json: {', '.join(replace)}")
    sources += [gate_bench.MONITOR] + gate_bench.OWN_MODELS + gate_bench.SRAM_MODELS
    binary = os.path.join(work, "Vtb")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", settings["bench"]["top"],
               "--Mdir", work, "-o", "Vtb"] + sources

    # Rebuild only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(work, "sources.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"build in {work} is up to date")
        return binary
    os.makedirs(work, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print("building the bench on the RTL")
    try:
        with open(os.path.join(work, "build.log"), "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BenchError(f"verilator did not finish: {error}")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise BenchError(f"verilator exit {result.returncode}, see {work}/build.log")
    open(stamp, "w").write(digest.hexdigest())
    return binary


# ============================================================================
# Runs
# ============================================================================

# A check that fails returns 1, and one that cannot run returns 2
def check(binary, work):
    table = {}
    problems = []
    idle_problems = []
    idle_total = 0
    for test in WORKLOADS:
        try:
            log = gate_bench.run(binary, test, os.path.join(work, f"{test}.log"), RUN_TIMEOUT_S)
        except BenchError as error:
            problems.append(str(error))
            continue
        figures = FIGURE.findall(log)
        activity = dict((path, (int(enabled), int(accesses)))
                        for path, enabled, accesses in ACTIVITY.findall(log))
        if not gate_bench.passed(log):
            problems.append(f"{test}: the bench did not pass")
        if len(figures) != SRAM_COUNT:
            problems.append(f"{test}: {len(figures)} SRAM figures, expected {SRAM_COUNT}")
        for path, count in figures:
            name = path.split(".dut.", 1)[-1].lstrip("\\")
            enabled, accesses = activity.get(path, (-1, -1))
            table.setdefault(name, {})[test] = (enabled, accesses, int(count))
            idle_total += int(count)
            if int(count) > 0:
                idle_problems.append(f"{test}: {name} enabled without an access in {count} cycles")

    # ========================================================================
    # Report
    # ========================================================================

    print("Enabled cycles, cycles with an access and enabled cycles without one are given below.")
    print(f"{'':42s}" + "".join(f"{test:>26s}" for test in WORKLOADS))
    print(f"{'SRAM':42s}" + f"{'enabled':>10s}{'accesses':>10s}{'idle':>6s}" * len(WORKLOADS))
    for name in sorted(table):
        cells = []
        for test in WORKLOADS:
            enabled, accesses, count = table[name].get(test, (-1, -1, -1))
            cells.append(f"{enabled:>10d}{accesses:>10d}{count:>6d}")
        print(f"{name:42s}" + "".join(cells))
    print(f"FIGURE sram_idle_enables {idle_total}")

    for problem in problems + idle_problems:
        print(f"  {problem}")
    if problems:
        print("SRAM_ENABLES FAIL: a workload did not run as specified")
        return 2
    if idle_problems:
        print(f"SRAM_ENABLES FAIL: {len(idle_problems)} SRAM and workload pairs with enables and "
              "no access")
        return 1
    print("SRAM_ENABLES PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="SRAM enables without an access in three workloads")
    parser.add_argument("netlist", nargs="?", default=gate_bench.DEFAULT_NETLIST)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--build", help="build folder (default: build/gate_bench, or "
                                        "build/sram_enables_rtl with --rtl)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="with --rtl, build FILE in place of the design file RTL")
    parser.add_argument("--self-test", action="store_true",
                        help="hold A_MEN of one buffer bank high; passes only if the check fails")
    arguments = parser.parse_args()

    default = os.path.join(ROOT, "build", "sram_enables_rtl") if arguments.rtl else gate_bench.DEFAULT_WORK
    work = os.path.abspath(arguments.build or default)
    if arguments.self_test:
        work += "_men_high"
    try:
        os.makedirs(work, exist_ok=True)
        if arguments.rtl:
            replace = dict(RTL_SELF_TEST) if arguments.self_test else {}
            for item in arguments.replace:
                original, _, substitute = item.partition("=")
                replace[original] = substitute
            binary = build_rtl(replace, work, arguments.threads)
        else:
            netlist = os.path.abspath(arguments.netlist)
            if not os.path.isfile(netlist):
                raise BenchError(f"netlist {netlist} not found")

            # The macro's own enable pin, tied high in a copy of the netlist
            if arguments.self_test:
                copy = os.path.join(work, "men_high.v")
                tied = gate_bench.tie_pins(netlist, copy, *SELF_TEST_MACRO, "A_MEN", "1'b1")
                if tied != 1:
                    raise BenchError(f"the A_MEN tie changed {tied} pins, expected 1")
                print(f"A_MEN of buffer bank 3 tied high in {copy}")
                netlist = copy
            print(f"netlist: {netlist}")
            binary = gate_bench.build(netlist, work, arguments.threads)
        status = check(binary, work)
    except (BenchError, OSError) as error:
        print(f"SRAM_ENABLES FAIL: {error}")
        status = 2

    if arguments.self_test:
        if status != 1:
            print("SELF-TEST FAIL: the SRAM with A_MEN held high was not caught")
            return 1
        print("SELF-TEST PASS: the check failed on the SRAM with A_MEN held high")
        return 0
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
