#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Icarus check for unknown control outputs
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/four_state_tb.sv"
TOP = "four_state_tb"
SELF_TEST = {"rtl/rmii_tx.sv": "tests/cases/rmii_tx_no_reset.sv"}
TIMEOUT_S = 600

ENUM_TERNARY = re.compile(
    r"^(\s*)(\w+)(\s*<=\s*)([^;?]+\?\s*[A-Z][A-Z0-9_]*\s*:\s*[A-Z][A-Z0-9_]*)\s*;")


# A check that fails returns 1, and one that cannot run returns 2
def fail(message, status=1):
    print(f"FOUR_STATE FAIL: {message}")
    return status


def cannot_run(message):
    return fail(message, 2)


# ============================================================================
# Icarus workarounds
# ============================================================================

# Icarus rejects a ternary of enum labels assigned to an enum variable, so the
# scratch copy casts it to the variable's own type
def patch_for_icarus(text, name):
    declared = dict((variable, kind) for kind, variable in
                    re.findall(r"^\s*(\w+_t)\s+(\w+)\s*;", text, re.M))
    lines = text.split("\n")
    for index, line in enumerate(lines):
        match = ENUM_TERNARY.match(line)
        if not match or match.group(2) not in declared:
            continue
        indent, target, assign, expression = match.groups()
        kind = declared[target]
        lines[index] = f"{indent}{target}{assign}{kind}'({expression.strip()});"
        print(f"icarus patch {name}:{index + 1}: cast to {kind}")
    return "\n".join(lines)


# ============================================================================
# Build and run
# ============================================================================

def run(arguments):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    replace = dict(SELF_TEST) if arguments.self_test else {}
    for item in arguments.replace:
        original, _, substitute = item.partition("=")
        replace[original] = substitute

    work = os.path.abspath(arguments.build)
    source_dir = os.path.join(work, "src")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(source_dir)

    sources = []
    for name in design["files"]:
        origin = replace.pop(name, name)
        if origin != name:
            print(f"{name} replaced by {origin}")
        text = open(os.path.join(ROOT, origin)).read()
        copy = os.path.join(source_dir, os.path.basename(name))
        open(copy, "w").write(patch_for_icarus(text, name))
        sources.append(copy)
    if replace:
        return cannot_run(f"replaced files not in design.json: {', '.join(replace)}")

    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    kit_models = [os.path.join(sram, name) for name in
                  ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                   "RM_IHPSG13_1P_512x16_c2_bm_bist.v")]
    cell_models = sorted(os.path.join(ROOT, "tests/models", name)
                         for name in os.listdir(os.path.join(ROOT, "tests/models"))
                         if name.endswith(".v"))
    missing = [path for path in kit_models if not os.path.isfile(path)]
    if missing:
        return cannot_run(f"missing kit model {missing[0]}")

    image = os.path.join(work, "four_state.vvp")
    compile_command = (["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", image,
                        os.path.join(ROOT, BENCH)] + sources + cell_models + kit_models)
    try:
        result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return cannot_run(f"iverilog did not run: {error}")
    open(os.path.join(work, "compile.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return cannot_run(f"iverilog exit {result.returncode}")

    try:
        result = subprocess.run(["vvp", "-n", image], cwd=ROOT, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return cannot_run(f"vvp did not finish: {error}")
    log = result.stdout + result.stderr
    open(os.path.join(work, "run.log"), "w").write(log)
    print(log.rstrip())

    # ========================================================================
    # Verdict
    # ========================================================================

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", log, re.M))
    if result.returncode != 0:
        return cannot_run(f"vvp exit {result.returncode}")
    if "four_state_unknown" not in figures or "four_state_samples" not in figures:
        return cannot_run("no sample count in the log")
    if int(figures["four_state_samples"]) == 0:
        return cannot_run("no output sampled")
    if int(figures["four_state_unknown"]) > 0:
        return fail(f"{figures['four_state_unknown']} samples with an unknown output")
    if "FOUR_STATE PASS" not in log.splitlines():
        return fail("bench reported no pass")
    print("FOUR_STATE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build/sim3/four_state"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    parser.add_argument("--self-test", action="store_true",
                        help="run with rmii_tx_en left unreset; passes only if the check fails")
    arguments = parser.parse_args()

    if arguments.self_test and arguments.build.endswith("four_state"):
        arguments.build += "_self"
    status = run(arguments)
    if arguments.self_test:
        if status != 1:
            print("SELF-TEST FAIL: the unreset rmii_tx_en was not caught")
            return 1
        print("SELF-TEST PASS: the check failed on the unreset rmii_tx_en")
        return 0
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
