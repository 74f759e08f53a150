==================================================================
037 Pending free register and reset delay cells in shift
==================================================================

Run 037 mends a fault that run 035's testbench found, states the resend
window of an RMII soft reset, and takes the RTL of commit a12ea44 through
the flow from synthesis (``make gds``, variant ``main``) with the shift
hold step of commit 093c80a. It is the layout of the mends of run 035
(commits 2411ffa and b304933) and of this run's. Run 036, ``make gds``
at commit b304933, was stopped in its detailed route by the end of a
session and was not taken further. Its global route had no overflow
(12.30 m) and read -0.78 ns before repair and +0.01 ns, hold -0.01 ns,
after its rounds (estimates).

1. RTL changes
==============

Unqueued frames (``rx_assembler``, ``queue_manager``, ``chachani_core``).
An assembler takes a new frame only once the close of the frame before
it is done. A frame that is not queued (bad, missed, dropped, or with no
accepted port) closed by waiting in ``CLOSE_FREE`` for the queue
manager's ``free_grant``, or, for an MD frame that no port accepted, in
``CLOSE_ENQUEUE`` while the queue manager waited for a job slot in
``MD_FREE``. Frees wait behind two job slots and a walk of about 3
cycles a cell, 71 cycles for a 24-cell chain, so when long frames ended
unqueued on six or seven ports at once, the last ports' next frames at
the minimum gap (their SFD about 184 cycles after the last dibit) found
the close not done and were dropped and counted at ingress, which no
case of interface section 8.3 allows.

Each assembler now moves the chain into a one-entry pending register
(``free_pending``, ``pending_head``, ``pending_tail``), raises
``free_req`` from it and finishes its close at once. It waits in
``CLOSE_FREE`` only while the register still holds the chain of the
frame before. The queue manager grants an MD frame with no accepted
port for one cycle with no readers (``MD_REFUSE``), and the assembler
frees that chain the same way. The walk to the last flag is removed,
since every job now walks from head to tail. The queue manager's hold
bit of the port, which a PD decision needs, is cleared by
``free_close``, the cycle in which the assembler takes the chain, and no
longer by ``free_grant``, which can now come after the port's next frame
has its first cell (buffer protocol, finding 11). The bound on the wait
is derived in the specification, section 4.4.

The comment above ``tx_resend`` in ``egress_scheduler`` now gives the
bound of interface section 9.2, which states that a frame whose SFD left
less than 3 ``clk_rmii`` cycles before the reset may be sent again, with
at most one of its data dibits sampled by the link partner. The start
stays pending until at most 6 core cycles (52.2 ns) after the SFD
dibit, and the dibit driven 40 ns after it is cut before it is sampled.

2. Bench
========

``check_unqueued_close`` closes the ``admission`` run and has a run of
its own (``unqueued_close``). Ports 0 to 6, then all eight, start a
1,522-byte MD frame on one ``clk_rmii`` edge, refused for disabled port
7 or with a bad FCS, and each follows after exactly 48 idle cycles with
a 64- to 300-byte MD or PD frame to the next port. Every short frame
must be forwarded, ``DROPS`` and ``RX_ERRORS`` must count as section 8.3
says, and ``FREE_CELLS`` must return to 512. Run alone on the bench's own
build at ``-O0``:

::

  RTL of dc9dd97: BENCH FAIL unqueued_close: 14 errors (seeds 1, 2, 3, 7)
    full-size MD frames from ports 0 to 6 for disabled port 7: 68-byte PD
    frame ident 12 from port 5, 48 idle clk_rmii cycles after the
    full-size frame, not forwarded to port 6
  RTL of c97fb54 (pending register, hold bit cleared by free_grant):
    6 to 10 errors on seeds 1 to 5 and 7, PD short frames only
  RTL of a12ea44: BENCH PASS (seeds 1, 2, 3, 7), 1.58 ms simulated

The calibration of ``rmii_reset_start`` now compares the queued frame's
start within 1 ns, and ``disable_discard`` accepts a frame that follows
the one on the wire at the minimum gap after a disable, which the
scheduler had started. Both were listed weaknesses in run 035's record.
The ``admission`` run's watchdog is 12 ms.

