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

The sign-off command on run 038's sealed GDS, in three ``signoff run
--only`` runs side by side from commit 50c2df6 (drc, lvs, and every
other check but bench, mutants, coverage and gatesim), had not ended
when this record was written. Run 037's misses stay in the pending list
until a layout meets them.

7. Not checked
==============

* Run 038's sign-off, the gate-level bench on its netlist, the hand-off
  views, ``make checks`` and the pin list.
* Mutants and coverage at commit 50c2df6, still running; the bench there
  passed (17 of 17 items).
* The tests of findings 8 to 10 and 13 of the buffer protocol document.
