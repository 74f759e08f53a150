#!/usr/bin/env python3
# ============================================================================
# sram_enables.py
# SRAM enables without an access in three workloads
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = "tb/sram_monitor.sv"
WORKLOADS = ["workload", "idle", "partial"]
SRAM_COUNT = 11
SELF_TEST = {"rtl/sram_512x64.sv": "tests/cases/sram_512x64_men_high.sv"}
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 300

FIGURE = re.compile(r"^FIGURE sram_idle_enables (\S+)\.u_sram_monitor (\d+)$", re.M)
ACTIVITY = re.compile(r"^SRAM (\S+)\.u_sram_monitor enabled (\d+) accesses (\d+)", re.M)


# A check that fails returns 1, and one that cannot run returns 2
def fail(message, status=1):
    print(f"SRAM_ENABLES FAIL: {message}")
    return status


# ============================================================================
# Build
# ============================================================================

def build(design, replace, work, threads):
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sources = []
    for name in design["files"] + design["bench"]["files"]:
        origin = replace.pop(name, name)
        if origin != name:
            print(f"{name} replaced by {origin}")
        sources.append(origin)
    if replace:
        raise RuntimeError(f"replaced files not in design.json: {', '.join(replace)}")
    sources.append(MONITOR)
    sources += sorted(os.path.join("tests/models", name)
                      for name in os.listdir(os.path.join(ROOT, "tests/models"))
                      if name.endswith(".v"))
    sources += [os.path.join(sram, name) for name in
                ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                 "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                 "RM_IHPSG13_1P_512x16_c2_bm_bist.v")]

    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", design["bench"]["top"],
               "--Mdir", work, "-o", "Vtb"] + sources

    # Rebuild only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(open(os.path.join(ROOT, path), "rb").read())
    stamp = os.path.join(work, "sources.sha256")
    binary = os.path.join(work, "Vtb")
    if os.path.isfile(binary) and os.path.isfile(stamp) \
            and open(stamp).read() == digest.hexdigest():
        print(f"build in {work} is up to date")
        return binary

    os.makedirs(work, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print("building:", " ".join(command))
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=BUILD_TIMEOUT_S)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise RuntimeError(f"verilator exit {result.returncode}, see {work}/build.log")
    open(stamp, "w").write(digest.hexdigest())
    return binary


# ============================================================================
# Runs
# ============================================================================

def plusargs_of(design, test):
    for entry in design["bench"]["plusargs"]:
        if f"+test={test}" in entry.split():
            return entry.split()
    return [f"+test={test}"]


def run(arguments):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    replace = dict(SELF_TEST) if arguments.self_test else {}
    for item in arguments.replace:
        original, _, substitute = item.partition("=")
        replace[original] = substitute

    work = os.path.abspath(arguments.build)
    try:
        binary = build(design, replace, work, arguments.threads)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        return fail(f"build: {error}", 2)

    period = design["clocks"][0]["period_ns"]
    idle_total = 0
    table = {}
    problems = []
    idle_problems = []
    for test in WORKLOADS:
        command = [binary] + plusargs_of(design, test) + [f"+period_ns={period}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                    timeout=RUN_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            problems.append(f"{test}: did not finish ({error})")
            continue
        log = result.stdout + result.stderr
        open(os.path.join(work, f"{test}.log"), "w").write(log)

        figures = FIGURE.findall(log)
        activity = dict((path, (int(enabled), int(accesses)))
                        for path, enabled, accesses in ACTIVITY.findall(log))
        bench_lines = [line for line in log.splitlines() if line.startswith("BENCH ")]
        if result.returncode != 0:
            problems.append(f"{test}: exit {result.returncode}")
        if not bench_lines or bench_lines[-1] != "BENCH PASS":
            problems.append(f"{test}: bench did not pass ({bench_lines[-1:] or 'no verdict'})")
        if len(figures) != SRAM_COUNT:
            problems.append(f"{test}: {len(figures)} SRAM figures, expected {SRAM_COUNT}")
        for path, count in figures:
            name = path.split(".dut.", 1)[-1]
            enabled, accesses = activity.get(path, (-1, -1))
            table.setdefault(name, {})[test] = (enabled, accesses, int(count))
            idle_total += int(count)
            if int(count) > 0:
                idle_problems.append(f"{test}: {name} enabled without an access in {count} "
                                     "cycles")

    # ========================================================================
    # Report
    # ========================================================================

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
        return fail("a workload did not run as specified", 2)
    if idle_problems:
        return fail(f"{len(idle_problems)} SRAM and workload pairs with enables and no access")
    print("SRAM_ENABLES PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build/sim3/sram_enables"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="build FILE in place of the design file RTL")
    parser.add_argument("--self-test", action="store_true",
                        help="run with a wrapper that holds A_MEN high; passes only if the "
                             "check fails")
    arguments = parser.parse_args()

    if arguments.self_test and arguments.build.endswith("sram_enables"):
        arguments.build += "_self"
    status = run(arguments)
    if arguments.self_test:
        if status != 1:
            print("SELF-TEST FAIL: the wrapper with A_MEN held high was not caught")
            return 1
        print("SELF-TEST PASS: the check failed on the wrapper with A_MEN held high")
        return 0
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
