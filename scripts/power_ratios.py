#!/usr/bin/env python3
# ============================================================================
# power_ratios.py
# Idle and partial-load power against full load
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

# ============================================================================
# Targets and workloads
# ============================================================================

IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 30.0

# Bench test, and the figures that open and close its measured window
WORKLOADS = {
    "full":    ("workload", "steady_start_ns", "steady_end_ns"),
    "idle":    ("idle", "idle_start_ns", "idle_end_ns"),
    "partial": ("partial", "partial_start_ns", "partial_end_ns"),
}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "power_ratios.tcl")
SDC = os.path.join(ROOT, "constraints", "func.sdc")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                "RM_IHPSG13_1P_512x16_c2_bm_bist.v")]
BENCH_TIMEOUT_S = 1800
SESSION_TIMEOUT_S = 3600

# Dumps the switch from the window's start and stops the run at its end
TRACE_MODULE = """\
`timescale 1ns/1ps
module power_trace;
  string vcd;
  real from_ns;
  real to_ns;
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd)
        && $value$plusargs("power_from_ns=%f", from_ns)
        && $value$plusargs("power_to_ns=%f", to_ns)) begin
      $dumpfile(vcd);
      #(from_ns * 1ns);
      $dumpvars(0, chachani_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""


def fail(message):
    print("FAIL  " + message)
    print("power_ratios FAIL")
    sys.exit(1)


def run(command, log_path, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} exited {result.returncode} (log {log_path})")
    return result.stdout


# ============================================================================
# RTL bench with a trace
# ============================================================================

def build_bench(work):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    trace_file = os.path.join(work, "power_trace.sv")
    with open(trace_file, "w") as output:
        output.write(TRACE_MODULE)
    sources = SRAM_MODELS + sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.v")))
    sources += [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    # The trace module is a second top beside the bench, so the bench needs no change
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-j", "2",
               "-O2", "--Mdir", os.path.join(work, "obj"),
               "-o", "bench", "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl")]
    command += sources + [trace_file]
    run(command, os.path.join(work, "build.log"), BENCH_TIMEOUT_S, cwd=ROOT)
    return os.path.join(work, "obj", "bench"), design


def plusargs_of(design, test):
    for entry in design["bench"]["plusargs"]:
        if f"+test={test}" in entry.split():
            return entry.split()
    fail(f"design.json has no bench run +test={test}")


def windows_of(output, start_name, end_name):
    starts = [float(value) for value in re.findall(rf"^FIGURE {start_name} (\S+)", output, re.MULTILINE)]
    ends = [float(value) for value in re.findall(rf"^FIGURE {end_name} (\S+)", output, re.MULTILINE)]
    if not starts or len(starts) != len(ends) or any(end <= start for start, end in zip(starts, ends)):
        return None
    return list(zip(starts, ends))


# ============================================================================
# Activity from the VCD
# ============================================================================

UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class Activity:
    """Toggle count and high time of every bit below the switch's scope."""

    def __init__(self, windows):
        self.windows = windows
        self.names = {}
        self.widths = {}
        self.value = {}
        self.toggles = {}
        self.high_ns = {}
        self.risen = {}
        self.time_ns = 0.0
        self.window_end = None

    def declare(self, scopes, words):
        # Verilator may put its own TOP scope above the bench
        path = scopes[1:] if scopes[:1] == ["TOP"] else scopes
        if path[:2] != ["chachani_tb", "dut"]:
            return
        width, code, name = int(words[2]), words[3], words[4]
        low = 0
        if len(words) > 5 and words[5].startswith("["):
            low = int(words[5].strip("[]").split(":")[-1])
        # A net seen in several scopes shares one code, and each of its names is kept
        self.names.setdefault(code, []).append((".".join(path[2:] + [name]), low))
        self.widths[code] = width

    def advance(self, time_ns):
        if self.window_end is not None and time_ns >= self.window_end:
            self.close(self.window_end)
        self.time_ns = time_ns
        if self.window_end is None:
            for start, end in self.windows:
                if start <= time_ns < end:
                    self.open(end)

    def open(self, end):
        # Every bit that is high as a window opens is counted high from then on
        self.window_end = end
        for code, bits in self.value.items():
            for bit in range(self.widths[code]):
                if bits >> bit & 1:
                    self.risen[(code, bit)] = self.time_ns

    def close(self, time_ns):
        for key, since in self.risen.items():
            self.high_ns[key] = self.high_ns.get(key, 0.0) + time_ns - since
        self.risen.clear()
        self.window_end = None

    def change(self, code, new):
        if code not in self.names:
            return
        old = self.value.get(code)
        self.value[code] = new
        if self.window_end is None:
            return
        if old is None:
            # The dump's first values are states, not toggles
            for bit in range(self.widths[code]):
                if new >> bit & 1:
                    self.risen[(code, bit)] = self.time_ns
            return
        flipped = old ^ new
        while flipped:
            lowest = flipped & -flipped
            flipped ^= lowest
            key = (code, lowest.bit_length() - 1)
            self.toggles[key] = self.toggles.get(key, 0) + 1
            if new & lowest:
                self.risen[key] = self.time_ns
            elif key in self.risen:
                self.high_ns[key] = self.high_ns.get(key, 0.0) + self.time_ns - self.risen.pop(key)

    def write(self, path):
        span_ns = sum(end - start for start, end in self.windows)
        count = 0
        with open(path, "w") as output:
            for code, aliases in self.names.items():
                width = self.widths[code]
                for bit in range(width):
                    density = self.toggles.get((code, bit), 0) / span_ns
                    duty = min(self.high_ns.get((code, bit), 0.0) / span_ns, 1.0)
                    for name, low in aliases:
                        flat = name if width == 1 and low == 0 else f"{name}[{low + bit}]"
                        output.write(f"{flat} {density:.6g} {duty:.4f}\n")
                        count += 1
        return count


