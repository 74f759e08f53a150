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

![Layout of run 038 (the RTL of commit d964009 through the flow of commit a13d8de, `make gds`), drawn by flow/picture.tcl from its final database; not a signed-off layout](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. Run 038 is the layout of the RTL at HEAD.
Run 037, of the RTL of commit a12ea44, is the last layout that met setup
and hold, and it does not hold the mend of run 038 below.

Run 038, `make gds` from synthesis on the RTL of commit d964009 with the
flow of commit a13d8de, holds the mend. The sign-off command on its
sealed GDS (three `signoff run --only` runs from commit 50c2df6: drc,
lvs, and every other check but bench, mutants, coverage and gatesim)
passes DRC, LVS (25 of 25 items), antenna, clocks, crossings,
equivalence, the rtl check, placement, the grid, power (16.95 mW for the
workload run) and IR drop, and routing fails only on its `tool:` row. It
misses setup by 0.292 ns at slow in func and bist (11 endpoints) and
shift hold by 0.011 ns at fast, and one SRAM output is at 65.5 fF
against 64 fF with two SRAM inputs over slew, all listed in
`signoff/pending`. No ECO round has been run on it, and its gate-level
bench was not run. `scripts/utilization.py` reads 54.5% of the free area,
over its limit of 53%.

The RTL at HEAD (commit d964009) refuses every copy for a disabled port,
discards the copies queued before a disable, sends a queued frame again
after an RMII soft reset that catches it before or just after its SFD,
and returns the chain of a frame that is not queued through a pending
free register in its assembler. A chain that closes while the register
holds one is linked onto the held chain's tail, so every such close ends
in one cycle and no frame at the minimum gap is dropped because an
earlier close waits for the queue manager. The shortest frame that can
close (one preamble dibit, the SFD and one byte) leaves 124 core cycles
to the next frame's first byte, against a close that ends 2 cycles after
the frame's last word, or about 24 with eight refused MD frames at once
(specification, section 4.4). The interface specification, sections
8.2, 8.3, 9.2 and 11, gives the rules, and rows R14 to R32 of the review
table give their review (the records of runs 035, 037 and 038).

The sign-off command's bench, coverage and mutants pass on the RTL and
bench at HEAD (`signoff run --only bench,mutants,coverage` at commit
50c2df6, with the runt check of run 038): all 12 runs, line rate 100%,
cut-through 21 core cycles, 98.56% of lines and 98.14% of branches, 26 of
30 and 17 of 20 mutants caught.

Run 037 is `make gds` from synthesis on the RTL of commit a12ea44 with
the flow of commit 093c80a, whose shift session now puts delay cells
ahead of the reset and pad-fed endpoints that the hold repair leaves.
Its global route has no overflow, every detailed route ends with no
violation, and its antenna stage leaves 2 nets over the ratio. The
sign-off command on its sealed GDS (four `signoff run --only` runs from
commit 33cb39b: drc, lvs, gatesim, and every other check but bench,
mutants and coverage) meets setup (+0.019 ns), hold (+0.009 ns), recovery
and removal in every mode and corner, and passes DRC, LVS, clocks,
crossings, equivalence, the rtl check, placement and the grid. It fails
on 2 nets over the antenna ratio and one SRAM output at 66.14 fF against
64 fF, both listed in `signoff/pending`, and routing fails only on its
`tool:` row. Power (16.72 mW for the workload run) and IR drop pass, and so does the gate-level bench (gatesim, 24 of 24 items in 7,268 s). `scripts/utilization.py` reads 54.0% of the
free area, over its limit of 53%. The hand-off views, the project's own
checks of the final layout (`make checks`), the pin list and release 1.0
are not made for run 037.

The targets are given against the measured results in the following
table. Each row names its run. Run 038's figures come from `signoff run
--only` on its sealed GDS (signoff 1.6d, the configuration at commit
50c2df6), run 037's from the same on its own (commit 33cb39b), and the
bench's from `signoff run --only bench,mutants,coverage` at commit
50c2df6; earlier runs' figures stand where no
newer measurement exists, and their records give the configuration used.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` (RTL and bench at HEAD, commit 50c2df6; commit cdec42e the same) |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 21 | `+test=cut_through` (RTL and bench at HEAD, commit 50c2df6; all phases tried in run 021) |
| Global route | no overflow | run 038: 2 (one each on Metal3 and Metal5) in its first route, none reported after its repair rounds; none, run 037 (12.26 m); none, run 035 (12.22 m); none (runs 023, 027, 028 and 030); one after 30 iterations (run 024) | global router's report, runs 023, 024, 027, 028 and 030 |
| Routing | no violation | run 038: every item but the `tool:` row passes (sign-off command); run 037: every item but the `tool:` row passes (sign-off command); run 035: the same; run 033 (`r033c`, the ECO stage's checkpoint ahead of its antenna rounds): every item but the `tool:` row passes; run 031 (`r029e`, whole ECO stage): opens pass, 1 Metal2 spacing marker where a written-back segment of `spi_trunk_5_net` ends; run 031 (`r028f`): opens pass, 2 Metal2 spacing markers at a written-back segment of `spi_trunk_3_net`; run 030 (route stage, no ECO stage): the router's rules, opens and shorts pass; run 029 (ECO stage): 9 trunk nets open (sign-off command) | `signoff` routing, open (the 66 bond pads above Metal5 stand as a `tool:` row) |
| DRC | no marker of the kit's main, wells and density decks | pass, run 038: no marker; pass, run 037: no marker; pass, run 035: no marker; pass, run 034: no marker; run 031: one M2.b notch at the end of a written-back trunk segment (`r029e` at (1,827.12, 1,608.93) um, `r028f` at (1,731.92, 1,963.71) um); pass, run 029: no marker (the kit's extra decks left out; 1,016 recommended-rule markers where each bond pad meets its I/O cell are not counted) | `signoff` drc, open |
| LVS | the layout matches its netlist | pass, run 038 (25 of 25 items); pass, run 037 (25 of 25 items); pass, run 035; pass, run 034; pass, run 031 (`r029e`, whole ECO stage: 25 of 25 items; `r028f`: every item but the stale pending row); fail, run 029: the 9 open trunk nets | `signoff` lvs |
| Setup at 115 MHz, every corner | WNS at least 0 | run 038 (sign-off command on its sealed GDS, RTL of commit d964009): -0.292 ns at slow in func and bist (11 endpoints, TNS -1.28 ns), typical and fast met; pass, run 037 (sign-off command on its sealed GDS, RTL of commit a12ea44): +0.019 ns at slow, met in every mode and corner; pass, run 035 (sign-off command on its sealed GDS, RTL of commit f419424): met in every mode and corner; pass, run 034 (whole sign-off run on its sealed GDS, RTL of commit a6bf57c): met in every mode and corner; run 033 after one antenna round (`r033d`): -0.261 ns slow (2 endpoints), no repair after the antenna route yet; pass, run 033 (`r033c`, ahead of the antenna repair): +0.074 ns slow, every mode and corner met; run 031 (`r029e`, whole ECO stage on run 030): -0.164 ns slow (4 endpoints, TNS -0.469 ns), typical and fast met; run 031 (`r028f`, first ECO round only on run 028): -1.835 ns slow (63 endpoints); run 030 (route stage, no ECO stage): -0.367 ns slow (43 endpoints, TNS -4.49 ns); run 029 (ECO stage): -2.342 ns slow (112 endpoints) (sign-off command) | `signoff` slack, open |
| Hold, every corner | at least 0 | run 038: shift -0.011 ns fast (1 endpoint, `rst_n` to `u_rmii_rx.state[1]` of port 5), func and bist met; pass, run 037: +0.009 ns (shift, fast), every mode and corner met; run 035: shift -0.069 ns fast (2 endpoints, `rmii_crs_dv[7]` to `crs_dv_captured` of port 7), func and bist met; run 034: shift -0.139 ns fast (1 endpoint, `rmii_rxd[4]` to a chain head's scan input), func and bist met; pass, run 033 (`r033d` after one antenna round, and `r033c`: +0.014 ns, shift, fast), every mode and corner met; run 031 (`r029e`): -0.018 ns fast (1 endpoint) in func, shift and bist; run 031 (`r028f`): met in every mode and corner (worst +0.008 ns); run 030 (route stage): func -0.025 ns fast, shift -0.508 ns slow; run 029: met (sign-off command) | `signoff` slack, open |
| Recovery and removal | at least 0 | pass, run 037: met in every mode and corner (shift removal +0.009 ns fast); run 035: shift removal -1.168 ns slow, -0.641 ns fast (5 endpoints, `rst_n` to the reset pins of `u_spi.spi_req_toggle` and `u_free_reset.stage1`); run 033 (`r033c`): met; runs 029, 030 and 031 (`r028f`, `r029e`): met (sign-off command) | `signoff` slack |
| Antenna | no violation | pass, run 038: no net over the ratio after the antenna stage; run 037: 2 nets on Metal3 (ratios 267.07 and 210.51) after the antenna stage; pass, run 035: no net over the ratio after the antenna stage; run 034: 3 nets (worst ratio 369.20) after the antenna stage's rounds; run 033 (`r033d`): 38 nets after one round of the antenna stage; run 033 (`r033c`): 680 nets ahead of the antenna repair, the route stage having left them to it; run 031 (`r029e`): 1 net after the ECO stage's two antenna rounds (ratio 360.36); run 031 (`r028f`): 33 nets, having had no antenna round; pass, run 029 (sign-off command) | `signoff` antenna, open |
| Design rules, func slow | none over | run 038: bank 6's `A_DOUT[47]` at 65.5 fF against 64 fF at slow, bank 7's `A_ADDR[8]` and bank 2's `A_BIST_WEN` over slew (0.644 and 0.621 ns against 0.595 ns at slow, `A_BIST_WEN` also at typical and fast); run 037: bank 2's `A_DOUT[25]` at 66.14 fF against 64 fF at slow, no pin over slew; pass, run 035: no pin over slew or capacitance in any mode or corner; run 034: banks 4 and 5's `A_DIN[25]` over slew (0.634 ns against 0.595 ns), bank 1's `A_DOUT[7]` at 65.34 fF against 64 fF; run 033 (`r033d`, after one antenna round): 5 SRAM data inputs over slew, one SRAM output over capacitance; pass, run 033 (`r033c`): no pin over slew or capacitance in any mode or corner; run 031 (`r029e`): one SRAM output over capacitance (bank 5's `A_DOUT[59]`, 67.5 fF against 64 fF), no pin over the slew limit; run 031 (`r028f`): no SRAM pin over, 25 pins over slew and 4 over capacitance on repair-made nets; run 030 (route stage): 51 SRAM inputs over slew, 11 SRAM outputs over capacitance (sign-off command) | `signoff` electrical, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | run 033 (`r033c`, with the sign-off run's SPEF): 3.420/0.474 ns slow, 2.221/0.319 typical, 1.523/0.223 fast, pass; run 032 (new tree, routed as a trial without antenna rounds or ECO stage): 3.456/0.519 ns slow, 2.260/0.356 typical, 1.556/0.258 fast, pass; run 031 (`r028f`, run 028's tree, whole trunk): 3.708/1.122 ns slow, 2.535/0.855 typical, 1.818/0.669 fast | `scripts/clock_tree.py`, pass on run 033's routed checkpoint; its final layout not yet made |
| Core utilization of the free area | 52%, at most 53% | run 038: 54.5%, fail; run 037: 54.0%, fail; run 035: 53.6%, fail; run 034: 53.4%, fail; run 033: 53.4% with one antenna round's diodes (`r033d`), 53.2% without (`r033c`), fail; run 031 (`r028f`): 53.0%; run 029: 52.9%; run 032's tree adds 0.3 points at the tree stage | `scripts/utilization.py`, open |
| Standard cells | at most 126,000 (twice the 62,785 planned) | run 038: 100,898 without fillers; run 037: 99,764 without fillers; run 033 (`r033c`): 97,447 without fillers; run 031 (`r028f`): 97,814 without fillers; run 029: 97,702 | `scripts/utilization.py` on the final layout |
| Metal density | the kit's density rules | pass: no density marker (run 023b, with the project's fill) | `signoff` drc |
| Static IR drop per rail | 2% at 1.25 times full-load power | run 031 (`r028f`) at 1.25 times the 53.47 mW of its core cells and SRAMs (pads left out): 0.381% VDD, 0.355% VSS (estimate, pass); run 029: the same; the sign-off command gave 0.046% at the 16.20 mW of its whole workload run, fed at every TopMetal2 pin (run 023b) | `scripts/ir_drop.py`; `signoff` ir |
| Idle and partial-load power | 15% and 30% of full load | 5.4% and 16.6% of 64.52 mW (run 031, `r028f`: gate-level activity of its final netlist, extracted parasitics, typical corner; SRAM part estimate); run 029: 5.3% and 16.5% of 64.47 mW | `scripts/power_ratios.py` on the routed database |
| Flops behind clock gates | at least 95% | pass (run 029's final netlist); 98.80% (run 023b's final netlist) | `scripts/gated_flops.py` |
| SRAM enabled only with an access | all three workloads | none without an access (run 029's final netlist); none without an access (gate-level, run 023b's final netlist) | `scripts/sram_enables.py` on the final netlist |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass (run 029's sealed GDS); pass (run 023b's sealed GDS) | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass (run 029's final netlist); pass (run 023b's final netlist) | `scripts/scan_shift.py` on the final netlist |
| BIST on the final netlist | pass | pass (run 029's final netlist); pass (run 023b's final netlist) | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence, gate-level bench | proved, 24 runs | equivalence pass, gate-level bench not run (run 038); pass, 24 of 24 (run 037); equivalence pass, gate-level bench not run (run 035); pass (run 034); pass (run 029); pass (run 023b) | `signoff` equiv, gatesim |
| Final netlist against the RTL | every output, register and reset | pass on run 038's final netlist against the RTL of commit d964009 (sign-off command); pass on run 037's final netlist against the RTL of commit a12ea44 (sign-off command); pass on run 035's final netlist against the RTL of commit f419424 (sign-off command); pass on run 034's final netlist (sign-off command); pass on run 029's final netlist (sign-off command); pass on run 028's synthesized netlist (`signoff run --only rtl`, RTL at HEAD); fail, run 023b: 14 of 26 outputs, 5,184 registers and 347 resets differ (state machines recoded by synthesis) | `signoff` rtl |
| Crossings and structure | every crossing listed | pass (run 038); pass (run 037); pass (run 035); pass (run 034); pass (run 029); pass (run 023b) | `signoff` crossings, structure |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 (RTL and bench at HEAD, commit 50c2df6; survivors in run 038's record); the same at commit cdec42e; 26 of 30 and 19 of 20 (run 034) | `signoff` mutants |
| Coverage | 90% of lines and branches | 98.56% of lines, 98.14% of branches (RTL and bench at HEAD, commit 50c2df6); 98.55% and 98.03% (commit cdec42e); 98.19% and 97.59% (run 034) | `signoff` coverage |
| Buffer protocol | no error | pass, with the pending free register and its append (buffer_protocol 3,313,540 states, 178 s; qm_pipeline 2,575,079, 40 s; bank_bus 39,283, 8 s; commit b810f5e) | `make model` |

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
- Specification, interface document, review table (rows R14 to R32 for
  the admission rule of disabled ports and the free of unqueued frames),
  integration notes and the pin list (`doc/pins.rst`, from run 017's
  database).
- RTL of every unit in the plan, with each change after the freeze
  recorded in `runs/` (runs 018, 021, 028, 034, 035, 037 and 038).
- The reference model and three Murphi models, with the pending free
  register and its append (`make model`, run 038's record).
- Bench, coverage and mutants of the sign-off command at HEAD, with the
  checks of the faults that runs 035, 037 and 038 mend, each of which
  fails on the RTL before its mend.
- On run 038's sealed GDS (sign-off command): antenna, recovery and
  removal, clocks, crossings, equivalence, the rtl check, placement, the
  grid, power, IR drop, DRC and LVS, and routing but for its `tool:` row.
- On run 037's sealed GDS (sign-off command): setup, hold, recovery and
  removal in every mode and corner, clocks, crossings, equivalence, the
  rtl check, placement, the grid, power, IR drop, DRC and LVS, and
  routing but for its `tool:` row.
- Placement by region, the scripted clock trunks and tree, global-route
  repair rounds, the shift session's delay cells, the ECO stage and the
  antenna stage (runs 027 to 037).

Open:
- Run 038: setup -0.292 ns at slow, shift hold -0.011 ns at fast, one
  SRAM output over its capacitance limit and two SRAM inputs over slew
  (`chachani:slack`, `chachani:electrical`), for an ECO round on its
  routed database; its gate-level bench was not run. Run 037 met setup
  and hold but does not hold the mend of run 038.
- Utilization: 54.5% on run 038 against 52% and its tolerance to 53%.
- The routing check counts the 66 signal pads' bond pads on TopMetal2 as
  nets above Metal5 (a `tool:` row, tried again on run 037).
- The hand-off views (`make handoff`), the project's own checks of run
  037's final layout (`make checks`), the pin list of run 037 and release
  1.0.
- The tests of findings 8 to 10 and 13 of the buffer protocol document
  are not in the bench.
- Mutants 105 and 109 survive (run 037's record): the first changes the
  resend window inside the bound of interface 9.2, the second only the
  clock gating of one assembler.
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
