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

![Layout of run 035 (the RTL of commit f419424 through the flow of commit 53f221a, `make gds`), drawn by flow/picture.tcl from its final database; not a signed-off layout](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off, and the RTL at HEAD has no layout yet.

The RTL at HEAD (commit b304933) is run 035's with two further mends
that the new bench checks found on run 035's RTL: a disabled port
started two discards in adjacent cycles and lost the first copy's cells
(commit 2411ffa), and the transmitter now acknowledges a start with the
SFD dibit, so an RMII soft reset that leaves only preamble on the pins
always sends the frame again (commit b304933). Run 035's RTL (commit
f419424) refuses every copy for a disabled port, discards the copies
queued before a disable, and keeps a transmit start pending for four
core cycles after its acknowledgement. The interface specification,
sections 8.2, 8.3, 9.2 and 11, gives the rule, and rows R14 to R30 of
the review table give its review.

In the sign-off command's bench run at HEAD, 11 of the 12 runs pass and
the admission run fails one check, `disabled_md`: six MD frames refused
at once from six ports make the queue manager's frees wait, and a port's
next frame, arriving at the minimum gap, is dropped at ingress instead of
being refused (run 035's record). That fault is older than the new rule
and is open. It stands under `chachani:bench` in `signoff/pending`, with
coverage and mutants, which need every run to pass.

Run 035 is `make gds` from synthesis on run 035's RTL with the flow of
run 034. Its global route has no overflow, its route stage ends with no
violation in 54 minutes, and its antenna stage leaves no net over the
ratio. The sign-off command on its sealed GDS (`signoff run --only` with
every check but bench, gatesim, mutants and coverage, whose bench is not
that of its RTL) meets setup in every mode and corner, passes antennas, slew and capacitance, clocks, crossings, equivalence, the rtl check, power and IR drop, and misses shift removal by 1.168 ns at two flops that take `rst_n` from its pad and shift hold by 0.069 ns at one input; routing fails only on its `tool:` row. DRC and LVS pass. `scripts/utilization.py` reads 53.6% of the
free area, over its limit of 53%. The layout of the RTL at HEAD (run 036)
was started from synthesis and had reached its detailed route, with no
overflow at global route, when these figures were written; the hand-off
views, the project's own checks of the final layout and release 1.0 are
not made for any layout of the new rule.

The targets are given against the measured results in the following
table. Each row names its run. Run 035's figures come from `signoff run
--only` on its sealed GDS (signoff 1.6d, the configuration at commit
f419424) and from the bench at HEAD; earlier runs' figures stand where no
newer measurement exists, and their records give the configuration used.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` (RTL and bench at HEAD, commit b304933; run 034 the same) |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 21 | `+test=cut_through` (RTL and bench at HEAD, commit b304933; all phases tried in run 021) |
| Global route | no overflow | none, run 035 (12.22 m); none (runs 023, 027, 028 and 030); one after 30 iterations (run 024) | global router's report, runs 023, 024, 027, 028 and 030 |
| Routing | no violation | run 035: every item but the `tool:` row passes (sign-off command); run 033 (`r033c`, the ECO stage's checkpoint ahead of its antenna rounds): every item but the `tool:` row passes; run 031 (`r029e`, whole ECO stage): opens pass, 1 Metal2 spacing marker where a written-back segment of `spi_trunk_5_net` ends; run 031 (`r028f`): opens pass, 2 Metal2 spacing markers at a written-back segment of `spi_trunk_3_net`; run 030 (route stage, no ECO stage): the router's rules, opens and shorts pass; run 029 (ECO stage): 9 trunk nets open (sign-off command) | `signoff` routing, open (the 66 bond pads above Metal5 stand as a `tool:` row) |
| DRC | no marker of the kit's main, wells and density decks | pass, run 035: no marker; pass, run 034: no marker; run 031: one M2.b notch at the end of a written-back trunk segment (`r029e` at (1,827.12, 1,608.93) um, `r028f` at (1,731.92, 1,963.71) um); pass, run 029: no marker (the kit's extra decks left out; 1,016 recommended-rule markers where each bond pad meets its I/O cell are not counted) | `signoff` drc, open |
| LVS | the layout matches its netlist | pass, run 035; pass, run 034; pass, run 031 (`r029e`, whole ECO stage: 25 of 25 items; `r028f`: every item but the stale pending row); fail, run 029: the 9 open trunk nets | `signoff` lvs |
| Setup at 115 MHz, every corner | WNS at least 0 | pass, run 035 (sign-off command on its sealed GDS, RTL of commit f419424): met in every mode and corner; pass, run 034 (whole sign-off run on its sealed GDS, RTL of commit a6bf57c): met in every mode and corner; run 033 after one antenna round (`r033d`): -0.261 ns slow (2 endpoints), no repair after the antenna route yet; pass, run 033 (`r033c`, ahead of the antenna repair): +0.074 ns slow, every mode and corner met; run 031 (`r029e`, whole ECO stage on run 030): -0.164 ns slow (4 endpoints, TNS -0.469 ns), typical and fast met; run 031 (`r028f`, first ECO round only on run 028): -1.835 ns slow (63 endpoints); run 030 (route stage, no ECO stage): -0.367 ns slow (43 endpoints, TNS -4.49 ns); run 029 (ECO stage): -2.342 ns slow (112 endpoints) (sign-off command) | `signoff` slack, open |
| Hold, every corner | at least 0 | run 035: shift -0.069 ns fast (2 endpoints, `rmii_crs_dv[7]` to `crs_dv_captured` of port 7), func and bist met; run 034: shift -0.139 ns fast (1 endpoint, `rmii_rxd[4]` to a chain head's scan input), func and bist met; pass, run 033 (`r033d` after one antenna round, and `r033c`: +0.014 ns, shift, fast), every mode and corner met; run 031 (`r029e`): -0.018 ns fast (1 endpoint) in func, shift and bist; run 031 (`r028f`): met in every mode and corner (worst +0.008 ns); run 030 (route stage): func -0.025 ns fast, shift -0.508 ns slow; run 029: met (sign-off command) | `signoff` slack, open |
| Recovery and removal | at least 0 | run 035: shift removal -1.168 ns slow, -0.641 ns fast (5 endpoints, `rst_n` to the reset pins of `u_spi.spi_req_toggle` and `u_free_reset.stage1`); run 033 (`r033c`): met; runs 029, 030 and 031 (`r028f`, `r029e`): met (sign-off command) | `signoff` slack |
| Antenna | no violation | pass, run 035: no net over the ratio after the antenna stage; run 034: 3 nets (worst ratio 369.20) after the antenna stage's rounds; run 033 (`r033d`): 38 nets after one round of the antenna stage; run 033 (`r033c`): 680 nets ahead of the antenna repair, the route stage having left them to it; run 031 (`r029e`): 1 net after the ECO stage's two antenna rounds (ratio 360.36); run 031 (`r028f`): 33 nets, having had no antenna round; pass, run 029 (sign-off command) | `signoff` antenna, open |
| Design rules, func slow | none over | pass, run 035: no pin over slew or capacitance in any mode or corner; run 034: banks 4 and 5's `A_DIN[25]` over slew (0.634 ns against 0.595 ns), bank 1's `A_DOUT[7]` at 65.34 fF against 64 fF; run 033 (`r033d`, after one antenna round): 5 SRAM data inputs over slew, one SRAM output over capacitance; pass, run 033 (`r033c`): no pin over slew or capacitance in any mode or corner; run 031 (`r029e`): one SRAM output over capacitance (bank 5's `A_DOUT[59]`, 67.5 fF against 64 fF), no pin over the slew limit; run 031 (`r028f`): no SRAM pin over, 25 pins over slew and 4 over capacitance on repair-made nets; run 030 (route stage): 51 SRAM inputs over slew, 11 SRAM outputs over capacitance (sign-off command) | `signoff` electrical, open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | run 033 (`r033c`, with the sign-off run's SPEF): 3.420/0.474 ns slow, 2.221/0.319 typical, 1.523/0.223 fast, pass; run 032 (new tree, routed as a trial without antenna rounds or ECO stage): 3.456/0.519 ns slow, 2.260/0.356 typical, 1.556/0.258 fast, pass; run 031 (`r028f`, run 028's tree, whole trunk): 3.708/1.122 ns slow, 2.535/0.855 typical, 1.818/0.669 fast | `scripts/clock_tree.py`, pass on run 033's routed checkpoint; its final layout not yet made |
| Core utilization of the free area | 52%, at most 53% | run 035: 53.6%, fail; run 034: 53.4%, fail; run 033: 53.4% with one antenna round's diodes (`r033d`), 53.2% without (`r033c`), fail; run 031 (`r028f`): 53.0%; run 029: 52.9%; run 032's tree adds 0.3 points at the tree stage | `scripts/utilization.py`, open |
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
| Equivalence, gate-level bench | proved, 24 runs | equivalence pass, gate-level bench not run (run 035, whose bench at HEAD is not that of its RTL); pass (run 034); pass (run 029); pass (run 023b) | `signoff` equiv, gatesim |
| Final netlist against the RTL | every output, register and reset | pass on run 035's final netlist against the RTL of commit f419424 (sign-off command); pass on run 034's final netlist (sign-off command); pass on run 029's final netlist (sign-off command); pass on run 028's synthesized netlist (`signoff run --only rtl`, RTL at HEAD); fail, run 023b: 14 of 26 outputs, 5,184 registers and 347 resets differ (state machines recoded by synthesis) | `signoff` rtl |
| Crossings and structure | every crossing listed | pass (run 035); pass (run 034); pass (run 029); pass (run 023b) | `signoff` crossings, structure |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (RTL and bench of run 034, commit a6bf57c); not measured at HEAD, where the admission run fails (`chachani:mutants`) | `signoff` mutants |
| Coverage | 90% of lines and branches | 98.19% of lines, 97.59% of branches (RTL and bench of run 034, commit a6bf57c); not measured at HEAD, where the admission run fails (`chachani:coverage`) | `signoff` coverage |
| Buffer protocol | no error | pass, the new rule (buffer_protocol 2,304,748 states, 113 s); pass (three Murphi models) | `make model` |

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
- Specification, interface document, review table (rows R14 to R30 for
  the admission rule of disabled ports), integration notes and the pin
  list (`doc/pins.rst`, from run 017's database).
- RTL of every unit in the plan, with each change after the freeze
  recorded in `runs/` (runs 018, 021, 028, 034 and 035).
- The reference model and three Murphi models, on the new rule
  (`make model`, run 035's record).
- Four bench checks of the faults that run 035 mends, each failing on
  the RTL of commit a9c2fec and, but for `disabled_md`, passing at HEAD
  when run alone.
- On run 035's sealed GDS (sign-off command): setup in every mode and
  corner, antennas, slew and capacitance, clocks, crossings,
  equivalence, the rtl check, placement, the grid, power and IR drop,
  DRC and LVS, and routing but for its `tool:` row.
- Placement by region, the scripted clock trunks and tree, global-route
  repair rounds, the ECO stage and the antenna stage (runs 027 to 035).

Open:
- The layout of the RTL at HEAD (run 036, started, not finished) and its
  sign-off run, gate-level bench, mutants and coverage. Run 035's layout
  carries the RTL of commit f419424, whose disabled ports can lose a
  queued copy's cells and whose resend misses a reset after two preamble
  dibits.
- `disabled_md`: a frame that arrives at the minimum gap while the
  frame before it from the same port waits for its free is dropped at
  ingress (run 035's record, `chachani:bench` in `signoff/pending`).
- Mutants and coverage at HEAD were not run; the last figures are run
  034's (26 of 30 and 19 of 20, 98.19% and 97.59%).
- The tests of findings 8 to 10 of the buffer protocol document are not
  in the bench.
- Shift-mode removal at two flops that take `rst_n` from its pad, and
  shift hold at `rmii_crs_dv[7]` (run 035, `chachani:slack`).
- Utilization: 53.6% on run 035 against 52% and its tolerance to 53%.
- The routing check counts the 66 signal pads' bond pads on TopMetal2 as
  nets above Metal5 (a `tool:` row, tried again on run 035).
- The hand-off views (`make handoff`), the project's own checks of a
  final layout of the new rule (`make checks`) and release 1.0.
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
