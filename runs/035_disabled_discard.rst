==================================================================
035 Discard for disabled ports and a longer pending start
==================================================================

Run 035 mends two faults that the pins showed after run 034, and takes
the mended RTL through the flow from synthesis (``make gds``, variant
``main``) with the flow of run 034. The RTL is that of commit f419424,
which the documents of commit 56dca28 and the models of commit 635b0ec
follow.

1. RTL changes
==============

RMII soft reset at the first preamble dibit (``egress_scheduler``).
``rmii_tx`` turns ``tx_start_seen`` in the ``clk_rmii`` edge that drives
``rmii_tx_en`` high for the first preamble dibit, and the link partner
samples that dibit one edge later. The scheduler cleared
``start_pending`` in the core cycle after the seen flag returned through
``u_seen_sync``, about two core cycles after the edge. An RMII soft reset
that reached ``rmii_tx`` after that but before the sampling edge cleared
``rmii_tx_en`` before any dibit was sampled, and since the start was no
longer pending the frame was read out, released and counted in
``TX_FRAMES`` without being sent. The start now stays pending for four
core cycles after the seen flag returns (``seen_count``), 34.8 ns against
the 20 ns of a ``clk_rmii`` period, so a reset in that window leaves at
most two preamble dibits on the pins and the frame is sent again from its
head (interface specification, section 9.2).

Copies for disabled ports (``queue_manager``, ``egress_scheduler``,
``tx_framer``, ``port_slice``, ``port_registers``). Run 034 refused a PD
copy for a disabled port only at or below ``PD_RESERVE`` and bound a
frame that kept such a copy to the reserve, queued MD copies for
disabled ports whenever their FIFO had room, and kept queued frames until
the port was enabled again. A multicast PD frame with a disabled port was
then refused a cell at the reserve and its enabled copies left with a
stomped FCS, frames queued before a disable held the PD reserve, and MD
held for disabled ports stopped MD between enabled ports. The queue
manager now refuses every copy for a port whose ``PORT_CONTROL[0]`` is 0,
PD and MD alike (``pd_room``, ``md_accepted``), and ``reserve_bound`` is
removed. The scheduler of a disabled port starts each queued descriptor,
a held resend included, as a discard (``tx_discard``): the reader reads
and releases the copy as for a send, the framer drops every byte without
a ``TX_FRAMES`` count, the shapers are not charged, and
``discard_event`` adds one to the port's ``DROPS``. A copy started for
sending before the disable is sent to its end. The scheduler's clock
request no longer depends on the enable, so a disabled port's queue
drains.

2. Bench
========

The new checks close the runs of their topic (``resets``,
``admission``) and have runs of their own for development
(``rmii_reset_start``, ``disabled_copy``, ``disable_discard``,
``disabled_md``). They were run alone, on the bench's own build at
``-O0`` outside the sign-off command. On the RTL of commit a9c2fec all
four fail:

::

  rmii_reset_start: 19 errors, first: RMII soft reset requested 50.0 ns
    (2.500 clk_rmii cycles) before a queued frame's first dibit, 1.46 ns
    after clk_core rose: the frame (ident 8) left 0 preamble dibits
    without its SFD and was never sent
  disabled_copy: 15 errors, first: port 1 sent a stomped frame (ident 1,
    768 bytes) where none was expected
  disable_discard: 7 errors, first: ports 5, 6 and 7 disabled with
    frames queued: FREE_CELLS 118, expected 512
  disabled_md: 26 errors, first: 16 MD frames for disabled ports 6 and
    7: FREE_CELLS 200, expected 512

On the RTL of run 035 (commit f419424) the whole bench
(``signoff run --only bench``) failed its ``admission`` run: a disabled
port started two discards in adjacent cycles, since the reader turns
busy a cycle after a start and a discard turns no start toggle, and the
first copy was popped and never released (``FREE_CELLS 508, expected
512`` after a port was disabled with eight frames queued, then worse).
Commit 2411ffa holds the next start while ``tx_start`` is high.
``rmii_reset_start`` then failed at 2 of its points: a reset that left
two preamble dibits on the pins found the start no longer pending, and
the frame was counted and never sent. Commit b304933 makes ``rmii_tx``
turn its seen flag with the SFD dibit, so a reset before the SFD always
finds the start pending. On that RTL ``rmii_reset_start``,
``disabled_copy``, ``disable_discard`` and the check of frames for
disabled ports pass alone.

