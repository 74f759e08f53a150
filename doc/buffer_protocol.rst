===============
Buffer Protocol
===============

1. Design
=========

Frames are stored in 64-byte cells of the shared buffer and chained through
the link SRAM, one 16-bit word per cell. The receive assemblers take cells
from the queue manager and write the link words. The queue manager owns the
free list, the free-cell count and every reader count. The transmit readers
walk a frame's chain and release it when their last byte has been handed
over. The last release of a frame returns its cells to the free list.

The messages between the units are given in the following table. Every
request is held with its data until its grant.

============================  ==================  ==================================================
Message                       From, to            Meaning
============================  ==================  ==================================================
``alloc_req``                 assembler, QM       Next cell (``alloc_md`` marks an MD frame after its decision)
``link_req``                  assembler, QM       Link word of a full cell, the last word of a frame, or an append
decision (``dec_valid``)      classifier, all     PD admission in the QM, abort or continue in the assembler
``pd_admit_valid``            QM, assembler       Reader count of a PD frame (0 aborts it)
``md_enq_req``                assembler, QM       A good MD frame is complete
``md_enq_grant``              QM, assembler       Reader count of the MD frame (0: refused, the assembler frees it)
``free_close``                assembler, QM       An unqueued chain has closed, so the port's hold bit is cleared
``free_req``                  assembler, QM       Return the chain held in the assembler's pending free register
enqueue (``enq_valid``)       QM, slices          Descriptor into a PD or MD FIFO
``next_req``                  reader, QM          Link word of one cell
``release_req``               reader, QM          One reader has sent or discarded a frame
============================  ==================  ==================================================

2. Normal Operation
===================

2.1 Allocation
--------------

Allocation is granted from a prefetch FIFO of two free cells, so a grant
needs no SRAM read. The FIFO is refilled from the head of the free list, which
is linked through the link SRAM, with one read per cell. One cell is granted
per cycle. A frame's first cell is granted whenever a cell is free. A PD frame
takes further cells while any cell is free, and an MD frame only while
``FREE_CELLS`` is above ``PD_RESERVE``. ``md_admit`` is registered
from the next value of the count, so it is exact in every cycle.
``FREE_CELLS`` counts the free list and the prefetch FIFO.

2.2 Linking and Read While Write
--------------------------------

The assembler writes the link word of a cell when the next cell is known, and
the last word (bytes in the last cell, bad flag) when the frame ends. A PD
head word carries the reader count, so it is written after ``pd_admit_valid``.
An MD head word gets its count from the queue manager, which writes
``md_enq_head_link`` with the count inserted before the descriptor is put on
the enqueue bus.

A reader compares its descriptor's head with ``wr_head`` of the descriptor's
ingress port. While that port's ``wr_busy`` is high and the heads match, the
following limits hold:

* a word of the frame is read only when all its bytes are below ``wr_bytes``,
* the link word of cell k is read only when ``wr_bytes`` is above 64 (k + 1),
* the frame's last byte is handed over only once its length is known from the
  last link word.

The second limit needs a rule on the assembler side: ``wr_bytes`` must count
no byte of cell k + 1 before the link word of cell k has been granted. Once
``wr_busy`` is low, or the heads differ, all link words of the frame are
final and the reader walks the chain without limits.

2.3 Release
-----------

A release is a read-modify-write of the head's link word in one pipeline, in
which no other unit changes a reader count. Its schedule on the single SRAM
port is given in the following table, for a release granted in cycle t.

=======  =======================================================================
Cycle    Action
=======  =======================================================================
t        ``release_grant``, read of the head word (``A_MEN``, ``A_REN``)
t + 1    ``A_DOUT`` into the capture flops
t + 2    Count from the capture flops or the bypass, write-back of count - 1
t + 3    The write-back register holds the head and the written count
=======  =======================================================================

The write-back in cycle t + 2 has the port before every other requester. A
second release of the same head can be granted in cycle t + 1, and its read
then returns the old count. In its cycle t + 3 the head is compared with the
write-back register, and on a match the registered count is used in place of
the capture flops. No other write can fall between a release's read and its
write-back, so this one register is the only bypass. When the count reaches
zero, the chain head to tail becomes a free job.

2.4 Free Engine
---------------

