==================================================================
038 Unqueued chains appended to the pending free register
==================================================================

Run 038 mends a fault of run 037's RTL, in which a frame at the minimum
gap was dropped at ingress after a runt that followed an unqueued frame,
and takes the RTL of commit d964009 through the flow from synthesis
(``make gds``, variant ``main``) with the flow of commit a13d8de, which
also holds the SRAM outputs to a capacitance margin and repeats the
antenna stage's diode rounds after its repair.

1. RTL change
=============

Pending free register (``rx_assembler``). Run 037's assembler took the
chain of an unqueued frame (bad, missed, dropped, PD with no readers,
refused MD) into its one-entry pending free register only once the
register was empty or being granted, and otherwise waited in
``CLOSE_FREE``. The queue manager takes a held chain only after the
walks queued ahead of it, up to about 710 core cycles with eight ports
ending full-size frames at once. A runt that followed an unqueued
full-size frame at the minimum gap closed while the register still held
that frame's chain, and the frame after the runt, whose SFD came about
184 core cycles after the runt's end, found the close not done. It was
dropped and counted in ``DROPS`` although no case of interface section
8.3 applies. The bound of specification section 4.4 (710 cycles against
773) held only with a frame of 64 bytes or more between two closes.

``CLOSE_FREE`` now lasts one cycle. The chain goes into the empty
register, or into the register as the queue manager takes the chain held
there, or else it is linked onto the held chain's tail by one link write
(``link[pending_tail]`` gets the new head), and ``pending_tail`` moves to
the new tail. ``free_req`` stays low while that link write is out
(``append_wait``), so the walk from ``pending_head`` to ``pending_tail``
always reads the written link. The walk, its count, the splice and the
hold-bit clear by ``free_close`` are unchanged. Specification section
4.4 gives the bound that now holds: no close waits for a walk, and the
shortest frame that can close leaves 124 core cycles to the next frame's
first byte, against a close that ends 2 cycles after the last word, or
up to about 24 cycles for refused MD frames on eight ports at once.

2. Bench
========

``check_runt_close`` closes the ``admission`` run and has a run of its
own (``runt_close``). With ``PD_RESERVE`` at 0 and every port enabled,
all eight ports start on one ``clk_rmii`` edge, and each sends to the
next port, 48 idle cycles apart, a good 1,522-byte MD frame, the same
with a bad FCS, a runt, and a 64-byte MD or PD frame. The runt has 1, 4,
8, 12 or 16 bytes, those of 8 bytes and more with a correct FCS, and
each length runs with MD on the even and then on the odd ports. Both
good frames must be forwarded, ``RX_ERRORS`` must rise by 2 on every
port, ``DROPS`` must not move and ``FREE_CELLS`` must return to 512.
Run alone on a Verilator build of the bench with ``-DFUNCTIONAL`` at
``-O0``, seed 7:

::

  RTL of 6faee5e: BENCH FAIL runt_close: 36 errors, first: 1-byte runts,
    64-byte MD on even ports: frame 4 (64-byte PD, ident 24) from port 5
    not forwarded to port 6
    frame 4 lost on ports 5 to 7 (1-byte runts), 6 and 7 (4 and 8
    bytes), 7 (12 and 16 bytes), in both layouts
  RTL of d964009: BENCH PASS (seeds 3 and 7), 4.40 ms simulated

The ``admission`` run on the same builds fails with 36 errors on the RTL
of 6faee5e and passes on that of d964009 (13.26 ms simulated). Its
watchdog is now 20 ms.

3. Models and review
====================

Both Murphi models that carry the free path now close an unqueued frame
in one step and model the append, its link write and the hold of
``free_req`` (commit b810f5e). ``make model`` passed at that commit:
buffer_protocol 3,313,540 states in 178 s, qm_pipeline 2,575,079 states
in 40 s, bank_bus 39,283 states in 8 s (4 threads). Removing the hold of
``free_req`` fails "walk reads an unwritten link word" and "chain not
linked through to its tail", and letting the next frame's cell requests
pass the append's link write fails "an unqueued close never waits" and
"one link request per assembler" (buffer protocol findings 12 and 13).
Review row R32 holds the finding and its test.

4. Flow change
==============

Run 037's sign-off read bank 2's ``A_DOUT[25]`` at 66.14 fF against the
Liberty limit of 64 fF, after the antenna stage's last diode round and
route, which no repair follows. The ECO and antenna stages now hold every
SRAM output to 56 fF, so that the repair buffers outputs over it with 8
fF to spare. The antenna stage's one diode round after its repair round
left 2 of 6 nets over the ratio, so it now runs as many rounds there as
before the repair.

5. Layout
=========