def activity_of(vcd_path, windows, activity_path):
    activity = Activity(windows)
    scopes = []
    timescale_ns = 1.0
    with open(vcd_path) as vcd:

        # Header
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
                found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                timescale_ns = int(found.group(1)) * UNITS_NS[found.group(2)]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                activity.declare(scopes, words)
            elif words[0] == "$enddefinitions":
                break

        # Value changes
        for line in vcd:
            head = line[:1]
            if head == "#":
                activity.advance(int(line[1:]) * timescale_ns)
            elif head == "b":
                bits, code = line[1:].split()
                activity.change(code, int(bits.replace("x", "0").replace("z", "0"), 2))
            elif head in ("0", "1", "x", "z"):
                activity.change(line[1:].strip(), 1 if head == "1" else 0)

    last_ns = activity.time_ns
    if activity.window_end is not None:
        activity.close(min(last_ns, activity.window_end))
    return activity.write(activity_path), last_ns


# ============================================================================
# Power of one workload
# ============================================================================

def power_of(database, spef, activity, log_path):
    environment = dict(os.environ, POWER_ODB=database, POWER_SPEF=spef or "", POWER_SDC=SDC,
                       POWER_ACTIVITY=activity)
    output = run(["openroad", "-exit", "-no_splash", "-threads", "2", SESSION], log_path,
                 SESSION_TIMEOUT_S, env=environment)
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.MULTILINE)
        if not found:
            fail(f"no {group} line in the power report (log {log_path})")
        groups[group] = float(found.group(4))
    annotated = re.search(r"^ANNOTATED (\d+) (\d+) (\d+)", output, re.MULTILINE)
    parasitics = re.search(r"^PARASITICS (.*)", output, re.MULTILINE)
    if not annotated or not parasitics:
        fail(f"no annotation or parasitics line in the openroad output (log {log_path})")
    return groups, [int(value) for value in annotated.groups()], parasitics.group(1)


