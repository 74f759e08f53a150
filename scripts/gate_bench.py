# ============================================================================
# gate_bench.py
# Top-level testbench built on a gate-level netlist
# ============================================================================

import glob
import hashlib
import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                "RM_IHPSG13_1P_512x16_c2_bm_bist.v")]
OWN_MODELS = sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.v")))
MONITOR = os.path.join(ROOT, "tb", "sram_monitor.sv")
DEFAULT_NETLIST = os.path.join(ROOT, "build/chachani/results/ihp-sg13g2/chachani/main/6_final.v")
DEFAULT_WORK = os.path.join(ROOT, "build", "gate_bench")
BUILD_TIMEOUT_S = 3600

# Dumps the switch from time 0 and stops the run at +power_to_ns. The
# simulator counts a bit that is high when the dump opens as one toggle, so
# a window is taken as the difference of two dumps that both open at 0.
TRACE_MODULE = """\
`timescale 1ns/1ps
module power_trace;
  string saif;
  real to_ns;
  initial begin
    if ($value$plusargs("power_saif=%s", saif) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      $dumpfile(saif);
      $dumpvars(0, chachani_tb.dut);
      #(to_ns * 1ns);
      $finish;
    end
  end
endmodule

bind chachani_tb power_trace u_power_trace ();
"""


class BenchError(Exception):
    """A build or a run that could not be made."""


def design():
    return json.load(open(os.path.join(ROOT, "design.json")))


def plusargs_of(test):
    for entry in design()["bench"]["plusargs"]:
        if f"+test={test}" in entry.split():
            return entry.split()
    raise BenchError(f"design.json has no bench run +test={test}")


def period_plusarg():
    return f"+period_ns={design()['clocks'][0]['period_ns']}"


# ============================================================================
# Cell models
# ============================================================================

# Liberty functions for the plain cells. The clock gates, the clock mux and
# the pads come from tests/models, because Liberty leaves the gates out and
# has no pad function.
def cell_models(work):
    path = os.path.join(work, "cells_liberty.v")
    own = [os.path.basename(model)[:-2] for model in OWN_MODELS]
    drops = "".join(f"delete {name}; " for name in own
                    if name.startswith("sg13g2_") and "IOPad" not in name)
    script = f"read_liberty -ignore_miss_func {LIBERTY}; {drops}write_verilog -noattr {path}"
    if os.path.exists(path):
        os.remove(path)
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BenchError(f"yosys did not run: {error}")
    if result.returncode != 0 or not os.path.isfile(path):
        raise BenchError("cell models from Liberty not written: " + result.stderr[-500:])
    return path


# ============================================================================
# Build
# ============================================================================

def build(netlist, work, threads):
    """Builds the bench on the netlist with the SRAM monitor and the trace."""
    if not os.path.isfile(netlist):
        raise BenchError(f"netlist {netlist} not found")
    netlist = os.path.realpath(netlist)
    work = os.path.realpath(work)
    os.makedirs(work, exist_ok=True)
    trace = os.path.join(work, "power_trace.sv")
    with open(trace, "w") as output:
        output.write(TRACE_MODULE)
    settings = design()
    packages = [os.path.join(ROOT, name) for name in settings["files"] if name.endswith("_pkg.sv")]
    bench = [os.path.join(ROOT, name) for name in settings["bench"]["files"]]
    sources = (packages + bench + [MONITOR, trace, netlist, cell_models(work)]
               + OWN_MODELS + SRAM_MODELS)

    # Instance names of the netlist start with an underscore, which the
    # simulator leaves out of a trace unless told
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", "--top-module", settings["bench"]["top"],
               "--Mdir", obj, "-o", "Vtb"] + sources

    # Rebuild only when the command or a source changed
    lines = [" ".join(command)] + [hashlib.sha256(open(path, "rb").read()).hexdigest() + " " + path
                                   for path in sources]
    stamp = os.path.join(work, "sources.sha256")
    binary = os.path.join(obj, "Vtb")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        known = set(open(stamp).read().splitlines())
        changed = ["the build command" if line == lines[0] else line.split()[-1]
                   for line in lines if line not in known]
        if not changed:
            print(f"bench in {work} is up to date")
            return binary
        print("changed since the last build: " + ", ".join(changed))
    if os.path.exists(stamp):
        os.remove(stamp)

    print(f"building the bench on {netlist}")
    log_path = os.path.join(work, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BenchError(f"verilator did not finish: {error}")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise BenchError(f"verilator exit {result.returncode}, see {log_path}")
    with open(stamp, "w") as output:
        output.write("\n".join(lines) + "\n")
    return binary


# ============================================================================
# Runs
# ============================================================================

def run(binary, test, log_path, timeout, extra=()):
    """Runs one bench test and returns its output."""
    command = [binary] + plusargs_of(test) + [period_plusarg()] + list(extra)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BenchError(f"{test}: the run did not finish ({error})")
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if result.returncode != 0:
        raise BenchError(f"{test}: exit {result.returncode} (log {log_path})")
    return output


def passed(output):
    verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in output


def figures(output, name):
    return [float(value) for value in re.findall(rf"^FIGURE {name} (\S+)$", output, re.M)]


# ============================================================================
# Netlist edits for the self-tests
# ============================================================================

def tie_pins(netlist, copy, cell, instance, pin, value):
    """Copies the netlist with one pin of matching instances tied to a constant."""
    opening = re.compile(rf"^\s*{cell}\s+(\S+)\s*\(")
    pattern = re.compile(rf"\.{pin}\(([^()]*)\)")
    tied = 0
    inside = False
    with open(netlist) as source, open(copy, "w") as output:
        for line in source:
            found = opening.match(line)
            if found:
                inside = re.search(instance, found.group(1)) is not None
            if inside:
                line, count = pattern.subn(f".{pin}({value})", line)
                tied += count
            if inside and ");" in line:
                inside = False
            output.write(line)
    return tied
