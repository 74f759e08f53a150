# ============================================================================
# pin_list.py
# Pin list of the pad ring from a database
# ============================================================================

import argparse
import csv
import os
import re
import sys
import textwrap

import odb
from openroad import Design, Tech

# ============================================================================
# Chip and inputs
# ============================================================================

PAD_COUNT = 86
EDGES = ["north", "east", "south", "west"]
MODES = ["func", "bist", "shift"]
# A bond pad sits 125 um outside its pad cell's centre, so anything farther
# off belongs to a neighbour
BOND_REACH_UM = 200.0

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
PAD_LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib")
CASE_LEFS = [os.path.join(PLATFORM, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
SELF_TEST_CASE = os.path.join(ROOT, "tests", "cases", "short_pad_ring.def")


class Failure(Exception):
    pass


# The block of a case file lives only as long as its design and technology
kept = []


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# ============================================================================
# Database
# ============================================================================

def block_of(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    if path.endswith(".def"):
        tech = Tech()
        for lef in CASE_LEFS:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(path)
        kept.extend([tech, design])
        return design.getBlock()
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        raise Failure(f"{path} holds no design")
    return chip.getBlock()


def centre_of(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def edge_of(box, die):
    gaps = {"north": die.yMax() - box.yMax(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "west": box.xMin() - die.xMin()}
    return min(EDGES, key=lambda edge: gaps[edge])


def pads_of(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    failures = []

    pads = []
    bonds = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind.startswith("PAD") and kind != "PAD_SPACER":
            pads.append(inst)
        elif kind == "COVER" and master.findMTerm("pad") is not None:
            bonds.append(inst)
    if len(pads) != PAD_COUNT:
        failures.append(f"{len(pads)} pads found, expected {PAD_COUNT}")

    # Port or supply through the bond pad
    rows = []
    for inst in pads:
        box = inst.getBBox()
        x, y = centre_of(box, dbu)
        row = {"instance": inst.getName(), "cell": inst.getMaster().getName(),
               "edge": edge_of(box, die), "x": x, "y": y, "bond_x": None, "bond_y": None}
        nearest = None
        for bond in bonds:
            bond_x, bond_y = centre_of(bond.getBBox(), dbu)
            distance = abs(bond_x - x) + abs(bond_y - y)
            if distance <= BOND_REACH_UM and (nearest is None or distance < nearest[0]):
                nearest = (distance, bond, bond_x, bond_y)
        bond_net = None
        if nearest is not None:
            row["bond_x"], row["bond_y"] = nearest[2], nearest[3]
            bond_net = nearest[1].findITerm("pad").getNet()
        pin = None
        if bond_net is not None:
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getNet().getName() == bond_net.getName():
                    pin = iterm.getMTerm().getName()
        ports = list(bond_net.getBTerms()) if bond_net is not None else []
        if nearest is None:
            failures.append(f"pad {row['instance']} has no bond pad within {BOND_REACH_UM:g} um")
        elif pin is None or not ports:
            failures.append(f"pad {row['instance']} has no matching port")
        elif pin == "pad":
            row["name"] = ports[0].getName()
            row["direction"] = ports[0].getIoType().lower()
            row["supply"] = False
        else:
            # Supply pads reach their bond pad through the ring that abutment
            # made of the pad pin of the same name (vdd, vss, iovdd, iovss)
            row["name"] = pin.upper()
            row["direction"] = ports[0].getSigType().lower()
            row["supply"] = True
            if block.findNet(row["name"]) is None:
                failures.append(f"pad {row['instance']} serves {row['name']}, which is no net of the block")
        rows.append(row)

    # Order along each edge
    for edge in EDGES:
        members = [row for row in rows if row["edge"] == edge]
        if not members:
            failures.append(f"{edge} edge has no pad")
        horizontal = edge in ("north", "south")
        members.sort(key=lambda row: row["x"] if horizontal else row["y"])
        for order, row in enumerate(members, 1):
            row["order"] = order

    # Every signal port has a pad of its own
    served = [row["name"] for row in rows if "name" in row and not row["supply"]]
    for bterm in block.getBTerms():
        if bterm.getSigType() == "SIGNAL" and served.count(bterm.getName()) != 1:
            failures.append(f"port {bterm.getName()} has {served.count(bterm.getName())} pads")

    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    return rows, failures


# ============================================================================
# Constraints
# ============================================================================

def words_of(text):
    """Tcl words of one command, braces stripped and brackets kept."""
    words = []
    word = ""
    depth = 0
    for char in text:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return [word[1:-1] if word.startswith("{") and word.endswith("}") else word for word in words]


def glob_match(pattern, name):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


VALUE_OPTIONS = {"-clock", "-name", "-period", "-lib_cell", "-pin", "-from", "-to", "-through", "-waveform"}


def options_of(words):
    options = {}
    positional = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in VALUE_OPTIONS and index + 1 < len(words):
            options[word] = words[index + 1]
            index += 2
            continue
        if word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            options[word] = True
        else:
            positional.append(word)
        index += 1
    return options, positional


def read_sdc(path, inputs, outputs):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    ports = {name: {"input": {}, "output": {}} for name in inputs + outputs}
    variables = {}
    clock_ports = set()
    failures = []

    def ports_in(word):
        if word.startswith("$"):
            return variables.get(word[1:])
        if not (word.startswith("[") and word.endswith("]")):
            return None
        command = words_of(word[1:-1])
        if command[0] == "get_ports":
            found = []
            for pattern in " ".join(command[1:]).split():
                matches = [name for name in ports if glob_match(pattern, name)]
                if not matches:
                    failures.append(f"{os.path.basename(path)}: get_ports {pattern} matches no port")
                found += matches
            return found
        if command[0] == "all_inputs":
            return [name for name in inputs if "-no_clocks" not in command or name not in clock_ports]
        if command[0] == "all_outputs":
            return list(outputs)
        return None

    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = words_of(line)
        command = words[0]
        options, positional = options_of(words[1:])

        if command == "set" and len(positional) == 2:
            variables[positional[0]] = ports_in(positional[1])
        elif command == "create_clock":
            for name in ports_in(positional[-1]) or []:
                ports[name]["clock"] = (options["-name"], float(options["-period"]))
                clock_ports.add(name)
        elif command in ("set_input_delay", "set_output_delay"):
            side = "input" if command == "set_input_delay" else "output"
            for name in ports_in(positional[-1]) or []:
                delays = ports[name][side].setdefault(options["-clock"], {})
                for limit in ("max", "min"):
                    if f"-{limit}" in options or not ("-max" in options or "-min" in options):
                        delays[limit] = float(positional[0])
        elif command == "set_case_analysis":
            for name in ports_in(positional[-1]) or []:
                ports[name]["case"] = positional[0]
        elif command == "set_max_delay":
            for option in ("-from", "-to"):
                if option in options:
                    for name in ports_in(options[option]) or []:
                        ports[name]["bound"] = float(positional[0])
        elif command == "set_load":
            for name in ports_in(positional[-1]) or []:
                ports[name]["load"] = float(positional[0])
    return ports, failures


def timing_of(facts):
    if "clock" in facts:
        name, period = facts["clock"]
        return f"clock {name}, {1000.0 / period:.0f} MHz"
    if "case" in facts:
        return f"held {facts['case']}"
    for side in ("input", "output"):
        for clock, delays in facts[side].items():
            return f"{clock} {delays.get('max', 0):g}/{delays.get('min', 0):g} ns"
    if "bound" in facts:
        return "asynchronous"
    return None


# ============================================================================
# Scan chains and pad library
# ============================================================================

def read_chains(path):
    """Scan input, output, length and clock of each chain from the flow's chain list."""
    if not os.path.isfile(path):
        raise Failure(f"scan chain list {path} does not exist")
    chains = []
    for line in open(path):
        found = re.match(r"chain\s+(\d+)\s+(\d+)\s+([^:\s]+)\S*\s+(\S+)\s+(\S+)\s*$", line)
        if found:
            chains.append({"chain": int(found.group(1)), "length": int(found.group(2)),
                           "clock": found.group(3), "in": found.group(4), "out": found.group(5)})
    if not chains:
        raise Failure(f"no chain listed in {path}")
    return sorted(chains, key=lambda chain: chain["chain"])


def group_of(text, header):
    """Body of the first Liberty group whose header matches, without its braces."""
    found = re.search(header + r"\s*\{", text)
    if not found:
        return None
    depth = 1
    index = found.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[found.end():index - 1]


def attributes_of(body):
    flat = ""
    depth = 0
    for char in body:
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth == 0 and char != "}":
            flat += char
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]+)\"?\s*;", flat))


def read_pad_pins(path, cells):
    if not os.path.isfile(path):
        raise Failure(f"pad Liberty {path} does not exist")
    text = open(path).read()
    pins = {}
    for cell in cells:
        body = group_of(text, r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)")
        if body is None:
            raise Failure(f"cell {cell} not found in {path}")
        pin = group_of(body, r"pin\s*\(\s*pad\s*\)")
        pins[cell] = attributes_of(pin) if pin is not None else {}
    return pins


def drive_of(row, pins):
    if row["supply"]:
        return ""
    pin = pins[row["cell"]]
    if row["direction"] == "output":
        # drive_current is given in mA, whatever the library's current unit
        return f"{float(pin['drive_current']):g} mA, {float(pin['max_capacitance']):.2f} pF max"
    return f"{float(pin['capacitance']):.3f} pF"


# ============================================================================
# Pin list
# ============================================================================

def source_of(database):
    folder = os.path.basename(os.path.dirname(os.path.abspath(database)))
    found = re.fullmatch(r"r(\d{3}[a-z]?)", folder)
    return f"run {found.group(1)}" if found else f"flow variant {folder}"


def pin_list(database, constraints, chains_path, liberty):
    block = block_of(database)
    rows, failures = pads_of(block)
    if failures:
        raise Failure("\n".join(failures))

    inputs = [row["name"] for row in rows if not row["supply"] and row["direction"] == "input"]
    outputs = [row["name"] for row in rows if not row["supply"] and row["direction"] != "input"]
    modes = {}
    for mode in MODES:
        modes[mode], mode_failures = read_sdc(os.path.join(constraints, f"{mode}.sdc"), inputs, outputs)
        failures += mode_failures
    chains = read_chains(chains_path)
    pins = read_pad_pins(liberty, sorted({row["cell"] for row in rows}))

    roles = {}
    for chain in chains:
        for side in ("in", "out"):
            if chain[side] not in inputs + outputs:
                failures.append(f"scan {side}put {chain[side]} of chain {chain['chain']} has no pad")
            roles[chain[side]] = f"{side} {chain['chain']}"

    loads = set()
    for row in rows:
        row["timing"] = {}
        row["scan"] = ""
        row["drive"] = drive_of(row, pins)
        if row["supply"]:
            continue
        for mode in MODES:
            facts = modes[mode][row["name"]]
            row["timing"][mode] = timing_of(facts)
            if row["timing"][mode] is None:
                failures.append(f"port {row['name']} has no clock, delay, case or bound in {mode}.sdc")
            if "load" in facts:
                loads.add(facts["load"])
        row["scan"] = roles.get(row["name"], "")
    if failures:
        raise Failure("\n".join(failures))
    return rows, chains, sorted(loads)


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def literal(text):
    return f"``{text}``" if text else ""


def write_rst(path, rows, chains, loads, database, liberty):
    merged = all(row["timing"]["func"] == row["timing"]["bist"] for row in rows if not row["supply"])
    timing_modes = [["func", "bist"], ["shift"]] if merged else [["func"], ["bist"], ["shift"]]
    source = source_of(database)

    header = ["Pin", "Edge", "Order", "Pad x", "Pad y", "Bond x", "Bond y", "Cell", "Direction"]
    header += [" and ".join(group).capitalize() for group in timing_modes]
    header += ["Scan", "Drive or load"]
    lines = []
    for row in rows:
        line = [literal(row["name"]), row["edge"], row["order"], f"{row['x']:.1f}", f"{row['y']:.1f}",
                f"{row['bond_x']:.1f}", f"{row['bond_y']:.1f}", literal(row["cell"]), row["direction"]]
        line += [row["timing"].get(group[0], "") if not row["supply"] else "" for group in timing_modes]
        line += [row["scan"], row["drive"]]
        lines.append(line)

    counts = []
    for edge in EDGES:
        members = [row for row in rows if row["edge"] == edge]
        signals = sum(1 for row in members if not row["supply"])
        counts.append([edge, signals, len(members) - signals, len(members)])
    counts.append(["total", sum(line[1] for line in counts), sum(line[2] for line in counts), len(rows)])

    chain_lines = [[chain["chain"], literal(chain["in"]), literal(chain["out"]), f"{chain['length']:,}",
                    literal(chain["clock"])] for chain in chains]

    if len(loads) == 1:
        board = f"Every output is timed into a board load of {loads[0]:g} pF in every mode."
    else:
        board = "The outputs are timed into board loads of " + ", ".join(f"{load:g}" for load in loads) + " pF."

    def paragraph(words):
        return textwrap.fill(" ".join(words.split()), 75, break_on_hyphens=False)

    opening = paragraph(f"""The {len(rows)} pads of ``chachani`` are given here as they are placed in
the database of {source} (``{relative(database)}``). This file is generated by
``scripts/pin_list.py`` from that database, the constraints of each mode, the
scan chain list written by the flow and the pad Liberty. The pads keep their
places from the floorplan on.""")
    pads = paragraph(f"""The pads are given in the following table, edge by edge. The order is
counted from west to east on the north and south edges and from south to north
on the east and west edges. Coordinates are the centres of the pad cell and of
its bond pad in um, with the origin at the southwest corner of the die. The
timing columns give the clock of each pin with its maximum and minimum delay at
the pin, its held value, or asynchronous for a pin that keeps only a delay
bound, from the constraints of each mode. The scan column
gives the chain that enters or leaves on the pin in shift. An input's load is
the capacitance of its pad pin, and an output's drive is the pad's drive current
and its capacitance limit, both from the Liberty of the slow corner
(``{os.path.basename(liberty)[:-4]}``). {board}""")

    text = f""".. ===========================================================================
.. pins.rst
.. Pads of the chip with their timing and drive
.. ===========================================================================

.. Generated by scripts/pin_list.py from {relative(database)}
.. ({source}). Write it again with make pins rather than by hand.

==========================================
Chachani-CNS Pin List
==========================================

{opening}

1. Pads
=======

{pads}

{table(header, lines)}

2. Pads by edge
===============

The pads on each edge are counted in the following table.

{table(["Edge", "Signal pads", "Supply pads", "Pads"], counts)}

3. Scan chains
==============

The scan chains of the database are given in the following table, with
the clock pin that drives their flops in functional mode.

{table(["Chain", "Scan input", "Scan output", "Flops", "Clock pin of the flops"], chain_lines)}
"""
    with open(path, "w") as output:
        output.write(text)


def write_csv(path, rows):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["pin", "edge", "order", "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um", "cell",
                         "instance", "direction"] + MODES + ["scan", "drive"])
        for row in rows:
            writer.writerow([row["name"], row["edge"], row["order"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                             f"{row['bond_x']:.3f}", f"{row['bond_y']:.3f}", row["cell"], row["instance"],
                             row["direction"]] + [row["timing"].get(mode, "") for mode in MODES]
                            + [row["scan"], row["drive"]])


# ============================================================================
# Self-test
# ============================================================================

# The short ring of the case file must fail on its count, its empty edges
# and its pad without a port
def self_test():
    rows, failures = pads_of(block_of(SELF_TEST_CASE))
    for failure in failures:
        print("NOTE  case: " + failure)
    expected = [f"3 pads found, expected {PAD_COUNT}", "east edge has no pad", "south edge has no pad",
                "pad u_pad_spare has no matching port"]
    missing = [message for message in expected if message not in failures]
    if missing:
        for message in missing:
            print("FAIL  not reported: " + message)
        print("pin_list SELF-TEST FAIL")
        return 1
    print("pin_list SELF-TEST PASS: the short ring was refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pin list of the pad ring from a database")
    parser.add_argument("database", nargs="?", help=".odb database, or a .def of pads")
    parser.add_argument("--rst", help="reStructuredText pin list to write")
    parser.add_argument("--csv", help="CSV pin list to write")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder of the mode constraints")
    parser.add_argument("--chains", help="scan chain list, by default the one beside the database")
    parser.add_argument("--liberty", default=PAD_LIBERTY, help="pad Liberty")
    parser.add_argument("--self-test", action="store_true", help="run the short ring of tests/cases")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if arguments.database is None:
        parser.error("a database is needed")
    chains = arguments.chains or os.path.join(os.path.dirname(os.path.abspath(arguments.database)),
                                              "scan_chains.txt")
    try:
        rows, chain_list, loads = pin_list(arguments.database, arguments.constraints, chains, arguments.liberty)
    except Failure as failure:
        for message in str(failure).splitlines():
            print("FAIL  " + message)
        print("pin_list FAIL")
        return 1

    if arguments.rst:
        write_rst(arguments.rst, rows, chain_list, loads, arguments.database, arguments.liberty)
    if arguments.csv:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
        write_csv(arguments.csv, rows)
    edges = ", ".join(f"{edge} {sum(1 for row in rows if row['edge'] == edge)}" for edge in EDGES)
    print(f"{len(rows)} pads ({edges}), {len(chain_list)} scan chains")
    print("pin_list PASS")
    return 0


sys.exit(main())