# ============================================================================
# Driver
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power against full load")
    parser.add_argument("database", help="placed or routed .odb")
    parser.add_argument("--spef", help="parasitics of the typical corner")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power_ratios"),
                        help="folder for the bench, traces and logs")
    parser.add_argument("--reuse-bench", action="store_true",
                        help="run the bench already built in the work folder")
    parser.add_argument("--drop-window", choices=sorted(WORKLOADS),
                        help="leave out one workload's window, to see the check fail")
    arguments = parser.parse_args()

    database = os.path.abspath(arguments.database)
    spef = os.path.abspath(arguments.spef) if arguments.spef else None
    for path in filter(None, (database, spef)):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    if arguments.reuse_bench and os.path.isfile(os.path.join(work, "obj", "bench")):
        bench, design = os.path.join(work, "obj", "bench"), json.load(open(os.path.join(ROOT, "design.json")))
    else:
        bench, design = build_bench(work)
    period = [f"+period_ns={design['clocks'][0]['period_ns']}"]

    results = {}
    for workload, (test, start_name, end_name) in WORKLOADS.items():
        plusargs = plusargs_of(design, test)

        # A first run finds the window, a second dumps it
        output = run([bench] + plusargs + period, os.path.join(work, f"{workload}_bench.log"),
                     BENCH_TIMEOUT_S, cwd=ROOT)
        if not re.search(r"^BENCH PASS$", output, re.MULTILINE) or "BENCH FAIL" in output:
            fail(f"{workload}: the bench run {' '.join(plusargs)} did not pass")
        windows = windows_of(output, start_name, end_name)
        if workload == arguments.drop_window:
            windows = None
        if not windows:
            fail(f"{workload}: no complete window {start_name} to {end_name} in the bench output")

        vcd = os.path.join(work, f"{workload}.vcd")
        run([bench] + plusargs + period + [f"+power_vcd={vcd}", f"+power_from_ns={windows[0][0]}",
                                           f"+power_to_ns={windows[-1][1]}"],
            os.path.join(work, f"{workload}_trace.log"), BENCH_TIMEOUT_S, cwd=ROOT)
        activity = os.path.join(work, f"{workload}.activity")
        bits, last_ns = activity_of(vcd, windows, activity)
        if last_ns < windows[-1][1] - 1.0:
            fail(f"{workload}: the trace ends at {last_ns:.0f} ns, before the window's end")
        os.remove(vcd)

        groups, annotated, parasitics = power_of(database, spef, activity,
                                                 os.path.join(work, f"{workload}_power.log"))
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        span = sum(end - start for start, end in windows)
        results[workload] = (cells, groups, windows, span, annotated)
        print(f"NOTE  {workload}: {len(windows)} window(s), {span / 1000:.1f} us, {bits} RTL bits traced, "
              f"{annotated[0]} of {annotated[1]} flop outputs and {annotated[2]} other pins annotated, "
              f"parasitics from {parasitics}")

    # Table
    full = results["full"][0]
    print()
    print("Standard-cell power at the typical corner (1.20 V, 25 C) is given below, "
          "with macros and pads excluded.")
    print(f"{'workload':<9} {'window us':>10} {'cells mW':>9} {'clock mW':>9} {'macro mW':>9} "
          f"{'pad mW':>8} {'of full':>8} {'limit':>6}")
    limits = {"idle": IDLE_LIMIT_PCT, "partial": PARTIAL_LIMIT_PCT}
    failures = []
    for workload, (cells, groups, windows, span, annotated) in results.items():
        share = 100.0 * cells / full if full > 0 else float("inf")
        limit = limits.get(workload)
        print(f"{workload:<9} {span / 1000:>10.1f} {cells * 1e3:>9.3f} {groups['Clock'] * 1e3:>9.3f} "
              f"{groups['Macro'] * 1e3:>9.3f} {groups['Pad'] * 1e3:>8.3f} {share:>7.1f}% "
              f"{(f'{limit:g}%' if limit else ''):>6}")
        if limit is not None and share > limit:
            failures.append(f"{workload} power {share:.1f}% of full load, over {limit:g}%")
    print()
    print("NOTE  estimate: activity comes from the RTL bench, set on the netlist nets that keep "
          "their RTL names and propagated through the rest")

    for failure in failures:
        print("FAIL  " + failure)
    print("power_ratios " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