Free jobs come from the last release and from ``free_req``. They wait in a
queue of two. The engine walks each chain from head to tail to count its
cells, with one link read per cell and no read for the tail, which is
compared by address. It then splices the chain onto the tail of the free
list with one write and adds the count to ``FREE_CELLS``. A release or a
free request is accepted only while the queued jobs and the releases in the
pipeline leave a job slot, so a job is never lost.

Each assembler hands a chain that it must free (bad, unhit or dropped frame,
PD frame without readers, refused MD frame) to a pending free register,
which holds a head and a tail and raises ``free_req``. The hand-over takes
the one cycle that the close spends in ``CLOSE_FREE``, and the next frame can
start while the free engine is busy. The chain goes into the register when
the register is empty, or when ``free_grant`` takes the held chain in that
cycle. Otherwise it is appended to the held chain. The assembler requests one
link write at ``pending_tail`` with the new head as next pointer and the last
bit 0, and ``pending_tail`` moves to the new tail while ``pending_head``
stays. ``free_req`` is held low until that link write is granted, so the
walk from ``pending_head`` to ``pending_tail`` reads only written link words
and counts every appended chain in one job.

The append uses the assembler's single link request register. The next
frame's cell requests and link writes therefore wait until the append's link
write is granted. A close never finds the register busy, because its own
frame's link writes and cell requests have all been granted by then, so no
close waits for the queue manager.

Splicing onto an empty list sets head and tail and writes nothing, because
the old tail cell may already be in the prefetch FIFO or in a frame. A
refill read that takes the last cell of the list leaves the head unchanged
when its data returns, so a splice in between is kept.

The port priority, highest first, is: reader-count write-back, init, MD head
write, assembler link writes, splice, next reads, release reads, walk reads,
refill reads.

2.5 Bank Buses
--------------

The word of a cell at offset k is stored in bank k, at the cell's row.
Each bank has one SRAM port, so a read and a write never reach one bank in
the same cycle. The schedule of a write and of a read, counted from their
grants, is given in the following table.

=====  ============================================  ================================================
Cycle  Write                                         Read
=====  ============================================  ================================================
0      ``wr_grant``, ``wr_bytes`` counts the word    ``rd_grant``
1      Bank written                                  Bank reserved (``read_bank_next``)
2                                                    Bank read (``A_MEN``, ``A_REN``)
3                                                    ``A_DOUT`` into the capture register
4                                                    ``rd_data`` from the OR tree of the banks
5                                                    ``rd_valid``
=====  ============================================  ================================================

A write is granted only while its bank is not reserved, so it never
reaches the bank in the same cycle as a read of that bank. The
reservation is a register, which keeps the read arbiter's grant out of the
write arbiter's cycle. A word counted in ``wr_bytes`` is written in the
next cycle. A reader that sees the count raises ``rd_req`` in the cycle
after, so its read reaches the bank at least two cycles after the
write.

3. Special Cases
================

A frame aborted before its decision (first cell refused, or an unclassified
frame needing a second cell) still receives its decision. An assembler that
holds cells frees them, after the decision if the frame is PD, so that the
queue manager never enqueues a freed head. A frame that was refused its
first cell owns no cell, and ``wr_head`` then still names an older frame. The
queue manager therefore keeps one bit per ingress port, set by the grant of a
frame's first cell and cleared by its last link write or by ``free_close``,
which the assembler asserts in the close cycle of every unqueued chain. The
append's link word has the last bit 0 and leaves the bit alone. A PD
decision for a port whose bit is clear enqueues nothing and answers a reader
count of 0. The bit must not be cleared by ``free_grant``, because the next
frame of the port may already hold its first cell when the held chain is
granted (finding 11).

An MD frame that no port accepts is refused at its enqueue. The queue manager
grants ``md_enq_req`` with a reader count of 0 and frees nothing. The
assembler then hands the chain, whose last link word is already written, to
its pending free register as for an aborted frame.

A PD frame that is aborted or bad after its admission keeps its readers. The
assembler writes the last link word at the current cell with the bad flag,
and every reader ends the frame with ``tx_bad``. The readers then release it
in the usual way.

