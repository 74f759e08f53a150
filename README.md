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

![Routed layout (run 016b)](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. Run 016b is the first pass that ran every
stage from synthesis to a sealed GDS, and a whole `signoff run --record`
ran on it in every mode and at every corner, with the kit's extra rule
decks left out as a release run leaves them out (`decks.extra_rules`;
two of them had run single-core for over 80 minutes without ending).
Its figures are in `runs/signoff.csv`. It failed only on two pending
rows (goals, record) under which nothing failed any longer, since
removed; every other miss is open in `signoff/pending`.
Channel T is now 210 um high, so that the ways' nets leave it through a
wider mouth, the spine's logic is placed at a lower density, and the flow
holds every net to a 1.0 ns transition. The global route after the clock
tree fell from 2,890 overflow (run 015) to 151, and the detailed route
from 9,892 violations after five passes to 30 after twenty-one. Timing,
the clock tree, the design rules after routing, antennas, the port
budgets and the deck results are still open. The ECO stage did not feed
the layout under sign-off (`make ECO=0`). Every open item of the sign-off command
is listed in `signoff/pending`.

The targets are given against the measured results in the following table.
The figures come from run 016b, built by the flow at commit 4bac75e with
`make ECO=0` (RTL at commit dc27530), and from the whole sign-off run on
its sealed GDS, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` (RTL) |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 19 | `+test=cut_through`, all phases tried (RTL) |
| Global route | no overflow | 151 after 15 iterations | `scripts/congestion_map.py`, open |
| Routing | no violation | 30 after pass 20 (router's count); 26 rule violations and 11 shorts at the east end of channel T (sign-off) | open |
| Setup at 115 MHz, every corner | WNS at least 0 | func: -12.42 ns slow (2,239 endpoints), -5.65 ns typical (155), -4.17 ns fast (6) | `signoff` slack, open |
| Hold, every corner | at least 0 | func: -2.17 ns slow, -1.25 ns typical, -0.76 ns fast (273 to 291 endpoints) | `signoff` slack, open |
| Recovery and removal | at least 0 | func slow: recovery -1.84 ns (657 endpoints), removal -1.28 ns (14) | `signoff` slack, open |
| Antenna | no violation | 946 nets | `signoff` antenna, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | 7.24/3.16 ns slow, 4.72/2.10 typical, 3.26/1.48 fast | `scripts/clock_tree.py` with the extracted SPEF, open |
| Core utilization of the free area | 52%, at most 55% | 53.3% | `scripts/utilization.py` on the final layout |
| Instances | about 32,000 planned | 89,535 standard cells without fillers | `scripts/utilization.py` on the final layout |
| Static IR drop per rail | 1.6% at full-load power | 0.05% VDD, 0.04% VSS | `signoff` ir |
| Idle and partial-load power | 15% and 30% of full load | 7.9% and 17.5% (estimate, RTL activity) | `scripts/power_ratios.py` on the routed database |
| Flops behind clock gates | at least 95% | 98.74% | `scripts/gated_flops.py` |
| SRAM enabled only with an access | all three workloads | none without an access | `scripts/sram_enables.py` on the RTL |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass | `scripts/scan_shift.py` on the final netlist |
| BIST on the final netlist | pass | pass (37,325 cycles) | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence, gate-level bench | proved, 24 runs | pass | `signoff` equiv, gatesim |
| Crossings and structure | every crossing listed | pass | `signoff` crossings, structure |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 (one of them hung) and 17 of 20 | `signoff` mutants |
| Coverage | 90% of lines and branches | pass | `signoff` coverage |
| Buffer protocol | no error | pass (two Murphi models, under 20 s each) | `make model` |

## Closed and open

Closed:
- Specification, interface document, review table and integration notes.
- RTL of every unit in the plan, frozen at commit dc27530.
- The self-checking testbench, the Python reference model and the Murphi
  models. All twelve bench runs pass on the RTL, and the sign-off
  command's gate-level runs (24) pass on the final netlist of run 016b.
- Mutants: 26 of 30 over all modules and 17 of 20 in the control logic,
  both at or over their bars, in the whole sign-off run of run 016b.
- Scan: eight chains by clock domain, stitched by location, every clock
  gate on `scan_en`; the shift simulation passes through every chain of the
  final netlist.
- Placement by region: every unit in its band, channel or the spine
  (`flow/global_place_units.tcl`), with the core region at 0.50 density.
- Every flow stage from synthesis to a routed database, a sealed GDS with
  seal ring and fill, and the hand-off views, rebuilt by `make ECO=0 gds
  handoff` (run 016b). The sign-off command's checks on it, but drc,
  ended in a whole run.
- Utilization of the final layout: 53.3% of the area free of SRAMs and
  halos (target 52%, limit 55%).
- The project's own checks of the final layout: four-state reset, SRAM
  enables, scan shift, BIST on the netlist, utilization, gated flops,
  power ratios (estimate) and TopMetal2 spacing pass; the clock-tree check
  fails (below).

Open:
- Routing: 151 overflow is left after the global route, and the detailed
  route ends with 30 violations, all at the east end of channel T, where
  the sign-off run finds 26 rule violations and 11 shorts. The route stage
  repairs no antennas, so 946 nets break the antenna rule.
- Timing: the slow corner misses setup by 12.42 ns (2,239 endpoints),
  on single-strength gates driving 200 to 300 fF of routed wire, and
  recovery by 1.84 ns on the reset trees; hold misses by up to 2.17 ns.
  No repair of the design rules or of timing runs after routing, and the
  sign-off run finds 993 pins over the slew limit at the slow corner.
  Six scan inputs of chain heads take their data from `rmii_rxd`, whose
  input delay alone exceeds the crossing bound.
- The ECO stage (`flow/eco.tcl`) ran its setup, hold and antenna repair on
  run 016b's routed database (1,317 nets changed, 2,487 diodes), and its
  detailed route then stopped on the incremental guides (DRT-0352). With
  a full global route after the antenna repair the router started, but
  that run could not end in this pass, so no ECO database exists yet, and
  the layout under sign-off is the route stage's.
  Its own timing saw only six failing setup endpoints, against 2,239 in
  the sign-off run, so its extraction is not yet trusted (run 016).
- Clock tree: core-clock insertion 7.24 ns and skew 3.16 ns at the slow
  corner on the routed tree, against 3.5 ns and 0.6 ns; the port budgets
  against the pin edge move with the insertion.
- The routing check of the sign-off command counts the 66 signal pads'
  bond pads on TopMetal2 as nets above Metal5; the floorplan check on the
  final database finds no signal wire above Metal5 (a `tool:` row).
- DRC: 9 Metal2 spacing markers (M2.b) at the east end of channel T, the
  routing misses above; Metal2 covers 27.80% of the die against a minimum
  of 35% (M2.j), 14 windows of 800 um hold under 25% of Metal2 and one
  under 25% of Metal4. The kit's extra rule decks were not run.
- SRAM enables are measured on the RTL only, and the power ratios rest on
  RTL activity, so both are estimates for the netlist.

Every item stands in `signoff/pending` with its figure.

The design has a single level, so flat timing is the sign-off timing itself.

## RTL freeze

The RTL is frozen at commit dc27530 (runs 010 to 016 are built from it).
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
result and is not committed. `make ECO=0 ...` passes the routed database on
without the ECO stage's repair, as for the sign-off run of run 016b. `make gds` adds the seal ring and fill,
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
