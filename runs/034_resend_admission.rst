==================================================================
034 Transmit resend, FIFOs of eight and bound PD admission
==================================================================

Run 034 mends three faults of the RTL that the pins showed, and takes the
mended RTL through the flow from synthesis (``make gds``, variant
``main``). The flow is that of run 033 with the antenna stage's repair
round of commit 53f221a. The RTL and the bench are those of commit
a6bf57c, which the documents of commits 6a9ea7c and 4366735 follow.

1. RTL changes
==============

RMII soft reset (``egress_scheduler``, ``tx_framer``, ``tx_reader``,
``rmii_tx``). The scheduler starts the next frame in the core once the
transmitter has taken the previous start and the framer has queued its
FCS, so the next frame is popped and read while the previous one still
has dibits and its gap to run. An RMII soft reset cleared the start
toggle, dropping the start that ``rmii_tx`` had not taken, and the
framer discarded that frame, released its cells and counted it in
``TX_FRAMES``: a queued frame was lost with no count of the loss.
``rmii_tx`` also left its reset in ``STATE_IDLE``, so the next frame
followed a cut frame after 34 or 35 idle cycles. The scheduler now keeps
``start_pending`` through the reset, and a start still pending at the
reset sets ``tx_resend``: the copy in flight is dropped without a release
or a count, and the same descriptor is started again from its head.
``rmii_tx`` enters ``STATE_GAP`` on its reset and on ``core_down``. The
core soft reset, the BIST hold and ``rst_n`` clear the scheduler, reader
and framer together with the queues, so they needed no change.

Descriptor FIFOs (``egress_queues``, ``queue_manager``). The registered
space flag fell once a FIFO held seven descriptors (``QUEUE_DEPTH - 2``),
because the queue manager sampled PD space at the decision, before the
enqueue of a decision two cycles earlier was counted. The flag now falls
at eight, and PD space is checked in the cycle after the decision, when
every earlier enqueue is counted; lookups start two cycles apart, so no
other PD write falls between the check and the enqueue.

Frames for disabled ports (``queue_manager``, ``port_slice``,
``chachani_core``). Copies for a disabled port were accepted while its
FIFO had room and PD took any free cell, so three disabled ports held 504
cells and PD between enabled ports was dropped. At the PD check a copy
for a disabled port is now refused while ``md_admit`` is low, and a frame
that keeps such a copy sets ``reserve_bound`` of its ingress port, after
which its cells follow the MD rule. The review of this rule is rows R14
to R21 of the review table, three of them open.

Synthesis of the same flow (``make synth``): 121,499 cells of which
15,206 flops, against 121,443 and 15,180 at commit 1ae3194, with the
ABC buffers that the placement removes.

2. Bench
========

The new checks close the runs of their topic (``resets``, ``admission``).
On the RTL of commit 1ae3194 both runs failed, and every other run
passed:

::

  RMII soft reset 150 dibits before the end of a 300-byte frame on port 6
    (cut 147 dibits short): the queued frame started after 35 clk_rmii
    cycles with rmii_tx_en low, at least 48 required
  RMII soft reset 3 dibits before the end of a 300-byte frame on port 6
    (cut 2 dibits short): the queued 64-byte frame (ident 277) never left
    whole, 0 rmii_tx_en pulses after the long frame
  (the same at 7, 11, 14 and 17 dibits, and 10 and 30 cycles into the gap)
  10 frames for each of 2 FIFOs of disabled port 4: FREE_CELLS 498,
    expected 496
  PD FIFO of port 4: 7 of 10 frames sent once the port was enabled
  1000-byte PD frame from port 0 to idle port 1 not forwarded with 24
    frames held for disabled ports (FREE_CELLS 8 after it)

On the mended RTL (``signoff run --only design,bench``) all twelve runs
pass, with ``line_rate_pct`` 100 and ``cut_through_cycles`` 21, both as
before. The runs took 85 s in all on a loaded machine (41 s before on an
idle one), against the command's guide of 40 s; the admission run's
buffer fill and drain for disabled ports take about 1.6 ms of simulated
time.

The same bench on a copy of the sources with ``MSG_QUEUES`` = 3 (the
package's one line changed, outside the repository) passes all twelve
runs too, with the same figures; the FIFO check then fills four FIFOs
and expects ``FREE_CELLS`` 480.

Mutants and coverage (``signoff run --only mutants,coverage``) pass: 26
of 30 and 19 of 20 mutants caught, 98.19% of lines and 97.59% of
branches. The survivors are those of run 025's record (mutant 104 is
its 105, ``~overflow`` in a receive assembler, renumbered by the draw).
Mutant 105 of this draw inverts ``seen_sync`` where ``start_pending``
clears, in the new scheduler logic, and the resets run's new check
catches it; without that check it survived.

The Murphi models pass (``make model``): the buffer protocol model, in
which any accepted PD frame may be bound at its decision, has 776,763
states (714,450 before).

3. Layout
=========

