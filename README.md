# Chachani-CNS

Chachani-CNS is an eight-port 100 Mb/s consist network switch for TRDP
process data (PD) and message data (MD) on IHP SG13G2 at 115 MHz. Eight RMII
ports feed receive slices that check the FCS and parse the Ethernet, VLAN,
IPv4, UDP and TRDP headers. A two-way table of 1,024 entries classifies each
frame by ComId and VLAN ID. PD is forwarded cut-through at strict priority,
MD waits in shaped queues, and frames are stored as 64-byte cells in a shared
buffer of eight 512x64 SRAM banks chained through a 512x16 link SRAM. An SPI
register port loads the table and reads the counters. The chip is one flat
level, `chachani`, with 86 pads and eleven SRAMs.

![Layout (run 013)](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. This is the first full pass: every stage of
the flow has run once on the full chip, from synthesis with scan to a
routed database, a GDS with seal ring and fill and the hand-off views, and
`signoff run` has run in every mode and corner in groups of checks.
Closure comes next. The global route does not converge (runs 009 to 013),
so the routed database keeps 28,317 routing violations, and the clock
tree misses its insertion and skew targets. Every open item of the
sign-off command is listed with its figure in `signoff/pending`.

The targets are given against the measured results in the following table.
Figures come from run 013 (flow at commit ee375e7, RTL at commit dc27530)
and from the sign-off groups run on its database, unless a row says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 19 | `+test=cut_through`, all phases tried |
| Setup at 115 MHz, every corner | WNS at least 0 | -9.73 ns slow, -6.14 ns typical, -4.47 ns fast (func) | `signoff` slack, open |
| Hold, every corner | at least 0 | -1.56 ns slow, -1.44 ns typical, -1.35 ns fast (func) | `signoff` slack, open |
| Routing | no violation | 28,317 violations, 2,362 shorts | `signoff` routing, open |
| Antenna | no violation | 634 nets over the ratio | `signoff` antenna, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | 7.16 ns and 2.85 ns slow, 4.01 ns and 2.12 ns fast | `scripts/clock_tree.py` with extracted parasitics, open |
| Core utilization of the free area | 52% | 64.4% | `scripts/utilization.py` on the final layout, open |
| Instances | about 32,000 planned | 85,590 cells without fillers | final layout |
| Static IR drop per rail | 1.6% at full-load power | 0.05% | `signoff` ir (pass) |
| Idle and partial-load power | 15% and 30% of full load | 6.2% and 16.4% (estimate, RTL activity) | `scripts/power_ratios.py` on the routed database with SPEF |
| Flops behind clock gates | at least 95% | 98.74% | `scripts/gated_flops.py` on the final layout |
| SRAM enabled only with an access | all three workloads | none without an access | `scripts/sram_enables.py` on the RTL |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass on the final netlist | `scripts/scan_shift.py` |
| BIST on the final netlist | pass | pass | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence and RTL match | proved | pass | `signoff` equiv, rtl |
| Gate-level bench | synthesized and final netlists, random starts | pass (24 runs) | `signoff` gatesim |
| Crossings and structure | every crossing listed | pass | `signoff` crossings, structure |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30 and 17 of 20 | `make test`, first bar open |
| Coverage | 90% of lines and branches | pass | `make test` |
| Buffer protocol | no error | pass (two Murphi models, under 20 s each) | `make model` |

## Closed and open

Closed:
- Specification, interface document, review table and integration notes.
- RTL of every unit in the plan, frozen at commit dc27530.
- The self-checking testbench, the Python reference model and the Murphi
  models. All twelve bench runs pass on the RTL and, in `signoff`
  gatesim, on the synthesized and final netlists.
- Scan: eight chains by clock domain, stitched by location, every clock
  gate on `scan_en`, shifting on the final netlist.
- Every flow stage from synthesis to a routed database, a GDS with seal
  ring and fill, and the hand-off views, rebuilt by `make`.
- Sign-off checks that pass on the first routed database: placement,
  macros, grid, corners, parasitics, constrained, exceptions, structure,
  crossings, equiv, rtl, gatesim, power and IR drop, and size on the
  synthesized netlist.
- The project's own checks on the final layout: scan shift, BIST, gated-flop
  share, power ratios (estimate), TopMetal2 spacing, and the four-state and
  SRAM-enable runs on the RTL. Each is seen to fail on a bad input
  (`make self-test`).

Open:
- Routing: the global route does not converge, because wires cross the
  SRAM strips where Metal2 and Metal4 are blocked (runs 009 to 013). The
  first pass kept the overflow, so routing, antenna, electrical and slack
  fail, and detailed routing stopped after four passes without antenna
  repair (`flow/route.mk`). The ECO stage exists but was not run.
- Clock tree: insertion and skew miss 3.5 ns and 0.6 ns, and the port
  budgets and port-register skew follow from it.
- Utilization is 64.4% of the free area against 52%.
- Mutants over all modules are below their bar (23 of 30 against 26).
- DRC and LVS of the sealed GDS had not finished when these figures were
  recorded, and no whole `signoff run` with `--record` has been made, so
  `runs/signoff.csv` does not exist yet.
- SRAM enables are measured on the RTL only, and the power ratios rest on
  RTL activity, so both are estimates for the netlist.

Every item stands in `signoff/pending` with its figure.

The design has a single level, so flat timing is the sign-off timing itself.

## RTL freeze

The RTL is frozen at commit dc27530 (run 013 and later are built from it).
After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage`, the flow
through placement with its netlist, constraint, macro and supply checks,
the floorplan check and `signoff run --early` on the placed database.

The flow stages are `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `eco` and `finish`, all in the flow variant `main`. Every stage
reruns when the content of its inputs changes, and `build/` holds every
result and is not committed. `make gds` adds the seal ring and fill,
`make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC), `make signoff` runs every check of the sign-off command, `make checks`
runs the project's own checks of the final layout and `make self-test`
runs each of them on a bad input, where it must fail. `make model` runs the
Murphi models and `make picture` draws the layout picture.

The project needs these tools, as installed on the build machine: the
`signoff` command, OpenROAD with OpenROAD-flow-scripts, Yosys with its
read_slang front end, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
PDK, Python 3, and rumur (Debian package) for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench at the pins, and the benches of the own checks |
| `model/` | Python reference model and the Murphi models |
| `tests/` | Case files and bad inputs for the own checks, cell models for the project's own simulations |
| `constraints/` | SDC of each mode |
| `flow/` | Flow settings and Tcl library, scan, clock trunks, ECO, seal ring and fill, views |
| `scripts/` | Floorplan check and the own checks of the final layout |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification and notes |
| `runs/` | Run table and run records |
