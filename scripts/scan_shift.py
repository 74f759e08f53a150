#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/chachani/results/ihp-sg13g2/chachani/main"
BENCH = "tb/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 8
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SELF_TEST_NETLIST = "tests/cases/scan_tiny_broken.v"
SELF_TEST_CHAINS = "tests/cases/scan_tiny_chains.txt"
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 1200


# A check that fails returns 1, and one that cannot run returns 2
def fail(message, status=1):
    print(f"SCAN_SHIFT FAIL: {message}")
    return status


def cannot_run(message):
    return fail(message, 2)


# ============================================================================
# Chain description
# ============================================================================

# Each chain opens with "chain K LENGTH" and its flop names follow one a line
# in shift order. The header may go on with the first and last flop, or with
# the clock domain and the two ports. A bare "chain K" line opens the names of
# a chain whose length was given earlier.
def read_chains(path):
    lengths = {}
    extras = {}
    flops = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) >= 2 and words[1].isdigit():
            current = int(words[1])
            flops.setdefault(current, [])
            if len(words) >= 3:
                if not words[2].isdigit():
                    raise ValueError(f"{path}:{number}: length '{words[2]}' is not a number")
                lengths[current] = int(words[2])
                extras[current] = words[3:]
        elif len(words) == 1 and current is not None:
            flops[current].append(words[0])
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")

    problems = []
    if sorted(lengths) != list(range(CHAINS)):
        problems.append(f"chains {sorted(lengths)} listed, expected 0 to {CHAINS - 1}")
    for chain, length in sorted(lengths.items()):
        names = flops.get(chain, [])
        extra = extras[chain]
        if len(names) != length:
            problems.append(f"chain {chain}: {len(names)} flops named, length {length}")
        if len(extra) == 2 and names and (names[0], names[-1]) != tuple(extra):
            problems.append(f"chain {chain}: first or last flop differs from its header")
        if len(extra) == 3 and extra[1:] != [f"rmii_rxd[{2 * chain}]", f"rmii_txd[{2 * chain}]"]:
            problems.append(f"chain {chain}: ports {extra[1]} and {extra[2]}, expected "
                            f"rmii_rxd[{2 * chain}] and rmii_txd[{2 * chain}]")
    everywhere = [name for names in flops.values() for name in names]
    if len(set(everywhere)) != len(everywhere):
        problems.append("a flop is named in more than one chain or twice in one")
    return lengths, problems


# ============================================================================
# Build and run
# ============================================================================

def run(netlist, chain_file, work, threads):
    if not os.path.isfile(netlist):
        return cannot_run(f"netlist {netlist} not found")
    if not os.path.isfile(chain_file):
        return cannot_run(f"chain file {chain_file} not found")
    try:
        lengths, problems = read_chains(chain_file)
    except (OSError, ValueError) as error:
        return cannot_run(str(error))
    for problem in problems:
        print(f"chain file: {problem}")
    if problems:
        return fail(f"chain file {chain_file} is inconsistent", 2)
    print("chain lengths: " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))

    os.makedirs(work, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")

    # Cell models from Liberty, with the project's own models where the
    # Liberty gives none or a clock mux needs its exact function
    models_dir = os.path.join(ROOT, "tests/models")
    own_models = sorted(os.path.join(models_dir, name) for name in os.listdir(models_dir)
                        if name.endswith(".v"))
    own_names = [os.path.basename(path)[:-2] for path in own_models]
    cells = os.path.join(work, "cells_liberty.v")
    if os.path.exists(cells):
        os.remove(cells)
    script = (f"read_liberty -ignore_miss_func {os.path.join(pdk, LIBERTY)}; "
              + "".join(f"delete {name}; " for name in own_names
                        if name.startswith("sg13g2_") and "IOPad" not in name)
              + f"write_verilog -noattr {cells}")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return cannot_run(f"yosys did not run: {error}")
    if result.returncode != 0 or not os.path.isfile(cells):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return cannot_run("cell models from Liberty not written")

    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sram_models = [os.path.join(sram, name) for name in
                   ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                    "RM_IHPSG13_1P_512x16_c2_bm_bist.v")]
    command = (["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
                "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
                "--top-module", TOP, "--Mdir", os.path.join(work, "obj"), "-o", "Vscan",
                os.path.join(ROOT, BENCH), netlist, cells] + own_models + sram_models)
    print("building:", " ".join(command))
    try:
        with open(os.path.join(work, "build.log"), "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return cannot_run(f"verilator did not run: {error}")
    binary = os.path.join(work, "obj", "Vscan")
    if result.returncode != 0 or not os.path.isfile(binary):
        return cannot_run(f"verilator exit {result.returncode}, see {work}/build.log")

    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)] + ["+seed=1"]
    try:
        result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return cannot_run(f"simulation did not finish: {error}")
    log = result.stdout + result.stderr
    open(os.path.join(work, "run.log"), "w").write(log)
    print(log.rstrip())

    # ========================================================================
    # Verdict
    # ========================================================================

    measured = dict((int(chain), (int(length), int(expected))) for chain, length, expected in
                    re.findall(r"^FIGURE scan_chain_length (\d+) (-?\d+) expected (\d+)$",
                               log, re.M))
    if result.returncode != 0:
        return cannot_run(f"simulation exit {result.returncode}")
    if sorted(measured) != list(range(CHAINS)):
        return cannot_run(f"results for chains {sorted(measured)} only")
    wrong = [chain for chain, (length, expected) in measured.items()
             if length != expected or expected != lengths[chain]]
    if wrong or "SCAN PASS" not in log.splitlines():
        return fail(f"chains {wrong} do not shift their own pattern through their length")
    print("SCAN_SHIFT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("chains", nargs="?", default=os.path.join(RESULTS, "scan_chains.txt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/sim3/scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true",
                        help="run the small netlist with chain 3 cut short; passes only if "
                             "the check fails")
    arguments = parser.parse_args()

    if arguments.self_test:
        arguments.netlist = SELF_TEST_NETLIST
        arguments.chains = SELF_TEST_CHAINS
        arguments.build += "_self"
    netlist = os.path.abspath(os.path.join(ROOT, arguments.netlist))
    chains = os.path.abspath(os.path.join(ROOT, arguments.chains))
    status = run(netlist, chains, os.path.abspath(arguments.build), arguments.threads)
    if arguments.self_test:
        if status != 1:
            print("SELF-TEST FAIL: the shortened chain was not caught")
            return 1
        print("SELF-TEST PASS: the check failed on the shortened chain")
        return 0
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