``disabled_md`` still fails on that RTL, with one error::

  16 MD frames for disabled ports 6 and 7: DROPS 7 counted 7, expected 8

Its first round sends six 1,522-byte MD frames from ports 0 to 5 at
once, each for a disabled port. All six are refused at their MD
evaluation, so each assembler frees its chain through the queue
manager's two job slots, one after another. Port 5's free was still
waiting when its next frame arrived at the minimum gap; the assembler
takes a new frame only once its close is done, so that frame was never
started, its lookup decision was skipped and it was dropped and counted
at its ingress port instead of being refused for port 7. A frame dropped
because the frame before it is still being freed is no case of the
interface specification, section 8.3. The same follows when copies are
refused by full FIFOs, so the fault is older than the new rule, which
only makes whole-frame refusals common. It is not mended in this run
and stays listed.

At HEAD (commit b304933), ``signoff run --only
lock,design,bench,mutants,coverage -j 6`` passed 11 of the 12 runs; the
``admission`` run failed on this check alone::

  BENCH FAIL admission: 1 errors, first: 16 MD frames for disabled ports
    6 and 7: DROPS 6 counted 7, expected 8

The workload run measured 100% line rate and the cut-through run 21
cycles, as before. Coverage and mutants then ended in an error, since
both need every run to pass without a mutant, and the check stands in
``signoff/pending`` with them.

3. Models and review
====================

The reference model and the buffer protocol model follow the new rule
(commits 91a4631, 0b440ed). ``make model`` passes all three Murphi
models: buffer_protocol 2,304,748 states in 113 s, qm_pipeline 1,129,378
states in 13 s and bank_bus 39,283 states in 7 s (4 threads). To stay
within five minutes the buffer protocol model lets only one port be
disabled and enables it again only once it holds no copy. Removing parts
of the rule from scratch copies of the model gave three counterexamples,
findings 8 to 10 of the buffer protocol document (a resend held across a
disable, a discard that releases as it starts, a copy queued after a
one-time flush); the RTL follows the rule that each one needs.

The changed rule was reviewed from the requirements, the plan and the
rule alone. Rows R14 to R16 of the review table close with it, and rows
R22 to R30 hold the new findings. Two of them stay open with their
bound: discards behind a copy still being received wait for its last
byte (R24), and an MD frame whose only ports are disabled takes cells
while it is received (R25).

4. Layout
=========

``make gds`` ran from synthesis on the RTL of commit f419424, at the
thread counts of the flow's settings. Figures at the slow corner with the
flow's functional constraints; all are estimates (placement, global-route
or the stages' own extraction).

=====================================  =======  ========  =======  ==========================================
Stage                                  WNS ns   TNS ns    Hold ns  Other
=====================================  =======  ========  =======  ==========================================
placement, after repair                -0.19    -1.68     n/a      run 034: -0.31 ns
tree, after its repair                 -0.499   -0.5      n/a      3 endpoints, 246 hold buffers
global route, before repair            -1.35    -101.98   -0.11    no overflow, 12.22 m of wire
global route, after the stage          -0.07    n/a       -0.11
shift hold session                     n/a      n/a       n/a      shift hold -2.90 ns, left at -2.50 ns on
                                                                   ``u_free_reset.stage1``'s reset pin
repair rounds and hold                 +0.001   0.00      +0.03    rounds from -0.008 ns
ECO stage, before repair               -0.21    n/a       +0.03    shift hold -2.38 ns, left at -1.12 ns
ECO stage, rounds 2 and 3, before      -0.11    n/a       -0.02    then -0.08 ns before round 3
antenna stage, before its repair       -0.03    -0.03     +0.03    after two diode rounds
antenna stage, after                   +0.10    0.00      +0.03    no net over the antenna ratio
=====================================  =======  ========  =======  ==========================================

The route stage took 54 minutes on 14 threads; its passes read 63,316,
27,801, 26,177, 1,900, 164, 23, 10, 10, 3, 3, 2, 2 and 0 violations, on
10.13 m of wire and 771,738 vias. The ECO stage's three rounds took
2,657 s. The antenna stage found 671 nets over the ratio and left 26,
then none, after two diode rounds (3,109 s), and its repair round left
10, which its last diode round took to none (4,217 s in all). Every
detailed route ended with no violation. ``scripts/utilization.py`` reads
53.6% of the free area on the final database, over its limit of 53%.

