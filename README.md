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

![Layout of run 034 (the RTL at HEAD through the flow of commit 53f221a, `make gds`), drawn by flow/picture.tcl from its final database; not a signed-off layout](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. The RTL at HEAD is run 034's, which mends
three faults seen at the pins: an RMII soft reset lost a frame that the
core had begun to read behind the one on the wire and shortened the gap
after a cut frame, the descriptor FIFOs held seven descriptors, and
frames held for disabled ports could take the PD reserve (review rows
R14 to R21 give the new rule's open cases). Run 034 is `make gds` from
synthesis on that RTL with the flow of commit 53f221a, whose antenna
stage now ends with an ECO repair round. Its global route has no
overflow, its route stage ends with no violation in 58 minutes, and
after the ECO and antenna stages the stages' own extraction reads setup
-0.04 ns at slow (TNS -0.46 ns), hold +0.03 ns and 3 nets over the
antenna ratio, with no router violation (estimates, run 034's record).
`scripts/utilization.py` reads 53.4% of the free area, over its limit.
The sign-off command's whole run on run 034's sealed GDS (SIGNOFF
FAIL only on the DRC pending row, since removed, so every other miss is
on the pending list) meets setup in every mode and corner (+0.008 ns),
passes LVS, DRC, IR drop, equivalence and the gate-level bench, and misses shift hold
by 0.139 ns at one chain head, the slew limit at two SRAM inputs, the
capacitance limit at one SRAM output and the antenna ratio on 3 nets
(run 034's record); routing fails only on its `tool:` row, and the rtl check, clocks,
crossings, the grid, power and mutants pass. The project's own checks
of the final layout and the hand-off views were not run on it. Rows
of the table below without a run 034 figure are those of earlier
layouts, of the RTL before run 034's mends.

Run 033 was the first build from synthesis
that carried run 032's core clock tree: the flow of commit bd1f63a, with
the ECO stage of commit dfa6078 (`make gds`, variant `main`). Its global
route has no overflow and meets setup (+0.01 ns) and hold (+0.03 ns) at
slow after its rounds; its route stage ends with no violation; and the
ECO stage's three repair rounds, each on the extraction of the route
before, bring setup from -0.34 ns to +0.03 ns and hold to +0.03 ns at
slow and fast on the stage's own extraction, with no trunk net left in
pieces (estimates, run 033's record). The stage writes its routed database as a checkpoint after
its third round's route, ahead of its antenna rounds, and the sign-off
command ran on that checkpoint (variant `r033c`, `signoff run --only
corners,parasitics,slack,clocks,electrical,routing,antenna`): setup,
hold, recovery and removal are met in every mode and corner (setup
+0.074 ns at slow, hold +0.014 ns in shift at fast), no pin is over its
slew or capacitance limit, the clocks check passes, parasitics and
corners pass, and routing fails only on its `tool:` row. Antennas are
open: the route stage leaves them to the ECO stage, 680 nets are over
the ratio there, and the stage's first antenna round (1,242 diodes) was
still in its router's ninth pass, on one region and one thread, after
53 minutes on that pass with 100 violations before and after it, and
was stopped. The antenna rounds are now a stage of their own (commit
3d18483), which starts from the ECO stage's routed database; one round
of it on run 033's database (variant `r033d`) routed to no violation in
seven passes and left 38 nets over the ratio. The sign-off command on
that database (`signoff run --only`, the same checks) finds setup
-0.261 ns at slow (2 endpoints), 5 SRAM data inputs over slew and one
SRAM output over capacitance, since no timing or design-rule repair
follows the antenna route yet; hold is met, the clocks check passes,
and routing fails only on its `tool:` row. `scripts/utilization.py`
reads 53.4% with the diodes. `scripts/clock_tree.py` with that run's SPEF passes
at every corner (clk_core 3.420 ns and 0.474 ns of skew at slow), and
`scripts/utilization.py` reads 53.2% against 53%. Run 033 has no final
layout yet, so LVS, DRC, power and the checks of the final netlist
keep the figures of runs 029 to 031.

The last whole sign-off run is of run 029,
run 028's routed layout (the RTL of run 028, the flow from synthesis at commit
7d218d8) taken through the ECO stage of commit 5a5f9ce, finished and
sealed: SIGNOFF FAIL, on setup (-2.342 ns), 9 open trunk nets (routing,
lvs, parasitics) and SRAM pin slew (electrical). Hold, removal and
recovery, antenna, clocks, DRC, placement, grid, IR, power, equivalence,
rtl, the gate-level bench, mutants, coverage and crossings passed there.
Runs 030 to 032 since then were judged by `signoff run --only` on the
checks that they change, not by a whole run:

- Run 030 routed run 028's tree with each corner's wire capacitance as
  sign-off takes it. On its route stage's database the sign-off command
  reads setup -0.367 ns at slow (43 endpoints) where run 028's read
  -0.917 ns (210), func hold -0.025 ns at fast, shift hold -0.508 ns, and
  51 SRAM inputs over the slew limit; routing (but for the `tool:` row)
  and parasitics pass.
- Run 031 is the ECO stage of commit 1baa62f. The router drops whole
  segments of the tree's trunk nets, which carry their non-default rule,
  on every detailed route and reports nothing; the stage wrote them
  back, and at HEAD routes such a net again first, which made all seven
  broken nets whole on run 032's route. SRAM pins over 0.52 ns get a
  buffer at the pin, rerouted nets keep their old guides beside the
  incremental route's, and a second repair round runs on the extracted
  first route.
  Run 028's routed database taken through the first round only (variant
  `r028f`, no second round, no antenna round) passes lvs, parasitics,
  clocks and corners, with no SRAM pin over its limits and no open net;
  it fails setup (-1.835 ns, 63 endpoints, on new repair nets that the
  incremental route sent round the SRAM columns), electrical (25 pins
  over slew at a new 4,954 um net, 4 over capacitance), antenna (33 nets,
  no antenna round), routing and DRC (2 Metal2 spacing markers and one
  M2.b marker where a written-back trunk segment ends). The whole stage
  on run 030's routed database (variant `r029e`) comes within 0.17 ns:
  setup -0.164 ns at slow (4 endpoints, TNS -0.469 ns), hold -0.018 ns
  at fast (1 endpoint), one SRAM output at 67.5 fF against 64 fF and one
  antenna net; parasitics, clocks and corners pass, and no pin is over
  the slew limit, lvs passes, and routing and drc find no open net but
  one Metal2 notch at the end of a written-back trunk segment
  (`signoff run --only`).
- Run 032 is a new core clock tree (branches on their direct paths,
  balanced by delay buffers). On run 028's placement it reads 0.538 ns of
  skew at slow at global route against 0.962 ns for run 028's tree, and
  3.47 to 3.53 ns of insertion (estimates). Its global route stage
  reads -1.48 ns before repair (run 030: -2.49 ns) and +0.01 ns, hold
  +0.04 ns, after its rounds, with no overflow (estimates). Routed in
  detail as a trial, without antenna rounds or ECO stage, it passes
  `scripts/clock_tree.py` at every corner (clk_core insertion 3.456 ns,
  skew 0.519 / 0.356 / 0.258 ns at slow / typical / fast), and the
  sign-off command finds setup met at every corner, clocks passing, func
  hold -0.005 ns, shift hold -1.098 ns and 29 SRAM inputs over slew,
  which the ECO stage repairs.

Of the project's own checks of run 031's `r028f` layout only
`scripts/clock_tree.py` fails: clk_core insertion 3.708 ns at slow and
skew 1.122 / 0.855 / 0.669 ns at slow / typical / fast, now on a whole
trunk, from run 028's tree, whose balance folded eight branches round
the SRAM columns (run 032's record). Utilization is 53.0%, at its limit.
Every miss stands in `signoff/pending`.

The RTL at HEAD is run 021's with one change of run 028: the MD queue
select register in `u_qm` is reset, so that synthesis keeps it. The
sign-off command's rtl check passes on run 029's final netlist. The
floorplan at HEAD joins the core supply pads to VDD and VSS (review
row L12): `scripts/ir_drop.py` reads 0.381% on VDD and 0.355% on VSS at
1.25 times full load on runs 029 and 031 (estimates).

The targets are given against the measured results in the following
table. Each row names its run. Run 029's figures come from a whole
sign-off run on its sealed GDS at commit 5a5f9ce's configuration and
from the project's own checks of its final layout. Run 030's come from
`signoff run --only corners,parasitics,slack,clocks,electrical,routing`
on its route stage's database, and run 031's (`r028f`) from
`signoff run --only corners,parasitics,slack,clocks,electrical,routing,lvs,antenna`
and `signoff run --only drc` on its sealed GDS and from the project's
own checks of its final layout, and run 031's `r029e` from
`signoff run --only corners,parasitics,slack,clocks,electrical,routing,antenna`
on its final database and `signoff run --only lvs,drc` on its sealed
GDS, all with the sign-off configuration of commit
9166f60. Run 032's figures come from `scripts/clock_tree.py` and
`signoff run --only corners,parasitics,slack,clocks,electrical` on its
trial route. Run 033's (`r033c`) come from `signoff run --only
corners,parasitics,slack,clocks,electrical,routing,antenna` with the
sign-off configuration at this commit on the ECO stage's checkpoint of
run 033 (its routed database after the third repair round's route,
ahead of the antenna rounds, copied in as that variant's final
database), and from `scripts/clock_tree.py`, with that run's SPEF, and
`scripts/utilization.py` on the same database. Run 023b's and run 017's
figures stand where no newer measurement exists.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` (RTL and bench at HEAD, run 034) |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 21 | `+test=cut_through` (RTL and bench at HEAD, run 034; all phases tried in run 021) |
| Global route | no overflow | none (runs 023, 027, 028 and 030); one after 30 iterations (run 024) | global router's report, runs 023, 024, 027, 028 and 030 |
| Routing | no violation | run 033 (`r033c`, the ECO stage's checkpoint ahead of its antenna rounds): every item but the `tool:` row passes; run 031 (`r029e`, whole ECO stage): opens pass, 1 Metal2 spacing marker where a written-back segment of `spi_trunk_5_net` ends; run 031 (`r028f`): opens pass, 2 Metal2 spacing markers at a written-back segment of `spi_trunk_3_net`; run 030 (route stage, no ECO stage): the router's rules, opens and shorts pass; run 029 (ECO stage): 9 trunk nets open (sign-off command) | `signoff` routing, open (the 66 bond pads above Metal5 stand as a `tool:` row) |
| DRC | no marker of the kit's main, wells and density decks | pass, run 034: no marker; run 031: one M2.b notch at the end of a written-back trunk segment (`r029e` at (1,827.12, 1,608.93) um, `r028f` at (1,731.92, 1,963.71) um); pass, run 029: no marker (the kit's extra decks left out; 1,016 recommended-rule markers where each bond pad meets its I/O cell are not counted) | `signoff` drc, open |
| LVS | the layout matches its netlist | pass, run 034; pass, run 031 (`r029e`, whole ECO stage: 25 of 25 items; `r028f`: every item but the stale pending row); fail, run 029: the 9 open trunk nets | `signoff` lvs |
| Setup at 115 MHz, every corner | WNS at least 0 | pass, run 034 (whole sign-off run on its sealed GDS, RTL at HEAD): met in every mode and corner; run 033 after one antenna round (`r033d`): -0.261 ns slow (2 endpoints), no repair after the antenna route yet; pass, run 033 (`r033c`, ahead of the antenna repair): +0.074 ns slow, every mode and corner met; run 031 (`r029e`, whole ECO stage on run 030): -0.164 ns slow (4 endpoints, TNS -0.469 ns), typical and fast met; run 031 (`r028f`, first ECO round only on run 028): -1.835 ns slow (63 endpoints); run 030 (route stage, no ECO stage): -0.367 ns slow (43 endpoints, TNS -4.49 ns); run 029 (ECO stage): -2.342 ns slow (112 endpoints) (sign-off command) | `signoff` slack, open |
| Hold, every corner | at least 0 | run 034: shift -0.139 ns fast (1 endpoint, `rmii_rxd[4]` to a chain head's scan input), func and bist met; pass, run 033 (`r033d` after one antenna round, and `r033c`: +0.014 ns, shift, fast), every mode and corner met; run 031 (`r029e`): -0.018 ns fast (1 endpoint) in func, shift and bist; run 031 (`r028f`): met in every mode and corner (worst +0.008 ns); run 030 (route stage): func -0.025 ns fast, shift -0.508 ns slow; run 029: met (sign-off command) | `signoff` slack, open |
| Recovery and removal | at least 0 | run 033 (`r033c`): met; runs 029, 030 and 031 (`r028f`, `r029e`): met (sign-off command) | `signoff` slack |
| Antenna | no violation | run 034: 3 nets (worst ratio 369.20) after the antenna stage's rounds; run 033 (`r033d`): 38 nets after one round of the antenna stage; run 033 (`r033c`): 680 nets ahead of the antenna repair, the route stage having left them to it; run 031 (`r029e`): 1 net after the ECO stage's two antenna rounds (ratio 360.36); run 031 (`r028f`): 33 nets, having had no antenna round; pass, run 029 (sign-off command) | `signoff` antenna, open |
| Design rules, func slow | none over | run 034: banks 4 and 5's `A_DIN[25]` over slew (0.634 ns against 0.595 ns), bank 1's `A_DOUT[7]` at 65.34 fF against 64 fF; run 033 (`r033d`, after one antenna round): 5 SRAM data inputs over slew, one SRAM output over capacitance; pass, run 033 (`r033c`): no pin over slew or capacitance in any mode or corner; run 031 (`r029e`): one SRAM output over capacitance (bank 5's `A_DOUT[59]`, 67.5 fF against 64 fF), no pin over the slew limit; run 031 (`r028f`): no SRAM pin over, 25 pins over slew and 4 over capacitance on repair-made nets; run 030 (route stage): 51 SRAM inputs over slew, 11 SRAM outputs over capacitance (sign-off command) | `signoff` electrical, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | run 033 (`r033c`, with the sign-off run's SPEF): 3.420/0.474 ns slow, 2.221/0.319 typical, 1.523/0.223 fast, pass; run 032 (new tree, routed as a trial without antenna rounds or ECO stage): 3.456/0.519 ns slow, 2.260/0.356 typical, 1.556/0.258 fast, pass; run 031 (`r028f`, run 028's tree, whole trunk): 3.708/1.122 ns slow, 2.535/0.855 typical, 1.818/0.669 fast | `scripts/clock_tree.py`, pass on run 033's routed checkpoint; its final layout not yet made |
| Core utilization of the free area | 52%, at most 53% | run 034: 53.4%, fail; run 033: 53.4% with one antenna round's diodes (`r033d`), 53.2% without (`r033c`), fail; run 031 (`r028f`): 53.0%; run 029: 52.9%; run 032's tree adds 0.3 points at the tree stage | `scripts/utilization.py`, open |
| Standard cells | at most 126,000 (twice the 62,785 planned) | run 033 (`r033c`): 97,447 without fillers; run 031 (`r028f`): 97,814 without fillers; run 029: 97,702 | `scripts/utilization.py` on the final layout |
| Metal density | the kit's density rules | pass: no density marker (run 023b, with the project's fill) | `signoff` drc |
| Static IR drop per rail | 2% at 1.25 times full-load power | run 031 (`r028f`) at 1.25 times the 53.47 mW of its core cells and SRAMs (pads left out): 0.381% VDD, 0.355% VSS (estimate, pass); run 029: the same; the sign-off command gave 0.046% at the 16.20 mW of its whole workload run, fed at every TopMetal2 pin (run 023b) | `scripts/ir_drop.py`; `signoff` ir |
| Idle and partial-load power | 15% and 30% of full load | 5.4% and 16.6% of 64.52 mW (run 031, `r028f`: gate-level activity of its final netlist, extracted parasitics, typical corner; SRAM part estimate); run 029: 5.3% and 16.5% of 64.47 mW | `scripts/power_ratios.py` on the routed database |
| Flops behind clock gates | at least 95% | pass (run 029's final netlist); 98.80% (run 023b's final netlist) | `scripts/gated_flops.py` |
| SRAM enabled only with an access | all three workloads | none without an access (run 029's final netlist); none without an access (gate-level, run 023b's final netlist) | `scripts/sram_enables.py` on the final netlist |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass (run 029's sealed GDS); pass (run 023b's sealed GDS) | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass (run 029's final netlist); pass (run 023b's final netlist) | `scripts/scan_shift.py` on the final netlist |
| BIST on the final netlist | pass | pass (run 029's final netlist); pass (run 023b's final netlist) | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence, gate-level bench | proved, 24 runs | pass (run 034); pass (run 029); pass (run 023b) | `signoff` equiv, gatesim |
| Final netlist against the RTL | every output, register and reset | pass on run 034's final netlist (sign-off command); pass on run 029's final netlist (sign-off command); pass on run 028's synthesized netlist (`signoff run --only rtl`, RTL at HEAD); fail, run 023b: 14 of 26 outputs, 5,184 registers and 347 resets differ (state machines recoded by synthesis) | `signoff` rtl |
| Crossings and structure | every crossing listed | pass (run 034); pass (run 029); pass (run 023b) | `signoff` crossings, structure |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (RTL and bench at HEAD, run 034) | `signoff` mutants |
| Coverage | 90% of lines and branches | 98.19% of lines, 97.59% of branches (RTL and bench at HEAD, run 034) | `signoff` coverage |
| Buffer protocol | no error | pass (three Murphi models) | `make model` |

The flow stages of runs 022 to 033 are given in the following table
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
stage of the same commit. Run 033 is the flow of commit bd1f63a from
synthesis with the ECO stage of commit dfa6078, whose own extraction
gives its ECO figures. Each run's record in `runs/` gives the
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
| 033 | placement, after repair | -0.53 | -4.63 | n/a | scan enable buffered ahead of the design-rule repair |
| 033 | clock tree, after repair | -0.120 | -0.4 | 5 | run 032's tree, 267 hold buffers |
| 033 | global route, before repair | -2.38 | -146.24 | n/a | no overflow, 12.23 m of wire, hold -0.06 ns |
| 033 | global route, shift session and rounds | +0.01 | 0.00 | n/a | hold +0.03 ns, shift hold -1.35 ns |
| 033 | ECO stage, before repair | -0.34 | -2.96 | 19 | extracted route; shift hold -1.32 ns, repaired to +0.03 ns |
| 033 | ECO stage, second round, before | -0.14 | -0.63 | n/a | the stage's extraction of its first route |
| 033 | ECO stage, third round, before | +0.03 | 0.00 | 0 | the stage's extraction of its second route, hold +0.03 ns |

## Closed and open

Closed:
- Specification, interface document, review table, integration notes
  and the pin list (`doc/pins.rst`, written by `make pins` from the
  database). The review table covers the review of run 017's layout
  (rows L1 to L12) and the reviews of the RTL changes of runs 018 and
  021.
- RTL of every unit in the plan. Runs 018 and 021 changed it for timing,
  and run 034 mended three faults seen at the pins (a frame lost to an
  RMII soft reset and the gap after a cut frame, descriptor FIFOs of
  seven, frames for disabled ports taking the PD reserve), each change
  with its reason in its record.
- The self-checking testbench, the Python reference model and three
  Murphi models. All twelve bench runs pass on the RTL at HEAD, with the
  reset tests of the specification, section 10.1, and with
  `MSG_QUEUES` = 3 in a copy of the sources (cut-through 21 cycles,
  line rate 100%, mutants 26 of 30 and 19 of 20, coverage 98.19% of
  lines, run 034). The surviving mutants 7, 9, 18, 26 and 104 (run
  025's 105, renumbered by the draw) are listed with their reasons in
  run 025's record. The bench's runs take 75 to 85 s in all on a loaded
  machine, over the command's guide of 40 s.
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
- Trunk nets whole through the ECO stage's detailed routes, and LVS and
  every net extracted on both of run 031's layouts (sign-off command).
- No SRAM pin over its slew or capacitance limit at any corner on run
  031's layout (sign-off command).
- Each stage times each corner with the wire capacitance that sign-off
  takes (commit eca38bf).
- Clock branches that keep clear of the SRAM columns (run 027).
- Power ratios, SRAM enables and IR drop from a gate-level simulation of
  the final netlist (scripts, each with a self-test that fails on a bad
  input). On run 029's final layout: idle 5.3% and partial load 16.5% of
  full load, no SRAM enabled without an access, scan shift and BIST pass
  on the final netlist, 0.381% and 0.355% of IR drop with the core
  supply pads joined (estimates), utilization 52.9% of the free area.
- Setup, hold, recovery and removal in every mode and corner, no pin
  over its slew or capacitance limit, and the clocks check, on run
  033's routed database after the ECO stage's three repair rounds
  (`r033c`, sign-off command), with the placement's scan-enable tree
  built ahead of its design-rule repair (181 s for that step).
- The route stage's output of run 023b is clean in DRC (main,
  wells and density decks), LVS and the router's rules, and meets
  recovery at every corner (run 023b's whole sign-off run).

Open:
- Antennas on run 033: 680 nets after the last route. The ECO stage's
  diode round (1,242 diodes) did not converge in its route (100
  violations after passes 8 and 9, pass 9 taking 53 minutes on one
  worker) and was stopped; `repair_antennas -jumper_only` inserted no
  jumper on the same database. The same round in the antenna stage's
  own session (`r033d`) routed to no violation and left 38 nets; the
  stage's further rounds, and a setup round after them (-0.26 ns on
  the stage's extraction), are still to be run.
  Setup, hold and the design rules, open on run 031, are met on run
  033's routed checkpoint ahead of those rounds (`r033c`); its final
  layout is not yet measured.
- The core clock tree of run 032 in a final layout: routed as a trial
  it meets 3.5 ns and 0.6 ns at every corner (3.456 ns, 0.519 ns at
  slow), where run 028's tree gives 3.708 ns and 1.122 ns (run 031,
  whole trunk). On run 033's routed checkpoint after the ECO stage's
  repair rounds it passes at every corner (3.420 ns, 0.474 ns at slow);
  that run has no final layout, its antenna round having been stopped.
- Utilization: 53.4% on run 034's final layout; 53.2% on run 033's checkpoint ahead of its diodes, and
  53.4% with one antenna round's diodes, against 52% and its tolerance
  to 53%; run 031 had 53.0%. The
  die is at its area goal, so the cell area has to come down.
- The routing check of the sign-off command counts the 66 signal pads'
  bond pads on TopMetal2 as nets above Metal5 (a `tool:` row, tried
  again with signoff 1.6d on runs 030, 031 and 033).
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
`route`, `eco`, `antenna` and `finish`, all in the flow variant `main` unless
`VARIANT` names another. The `grt` stage ends with two sessions on the
global route: hold repair with the shift-mode constraints, then setup
repair rounds and hold repair with the functional ones. Every stage
reruns when the content of its inputs changes, and `build/` holds every
result and is not committed. `make ECO=0 ...` passes the routed database on
without the ECO stage's repair, as for the sign-off run of run 016b. The
default runs the ECO stage, which repairs the routed database and routes
only the nets that changed, and then the `antenna` stage, which repairs
antennas by diodes after that last route and places the fillers. `make gds` adds the seal ring and fill,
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
