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

RESULTS_LAYOUT

4. Not checked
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
