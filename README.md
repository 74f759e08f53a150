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

![Routed layout of run 028, the flow and RTL at HEAD, drawn by flow/picture.tcl from its route stage's database, before the ECO stage and finish](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. The last whole sign-off run is of run
023b's layout (RTL at HEAD, an older tree, unjoined supply pads, no ECO
stage): SIGNOFF FAIL, with rtl failing and routing, antenna, slack,
clocks and electrical open; DRC, LVS, power, IR, the bench on the final
netlist, equivalence, crossings, coverage and mutants pass. Every miss
stands in `signoff/pending`.

The RTL at HEAD is run 021's with one change of run 028: the MD queue
select register in `u_qm` is reset, so that synthesis keeps it. The
sign-off command's rtl check passes on the `-nofsm` synthesized netlist
of that RTL (run 028), and the bench, coverage and mutants pass on it.
The floorplan at HEAD joins the core supply pads to VDD and VSS (review
row L12): the straps of both rails join the supply bus that runs through
every pad cell, 7 to 170 um from each supply pad, and `scripts/ir_drop.py`
feeds each pad at those joints. Every layout up to run 023b had its
supply pads on the pad ring's own nets.

Run 028 is the flow at commit 7d218d8 from synthesis. The global route
stage now repairs shift-mode hold in a session of its own, and the
placement's density screens are lifted once global placement ends,
since the legalizer took them for full blockages. Every leaf gate of the
clock tree drives an `sg13g2_buf_4`, which brings every clock pin within
150 ps at typical and slow on the placement. Its global route has no
overflow and read -1.41 ns before repair. After the stage, the shift
session and one repair round it meets setup (+0.003 ns) and hold
(+0.03 ns), with shift hold at -0.06 ns and the latest `clk_core`
register at 3.816 ns (estimates, global-route parasitics). Its detailed
route ended with 5 violations after 20 passes and two antenna rounds
(run 027's stood at 358 after 14), and the sign-off command's routing
check passes on it but for the bond pads of the `tool:` row, with 2
antenna nets left. On its extracted wires the sign-off command's timing
reads func setup -0.917 ns at slow only (210 endpoints), func hold
-0.039 ns (2), shift hold -1.014 ns (4) and shift removal -0.020 ns (6),
with recovery and clock-pin slew met, 63 SRAM inputs over the slew
limit and 10 SRAM outputs over capacitance. The ECO stage, finish, seal
and a whole sign-off run of run 028 are still to come. Run 027's route (variant `htc`) was not taken
further, since run 028 replaces its placement.

The targets are given against the measured results in the following table.
Each row names its run. Run 023b is the RTL at HEAD through the flow of
commit 1bd12d1 with run 023's tree, unjoined supply pads and no ECO
stage; its figures come from a whole sign-off run on its sealed GDS at
commit edbe2e6's configuration (SIGNOFF FAIL) and from the project's own
checks of its final layout, run during run 027. Run 017's figures (flow
at commit 6bd4ffc, RTL at commit dc27530) stand where no newer
measurement exists.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` (RTL at HEAD, run 028) |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 21 | `+test=cut_through`, all phases tried (RTL at HEAD, run 021) |
| Global route | no overflow | none (runs 023, 027 and 028); one after 30 iterations (run 024) | global router's report, runs 023, 024, 027 and 028 |
| Routing | no violation | run 028 (route stage, no ECO stage): 5 violations left by the router (4 shorts with VSS at y = 1,190.7 um), the sign-off command's rules, opens and shorts pass; run 023b (route stage, no ECO stage): the router's rules, opens and shorts pass in the sign-off command; run 017: 14 Metal2 spacing, 6 Metal2 shorts and 4 net shorts at the east end of channel T, and 19,032 wires under the minimum area (sign-off) | `signoff` routing, open (the 66 bond pads above Metal5 stand as a `tool:` row) |
| DRC | no marker of the kit's main, wells and density decks | pass, run 023b: no marker (the kit's extra decks left out) | `signoff` drc |
| LVS | the layout matches its netlist | pass, run 023b (its netlist carries the unjoined supply pads too) | `signoff` lvs |
| Setup at 115 MHz, every corner | WNS at least 0 | run 017, func: -8.36 ns slow (2,057 endpoints), -5.74 ns typical (21), -4.22 ns fast (6); run 028 routed: -0.917 ns slow (210 endpoints), typical and fast met (sign-off command, route stage, no ECO stage); run 023b routed: -0.93 ns slow (201 endpoints, sign-off command, no ECO stage); run 023b: -0.03 ns at global route; run 027: +0.002 ns at global route after its repair rounds; run 028: +0.003 ns at global route (estimates) | `signoff` slack, open |
| Hold, every corner | at least 0 | run 028 routed, no ECO stage: func -0.039 ns fast (2 endpoints), shift -1.014 ns slow (4) (sign-off command); run 017, func: -0.37 ns slow, -0.24 ns typical, -0.17 ns fast (12 to 16 endpoints); shift: -1.18 ns slow; run 023b routed, no hold repair: func -1.65 / -1.53 / -1.36 ns, shift -3.96 ns slow (sign-off command); run 023: -1.48 ns at global route; run 027: -0.09 ns at global route after its hold repair; run 028: func +0.03 ns and shift -0.06 ns at global route after the shift session (estimates) | `signoff` slack, open |
| Recovery and removal | at least 0 | run 028 routed: recovery met, shift removal -0.020 ns from rst_n (6 endpoints, fast); run 017, func slow: recovery -1.57 ns (796 endpoints); run 023b routed: recovery met, shift removal -3.35 ns from rst_n (283 endpoints, slow) | `signoff` slack, open |
| Antenna | no violation | run 028: 2 nets after the route stage's two antenna rounds (worst ratio 301.19, sign-off command); run 023b: 6 nets after the route stage's two antenna rounds (worst ratio 399.92, sign-off command); run 017: 467 nets | `signoff` antenna, open |
| Design rules, func slow | none over | run 028 routed, no ECO stage: 63 SRAM inputs over the slew limit (worst 1.036 ns against 0.595 ns), 10 SRAM outputs over capacitance (77.5 fF); run 023b: 52 SRAM data inputs over the slew limit (worst 0.91 ns against 0.595 ns) and 16 SRAM data outputs over capacitance (72.4 fF against 64 fF); run 017: 1,521 pins over the slew limit, 270 over capacitance, 4 clock buffers over fanout | `signoff` electrical, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | run 023b routed: 5.449/2.502 ns slow, 4.162/2.107 typical, 3.367/1.852 fast (run 023's tree); run 017 routed: 6.15/2.14 ns slow, 4.03/1.44 typical, 2.77/1.01 fast; run 024: 3.52/0.378 ns slow, 2.49/0.288 typical, 1.89/0.267 fast (placement estimate); run 027 at global route: clk_core latency 1.13 to 4.24 ns at slow over every register, gated ones included (`report_clock_latency`, estimate); run 028 at global route: 1.371 to 3.816 ns (estimate) | `scripts/clock_tree.py`, open |
| Core utilization of the free area | 52%, at most 53% | run 023b: 50.7%; run 017: 55.4% | `scripts/utilization.py` on the final layout |
| Standard cells | at most 126,000 (twice the 62,785 planned) | run 023b: 92,868 without fillers (1,624 antenna diodes); run 017: 94,415 | `scripts/utilization.py` on the final layout |
| Metal density | the kit's density rules | pass: no density marker (run 023b, with the project's fill) | `signoff` drc |
| Static IR drop per rail | 2% at 1.25 times full-load power | run 023b at 1.25 times its 61.90 mW: 0.388% VDD, 0.336% VSS, fed on the ring beside each pad, since its pads are apart, so the check fails (estimate); the sign-off command gave 0.046% at the 16.20 mW of its whole workload run, fed at every TopMetal2 pin | `scripts/ir_drop.py`, open; `signoff` ir |
| Idle and partial-load power | 15% and 30% of full load | 5.9% and 17.1% of 61.90 mW (run 023b: gate-level activity of its final netlist, extracted parasitics, typical corner; SRAM part estimate); run 017: 7.6% and 18.5% of 47.64 mW | `scripts/power_ratios.py` on the routed database |
| Flops behind clock gates | at least 95% | 98.80% (run 023b's final netlist) | `scripts/gated_flops.py` |
| SRAM enabled only with an access | all three workloads | none without an access (gate-level, run 023b's final netlist) | `scripts/sram_enables.py` on the final netlist |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass (run 023b's sealed GDS) | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass (run 023b's final netlist) | `scripts/scan_shift.py` on the final netlist |
| BIST on the final netlist | pass | pass (run 023b's final netlist) | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence, gate-level bench | proved, 24 runs | pass (run 023b) | `signoff` equiv, gatesim |
| Final netlist against the RTL | every output, register and reset | pass on run 028's synthesized netlist (`signoff run --only rtl`, RTL at HEAD); fail, run 023b: 14 of 26 outputs, 5,184 registers and 347 resets differ (state machines recoded by synthesis) | `signoff` rtl |
| Crossings and structure | every crossing listed | pass (run 023b) | `signoff` crossings, structure |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (RTL and bench at HEAD, run 028) | `signoff` mutants |
| Coverage | 90% of lines and branches | 97.39% of lines, 96.90% of branches (RTL and bench at HEAD, run 028) | `signoff` coverage |
| Buffer protocol | no error | pass (three Murphi models) | `make model` |

The flow stages of runs 022 to 028 are given in the following table
(slow corner, the flow's constraints; placement figures with ideal
clocks, all figures from placement or global-route parasitics and
therefore estimates). Run 022 used commit ce93f7c, run 023 the flow of
commit 803d1db on the same synthesis and floorplan, run 023b two more
repair rounds on run 023's global route, and run 024 run 023's placement
with the tree of commit a51a1a7. Run 027 took the placement of a build
at commit 1d3ab1b with the tree of commit 321aea8 and the global-route
rounds and hold repair of commit cd2264d. Run 028 is the flow of commit
7d218d8 from synthesis. Each run's record in `runs/` gives the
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
| 027 | global route, before repair | -2.95 | -243 | n/a | new branch paths, no overflow, hold -0.75 ns |
| 027 | global route, after repair | -0.42 | -0.71 | n/a | stage's repair |
| 027 | global route, rounds and hold | 0.00 | 0.00 | n/a | two setup rounds, then hold -0.09 ns |
| 028 | placement, after repair | -0.382 | -1.7 | n/a | screens lifted after global placement |
| 028 | global route, before repair | -1.41 | -40.7 | n/a | no overflow, hold -0.31 ns |
| 028 | global route, shift session and rounds | +0.003 | 0.00 | n/a | one setup round, hold +0.03 ns, shift hold -0.06 ns |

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
  overflow (runs 023 and 027).
- Global route meets setup and repairs hold before the detailed route:
  a shift-mode hold session, up to three repair rounds in a session of
  their own, then hold repair and delay cells where it stops (runs 027
  and 028, estimates at global route).
- The final netlist can match the RTL: the rtl check passes on run 028's
  synthesized netlist, with the state machines' encoding kept and the MD
  queue select register reset.
- Clock-pin slew within 150 ps at typical and slow on run 028's placed
  tree, with a leaf buffer behind every leaf gate (estimate).
- Clock branches that keep clear of the SRAM columns (run 027).
- Power ratios, SRAM enables and IR drop from a gate-level simulation of
  the final netlist (scripts, each with a self-test that fails on a bad
  input). On run 023b's routed database of the RTL at HEAD: idle 5.9%
  and partial load 17.1% of full load, no SRAM enabled without an
  access, 98.80% of flops gated, scan shift and BIST pass on the final
  netlist.
- The route stage's output of the RTL at HEAD is clean in DRC (main,
  wells and density decks), LVS and the router's rules, and meets
  recovery at every corner (run 023b's whole sign-off run).

Open:
- No whole sign-off run of a layout of the flow at HEAD. Run 028's route
  stage has ended (5 router violations, 2 antenna nets), and the ECO
  stage, the finish, the seal and the sign-off run follow it. The
  whole run of run 023b (older tree, unjoined pads, no ECO stage) is the
  newest, and its rtl check fails on the state machines that its
  synthesis recoded.
- Run 023b's timing, with no hold repair and an older tree: setup
  -0.93 ns at slow into the link SRAM's address, hold -1.36 to -1.65 ns,
  and in shift mode removal -3.35 ns from `rst_n` and hold -3.96 ns into
  scan inputs, both against the clk_core insertion.
- The core supply pads (row L12) are joined at HEAD through the pad
  ring's bus, with no strap on a VDD pad itself; no layout with them has
  been measured by `scripts/ir_drop.py` or the sign-off command.
- Run 028 met setup and hold in func at global route (estimates), not
  yet confirmed on a route. Shift hold is at -0.06 ns there, the rest
  of it from `rst_n` through logic that the functional bound of one core
  period also covers.
- Clock tree: the branches' balance still rests on the placement
  estimate. On run 028's global route the latest clk_core register sits
  at 3.816 ns (estimate), over the 3.5 ns limit, and the tree has not been
  measured on a routed layout.
- Design rules at the SRAM data pins: the global-route stage's report of
  run 027 lists no SRAM pin over the kit's 0.595 ns input slew limit on
  its estimates, while run 023b's extracted route put 52 over, so their
  repair rests on the ECO stage, which times the extracted wires.
- The ECO stage's incremental route of run 023b's 3,925 changed nets
  stood at 1,328 violations after pass 9 when it was stopped (run 027),
  and no run of the stage has yet ended with a clean route.
- Antennas (2 nets on run 028 after the route stage's two rounds) and
  design rules at the SRAM data pins (52 inputs over the slew limit, 16
  outputs over capacitance, run 023b).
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
`route`, `eco` and `finish`, all in the flow variant `main` unless
`VARIANT` names another. The `grt` stage ends with two sessions on the
global route: hold repair with the shift-mode constraints, then setup
repair rounds and hold repair with the functional ones. Every stage
reruns when the content of its inputs changes, and `build/` holds every
result and is not committed. `make ECO=0 ...` passes the routed database on
without the ECO stage's repair, as for the sign-off run of run 016b. The
default runs the ECO stage, which repairs the routed database and routes
only the nets that changed. `make gds` adds the seal ring and fill,
`make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC), `make pins` writes the pin list from the final database, `make signoff` runs every check of the sign-off command on
the final layout of the variant (`VARIANT`, `main` unless given), `make checks`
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
