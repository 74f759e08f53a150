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

![Final layout of run 029 (run 028 through the ECO stage of commit 5a5f9ce and the finish stage), drawn by flow/picture.tcl from its final database](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. The last whole sign-off run is of run 029,
run 028's routed layout (RTL at HEAD, the flow from synthesis at commit
7d218d8) taken through the ECO stage of commit 5a5f9ce, finished and
sealed: SIGNOFF FAIL. Hold, removal and recovery are met in every mode
and corner, shift included (worst hold +0.017 ns), and antenna, clocks
(clock-pin slew, port skew), DRC (main, wells and density decks),
placement, grid, IR, power, equivalence, rtl, the gate-level bench,
mutants, coverage and crossings pass. What fails:

- setup -2.342 ns at slow (112 endpoints), since the ECO's incremental
  route gave 33 of the nets that its repair had changed detours of 50%
  and more (the repair had left +0.005 ns on estimates);
- 9 trunk nets of the clock tree open (routing, lvs, and parasitics,
  which finds them partly extracted), broken by the ECO's detailed
  route, which reported no violation;
- 65 SRAM inputs over the slew limit and 5 SRAM outputs over
  capacitance (electrical);
- the routing check's `tool:` row for the bond pads, and the record
  check, whose figures are renewed only on the layout that is signed
  off.

Of the project's own checks of run 029's final layout only
`scripts/clock_tree.py` fails: clk_core skew 1.113 / 0.847 / 0.663 ns at
slow / typical / fast against 0.6 ns, and insertion 3.508 ns at slow
against 3.5 ns, timed on the broken trunk. Every miss stands in
`signoff/pending`. Run 029's record (`runs/029_eco_stage.rst`) gives each
cause and what the ECO stage needs.

The sign-off command times the slow corner with 12% more wire
capacitance than the kit's nominal rules and the fast corner with 12%
less. The flow had timed both at nominal, which is why run 028's global
route met setup on estimates and its route read -0.917 ns. From commit
eca38bf every stage scales the capacitance per corner (`flow/set_rc.tcl`),
as do the ECO stage and the hand-off views. Run 030, run 028's tree
through the global route stage with the scaled capacitance, read -2.49 ns
before repair where run 028 read -1.41 ns, and 0.00 ns after its repair
rounds (estimates); its detailed route was running at this commit.

The RTL at HEAD is run 021's with one change of run 028: the MD queue
select register in `u_qm` is reset, so that synthesis keeps it. The
sign-off command's rtl check passes on run 029's final netlist. The
floorplan at HEAD joins the core supply pads to VDD and VSS (review
row L12), and run 029 is the first routed layout measured with them:
`scripts/ir_drop.py` reads 0.381% on VDD and 0.355% on VSS at 1.25 times
full load (estimates).