The shift-mode removal checks from ``rst_n`` to the reset pins of
``u_spi.spi_req_toggle`` and ``u_free_reset.stage1`` were repaired in
run 034 but not here: the repair stopped with RSZ-0064 after two buffers
in both shift sessions. Those flops take ``rst_n`` straight from its pad
in test mode, and the clock arrives about 3.5 ns later.

5. Sign-off run
===============

``signoff run signoff/chachani.toml -j 8 --only`` every check but bench,
gatesim, mutants and coverage (signoff 1.6d), from a checkout of commit
f419424 on run 035's final database and sealed GDS. Those four were left
out because the bench that follows the new rule is not that of this RTL.
Its lines:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    6 of 6 items passed, 77 s
  FAIL  antenna      1 of 2 items passed, 185 s
  PASS  placement    3 of 3 items passed, 290 s
  PASS  equiv        6 of 6 items passed, 324 s
  PASS  crossings    16 of 16 items passed, 335 s
  PASS  grid         11 of 11 items passed, 740 s
  PASS  parasitics   3 of 3 items passed, 790 s
  FAIL  electrical   28 of 29 items passed, 791 s
  PASS  macros       11 of 11 items passed, 798 s
  OPEN  slack        58 of 63 items passed, 801 s
  PASS  corners      15 of 15 items passed, 804 s
  PASS  exceptions   3 of 3 items passed, 1176 s
  PASS  constrained  26 of 26 items passed, 1268 s
  PASS  clocks       21 of 21 items passed, 1268 s
  PASS  sdc          31 of 31 items passed, 1274 s
  OPEN  routing      5 of 6 items passed, 1302 s
  PASS  power        5 of 5 items passed, 1708 s
  PASS  ir           2 of 2 items passed, 2084 s
  PASS  rtl          6 of 6 items passed, 2180 s
  PASS  drc          3 of 3 items passed, 3351 s
  PASS  lvs          25 of 25 items passed, 4119 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  ERROR goals        1 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       5 of 14 items passed, 0 s
  SIGNOFF FAIL chachani (not signed off): 19 passed; failed: antenna, electrical, goals; open: routing

It failed only on the antenna and electrical rows of the pending list,
under which nothing failed any more, and on the goals of the bench's
line rate and cut-through, which a run without the bench does not
measure. Its figures include setup slack +0.101 ns, cell area 1,920,500
um2, 10.14 m of wire and 16.65 mW for the workload run.

Setup is met in every mode and corner. LVS and DRC (main, wells and
density decks) pass. In shift, the removal checks
from ``rst_n`` to the reset pins of ``u_spi.spi_req_toggle`` and
``u_free_reset.stage1`` miss by 1.168 ns at slow (5 endpoints), and hold
misses by 0.069 ns at fast from ``rmii_crs_dv[7]`` to port 7's
``crs_dv_captured``. No pin is over its slew or capacitance limit and no
net is over the antenna ratio, so the electrical and antenna rows of the
pending list are removed. Routing fails only on its ``tool:`` row.

6. Not checked
==============

* The layout of the RTL at HEAD: run 036 (``make gds`` at commit
  b304933) was started and had reached its detailed route when this
  record was written. Its global route has no overflow (12.30 m) and
  reads -0.78 ns before repair and +0.01 ns, hold -0.01 ns, after its
  rounds (estimates).
* The whole bench, mutants and coverage at HEAD through the sign-off
  command (see section 2 for what was run), the gate-level bench of run
  035's netlist, ``make checks``, ``make handoff`` and the pin list.
* The tests of findings 8 to 10 of the buffer protocol document.
* The bench with ``MSG_QUEUES`` = 3.
* Review rows R24 to R28 have no directed test.
* Weaknesses of the new checks, listed and not mended: the
  calibration pair of ``rmii_reset_start`` compares two times exactly and
  once reported 6,720.0 ns against 6,720.0 ns in a development run;
  ``disable_discard`` flags a frame that starts more than 1 us after the
  disable, where section 8.3 allows a copy that the scheduler had already
  started; it bounds the discards of a port (1 to 9) rather than counting
  them exactly.
* With ``+verilator+rand+reset+2``, ``fifo_depth`` at seed 10 and
  ``shaper_step`` make port 4 send a 4-byte bad frame and then stop, also
  on the RTL and bench of commit a9c2fec, so some transmit state of that
  port depends on its start value. No listed run uses that setting.
* The bench's PHY samples ``rmii_txd`` on the falling ``clk_rmii`` edge,
  so it counts a dibit that a reset removes before the rising edge;
  ``rmii_reset_start`` counts at the rising edge.