A copy for a port whose ``PORT_CONTROL[0]`` is 0 is refused at the check,
PD in the cycle after its decision and MD at its enqueue, as a copy is
refused by a full FIFO. It is not a reader. While the bit is 0, the port's scheduler takes
its descriptors one at a time and discards them. The reader walks each
chain as it does for a send, under the limits of section 2.2 while the
frame is still being written, and ends it with ``release_req``, so the
discard needs no message of its own. The scheduler reads the bit at each
start instead of flushing its FIFOs when the bit is written, because a
copy checked just before the write reaches its FIFO after it. A
descriptor held for a resend after an RMII soft reset still holds a reader
count, so it is discarded first. A copy already started is read and
released as usual. Every cell is therefore free again once traffic has
gone, whatever the port enables are.

A reset of the datapath clears every unit at once, and init relinks all 512
cells, so no message survives a reset.

4. Model Checking
=================

Three Murphi models are run by ``make model`` (rumur, ``--deadlock-detection
stuck``, C compiled with ``gcc -O2 -mcx16``, 4 threads). The first,
``model/murphi/buffer_protocol.m``, has the messages of section 1 with every
request and answer as one atomic step, except that a PD check and its FIFO
write are two steps. It also has ``PORT_CONTROL[0]`` of one egress port,
cleared and set during traffic, the refusal and discard of section 3, and an
RMII soft reset that catches a copy being sent before its preamble and holds
it for a new start. The second, ``model/murphi/qm_pipeline.m``, has the link
SRAM port of the queue manager cycle by cycle: link words, ``A_DOUT`` and
capture flops, the two read stages, the write-back register, free-list head
and tail, prefetch FIFO, free count, job queue, walk and splice. It has one
assembler with its pending free register, the append and the append's link
write, and the readers as requesters. In any cycle another port's free
request can take the free grant, and another port's link write can take the
link port, which stands for the seven other assemblers. In the message model
the close, the append's link write and the grant of the held chain are steps
of their own, and the grant frees the chain at once. A closed chain's words
and its tail's link word are undefined there, because nothing reads them
again. The third, ``model/murphi/bank_bus.m``, has the bank buses of section
2.5 cycle by cycle: the assemblers' word requests and ``wr_bytes``, the
write grant and bank write, the read grant, reservation, bank read, capture
and output stages, and readers that follow ``wr_bytes``. Its grants are free
choices among the eligible requests, taken whenever one is eligible. Idle
fields are undefined in all models.

The properties are listed in the following table.

=============================================  ===================  ==================  ==========
Property                                       buffer_protocol      qm_pipeline         bank_bus
=============================================  ===================  ==================  ==========
A cell is free or in exactly one frame         yes                  yes                 no
``FREE_CELLS`` equals the free cells           yes                  yes                 no
Reader reads no unwritten or freed word        yes                  no                  unwritten
Words of a frame read in order, none missing   yes                  no                  yes
No release lost or counted twice               yes                  yes                 no
No chain lost or freed twice in the register   yes                  yes                 no
Register holds exactly its chains' cells       yes                  yes                 no
Held chain linked to its tail when granted     yes                  yes                 no
Unqueued close never waits                     yes                  yes                 no
One link request per assembler                 no                   yes                 no
Every cell free when traffic stops             yes                  yes                 no
No read and write in one bank in one cycle     no                   no                  yes
Traffic can always drain (liveness)            yes                  yes                 yes
Traffic drains with a port left disabled       yes                  no                  no
No state without a successor                   yes                  yes                 yes
=============================================  ===================  ==================  ==========

The sizes and run times, as measured by one run of ``make model`` at commit
b810f5e on the project's build machine, are given in the following table.

==================  ===========================================================  ==========  =======
Model               Size                                                         States      Time
==================  ===========================================================  ==========  =======
buffer_protocol     1 assembler, 2 readers, 4 cells, 1-word cells, frames of     3,313,540   178 s
                    1 or 2 cells, 1 descriptor per egress port, reserve 1,
                    1 port enable, 1 pending free register with appends
qm_pipeline         1 assembler, 2 readers, 3 cells, prefetch 2, 2 job slots,    2,575,079   40 s
                    1 pending free register with appends, frames of 1 or 2
                    cells
bank_bus            2 assemblers, 2 readers, 2 banks, frames of 4 words          39,283      8 s
==================  ===========================================================  ==========  =======

The message model spends 43 s exploring and the rest in the liveness proof,
which rumur runs on one thread.

5. Limits of the Models
=======================