The targets are given against the measured results in the following table.
Each row names its run. Run 029 is run 028 (RTL at HEAD, flow of commit
7d218d8 from synthesis) through the ECO stage of commit 5a5f9ce; its
figures come from a whole sign-off run on its sealed GDS at commit
5a5f9ce's configuration (SIGNOFF FAIL) and from the project's own checks
of its final layout at the same commit. Run 023b is the RTL at HEAD through the flow of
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
| Global route | no overflow | none (runs 023, 027, 028 and 030); one after 30 iterations (run 024) | global router's report, runs 023, 024, 027, 028 and 030 |
| Routing | no violation | run 029 (ECO stage): the router's rules and shorts pass, 9 trunk nets open and 14 Min_Area markers on them, left by the ECO's detailed route (sign-off command); run 028 (route stage, no ECO stage): 5 violations left by the router (4 shorts with VSS at y = 1,190.7 um), the sign-off command's rules, opens and shorts pass; run 023b (route stage, no ECO stage): the router's rules, opens and shorts pass in the sign-off command; run 017: 14 Metal2 spacing, 6 Metal2 shorts and 4 net shorts at the east end of channel T, and 19,032 wires under the minimum area (sign-off) | `signoff` routing, open (the 66 bond pads above Metal5 stand as a `tool:` row) |
| DRC | no marker of the kit's main, wells and density decks | pass, run 029: no marker (the kit's extra decks left out; 1,016 recommended-rule markers where each bond pad meets its I/O cell are not counted); run 023b: no marker | `signoff` drc |
| LVS | the layout matches its netlist | fail, run 029: the 9 open trunk nets of the routing row, 24 of 25 items pass; pass, run 023b (its netlist carries the unjoined supply pads too) | `signoff` lvs |
| Setup at 115 MHz, every corner | WNS at least 0 | run 029 (ECO stage): -2.342 ns slow (112 endpoints, TNS -75.14 ns), typical and fast met, after the ECO's route lengthened the nets its repair had changed (sign-off command); run 030: -2.49 ns before repair and 0.00 ns after the global route stage's rounds, with each corner's wire capacitance as sign-off takes it (estimates); run 017, func: -8.36 ns slow (2,057 endpoints), -5.74 ns typical (21), -4.22 ns fast (6); run 028 routed: -0.917 ns slow (210 endpoints), typical and fast met (sign-off command, route stage, no ECO stage); run 023b routed: -0.93 ns slow (201 endpoints, sign-off command, no ECO stage); run 023b: -0.03 ns at global route; run 027: +0.002 ns at global route after its repair rounds; run 028: +0.003 ns at global route (estimates) | `signoff` slack, open |
| Hold, every corner | at least 0 | run 029 (ECO stage): met in func, shift and bist at every corner (sign-off command); run 028 routed, no ECO stage: func -0.039 ns fast (2 endpoints), shift -1.014 ns slow (4) (sign-off command); run 017, func: -0.37 ns slow, -0.24 ns typical, -0.17 ns fast (12 to 16 endpoints); shift: -1.18 ns slow; run 023b routed, no hold repair: func -1.65 / -1.53 / -1.36 ns, shift -3.96 ns slow (sign-off command); run 023: -1.48 ns at global route; run 027: -0.09 ns at global route after its hold repair; run 028: func +0.03 ns and shift -0.06 ns at global route after the shift session (estimates) | `signoff` slack, open |
| Recovery and removal | at least 0 | run 029 (ECO stage): met in every mode and corner (sign-off command); run 028 routed: recovery met, shift removal -0.020 ns from rst_n (6 endpoints, fast); run 017, func slow: recovery -1.57 ns (796 endpoints); run 023b routed: recovery met, shift removal -3.35 ns from rst_n (283 endpoints, slow) | `signoff` slack, open |
| Antenna | no violation | pass, run 029: no net over the ratio after the ECO stage's two antenna rounds (sign-off command); run 028: 2 nets after the route stage's two antenna rounds (worst ratio 301.19, sign-off command); run 023b: 6 nets after the route stage's two antenna rounds (worst ratio 399.92, sign-off command); run 017: 467 nets | `signoff` antenna |
| Design rules, func slow | none over | run 029 (ECO stage): 65 SRAM inputs over the slew limit at slow (worst A_BIST_ADDR[3] of bank 0, 1.031 ns against 0.595 ns), 33 at typical, 31 at fast, 5 SRAM outputs over capacitance (70.2 fF); run 028 routed, no ECO stage: 63 SRAM inputs over the slew limit (worst 1.036 ns against 0.595 ns), 10 SRAM outputs over capacitance (77.5 fF); run 023b: 52 SRAM data inputs over the slew limit (worst 0.91 ns against 0.595 ns) and 16 SRAM data outputs over capacitance (72.4 fF against 64 fF); run 017: 1,521 pins over the slew limit, 270 over capacitance, 4 clock buffers over fanout | `signoff` electrical, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | run 029 routed (ECO stage): 3.508/1.113 ns slow, 2.374/0.847 typical, 1.691/0.663 fast, on a layout whose trunk nets are open; run 023b routed: 5.449/2.502 ns slow, 4.162/2.107 typical, 3.367/1.852 fast (run 023's tree); run 017 routed: 6.15/2.14 ns slow, 4.03/1.44 typical, 2.77/1.01 fast; run 024: 3.52/0.378 ns slow, 2.49/0.288 typical, 1.89/0.267 fast (placement estimate); run 027 at global route: clk_core latency 1.13 to 4.24 ns at slow over every register, gated ones included (`report_clock_latency`, estimate); run 028 at global route: 1.371 to 3.816 ns (estimate) | `scripts/clock_tree.py`, open |
| Core utilization of the free area | 52%, at most 53% | run 029: 52.9%; run 023b: 50.7%; run 017: 55.4% | `scripts/utilization.py` on the final layout, pass |
| Standard cells | at most 126,000 (twice the 62,785 planned) | run 029: 97,702 without fillers; run 023b: 92,868 without fillers (1,624 antenna diodes); run 017: 94,415 | `scripts/utilization.py` on the final layout |
| Metal density | the kit's density rules | pass: no density marker (run 023b, with the project's fill) | `signoff` drc |
| Static IR drop per rail | 2% at 1.25 times full-load power | run 029 at 1.25 times the 53.42 mW of its core cells and SRAMs (pads left out): 0.381% VDD, 0.355% VSS, fed at the joints of the joined supply pads (estimate, pass); run 023b at 1.25 times its 61.90 mW: 0.388% VDD, 0.336% VSS, fed on the ring beside each pad, since its pads are apart, so the check fails (estimate); the sign-off command gave 0.046% at the 16.20 mW of its whole workload run, fed at every TopMetal2 pin | `scripts/ir_drop.py`; `signoff` ir |
| Idle and partial-load power | 15% and 30% of full load | 5.3% and 16.5% of 64.47 mW (run 029: gate-level activity of its final netlist, extracted parasitics, typical corner; SRAM part estimate); run 023b: 5.9% and 17.1% of 61.90 mW; run 017: 7.6% and 18.5% of 47.64 mW | `scripts/power_ratios.py` on the routed database |
| Flops behind clock gates | at least 95% | pass (run 029's final netlist); 98.80% (run 023b's final netlist) | `scripts/gated_flops.py` |
| SRAM enabled only with an access | all three workloads | none without an access (run 029's final netlist); none without an access (gate-level, run 023b's final netlist) | `scripts/sram_enables.py` on the final netlist |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass (run 029's sealed GDS); pass (run 023b's sealed GDS) | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass (run 029's final netlist); pass (run 023b's final netlist) | `scripts/scan_shift.py` on the final netlist |
| BIST on the final netlist | pass | pass (run 029's final netlist); pass (run 023b's final netlist) | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence, gate-level bench | proved, 24 runs | pass (run 029); pass (run 023b) | `signoff` equiv, gatesim |
| Final netlist against the RTL | every output, register and reset | pass on run 029's final netlist (sign-off command); pass on run 028's synthesized netlist (`signoff run --only rtl`, RTL at HEAD); fail, run 023b: 14 of 26 outputs, 5,184 registers and 347 resets differ (state machines recoded by synthesis) | `signoff` rtl |
| Crossings and structure | every crossing listed | pass (run 029); pass (run 023b) | `signoff` crossings, structure |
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
7d218d8 from synthesis, run 029 its routed database through the ECO
stage of commit 5a5f9ce, and run 030 its tree through the global route
stage of the same commit. Each run's record in `runs/` gives the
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
| 029 | ECO stage, before repair | -0.917 | n/a | 216 | extracted wires with sign-off's capacitance per corner; shift hold -1.01 ns |
| 029 | ECO stage, after repair | +0.005 | 0.0 | 0 | placement estimate on the 1,121 changed nets |
| 029 | ECO stage, after route | -2.34 | -110.08 | n/a | the stage's own extraction; 33 changed nets with detours |
| 030 | global route, before repair | -2.49 | -276.65 | n/a | capacitance per corner, no overflow, hold -0.22 ns |
| 030 | global route, shift session and rounds | 0.00 | 0.00 | n/a | hold +0.02 ns, shift hold +0.01 ns |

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
- The final netlist matches the RTL: the rtl check passes on run 029's
  final netlist, with the state machines' encoding kept and the MD queue
  select register reset.