At commit cdec42e, ``signoff run --only bench,mutants,coverage -j 6``
(signoff 1.6d) passed every run of the bench and both figures that the
configuration bounds, and failed only on the pending rows of the three,
which nothing failed under any more and which are removed::

  FAIL  bench        17 of 18 items passed, 2867 s
          fail pending/*: nothing fails under the pending row chachani:bench
  FAIL  coverage     3 of 4 items passed, 2876 s
  FAIL  mutants      2 of 3 items passed, 6472 s

All 12 runs print ``BENCH PASS``. The workload run measured 100% line
rate and the cut-through run 21 core cycles, coverage 98.55% of lines
and 98.03% of branches, and the mutants 26 of 30 and 17 of 20 (control)
caught, against 26 of 30 and 14 of 20. The survivors:

=========  ===========================================================  ===============================================
Mutant     Change                                                       Reason it survives
=========  ===========================================================  ===============================================
7, 9, 18,  as in run 025's record, whose mutant 105 is 104 here          as given there, none seen at the pins
26, 104
105        ``seen_count + 1`` with bit 1 inverted in the scheduler:     The start still stays pending until 26 ns
           the start stays pending 2 core cycles after the seen flag    after the SFD dibit, after the partner samples
           returns, not 4                                               it, so every outcome lies in the window of
                                                                        interface section 9.2. A test would need a
                                                                        tighter rule than 9.2 gives.
109        the clock request of port 4's assembler stuck at 1           The assembler's clock then never stops, which
                                                                        changes power and nothing at the pins.
=========  ===========================================================  ===============================================

The uncovered branches include the wait in ``CLOSE_FREE`` for a full
pending register and the start of a frame during a close
(``frame_discard``), which no run reaches.

3. Models and review
====================

Both Murphi models that carry the free path have the pending register
(commit e6a9119): the message model takes a chain into the register as
a step of its own, and the pipeline model's assembler returns to idle
once the chain is taken. The first model of the register, in which
``free_grant`` cleared the hold bit, failed 8 rules ("first cell while
the frame holds cells"), which is finding 11 and the change of commit
a12ea44. ``make model`` then passed: buffer_protocol 4,555,770 states in
240 s, qm_pipeline 1,385,677 states in 19 s, bank_bus 39,283 states in
9 s (4 threads). With three cells the pipeline model never holds a full
register when a second chain is due, and it reaches that case only with
one job slot (1,152,758 states, no error). Review row R31 holds the
finding and its fix.

4. Flow change
==============

Run 035 ended with the shift-mode removal checks from ``rst_n`` to
``u_spi.spi_req_toggle`` and ``u_free_reset.stage1`` missing by 1.168
ns, since the hold repair stopped with RSZ-0064 in both shift sessions
and the ECO stage's delay cells went only ahead of SCD pins. The
delay-cell step now also takes reset pins, whose ``rst_n`` paths keep
the bound of one core period in both sessions, and registers fed
straight from an input pad. Each round is sized for the slow corner's
gain of 0.65 ns a cell, up to four rounds and eight cells an endpoint,
and the global route stage's shift session calls it once the repair's
buffers are legal. A session of the step alone on run 035's global-route
database took shift hold and removal from -2.50 ns to -0.01 ns with 84
cells (shift setup +0.06 ns).

5. Layout
=========

``make gds`` ran from synthesis on the RTL of commit a12ea44, in a
checkout of that commit, at the thread counts of the flow's settings. A
first start at commit 093c80a was stopped in its tree stage once
finding 11 was known. Figures at the slow corner with the flow's
functional constraints, hold the worse of slow and fast; all are
estimates (placement, global-route or the stages' own extraction).

=====================================  =======  ========  =======  ==========================================
Stage                                  WNS ns   TNS ns    Hold ns  Other
=====================================  =======  ========  =======  ==========================================
placement, after repair                -0.258   -2.3      n/a      run 035: -0.19 ns
tree, after its repair                 -0.224   -0.7      n/a      3 endpoints, 246 hold buffers
global route, before repair            -1.26    -47.61    -0.08    no overflow, 12.26 m of wire
global route, after the stage          -0.32    -0.32     -0.08
shift hold session                     n/a      n/a       n/a      shift hold -2.78 ns, 0.00 ns after the
                                                                   repair and 68 delay cells in three rounds
repair rounds and hold                 0.00     0.00      +0.03    one round from -0.32 ns
ECO stage, before repair               -0.35    -0.95     +0.03    shift hold -0.86 ns, repaired to +0.03 ns
ECO stage, rounds 2 and 3, before      -1.08    -1.64     +0.03    then -0.03 ns before round 3
antenna stage, before its repair       -0.08    n/a       +0.03    after three diode rounds
antenna stage, after                   +0.02    0.00      +0.03    2 nets over the antenna ratio
=====================================  =======  ========  =======  ==========================================

The route stage took 53 minutes on 14 threads; its passes read 65,189,
28,158, 26,226, 1,926, 202, 77, 32, 23, 16, 16, 7, 6, 6, 1, 1, 1 and 0
violations, on 10.15 m of wire and 777,602 vias. The ECO stage's three
rounds took 2,437 s. The antenna stage found 692 nets over the ratio and
left 22, 3 and then none after three diode rounds (1,952 s); its repair
round buffered the SRAM inputs over slew, and its route left 6 nets over
the ratio, of which its last diode round left 2 (3,157 s in all):
``net28474`` at the input of the repair buffer ``eco_sram_9431935`` and
``net26988`` at ``A_BIST_MEN`` of the classifier's way 0 SRAM. Every
detailed route ended with no violation.

6. Sign-off run
===============

``signoff run signoff/chachani.toml --only`` (signoff 1.6d) in four runs
side by side from a checkout of commit 33cb39b on run 037's final
database and sealed GDS: ``drc`` (``-j 4``), ``lvs`` (``-j 3``),
``gatesim`` (``-j 3``), and every other check but bench, mutants and
coverage (``-j 5``), which had passed at commit cdec42e (section 2). Their
lines:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  placement    3 of 3 items passed, 67 s
  FAIL  antenna      0 of 1 items passed, 125 s
          fail nets: 2 nets break an antenna rule: net28474 on Metal3 at
          eco_sram_8431925/A (ratio 267.07, at most 200.00), net26988 on
          Metal3 at eco_sram_5631897/A (ratio 210.51, at most 200.00)
  PASS  crossings    16 of 16 items passed, 144 s
  PASS  equiv        6 of 6 items passed, 171 s
  PASS  parasitics   3 of 3 items passed, 549 s
  FAIL  electrical   25 of 28 items passed, 550 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          u_core.u_bank[2].u_unit.u_ram.u_ram/A_DOUT[25] 66.14 fF (at most 64)
  FAIL  slack        63 of 64 items passed, 558 s
          fail pending/*: nothing fails under the pending row chachani:slack
  PASS  corners      15 of 15 items passed, 558 s
  PASS  constrained  26 of 26 items passed, 1054 s
  PASS  clocks       21 of 21 items passed, 1054 s
  PASS  exceptions   3 of 3 items passed, 1054 s
  PASS  sdc          31 of 31 items passed, 1055 s
  PASS  grid         11 of 11 items passed, 1059 s
  PASS  macros       11 of 11 items passed, 1234 s
  OPEN  routing      5 of 6 items passed, 1306 s
  PASS  rtl          6 of 6 items passed, 1331 s
  PASS  drc          3 of 3 items passed, 2020 s
  PASS  lvs          25 of 25 items passed, 2752 s
  PASS  gatesim      24 of 24 items passed, 7268 s
  PASS  power        5 of 5 items passed, 2966 s
  PASS  ir           2 of 2 items passed, 3213 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  ERROR goals        1 of 3 items passed, 0 s
  OPEN  record       4 of 14 items passed, 0 s

Setup, hold, recovery and removal are met in every mode and corner, so
the slack row of the pending list is removed. The run's figures include
cell area 1,936,900 um2, 10.18 m of wire and 16.72 mW for the workload
run. The worst slacks are:

======  ===========  ==========  =========
Mode    Corner       Setup ns    Hold ns
======  ===========  ==========  =========
func    slow         +0.019      +0.209
func    typical      +3.165      +0.104
func    fast         +4.876      +0.033
shift   slow         +17.797     +0.102
shift   typical      +21.831     +0.054
shift   fast         +23.949     +0.009
bist    as func      as func     as func
======  ===========  ==========  =========

The shift removal checks from ``rst_n`` read +0.42 ns at slow and +0.009
ns at fast. The two antenna nets and the SRAM output over capacitance
stand in the pending list. ``scripts/utilization.py`` reads 54.0% of the
free area (99,764 cells without fillers) against its limit of 53%, up
from 53.6%, with the 152 flops of the pending free registers and the
shift session's 68 delay cells.

7. Not checked
==============

* The hand-off views, ``make checks`` and the pin list of run 037.
* A further repair round for the two antenna nets and the SRAM output.
* The tests of findings 8 to 10 of the buffer protocol document, and a
  run that fills a pending free register while the next chain is due.
* The goals check, which needs the bench's figures in the same run; the
  bench's run at commit cdec42e gave line rate 100% and cut-through 21.
* The bench with ``MSG_QUEUES`` = 3, and the weakness of
  ``+verilator+rand+reset+2`` listed in run 035's record.