The message model with two assemblers did not finish within five minutes
(more than 60 million states with three cells), so both models have one
assembler. Two assemblers competing for the last cell, or for the reserve,
are therefore not checked, and must be covered by the testbench. With one
assembler the ingress bit of the mask is never set, so the mask clear is not
checked either. The separate PD and MD FIFOs are one FIFO per egress port,
and a cell holds one word. Datapath resets are left out of both models,
because a datapath reset returns every unit to the start state. Init is
taken as done in the pipeline model. The pipeline model does not check data
or byte order, and its assembler writes link words in order without the
read-while-write limits of section 2.2. Neither of these two models has the
read arbiter, the banks or ``tx_ready``.

The pipeline model reaches an append with three cells only because the free
grant can go to another port, and its held chain then has at most three
cells. The chains of the other ports, and their link words, are not in it.
With four cells it did not finish within five minutes (64.6 million states
explored in 298 s, about 1.6 million still queued). The message model holds
chains of up to four cells, joined by up to three appends. It frees a
granted chain at once, so the order of the walk's reads against the append's
link write is checked in the pipeline model alone. Both models require the
held chain to be linked through to its tail when it is granted, which is
what the low ``free_req`` gives.

In the message model only port 1 can be disabled, and port 2 stays
enabled. With both enables changing it took 197 s to 244 s (4,071,290
states), too close to the five minutes. Two discards of one
frame are therefore not checked, but they release as two sends do. A
disabled port is enabled again only once it holds no copy. The drain
property then cannot be met by enabling the port, so it shows that the
discard alone frees a disabled port's cells. A port enabled in the middle
of a discard is not checked, which changes only whether its next copy is
sent. The MD check and its enqueue are one step. An RMII soft reset holds
the caught copy at once, where the reader reads on to the frame's end
without sending. A reset that cuts a frame on the pins ends in an ordinary
release and is not modelled apart. The send and the discard are the same
walk, and the transmitter, the counters and the shapers are left out. The
pipeline model has no port enables, because a discard ends with an
ordinary ``release_req``.

The bank model has two banks, one row per word and frames that end
without link words, and each reader follows one assembler. Its free
grants cover every round-robin order but not the fairness of round robin,
so a starved requester is not checked. With three assemblers and frames of
four words it did not finish within five minutes (more than 1.2 million
states).

6. Findings
===========

The findings below came from the models and from the decisions taken while
writing them. Each names its testbench test.

=====  ===========================================================  ==================================================
No.    Failing case                                                 Rule taken, and the test
=====  ===========================================================  ==================================================
1      Two readers release one head in adjacent cycles. Without     Write-back register and address compare (section
       the bypass the second read returns the old count, both       2.3). Test: multicast to three, then to seven
       write 1, and the frame is never freed (qm_pipeline,          ports, releases in adjacent cycles, ``FREE_CELLS``
       "reader count lost a decrement", 14 rules).                  back to 512.
2      A PD frame refused its first cell gets a PD hit. The queue   Per-port bit of a held frame in the queue manager
       manager enqueues ``wr_head``, which names an older frame     (section 3). Test: buffer full, PD frame arrives
       (buffer_protocol, "read of undefined value in a.head",       and is refused, its decision enqueues nothing,
       2 rules).                                                    and the older frame is sent once.
3      A reader reads the link word of a cell while its next        Link word of cell k granted before ``wr_bytes``
       cell is being written, before the assembler's link write.    passes 64 (k + 1) (section 2.2). Test: long PD
       The word is stale and the walk leaves the frame.             frame cut through while the link port is busy.
4      A splice onto an empty list writes the old tail's link       No write when the list is empty, and a refill of
       word, while that cell is already allocated.                  the last cell does not move the head. Test: buffer
                                                                    drained to 0 free cells, then frees and
                                                                    allocations in adjacent cycles.
5      Frees from releases, aborts and zero MD enqueues meet in     Job queue of two and a slot check at each grant
       one cycle and a job is lost.                                 (section 2.4). Test: abort and last release of
                                                                    another frame in the same cycle.
6      An MD frame aborted with a link write pending loses the      An abort takes effect between cells, never with
       pending cell.                                                a link write pending. Test: MD frame aborted by
                                                                    the reserve while it takes its second cell.