- Clock-pin slew within 150 ps and the port registers within their skew
  bound at every corner on run 029's routed layout (sign-off command),
  with a leaf buffer behind every leaf gate and the ECO stage's port skew
  step on the RMII branches.
- Hold, removal and recovery in every mode and corner, shift included,
  and no antenna net, on run 029's routed layout (sign-off command).
- Each stage times each corner with the wire capacitance that sign-off
  takes (commit eca38bf).
- Clock branches that keep clear of the SRAM columns (run 027).
- Power ratios, SRAM enables and IR drop from a gate-level simulation of
  the final netlist (scripts, each with a self-test that fails on a bad
  input). On run 029's final layout: idle 5.3% and partial load 16.5% of
  full load, no SRAM enabled without an access, scan shift and BIST pass
  on the final netlist, 0.381% and 0.355% of IR drop with the core
  supply pads joined (estimates), utilization 52.9% of the free area.
- The route stage's output of the RTL at HEAD is clean in DRC (main,
  wells and density decks), LVS and the router's rules, and meets
  recovery at every corner (run 023b's whole sign-off run).

Open:
- Setup on a routed layout: run 029 reads -2.342 ns at slow, since the
  ECO stage's incremental route lengthened 33 of the nets that its
  repair had changed by half and more. Run 030, with the per-corner
  capacitance from global route on, is to show how much repair is left
  for the ECO stage.
- The ECO stage's detailed route broke 9 trunk nets of the clock tree,
  which carry its non-default rule (routing, lvs), without a violation of
  its own; the stage needs an open-net check ahead of writing its
  database and the cause found.
- SRAM pins: 65 inputs over the slew limit at slow (31 to 33 at typical
  and fast) and 5 outputs over capacitance. The ECO's design-rule repair
  held nets that are over the fanout limit by their diodes from slew
  repair too, and the flow does not repair the typical corner, whose
  SRAM limit is the tighter.
- Clock tree: clk_core skew over 0.6 ns at every corner and insertion
  3.508 ns at slow on run 029, whose trunk is broken; the queue
  manager's branch spends 0.93 ns on one routed stage of 1,164 um.
- The routing check of the sign-off command counts the 66 signal pads'
  bond pads on TopMetal2 as nets above Metal5 (a `tool:` row, tried
  again with signoff 1.6d on run 028).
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