``make gds`` ran from synthesis on an empty build, at the thread counts
of the flow's settings. Figures at the slow corner with the flow's
functional constraints; all are estimates (placement, global-route or
the stages' own extraction).

=====================================  =======  ========  =======  ==========================================
Stage                                  WNS ns   TNS ns    Hold ns  Other
=====================================  =======  ========  =======  ==========================================
placement, after repair                -0.31    -2.16     n/a      run 033: -0.53 ns
tree, after its repair                 -0.186   -0.6      n/a      3 endpoints, 247 hold buffers; core
                                                                   branches 3.622 to 3.791 ns
global route, before repair            -2.72    -67.43    -0.04    no overflow, 12.07 m of wire
global route, after the stage          -0.20    -1.67     -0.06
shift hold session                     n/a      n/a       +0.03    from -2.88 ns, 165 hold buffers
repair rounds and hold                 +0.001   0.00      +0.03    rounds from -0.199 and -0.008 ns
ECO stage, before repair               -0.14    -0.81     +0.03    shift hold -0.46 ns repaired to +0.03
ECO stage, rounds 2 and 3, before      -0.03    -0.04     +0.03    then -0.02 ns before round 3
antenna stage, before its repair       -0.08    -0.61     +0.02    after three diode rounds
antenna stage, after                   -0.04    -0.46     +0.03    3 nets over the antenna ratio
=====================================  =======  ========  =======  ==========================================

The route stage took 58 minutes (3,476 s on 14 threads); its passes
read 60,289, 26,501, 25,054, 1,574, 145, 68, 39, 38, 38, 2 and 0
violations, on 9.98 m of wire and 765,245 vias. The ECO stage's first
repair buffered 103 SRAM inputs and 2 SRAM outputs and rerouted 230
nets; its two further rounds changed 26 and 18 nets (3,862 s in all).

The antenna stage (commit 53f221a) found 729 nets over the ratio and
left 27, then 3, after its three diode rounds (1,834 s). Its repair
round then buffered 18 SRAM inputs and 2 SRAM outputs, changed 130 nets
and rerouted 91; the route left 4 nets over the ratio, and one more
diode round 3. Every detailed route of both stages ended with no
violation. ``scripts/utilization.py`` reads 53.4% of the free area on
the final database, over its limit of 53%, as in run 033.

The sign-off command's whole run on the sealed GDS is given in
section 4.

4. Sign-off run
===============

``signoff run signoff/chachani.toml -j 12`` (signoff 1.6d, the
configuration of commit 5031d13) on the final database and sealed GDS
ran for 55 minutes and ended with SIGNOFF FAIL, only on the DRC pending
row that nothing failed under any more; with that row removed, every
failure is on the pending list. Its lines:

::

  PASS  equiv        6 of 6 items passed, 919 s
  PASS  crossings    16 of 16 items passed, 934 s
  OPEN  antenna      0 of 1 items passed, 970 s
  PASS  placement    3 of 3 items passed, 1808 s
  PASS  bench        17 of 17 items passed, 1939 s
  PASS  parasitics   3 of 3 items passed, 1973 s
  OPEN  electrical   16 of 28 items passed, 1974 s
  OPEN  slack        61 of 63 items passed, 1979 s
  PASS  corners      15 of 15 items passed, 1979 s
  PASS  coverage     3 of 3 items passed, 2281 s
  FAIL  drc          3 of 4 items passed, 2378 s
          fail pending/*: nothing fails under the pending row chachani:drc
  PASS  constrained  26 of 26 items passed, 2554 s
  PASS  clocks       21 of 21 items passed, 2554 s
  PASS  exceptions   3 of 3 items passed, 2554 s
  PASS  sdc          31 of 31 items passed, 2554 s
  PASS  grid         11 of 11 items passed, 2707 s
  PASS  macros       11 of 11 items passed, 2933 s
  OPEN  routing      5 of 6 items passed, 2955 s
  PASS  power        5 of 5 items passed, 3010 s
  PASS  gatesim      24 of 24 items passed, 3022 s
  PASS  rtl          6 of 6 items passed, 3040 s
  PASS  lvs          25 of 25 items passed, 3163 s
  PASS  ir           2 of 2 items passed, 3221 s
  PASS  mutants      2 of 2 items passed, 3276 s
  PASS  goals        3 of 3 items passed, 0 s
  OPEN  record       13 of 24 items passed, 0 s
  SIGNOFF FAIL chachani (not signed off): 24 passed; failed: drc; open:
    routing, antenna, slack, electrical, record

Its figures include setup slack +0.0077 ns, hold slack -0.139 ns, cell
area 1,914,100 um2, 9.99 m of wire and 16.61 mW for the workload run.

Setup is met in every mode and corner. The one hold miss is in shift,
-0.139 ns at fast, from ``rmii_rxd[4]`` through its pad to the scan
input of ``u_core.u_clk.u_free_reset.stage1``, a chain head. Banks 4
and 5's ``A_DIN[25]`` are over the slew limit (0.634 ns against 0.595 ns
at slow) and bank 1's ``A_DOUT[7]`` is at 65.34 fF against 64 fF, after
the antenna stage's last diode round. Three nets are over the antenna
ratio (worst 369.20 on Metal3). The main, wells and density decks find
no marker, so the DRC row of the pending list is removed. Routing fails
only on its ``tool:`` row (the 66 bond pads on TopMetal2). The bench
passes on the synthesized and the final netlist from every start, the
final netlist matches the RTL, and LVS, IR drop and mutants pass. The
project's own checks of the final layout (``make checks``) and the
hand-off views were not run for this layout.

5. Not checked
==============

* An RMII soft reset within about three core cycles after the
  transmitter has taken a start is seen as a start not taken: up to two
  preamble dibits leave the pins, and the frame follows whole after the
  gap (interface specification, section 9.2). No bench check lands there.
* A frame taken by the transmitter whose first byte had not reached the
  framer when the RMII reset ends would be pushed with no start. The
  reset lasts 64 core cycles, longer than the reader's first read, so no
  case was found, and none is tested.
* A cut-through PD copy caught by the resend whose receive side the same
  RMII reset cut is sent again whole with a stomped FCS.
* A port's RMII clock now runs while its RMII side is in reset and for
  47 cycles after, since ``rmii_tx`` waits out its gap. The idle and
  partial-load windows have no reset in them.