``make gds`` ran from synthesis on the RTL of commit d964009 with the
flow of commit a13d8de, in a checkout of that commit, at the thread
counts of the flow's settings. Figures at the slow corner with the
flow's functional constraints, hold the worse of slow and fast; all are
estimates (placement, global-route or the stages' own extraction).

=====================================  =======  ========  =======  ==========================================
Stage                                  WNS ns   TNS ns    Hold ns  Other
=====================================  =======  ========  =======  ==========================================
tree, after its repair                 +0.002   0.0       +0.03    run 037: -0.224 ns
global route, before repair            -6.86    -1132.81  -0.76    overflow 2 (one each on Metal3 and
                                                                   Metal5), 13.17 m of wire
global route, after the stage          0.00     0.00      +0.03    shift hold -2.96 ns, then -0.01 ns with 5
                                                                   delay cells
ECO stage, before repair               -0.40    -3.24     +0.03    5 SRAM outputs over 56 fF buffered
ECO stage, round 3, before             -0.30    -0.54     +0.03
antenna stage, before its repair       -0.35    -1.05     +0.03    after three diode rounds
antenna stage, after                   -0.29    -1.28     +0.03    no net over the antenna ratio
=====================================  =======  ========  =======  ==========================================

The route stage took 4,573 s on 14 threads; its passes read 75,421,
31,245, 29,701, 3,136, 917, 232, 97, 31, 31, 7 and down to 0 violations,
on 10.90 m of wire and 816,720 vias. The antenna stage found 650 nets
over the ratio and left 25, 4 and then 9 after its repair round, and its
rounds after the repair left 1 and then none. Every detailed route ended
with no violation. The flow's last extraction reads setup -0.29 ns, which
the repair round ahead of the last diode rounds did not hold.

6. Sign-off run
===============

``signoff run signoff/chachani.toml --only`` (signoff 1.6d) in three runs
side by side from a checkout of commit 50c2df6 on run 038's final
database and sealed GDS: ``drc`` (``-j 3``), ``lvs`` (``-j 3``), and
every other check but bench, mutants, coverage and gatesim (``-j 5``).
Their lines:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  placement    3 of 3 items passed, 67 s
  FAIL  antenna      1 of 2 items passed, 121 s
          fail pending/*: nothing fails under the pending row
          chachani:antenna: remove the row
  PASS  crossings    16 of 16 items passed, 144 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  parasitics   3 of 3 items passed, 604 s
  OPEN  electrical   16 of 28 items passed, 605 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          u_core.u_bank[6].u_unit.u_ram.u_ram/A_DOUT[47] 65.5 fF (at most 64)
          fail slew/func/slow_1p08V_125C: 2 pins over; worst
          u_core.u_bank[7].u_unit.u_ram.u_ram/A_ADDR[8] 0.6438 ns (at most
          0.5952), u_core.u_bank[2].u_unit.u_ram.u_ram/A_BIST_WEN 0.6213 ns
  PASS  grid         11 of 11 items passed, 605 s
  PASS  corners      15 of 15 items passed, 608 s
  FAIL  slack        60 of 63 items passed, 609 s
          fail setup/func/slow_1p08V_125C: -0.29158 ns (at least 0),
          u_core.frame_accept$_DFF_PN0_/Q to
          u_core.u_clk.gen_port_gates[6].u_port_core_gate.u_cell/GATE; 11 of
          35936 endpoints miss, by 1.28 ns in all
          fail hold/shift/fast_1p32V_m40C: -0.011246 ns (at least 0), rst_n
          to u_core.u_port[5].u_slice.u_rmii_rx.state[1]$_DFFE_PN0P_/D
  PASS  constrained  26 of 26 items passed, 1126 s
  PASS  clocks       21 of 21 items passed, 1126 s
  PASS  exceptions   3 of 3 items passed, 1127 s
  PASS  sdc          31 of 31 items passed, 1127 s
  OPEN  routing      5 of 6 items passed, 1292 s
  PASS  macros       11 of 11 items passed, 1296 s
  PASS  rtl          6 of 6 items passed, 1406 s
  PASS  drc          3 of 3 items passed, 1959 s
  PASS  lvs          25 of 25 items passed, 2793 s
  PASS  power        5 of 5 items passed, 3428 s
  PASS  ir           2 of 2 items passed, 3652 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  ERROR goals        1 of 3 items passed, 0 s
  OPEN  record       4 of 14 items passed, 0 s

No net breaks an antenna rule, so the antenna row of the pending list is
removed. Setup misses by 0.292 ns at slow in func and bist, where the
flow's own extraction after the antenna stage read -0.29 ns, and shift
hold by 0.011 ns at fast; both stand in a new slack row. The SRAM
outputs held to 56 fF in the flow did not keep bank 6's ``A_DOUT[47]``
under 64 fF, and two SRAM inputs are over slew. These pins and the
setup paths change in the antenna stage's diode rounds after its repair
round, which no repair follows. The electrical row now gives run 038's
figures. Power reads 16.95 mW for the workload run. ``scripts/utilization.py`` reads 54.5% of the free area
(100,898 cells without fillers) against its limit of 53%.

At commit 50c2df6, ``signoff run --only bench,mutants,coverage -j 4``
passed all three: 17 of 17 bench items, line rate 100% and cut-through
21 core cycles, 98.56% of lines and 98.14% of branches, 26 of 30 and 17
of 20 (control) mutants caught. The survivors are those of run 037's
record (7, 9, 18, 26, 104, 105, and 108, which was 109 there: the clock
request of port 4's assembler stuck at 1).

7. Not checked
==============

* The gate-level bench on run 038's netlist, which was not started, and
  the goals check, which needs the bench's figures in the same run.
* An ECO round on run 038's routed database for the setup and hold
  misses, the SRAM output over capacitance and the two inputs over slew.
* The hand-off views, ``make checks`` and the pin list of run 038.
* The tests of findings 8 to 10 and 13 of the buffer protocol document.