7      A write is granted to the bank that a read granted in the    The write arbiter skips the reserved bank
       cycle before will read. Both reach the single SRAM port      (section 2.5). Test: the workload run, all eight
       in one cycle (bank_bus, "read and write meet in one bank",   ports at line rate with every byte checked.
       6 rules).
8      A PD copy is started on port 1, an RMII soft reset catches   A held copy is discarded like a queued one, and
       it before its preamble, and port 1 is disabled. If held      first (section 3). Test: PD frame started behind
       copies start again only on an enabled port, the copy keeps   a frame on the wire, RMII soft reset, port
       its reader count and the frame's cells are never freed       disabled before the reset ends; one count in the
       (buffer_protocol, "traffic drains" violated).                port's ``DROPS``, ``FREE_CELLS`` back to 512.
9      A PD frame is checked for ports 1 and 2, port 1 is           The discard walks the chain under the limits of
       disabled, and the discard releases the copy as it starts.    section 2.2 and releases at the frame end. Test:
       Before the first link write the head has no reader count     long PD frame cut through to two ports, one
       ("discard of a head without count", 6 rules). After it,      disabled just after the check; the other copy
       the release frees the chain while the second cell is still   sent whole, ``FREE_CELLS`` back to 512.
       being written ("walk reads an unwritten link word",
       10 rules).
10     The disable flushes the FIFO once, and later copies wait     The scheduler reads ``PORT_CONTROL[0]`` at each
       for an enable. A PD copy is checked while port 1 is          start (section 3). Test: ``PORT_CONTROL[0]``
       enabled and busy with an earlier frame, port 1 is            cleared in each cycle from two before to two
       disabled and flushes an empty FIFO, and the descriptor is    after a PD check; ``FREE_CELLS`` back to 512.
       written after it and stays there (buffer_protocol,
       "traffic drains" violated).
11     An unhit frame is aborted after its first cell, and its      The hold bit is cleared when the chain enters the
       chain waits in the pending free register with the hold       pending free register, not by ``free_grant``
       bit still set. The next frame of the port takes its first    (section 3). Test: unhit frame on port 0 while
       cell while the bit is set, and the later ``free_grant``      long frames freed on every other port keep the
       clears the bit of the new frame. Its PD decision is then     free engine busy, then a PD frame on port 0; the
       refused with a reader count of 0 (buffer_protocol, "first    PD frame is sent.
       cell while the frame holds cells", 8 rules).
12     An unqueued chain is appended to the held chain, and the     ``free_req`` is held low while the append's link
       queue manager takes the held chain while the append's link   write is out (section 2.4). Test: a full-size
       write is still out. The walk reads the old tail's link       frame closed unqueued on every port, each followed
       word, which is unwritten or the last word of a refused MD    at the minimum gap by a 64-byte frame with a bad
       frame, and leaves the chain (buffer_protocol, "walk reads    FCS, which is appended while the free engine is
       an unwritten link word", 12 rules, and qm_pipeline, "chain   busy, ``FREE_CELLS`` back to 512.
       not linked through to its tail", 12 rules).
13     A chain is appended, and the port's next frame takes its     Cell requests and link writes wait for the link
       first cell and closes unqueued before the append's link      request register, which the append holds
       write is granted. Its close finds the link request           (section 2.4). Test: as for finding 12, with two
       register busy, and its own append would overwrite the        bad 64-byte frames after each full-size frame.
       first (buffer_protocol, "an unqueued close never waits",
       15 rules, and qm_pipeline, "one link request per
       assembler", 11 rules).
=====  ===========================================================  ==================================================

Findings 1, 2, 7 to 10, 12 and 13 are counterexamples found by removing
the rule from the model. Finding 11 is a counterexample of the first model of
the pending free register, in which ``free_grant`` cleared the bit. Findings
3 to 6 are rules built into the models from the start, which then found no
error. Finding 11 is tested by the admission run's check of unqueued closes
(``+test=unqueued_close``), in which long frames freed on seven and eight
ports keep the free engine busy while PD frames follow at the minimum gap.
Finding 12 is tested by the check of runts after unqueued closes
(``+test=runt_close``, also in the admission run), in which every port
closes a full-size frame with a bad FCS and then a runt of 1 to 16 bytes
while the free engine is busy, and ``FREE_CELLS`` must return to 512. The
tests of findings 8 to 10 and 13 are not yet in the testbench.
