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

![Routed layout (run 017)](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. The last whole sign-off run is still run
017's (flow at commit 6bd4ffc, RTL at dc27530), with the verdict
SIGNOFF OPEN, and the table below gives its figures where no newer
measurement exists. Every miss stands in `signoff/pending`.

Every layout up to run 023b has its core supply pads on the pad ring's
own nets, which no core wire joins (review row L12, found by
`scripts/ir_drop.py` on run 017). LVS matched because the netlist
carried the same split. The floorplan at HEAD joins the pads to VDD and
VSS, but no layout has been built with it yet.

The RTL at HEAD is run 021's (commit ce93f7c). Run 023 placed it with
every unnamed cell in the region of the registers it feeds, which took
the global route's estimate before repair from -7.49 ns (run 022) to
-2.72 ns, and with 30 congestion iterations the route had no overflow.
Two more rounds of repair, in a session of their own on the stage's
database, took it to -0.03 ns (run 023b), and run 023b was routed in
detail with 6 Metal2 shorts left after pass 20. The same rounds inside
the stage stopped with GRT-0228 on the tree at HEAD, so the stage at HEAD
ends after one repair (-0.82 ns on that tree). Its antenna round was
still routing when this commit was made, so it has no sign-off run.
Run 023b carries the clock tree of commit 803d1db, which reached 4.75 ns
of insertion and 1.11 ns of skew at slow on its placement (estimate).
The tree at HEAD (run 024) reaches 3.52 ns and 0.378 ns on the same
placement, and its global route read -0.82 ns after repair with one
overflow. The ECO stage at HEAD repairs the routed database and routes
only the nets that changed (run 026), so hold, which the global-route
stage no longer repairs, is left to it.

The targets are given against the measured results in the following table.
The figures come from run 017 (flow at commit 6bd4ffc, RTL at commit
dc27530), and from the whole sign-off run on its sealed GDS, unless a row
says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` (RTL at HEAD, run 025) |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 21 | `+test=cut_through`, all phases tried (RTL at HEAD, run 021) |
| Global route | no overflow | none after 25 of 30 iterations (run 023); one after 30 (run 024) | global router's report, runs 023 and 024 |
| Routing | no violation | run 023b: 6 Metal2 shorts after pass 20 (router's count, before its antenna round); run 017: 14 Metal2 spacing, 6 Metal2 shorts and 4 net shorts at the east end of channel T, and 19,032 wires under the minimum area (sign-off) | open |
| Setup at 115 MHz, every corner | WNS at least 0 | run 017, func: -8.36 ns slow (2,057 endpoints), -5.74 ns typical (21), -4.22 ns fast (6); run 023b: -0.03 ns at global route (estimate) | `signoff` slack, open |
| Hold, every corner | at least 0 | run 017, func: -0.37 ns slow, -0.24 ns typical, -0.17 ns fast (12 to 16 endpoints); shift: -1.18 ns slow; run 023: -1.48 ns at global route, left to the ECO stage (estimate) | `signoff` slack, open |
| Recovery and removal | at least 0 | run 017, func slow: recovery -1.57 ns (796 endpoints) | `signoff` slack, open |
| Antenna | no violation | run 017: 467 nets; run 023b: 759 nets before its antenna round | `signoff` antenna, open |
| Design rules, func slow | none over | run 017: 1,521 pins over the slew limit, 270 over capacitance, 4 clock buffers over fanout | `signoff` electrical, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | run 017 routed: 6.15/2.14 ns slow, 4.03/1.44 typical, 2.77/1.01 fast; run 024: 3.52/0.378 ns slow, 2.49/0.288 typical, 1.89/0.267 fast (placement estimate) | `scripts/clock_tree.py`, open |
| Core utilization of the free area | 52%, at most 53% | 55.4% | `scripts/utilization.py` on the final layout, open |
| Standard cells | at most 126,000 (twice the 62,785 planned) | 94,415 standard cells without fillers (3,971 antenna diodes) | `scripts/utilization.py` on the final layout |
| Metal density | the kit's density rules | pass: no density marker (Metal1 to Metal5 at 35% or more in the deck run on run 016b's route with the same fill: Metal2 35.05%) | `signoff` drc |
| Static IR drop per rail | 2% at 1.25 times full-load power | run 017 fed on the ring beside each supply pad: 0.345% VDD and 0.326% VSS (estimate); the check fails, since no supply pad is on VDD or VSS (row L12). The sign-off command gave 0.048% at the 16.02 mW of its whole workload run, fed at every TopMetal2 pin | `scripts/ir_drop.py`, open; `signoff` ir |
| Idle and partial-load power | 15% and 30% of full load | 7.6% and 18.5% of 47.64 mW (gate-level activity of run 017's netlist, extracted parasitics, typical corner; SRAM part estimate) | `scripts/power_ratios.py` on the routed database |
| Flops behind clock gates | at least 95% | 98.74% | `scripts/gated_flops.py` |
| SRAM enabled only with an access | all three workloads | none without an access (gate-level, run 017's netlist) | `scripts/sram_enables.py` on the final netlist |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass | `scripts/scan_shift.py` on the final netlist |
| BIST on the final netlist | pass | pass (37,325 cycles) | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence, gate-level bench | proved, 24 runs | pass | `signoff` equiv, gatesim |
| Crossings and structure | every crossing listed | pass | `signoff` crossings, structure |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (RTL and bench at HEAD, run 025) | `signoff` mutants |
| Coverage | 90% of lines and branches | 97.39% of lines, 96.89% of branches (run 025) | `signoff` coverage |
| Buffer protocol | no error | pass (three Murphi models) | `make model` |

The flow stages of runs 022 to 024 are given in the following table
(slow corner, the flow's constraints; placement figures with ideal
clocks, all figures from placement or global-route parasitics and
therefore estimates). Run 022 used commit ce93f7c, run 023 the flow of
commit 803d1db on the same synthesis and floorplan, run 023b two more
repair rounds on run 023's global route, and run 024 run 023's placement
with the tree of commit a51a1a7. Each run's record in `runs/` gives the
rest, and those of runs 019 and 020.

| Run | Stage | WNS ns | TNS ns | Endpoints | Other |
|---|---|---|---|---|---|
| 022 | placement, after repair | -0.35 | -2.6 | 6 | utilization 46.1% |
| 022 | global route, before repair | -7.49 | -747 | n/a | overflow 179 |
| 023 | placement, after repair | -0.39 | -1.87 | n/a | logic named by its loads |
| 023 | clock tree, after repair | -0.112 | -0.3 | 1 | insertion 4.75 ns, skew 1.11 ns |
| 023 | global route, before repair | -2.72 | -110 | n/a | no overflow, hold -1.48 ns |
| 023 | global route, after repair | -0.80 | -7.82 | n/a | after the incremental route |
| 023b | global route, two more rounds | -0.03 | -0.03 | n/a | routed in detail: 6 Metal2 shorts |
| 024 | clock tree, after repair | +0.001 | 0 | 0 | insertion 3.52 ns, skew 0.378 ns |
| 024 | global route, after repair | -0.82 | -4.62 | n/a | one overflow, hold -1.81 ns |

## Closed and open

Closed:
- Specification, interface document, review table, integration notes
  and the pin list (`doc/pins.rst`, written by `make pins` from the
  database). The review table covers the review of run 017's layout
  (rows L1 to L12) and the reviews of the RTL changes of runs 018 and
  021.
- RTL of every unit in the plan. Runs 018 and 021 changed it for timing,
  each change with its reason in its record.
- The self-checking testbench, the Python reference model and three
  Murphi models. All 17 bench runs pass on the RTL at HEAD, with the
  reset tests of the specification, section 10.1 (cut-through 21 cycles,
  line rate 100%, mutants 26 of 30 and 19 of 20, coverage 97.39% of
  lines). The surviving mutants 7, 9, 18, 26 and 105 are listed with
  their reasons in run 025's record.
- Constraints: every port is timed against its clock at the pin in every
  mode, and the chain heads' scan inputs keep only a bound outside shift,
  with a CI check that their scan enables are held at 0.
- Scan: eight chains by clock domain, stitched by location, every clock
  gate on `scan_en`.
- Placement by region, with unnamed logic in the region of the registers
  it feeds, wire RC fitted to extraction, setup repair after placement,
  after the tree and after global route, and a global route without
  overflow (run 023).
- Power ratios, SRAM enables and IR drop from a gate-level simulation of
  the final netlist (scripts, each with a self-test that fails on a bad
  input).

Open:
- The core supply pads (row L12): the floorplan at HEAD joins them to
  VDD and VSS, and a VSS strap lands on each VSS pad, but no VDD strap
  on a VDD pad yet. No layout has been built with it.
- No sign-off run of a layout of the RTL at HEAD. Run 023b was routed
  in detail (6 Metal2 shorts) and was in its antenna round at this
  commit.
- Timing on routed parasitics: run 017's setup -8.36 ns, recovery
  -1.57 ns and hold misses; run 023b met setup within 0.03 ns at global
  route. Hold is left to the ECO stage, which on run 017's database
  repaired it but left 3,606 route violations (run 026).
- Clock tree: 3.52 ns against 3.5 ns at slow on run 024 (estimate), and
  its global route read worse than run 023's tree; both must be judged
  on a route.
- Global route at HEAD ends at -0.82 ns after its repair, over the 5% of
  the period that a detailed route waits for; further repair rounds in
  the stage stopped with GRT-0228 (run 024).
- Design rules, antennas, DRC, LVS and utilization of a final layout of
  the present flow; run 017's figures stand in the table.
- The routing check of the sign-off command counts the 66 signal pads'
  bond pads on TopMetal2 as nets above Metal5 (a `tool:` row, tried
  again with signoff 1.6d on run 017).
- The hand-off of a new layout (`make handoff`) and release 1.0.
- The kit's extra rule decks were not run.

Every sign-off miss stands in `signoff/pending` with its figure.

The design has a single level, so flat timing is the sign-off timing itself.

## RTL freeze

The RTL was frozen at commit dc27530 (runs 010 to 017 are built from
it). After the freeze an RTL change needs a reason from a report, a
review finding or a failing test, and is recorded in `runs/`. Run 018
changed it for the timing of run 017's sign-off run (reset recovery,
the register bus, the init sequencer's outputs and the admission paths
of the queue manager), and its record gives each reason.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage`, the flow
through placement in a variant of its own (`ci`, without the placement's
setup repair) with its netlist, constraint, macro and supply checks, the
floorplan check and `signoff run --early` on the placed database.

The flow stages are `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `eco` and `finish`, all in the flow variant `main`. Every stage
reruns when the content of its inputs changes, and `build/` holds every
result and is not committed. `make ECO=0 ...` passes the routed database on
without the ECO stage's repair, as for the sign-off run of run 016b. The
default runs the ECO stage, which repairs the routed database and routes
only the nets that changed. `make gds` adds the seal ring and fill,
`make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC), `make pins` writes the pin list from the final database, `make signoff` runs every check of the sign-off command, `make checks`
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
