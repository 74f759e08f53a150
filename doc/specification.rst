.. ===========================================================================
.. specification.rst
.. Chachani-CNS design, floorplan, clocking and budgets
.. ===========================================================================

==========================================
Chachani-CNS Design Specification
==========================================

Chachani-CNS is an eight-port 100 Mb/s TRDP consist network switch built
as one flat level, ``chachani``, on IHP SG13G2 at 115 MHz. The core holds
eight port slices in bands along the die edges, a shared buffer of 64-byte
cells in mid-die and the switching logic in a vertical spine between two
columns of SRAM strips. Process data (PD) is forwarded cut-through at
strict priority and message data (MD) store-and-forward from shaped
queues. Behaviour at the pins and registers is specified in the
`Chachani-CNS Interface Specification <interface.rst>`_, and the buffer
protocol with its model checks in `Chachani-CNS Buffer Protocol
<buffer_protocol.rst>`_.

1. Design
=========

1.1 Rates
---------

The buffer has one 64-bit write bus and one 64-bit read bus, each moving
one word per core cycle. The rates that size the design are given in the
following table.

======================================================  ==============================================
Quantity                                                Value
======================================================  ==============================================
Core clock period                                       8.6957 ns (115 MHz)
Minimum frame on the wire, preamble and gap included    84 bytes = 6.72 us = 772.8 core cycles per port
Eight ports at line rate with minimum frames            one frame every 96.6 core cycles
Write bus load at full load                             8 words per 96.6 cycles = 8.3%
Read bus load, unicast                                  8.3%
Read bus load, every frame to seven ports               56 words per 96.6 cycles = 58%
Table load                                              2 cycles per lookup = 2.1%
======================================================  ==============================================

Line rate does not depend on the number of MD queues per port
(``MSG_QUEUES``, 1 to 3, set to 1 in section 1.2).

1.2 Units
---------

Every module is in its own file under ``rtl/``. SRAMs, clock gates,
synchronizers, asynchronous FIFOs and clock muxes are used only through the
wrappers ``sram_512x64``, ``sram_512x16``, ``clock_gate``, ``sync_cell``,
``reset_sync``, ``async_fifo`` and ``clock_mux``. The units and their
instance names, which the floorplan and clock scripts query, are given in
the following table.

=================================  =====================  ==========  ===========================================
Instance                           Module                 Domain      Function
=================================  =====================  ==========  ===========================================
``chachani``                       ``chachani``           all         pad ring of 86 pads around ``u_core``
``u_core.u_clk``                   ``clock_reset``        all         test clock muxes, reset synchronizers,
                                                                      soft-reset register and counter, SPI
                                                                      handshake core half, wake synchronizers,
                                                                      every root clock gate
``u_core.u_port[p].u_slice``       ``port_slice``         RMII, core  one per port, beside its pads
``...u_rmii_rx``                   ``rmii_rx``            RMII        dibit capture, SFD search, bytes into
                                                                      the receive FIFO
``...u_rmii_tx``                   ``rmii_tx``            RMII        preamble and SFD, dibit output, gap
``...u_parser``                    ``rx_parser``          core        FCS check, header parse, key and set
                                                                      indexes, lookup request
``...u_framer``                    ``tx_framer``          core        FCS regeneration and stomping
``...u_queues``                    ``egress_queues``      core        one PD and ``MSG_QUEUES`` MD descriptor
                                                                      FIFOs of 8 entries
``...u_shaper[q]``                 ``shaper``             core        token bucket of each MD queue
``...u_sched``                     ``egress_scheduler``   core        PD first, then eligible MD queues
``...u_port_regs``                 ``port_registers``     core        port configuration and counters
``u_core.u_rx_asm[p].u_unit``      ``rx_assembler``       core        bytes to words, cell requests, link
                                                                      words, admission, frame cut at 1,522
``u_core.u_tx_rd[p].u_unit``       ``tx_reader``          core        cell chain walk, words to bytes,
                                                                      read-while-write limit, release
``u_core.u_wr_arb``                ``write_arbiter``      core        round robin over eight assemblers
``u_core.u_rd_arb``                ``read_arbiter``       core        round robin over eight readers, read
                                                                      data OR tree
``u_core.u_bank[b].u_unit``        ``buffer_bank``        core        one 512x64 SRAM, capture register,
                                                                      BIST collar
``u_core.u_cls``                   ``classifier``         core        lookup arbiter, two table ways,
                                                                      compare, parity, decision bus
``u_core.u_qm``                    ``queue_manager``      core        free list and count, PD reserve, link
                                                                      SRAM, reader-count pipeline, enqueue
                                                                      bus, init sequencer
``u_core.u_mbist``                 ``mbist_controller``   core        BIST entry, March C- and exit
``u_core.u_regs``                  ``register_file``      core        global registers, table access,
                                                                      interrupt, register bus to the slices
``u_core.u_spi``                   ``spi_slave``          SPI         mode 0 shift logic and request toggle
=================================  =====================  ==========  ===========================================

``MSG_QUEUES`` is set from the first synthesis. Trial synthesis gave
62,785 cells at one MD queue, 71,884 at two and 80,438 at three (run 006),
so ``MSG_QUEUES`` is 1, and the planned size of the logic is the 62,785
cells of that synthesis. It replaces the first estimate of 32,000
instances, which the logic exceeded by about two. The limit on the cell
count is 126,000, twice the planned size, to leave room for scan, the
clock trees, repair buffers and antenna diodes. Most of the logic is in
the eight port slices, and 14,238 of its cells are flops.

1.3 Data flow
-------------

A frame enters on RMII and is assembled into bytes in the RMII domain of
its slice. The bytes cross into the core domain through the receive
``async_fifo``, where ``rx_parser`` checks the FCS and parses the headers.
As soon as the ComId has arrived the parser sends one lookup request with
the key and both set indexes to the classifier (``lk_req``), holds them
until the grant (``lk_grant``) and drops the request in the next cycle.
The classifier copies the request into its own flops and starts one
lookup every two cycles, so the copy has cleared before the port can be
granted again. The parser streams every byte
to its receive assembler in the spine. The assembler packs bytes into
64-bit words, asks the queue manager for cells and writes the words over
the write bus into the banks.

The classifier reads both table ways in one cycle and puts its decision
(ingress port, hit, mask, class, queue) on the decision bus. For a PD hit
the queue manager works out the accepted egress ports at once and puts the
descriptor on the enqueue bus, so the egress ports can start reading while
the frame is still being written. An MD frame is queued by the queue
manager when the assembler has stored its last byte and found it good.

Each egress scheduler takes PD first and then the eligible MD queues, and
starts its transmit reader with a descriptor. While its port is disabled
it starts every queued descriptor as a discard (``tx_discard``). The
reader then reads and releases the copy as usual, ``tx_framer`` drops
every byte without a ``TX_FRAMES`` count, and the shapers are not charged. The reader walks the cell
chain, reads words over the read bus and hands bytes back to the slice,
where ``tx_framer`` drops the stored FCS and appends a new one. The bytes
cross into the RMII domain through the transmit ``async_fifo``. When the
reader has handed over the last byte it releases the frame, and the last
release of a frame returns its cells to the free list. No 64-bit bus
leaves the spine and the pin channels. Each slice exchanges only byte
streams, a lookup key, the decision, the enqueue bus and a narrow register
bus with the spine.

1.4 Register bus
----------------

The SPI handshake in ``u_clk`` puts one request at a time on the register
bus (``bus_req``, ``bus_write``, ``bus_addr`` and ``bus_wdata``) and
waits for ``bus_ack``. ``u_regs`` registers the request before it decodes
it, and a port request (``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata``) is registered again in the slice's ``port_registers``
before its decode (run 018). On the way back, the slice's ``reg_ack`` and
read data leave slice flops, and ``u_regs`` merges them into the
``bus_ack`` and ``bus_rdata`` flops. The latencies without contention are
given in the following table, in core cycles from the edge that raises
``bus_req`` to the edge that raises ``bus_ack``.

=========================  ======  ==================
Access                     Cycles  Before run 018
=========================  ======  ==================
Global register            2       1
Port register              5       3
``TABLE_CTRL``             6       5
=========================  ======  ==================

A table access also waits for its turn in the lookup arbiter, which
starts one access every two cycles in round robin over the eight ports
and the register port. The handshake adds up to six core cycles around
the bus, up to three in the request synchronizer and one each to decode,
to raise ``bus_req`` and to toggle the acknowledge. The request is raised
at SPI clock 23 and the acknowledge must reach the first flop of the
``u_spi`` synchronizer by clock 29, which leaves 6 SPI clocks (600 ns, 69
core cycles). A port read takes 11 core cycles, so it fits with 58 to
spare.

2. Memories
===========

2.1 SRAMs
---------

The eleven SRAMs are single-port kit macros with BIST ports. They are
given in the following table.

=============================  ===================================  ================  ==================================
Wrapper                        Macro                                Size (um)         Contents
=============================  ===================================  ================  ==================================
``u_bank[b].u_unit.u_ram``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34   word b of every cell, row = cell
``u_cls.u_way[w].u_ram``       ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34   table way w, row = set
``u_qm.u_link``                ``RM_IHPSG13_1P_512x16_c2_bm_bist``  236.80 x 191.34   one link word per cell
=============================  ===================================  ================  ==================================

The macro is the instance ``u_ram`` inside each wrapper. The table entry
format is the one given in the interface specification, section 5.1.

2.2 Cells
---------

A cell's eight words are striped over the eight banks. Word w of cell c
holds bytes 8w to 8w+7 of the cell in row c of bank w, with byte 8w in
bits 7:0. Frames are stored whole, FCS included, so a 1,522-byte frame
takes 24 cells. The PD reserve of 192 cells at reset is one such frame for
each port.

2.3 Link words
--------------

The link SRAM holds one 16-bit word per cell, in the format given in the
following table. The reader count is held only in a frame's head cell.

=======  ===========================  =================================
Bits     Cell that is not the last    Last cell of a frame
=======  ===========================  =================================
15       0                            frame bad
14:13    0                            0
12:10    reader count                 reader count
9        0                            1
8:6      next cell [8:6]              0
5:0      next cell [5:0]              bytes in the cell minus 1
=======  ===========================  =================================

The ingress port is cleared from the mask before a frame is queued, so a
frame has at most seven readers and the count fits in 3 bits.

2.4 Access rules
----------------

An SRAM is enabled (``A_MEN``) only in a cycle in which it is read or
written, and its clock pin is behind its own root gate. ``A_DLY`` is tied
high. Functional writes are whole words, so the bit masks are tied high.
The slow-corner clock-to-output of these macros is 6.4 to 6.6 ns of the
8.70 ns period, and ``A_DOUT`` may drive only 64 fF. Each ``A_DOUT`` bit
therefore drives one capture flop placed under its pin, with no logic
between, and read data is used from the next cycle on. A bank's capture
register drives ``bank_data`` as zero unless the bank was read, so the
read arbiter merges the banks with an OR tree.

Because a cell is striped over the banks, a word access enables one bank
of eight, and the table and the link SRAM are enabled only for a lookup,
a table access or a link access. This is the banked-memory method
described in "Low-Power Design of an Embedded Processor Micro-Kernel"
(Application Research of Computers, vol. 24, no. 4, 2007), section 2.1,
where a partitioned micro-operation ROM keeps all but one partition idle.
The descriptor FIFOs and the free list are pointer-addressed and never
shifted, as recommended for the micro-stack in section 2.2 of the same
paper.

3. Clocks, Modes and Resets
===========================

3.1 Clocks and crossings
------------------------

The clocks, their pins and the modes are given in the interface
specification, section 2. The clocks reach their domains as given in the
following table.

=============  ================================  ===========================================
Clock          Func and bist                     Shift
=============  ================================  ===========================================
``clk_core``   core logic and every SRAM         every scan flop, at 50 ns
``clk_rmii``   RMII side of the eight slices     replaced by ``clk_core`` in ``clock_mux``
``clk_spi``    ``u_spi``                         replaced by ``clk_core`` in ``clock_mux``
=============  ================================  ===========================================

Every crossing between clocks uses ``sync_cell`` (two flops) or
``async_fifo`` (Gray pointers through ``sync_cell``). Each crossing is
bounded by the shorter of its two periods, which is 8.70 ns for every
crossing with the core, so a Gray pointer never changes twice within its
bound.

3.2 Reset network
-----------------

The reset signals are given in the following table. In test mode every
reset is taken from ``rst_n`` directly through the bypass in
``reset_sync``.

====================  ==============================  ===================  ==========================================
Signal                Asserted by                     Released through     Resets
====================  ==============================  ===================  ==========================================
``rst_spi_n``         ``rst_n``                       none (asynchronous)  ``u_spi``, whose frame logic is also reset
                                                                           while ``spi_cs_n`` is high
``rst_core_n``        ``rst_n``, core soft reset      ``reset_sync``,      ``u_regs``, ``u_mbist``, BIST fail flags
                                                      ``clk_core``
``rst_datapath_n``    ``rst_core_n``, ``bist_hold``   follows its inputs   core side of every slice, spine,
                                                                           classifier, queue manager
``rst_rmii_n``        ``rst_n``, RMII soft reset,     ``reset_sync``,      RMII side of every slice
                      ``bist_hold``                   ``clk_rmii``
soft-reset register   ``rst_n`` only                  ``reset_sync``,      ``SOFT_RESET``, its counter and the
                                                      ``clk_core``         core half of the SPI handshake
====================  ==============================  ===================  ==========================================

The soft-reset register sits in ``u_clk`` and is reset by ``rst_n`` only,
so a core soft reset cannot clear its own request. A soft-reset write is
acknowledged to the SPI side first, then the counter holds the selected
reset and clears the bit when it expires. The SPI side has seen its
acknowledge by then, so the write is never repeated.

The minimum lengths are given in the interface specification, section
9.1, and they are long enough for the following chains. A soft reset
lasts 27 whole RMII cycles. It must reach the RMII side through a two-flop
synchronizer (at most 3 RMII cycles), let a transmitter end its frame (4
RMII cycles) and let the core see the RMII side in reset through the FIFO
synchronizers (3 core cycles). The minimum of ``rst_n`` is 10 RMII cycles
and 23 core cycles, and it asserts every reset asynchronously, so it also
holds while ``spi_sclk`` is stopped. The regional reset stages below
assert asynchronously as well, so they add nothing to these chains. They
add one edge to each release: a unit leaves reset on the third edge of
its clock after ``rst_n`` rises or the soft-reset counter expires, two in
the synchronizer and one in its stage, or on the fourth where the release
is asynchronous to that clock and falls in the first flop's recovery
window (at most 80 ns on the RMII side). Every chain above still ends
within its minimum.

The synchronizers sit in ``u_clk`` at the die centre, and a released
reset is timed as a recovery check at every flop that it reaches. The
flow's constraints hold every net to a 1.0 ns transition for this, below
the library's 2.5 ns: with the library's limit alone the trees were left
on single-strength buffers and 2,928 recovery checks failed after the
tree stage (run 015), against 11 with the tighter limit (run 016). With
``rst_datapath_n`` driving about 3,000 flops directly, 796 recovery
checks still failed by up to 1.57 ns after routing (run 017).

Each far unit therefore takes ``rst_datapath_n`` or ``rst_rmii_n``
through its own ``reset_stage`` (run 018). A stage is one flop on the
unit's own clock that is cleared asynchronously and set on the next edge,
and in test mode it passes its input straight through, as ``reset_sync``
does. The RMII stage of a slice runs on the free RMII clock, as the
capture flops beside it do, and every other stage on its unit's gated
clock. The staged units are the core side and the RMII side
of every slice, every assembler, reader and bank, both arbiters, ``u_qm``
and ``u_cls``. A released reset then crosses the die to about 40 stage
flops in a whole cycle, and each stage drives its own unit from nearby.
``rst_core_n`` reaches only ``u_regs``, ``u_mbist`` and the BIST fail
flags, with at least 1.5 ns of recovery slack in run 017, and takes no
stage.

A stage behind a closed root gate would be set only on its unit's next
request, and the edge that request opens would still find the unit in
reset. ``u_clk`` therefore keeps copies of the stages on the free clocks,
which are set on the same edge, and opens the root gate of every staged
core unit while ``rst_datapath_n`` is released and its copy is still
clear. A copy of the stage of ``rst_core_n``, which
``bist_hold`` does not reach, holds the SPI handshake, which refuses a
request until the slices are out of reset, so no register transfer reaches
a port in reset, while global registers stay open during BIST. The copy of
the RMII stage resets the transmit start synchronizers in ``u_clk``. The
start toggle of each slice is cleared when its RMII side is in reset, and
the transmitter's seen flag when its core side is in reset, so a reset of
one domain alone leaves the two in step. In test mode ``rst_datapath_n``
follows ``rst_n`` alone, since the test-mode term is ahead of its
synchronizer, so a shifted ``bist_hold`` cannot reset the chains.

3.3 Reset of one domain alone
-----------------------------

Each ``async_fifo`` takes the resets of both of its sides. A reset of
either side is synchronized into the other, and it clears both pointers
and both pointer synchronizers, so a pointer is never compared against a
stale copy of the other. The side that stays up sees a peer reset and
marks its frame aborted. On the receive side the parser ends the frame
with ``rx_bad``, and on the transmit side the reader reads the frame to
its end and releases it. A frame whose start the transmitter has not
taken is read out and dropped without a release, and the scheduler starts
it again from its head (``tx_resend``). The transmitter turns its seen flag
with the SFD dibit, one ``clk_rmii`` edge before the link partner samples
it, so the scheduler keeps a start pending for four core cycles after the
flag returns, longer than one ``clk_rmii`` period. A reset that leaves only
preamble on the pins therefore always finds the start pending, and the
frame is sent again. The scheduler also holds the next start while
``tx_start`` is high, because the reader turns busy a cycle after a start
and a discard turns no toggle. The core soft reset leaves ``u_clk`` running, so
the root gates, the wake synchronizers and the SPI handshake keep working.
The outcome seen at the pins is given in the interface specification,
section 9.2.

After ``rst_datapath_n`` is released, the init sequencer in the queue
manager is the table arbiter's first requester. It writes both ways of one
set per cycle invalid and links all 512 cells into the free list in 512
cycles. ``u_cls`` registers the sequencer's request, set and
``init_done`` before its arbiter and the way pins, so each set is written
one cycle after its link word and the arbiter starts one cycle after
``init_done`` (run 018). ``init_done`` then sets ``frame_accept``
(``init_done`` and not ``frame_stop``), and table accesses wait for it, so
a table write can never be overwritten by init.

3.4 Clock gating and wake events
--------------------------------

Gating is hierarchical. Every port slice has a core and an RMII root gate,
every assembler, reader, bank, table way, the link SRAM and every spine and
control unit has its own, and the leaf gates that synthesis infers from
register enables sit below them. All root gates are ``clock_gate``
instances in ``u_clk`` at the distribution point of the core clock trunk,
with ``test_enable`` tied to ``scan_en``. The enable of each root gate is
its unit's combinational ``clock_request``, or ``test_mode``, or one of
its wake terms. A unit raises ``clock_request`` in every cycle in which it
needs the next edge, from its own state and its input valids, and the
request is correct while its clock is stopped.

A gated domain cannot see a crossing that sits behind its own closed gate.
Every event that must open a gate is therefore seen first by logic that
runs ungated, as given in the following table.

=============================  ==================================================  ====================================
Event                          Seen by                                             Opens
=============================  ==================================================  ====================================
receive activity on port p     ``rmii_crs_dv[p]`` through ``sync_cell`` on the     core gate of slice p
                               free core clock, held 16 cycles after it falls
transmit start on port p       ``tx_start_toggle[p]`` through ``sync_cell`` on     RMII gate of slice p
                               the free RMII clock, until ``tx_start_seen[p]``
                               follows it
SPI request                    the ``spi_req_toggle`` synchronizer in ``u_clk``    ``u_regs``
lookup decision                ``lookup_pending``, one cycle before ``dec_valid``  core gate of every slice
enqueue to port p              ``enq_wake[p]``, one cycle before ``enq_valid``     core gate of slice p
=============================  ==================================================  ====================================

The enqueue wake is needed because an MD frame is queued at its end, which
can come long after its lookup decision opened the egress slices. Only the
wake and handshake flops and the soft-reset counter in ``u_clk``, the reset
synchronizers and their stage copies, the RMII input capture flops, the
slices' RMII reset stages and ``u_spi`` run ungated. All
other flops are behind a root gate. Shaper buckets are refilled from a
coarse tick instead of every cycle, and the tick stops only when every
bucket of the port is full, so no counter or timer toggles while the
switch is idle. Clock gating as the main method of lowering the power of a
small controller is discussed in "Design of an 8-bit Low-Power Embedded
Microcontroller and Mixed-Signal Simulation" (master's thesis, Zhejiang
University), abstract.

3.5 BIST sequence
-----------------

A write of 1 to ``CONTROL[0]`` starts ``u_mbist``, which takes the
following steps.

#. ``frame_stop`` rises, which clears ``frame_accept``. Frames in progress
   finish, and ``u_mbist`` waits until every slice reports ``frame_idle``
   or its wait limit is reached.
#. ``bist_hold`` rises and holds ``rst_datapath_n`` and ``rst_rmii_n``, so
   every ``A_MEN`` is low.
#. ``bist_mode`` (``A_BIST_EN``) rises one cycle later, so no functional
   access falls within a cycle of its edge.
#. March C- runs on all eleven SRAMs in parallel through their BIST ports,
   once with data background 0 and once with all ones. The link SRAM takes
   bits 15:0. Each unit compares its capture register with
   ``bist_expect`` when ``bist_compare`` is high, two cycles after the read
   was issued, and a mismatch sets its sticky ``bist_fail``. The fail flags
   are reset by ``rst_core_n`` because the datapath is in reset throughout.
#. ``bist_mode`` falls, and ``bist_hold`` falls one cycle later.
#. Init runs. After ``init_done`` the result is reported, the interrupt is
   raised and ``frame_stop`` falls.

With one operation per cycle, March C- takes 10 x 512 cycles per
background, so the test itself takes about 10,240 cycles (89 us). This is
an estimate until the BIST run measures it. Every SRAM unit includes
``bist_mode`` in its ``clock_request``.

4. Buffer Management
====================

4.1 Allocation and admission
----------------------------

The admission rules seen at the registers are given in the interface
specification, section 8. They are carried out as follows.

An assembler asks for a cell with ``alloc_req`` and states with
``alloc_md`` whether the frame is an MD frame past its decision. The queue
manager grants MD only while the free count is above ``PD_RESERVE`` and
any other request while a cell is free, and it publishes the MD condition
as the registered ``md_admit``. The first cell of a frame is needed when its
first word is complete at byte 8, but the class comes from the table
decision, after byte 58 of a tagged frame.
The reserve therefore cannot be applied to the first cell. Instead the
assembler aborts an MD frame at its decision if ``md_admit`` is low and
frees its cell, and an unclassified frame that needs a second cell is
aborted.

Each slice reports registered ``pd_space`` and ``md_space`` flags, which
mean that the FIFO can take one more descriptor. The queue manager checks
PD space, the port enables and ``md_admit`` in the cycle after the
decision, which is the moment of a PD decision in the interface
specification, section 8.2. The enqueue of any earlier decision is then
counted, and lookups start two cycles apart, so no other PD
write to the FIFO falls between the check and the enqueue. MD evaluations
are at least three cycles apart.

A copy for a disabled port is refused at the check, PD and MD alike, so
a port that does not transmit is never a reader of a frame decided while
it is disabled. Copies queued before the disable are discarded by its
scheduler. The reader count of a frame is the number of accepted ports
only. A copy refused by a full FIFO
is not counted, because a reader that never comes would keep the frame
stored for good. A frame with no accepted port is freed at once.

For a PD hit the queue manager computes the accepted ports from the
decision bus and ``wr_head``, queues the descriptor and answers the
assembler with ``pd_admit_valid`` and the reader count. The assembler
writes the count into the head cell's link word once the next cell or the
end of the frame is known. For MD the assembler raises ``md_enq_req`` at
the frame end, and the queue manager writes the head link word with the
count inserted before it drives the enqueue bus. An MD frame that no port
accepts is granted with a count of zero, and the assembler frees it as it
frees a bad frame (section 4.4).

4.2 Cut-through and read-while-write
------------------------------------

A PD descriptor is on the egress port's queue while its frame is still
being written. Each assembler publishes ``wr_busy``, ``wr_head`` and
``wr_bytes``. A reader whose frame has the head ``wr_head[i]`` while
``wr_busy[i]`` is high reads only bytes below ``wr_bytes[i]``.
``wr_busy`` falls only after the frame's last link word has been
accepted, so a reader that sees it low always finds the final link words.
The read pipeline returns data with ``rd_valid`` exactly 5 cycles after
``rd_grant``, and a reader may keep several reads in flight. A granted read
reserves its bank in the next cycle and reads it in the cycle after, and a
write to the reserved bank waits, so the write arbiter works from the
registered reservation rather than from the read grant (run 021). The bank
schedule is given in the buffer protocol, section 2.5.

4.3 Stomped FCS
---------------

An assembler marks the last link word of a bad or aborted frame with the
frame-bad bit. A reader that finds it passes ``tx_bad`` with the last byte,
and ``tx_framer`` then sends the CRC of the bytes sent with every bit
inverted. A cut-through copy therefore never leaves with a good FCS when
its frame turns out bad after the copy started.

4.4 Release
-----------

Reader counts are changed only by one read-modify-write pipeline in the
queue manager. A release whose head cell has a write-back still in flight
takes the pending value through an address compare and bypass, so two
readers that finish in adjacent cycles both count. The last release of a
frame returns its chain to the free list.

A frame that is not queued (bad, missed, dropped, or with no accepted
port) is returned by its assembler, in one cycle of its close. The chain
goes into the assembler's pending free register when that is empty or
being granted. Otherwise it is linked onto the tail of the chain held
there by one link write, and the register's tail moves to the new chain's
tail. The register raises ``free_req`` only while no such link write is
out, and the queue manager walks its whole content from head to tail at
about 3 cycles a cell before it splices it onto the free list. It holds
two free jobs, walks one at a time, and grants pending frees ahead of
releases when a job slot opens.

No close waits for a walk. A bad or missed frame is freed two cycles
after its last word is written. An MD frame is refused first through the
enqueue stage, which takes the assemblers one at a time in about three
cycles each, so with eight ports closing at once the last close ends
about 24 cycles after its last word. The link write that appends a chain
waits at most behind the write-backs, MD head writes and the other seven
assemblers' link writes, and it delays only the next frame's first cell
request while that frame's bytes fill the two word slots. The shortest
frame that can close has one preamble dibit, the SFD and one byte, so
with the minimum gap the next frame's first byte reaches the assembler
at least 54 clk_rmii cycles (124 core cycles) after that frame's last
byte, and it always finds the assembler ready.

The protocol, and what its Murphi models check and leave out, are given
in `Chachani-CNS Buffer Protocol <buffer_protocol.rst>`_.

5. Floorplan
============

5.1 Die
-------

The pad ring sits 140 um inside the die edge, behind the seal ring and
bond pads. Pads are 80 um wide and 180 um deep, and the corner cells are
180 x 180 um. The pads are placed by edge as given in the following table.

=======  =========================================================  =============================  =====
Edge     Signal pads                                                Supply pads                    Sites
=======  =========================================================  =============================  =====
North    ports 0 and 1 (14), ``spi_sclk``, ``spi_cs_n``,            ``VDD``, ``VSS``               24
         ``spi_mosi``, ``spi_miso``, ``irq_n``, ``rst_n``,
         ``test_mode``, ``scan_en``
East     ports 2 and 3 (14), ``clk_rmii``                           2 ``VDD``, 2 ``VSS``,          21
                                                                    ``IOVDD``, ``IOVSS``
South    ``clk_core`` (west end), ports 4 and 5 (14)                2 ``VDD``, ``VSS``,            20
                                                                    ``IOVDD``, ``IOVSS``
West     ports 6 and 7 (14)                                         ``VDD``, 2 ``VSS``,            21
                                                                    2 ``IOVDD``, 2 ``IOVSS``
=======  =========================================================  =============================  =====

The pads set the smallest die. The north edge needs 24 sites, so the die
is at least 2 x (140 + 180) + 24 x 80 = 2,560 um wide, and the east and
west edges need 21 sites, so it is at least 640 + 21 x 80 = 2,320 um high.
The core is larger than that, so the die is set by the core. Between the
pads and the core, 30 um hold the core ring, so the die is the core plus
2 x (140 + 180 + 30) = 700 um in each direction. With the core of section
5.2 this gives a die of 2,940 x 2,500 um, and the spare pad sites are
filled with I/O fillers.

5.2 Core
--------

The SRAMs are horizontal strips in two columns. Each pin is on the long
bottom edge, so facing pairs share a 90 um pin channel, with the upper
macro in R0 and the lower one in MX. Channel T is 210 um high (run 016):
its ways' 678 nets leave it through its east mouth alone, since Metal1 to
Metal4 are blocked over the ways, and at 90 um the mouth held about 364
tracks after the router's reserves. The columns are then 1,598.04 um high,
the east middle slot growing with the west one. Back-to-back strips are 30 um apart,
and every macro has a 10 um halo. The columns are filled as given in the
following table.

=======  ===========================  ==============================  ===========================
Column   North slot                   Middle slot                     South slot
=======  ===========================  ==============================  ===========================
West     bank 0 / bank 1, channel A   way 0 / way 1, channel T        bank 2 / bank 3, channel B
East     bank 4 / bank 5, channel C   link SRAM at the spine end,     bank 6 / bank 7, channel D
                                      free row beside it
=======  ===========================  ==============================  ===========================

A pair is 2 x 191.34 + 90 = 472.68 um high, and a column of three slots
with two back-to-back gaps is 3 x 472.68 + 2 x 30 = 1,478.04 um. The east
middle slot keeps the height of a pair, so both columns line up. The core
is then derived from the bands and the spine as follows.

* Width: west band 220 + column 784.48 + spine 230 + column 784.48 + east
  band 220 = 2,238.96 um, rounded up to 2,240 um.
* Height: south band 150 + column 1,478.04 + north band 150 = 1,778.04 um,
  rounded up to 1,800 um, the extra 21.96 um going to the north and south
  bands.

Each pin channel holds its pair's capture registers, the 2:1 read merge,
the write-data register and the BIST collars. Channel T holds the table
ways' capture registers and BIST collars only. With the classifier's
compare stage and table-write staging as well it filled to 68%, and its
wires went over the ways (run 014), so those stay in the spine. The free
row beside the link SRAM and the spine form one region for the spine's
units, ``u_cls``, ``u_qm``, ``u_regs``, ``u_mbist`` and ``u_clk``.
``u_spi`` sits in the north band beside its pads.

The global placer holds every unit inside its region. Synthesis is flat,
so a register takes its unit's region by name and every other cell the
region of most of its neighbours, and each region is then placed in turn
(run 014).

5.3 Spine and bands
-------------------

The spine is a 630 um vertical channel between the columns. It holds the
assemblers, the readers, both arbiters, the read-data OR tree and the
write and read buses. Metal1 to Metal4 are blocked over the strips, and
Metal2 and Metal4 are the vertical layers, so every north-south wire runs
in the spine or in a side band. At the 0.48 um pitch of Metal2 and Metal4
the spine offers 2 x 630 / 0.48 = 2,625 vertical tracks, or about 2,040
after the global router's reserves of 35% on Metal2 and 10% on Metal4.

The spine was planned at 230 um. The first global route of the scan
netlist left 300 to 440 wires of the north half without a vertical track,
so it was widened to 430 um (run 009). With the units held to their
regions, 1,278 nets still crossed the spine beside banks 1 and 5 against
about 1,390 tracks, so it was widened to 630 um (run 014).

The bands along the north and south edges are 150 um deep and those along
the west and east edges 220 um, and each holds two slices beside their
pads. Each band is sized from its own estimate of a slice, about 880 flops
and 87,000 um2 of cells with logic, clock tree and repair (estimate). A
side band runs the 1,478 um height of the columns, so a slice gets 739 um
of it, or 210 x 739 = 155,190 um2 after the 10 um halo of the column,
which puts the slice at 56%. With the rounding of section 5.2 a north or
south band is 161 um deep, and a slice gets 161 x 1,120 = 180,320 um2 less
about 8,000 um2 of halo, or 50%.

5.4 Utilization
---------------

Standard cells must fill 52% of the core area left free by the macros and
their halos, with a tolerance of one point above: the final layout must
hold at most 53%. The outline is fixed before the clock tree, timing
repair and antenna repair add their cells, and those have added between
15% and 20% to the area of the placed netlist in the runs so far, so the
final figure cannot be set exactly ahead of them. One point is about 2% of
the standard-cell area, the spread that repair leaves between runs of the
same netlist. The die must not exceed 9,150,000 um2, the outline that 52%
gives for 1.876 mm2 of standard cells (the final layout of run 017), the
SRAMs with their halos and a 350 um pad ring. The placed-design check
(``scripts/check_floorplan.py``) and the final-layout check
(``scripts/utilization.py``) both hold the 53% limit. The areas of the
first plan are given in the following table.

====================================================  ===========
Area                                                  um2
====================================================  ===========
Core, 2,240 x 1,800                                   4,032,000
Ten 512x64 macros with halos, 10 x 804.48 x 211.34    1,700,188
Link SRAM with halo, 256.80 x 211.34                  54,272
Free of macros and halos                              2,277,540
Standard cells at 52%                                 1,184,321
====================================================  ===========

The core is re-sized region by region from the first synthesis,
so that the whole core holds 52% and each region about 55%. The first
synthesis gave about twice the planned instances, so the core was widened
to 2,300 x 1,790 um (die 3,000 x 2,490 um). After placement and repair
the standard cells filled 52.9% of the area free of macros and halos, and
the regions lay between 40% and 60% (run 007). Scan then added about 15%
of cell area, and the wider spine of section 5.3 made the core 2,500 x
1,790 um (die 3,200 x 2,490 um) and then 2,700 x 1,790 um (die 3,400 x
2,490 um). The taller channel T of section 5.2 made the core 2,700 x
1,910 um and the die 3,400 x 2,610 um (run 016). Run 017's final layout
held 55.4%, after the repair and antenna diodes of its ECO stage, so the
core was widened to 2,760 x 1,940 um and the die to 3,460 x 2,640 um
(9,134,400 um2). The east and west bands take the added width and the
north and south bands the added height. For run 017's 1.876 mm2 of
standard cells that outline gives 52.4%.

6. Clocking Plan
================

The core clock pad sits at the first south site beside the southwest
corner, because the board keeps its oscillator where the previous part had
its clock pin. The tree must reach the northeast slices past all eleven
strips. Metal1 to Metal4 are blocked over the strips, so every branch runs
in the bands, the channels and the spine.

The trunk is built by script. Its buffers are placed along the south band
from the pad to the foot of the spine, about 1,250 um, and up the spine to
the die centre, about 840 um. All root gates sit in ``u_clk`` at this
distribution point, so while the switch is idle only the trunk from the
pad to the gates is clocked. Balanced branches run from the gates to the
eight slices, the bank pairs at their channel mouths, the table ways, the
link SRAM and the spine units. The longest branch, to the far corner of a
northeast slice, is about 2,000 um. The targets are given in the following
table, and both are measured on the routed tree.

==================================  =======
Target                              Value
==================================  =======
Insertion from the pad, at most     3.5 ns
Skew between sinks, at most         0.6 ns
==================================  =======

Placing the gates at the unit ends of the branches would keep about 5 pF
of balanced trunk running while idle, about 0.85 mW or 13% of full load
(estimate), which alone would use most of the idle budget.

The RMII clock runs from its pad in the middle of the east edge to the die
centre and out to the eight slices as a balanced tree, because every RMII
port register is held within one skew window. The SPI clock serves only
``u_spi`` beside its pad.

The trunks are built before the tree as given in the following table (run
019). Each is a chain of ``sg13g2_buf_16`` on a rule of twice the width
and spacing. The script also builds the root fanout, the branches and the
trees below them, and the tree builder is given only the SPI tree. Run
017's trunks put a buffer every 250 um (nine on ``clk_core``), and its
tree reached 6.15 ns of insertion and 2.14 ns of skew at the slow corner
after routing.

============  ================================================  ========  ========
Trunk         Path                                              Length    Buffers
============  ================================================  ========  ========
``clk_core``  south band to the spine, up the spine             2,288 um  4
``clk_rmii``  east pad to the RMII clock mux                    1,587 um  3
``clk_spi``   SPI clock mux back to ``u_spi``, one branch          n/a       n/a
============  ================================================  ========  ========

The root gates, both clock muxes, the wake and reset synchronizers and
every other register on the free core clock are placed in a 180 x 180 um
region at the distribution point, and the trunk buffers and root gates are
held in place while the tree is built, because the tree builder otherwise
moves clock gates towards their sinks (run 009).

6.1 Clock tree budget
---------------------

The core clock tree is budgeted stage by stage at the slow corner (1.08 V,
125 C). The figures are placement estimates on the placement of run 023,
with the tree built by ``flow/clock_trunk.tcl`` in run 024 and measured by
``scripts/clock_tree.py``. The estimate takes every clock net at the wire
values of ``flow/set_rc.tcl``, 1.18 ohm and 0.212 fF per um, which include
the detour over the Steiner length. Routed Metal4 and Metal5 are fitted at
0.44 ohm and 0.19 to 0.20 fF per um at the default width, and the trunk
chains carry twice the width and spacing, so the routed tree is expected
to be faster than the estimate. The root fanout and the branches keep the
default rule, because the global router dropped a wider one net by net
where they meet at the distribution point and started its overflow
iterations again for each (run 020).

The trunk from the pad to the distribution point is 2,288 um long. Below
each root gate every sink hangs on a leaf cell, and the leaf cells of a
root are grouped by position within 1,200 um. Each group gets a branch
of its own, with a shared head buffer where a root has several, and a
group whose leaf cells lie on two sides of a macro is split into two. A
branch runs along the spine to the nearest band that reaches its group
clear of the SRAMs and their halos, along that band, and up or down a
side channel, so that no leg crosses an SRAM column, where no vertical
track exists. It carries an ``sg13g2_buf_16`` at every corner of that
path and at most every 600 um, so that each of its nets is one straight
run. Below the branches the leaf cells are grouped into a tree of
buffers, and every branch gets the depth of the deepest. A branch whose
latest sink is earlier than the latest of its clock gets a chain of
``sg13g2_buf_1`` ahead of its last buffer, measured with the cells
legalized and on the fitted wire values of routed clock nets (0.79 ohm
and 0.197 fF per um). The balance of runs 024 to 031 lengthened the
early branches instead, and the router took each folded net round the
SRAM columns: on run 028's route the latest sink's branch stage took
0.884 ns against 0.400 ns estimated, and the skew was 1.11 ns at slow
(run 032). Branches that turned off the spine at their start's row and
then crossed an SRAM column were routed round it at three to four times
their length, and lost the balance at global route (run 027). The stages
of run 024's earliest sink (a receive assembler register) and of its
latest (a transmit reader register of port 0) are given in the following
table.

============  ================================================  ========  ========
Stage         Cells                                             Earliest  Latest
                                                                (ns)      (ns)
============  ================================================  ========  ========
Pad           ``clk_core`` input and ``sg13g2_IOPadIn``            0.406     0.406
Trunk         4 ``sg13g2_buf_16`` at 763 um steps                  0.999     0.999
Root fanout   one of 8 ``sg13g2_buf_16``                           0.158     0.154
Root gate     ``sg13g2_slgcp_1`` driving one buffer                0.215     0.312
Branch head   one ``sg13g2_buf_16``                                0.168     0.215
Branch        3 ``sg13g2_buf_16``                                  0.741     0.912
Branch tree   2 levels of ``sg13g2_buf_16``                        0.317     0.268
Leaf cell     ``sg13g2_buf_1`` or ``sg13g2_slgcp_1``               0.139     0.255
Total                                                              3.143     3.522
============  ================================================  ========  ========

The table gives run 024's tree. The insertion is at most 3.52 ns against
the limit of 3.5 ns, and the skew is 0.38 ns against 0.6 ns. Run 032's
tree on run 028's placement spans 3.382 to 3.696 ns at slow on the
placement estimate and 2.995 to 3.534 ns at global route, where run
028's tree spanned 2.646 to 3.608 ns (estimates, not yet routed). At the typical and fast corners the insertion
is at most 2.49 and 1.89 ns, and the skew 0.29 and 0.27 ns. The balance
puts every branch at the latest one, so the insertion is set by the
slowest branch, and the margin to the limit must come from a faster trunk
or root stage.

Each leaf gate drives one ``sg13g2_buf_4``, and that leaf buffer drives
at most six sinks within 90 um, because ``sg13g2_slgcp_1``, the kit's
only integrated clock gate, gave up to 181 ps of clock-pin slew at the
typical corner with four sinks, against 150 ps. A leaf gate whose
registers are spread over its unit is copied once for each such group,
with the same inputs, and the copy and its buffer are placed at its
group. The copies' enable nets are repaired for slew and fanout in the
tree stage. Registers and macros without a leaf gate get an
``sg13g2_buf_1`` in the gate's place ahead of an ``sg13g2_buf_4`` leaf of
their own, since they were 0.13 to 0.19 ns earlier than the gated
registers of their branch on run 028's route. On run 028's first placement the
705 leaf gates take 2,906 copies, and the tree has 4,275 leaf buffers
and 905 tree buffers. No clock pin is over 150 ps at typical and 10 are
at slow (worst 169 ps, placement estimate). The leaf buffer adds about
0.08 ns to the latest sink against the table above, which was measured
on run 024's tree with the gates driving their sinks directly. Every
clock buffer drives at most eight pins.

The RMII clock enters at the middle of the east edge. Its trunk of three
``sg13g2_buf_16`` runs 1,587 um to the RMII clock mux at the distribution
point, which drives the eight RMII root gates and the free RMII registers
through four fanout buffers. The free registers include the port capture
registers of every slice, so each group of them within 600 um gets its own
``sg13g2_buf_1`` root and branch. The 19 branches carry four buffers
each and are balanced as the core branches are, one tree level follows,
and the leaf cells follow the core rule. No delay cells are used. The
RMII insertion is 2.99 to 3.36 ns at the slow corner in run 024
(estimate). On run 019's placement it was 2.91 to 3.27 ns at the port
registers, and the slowest output, ``rmii_txd[12]``, which also carries a
scan output, arrived in 10.58 ns against the 11.40 ns left by its output
delay and setup uncertainty. The 2 ns minimum input delay meets the capture clock
with 0.09 ns to spare at the slow corner.

7. Power Grid
=============

The grid has a core ring fed by the six ``VDD`` and six ``VSS`` pads,
Metal1 rails along the rows and straps on Metal5, TopMetal1 and TopMetal2.
A Metal5 grid across each SRAM reaches the macro's Metal4 supply pins.
TopMetal2 lines wider than 5 um keep 5 um of spacing where they run side
by side for more than 50 um (TM2.bR), which applies to the ring and the
straps as much as to signals. Signals route on Metal1 to Metal5. The strap
widths and pitches are set in the power-grid script.

8. Budgets
==========

8.1 Cut-through latency
-----------------------

The cut-through limit of 26 core cycles (226.1 ns) is measured as defined
in the interface specification, section 4.4. It crosses two clock
boundaries, the table read and the egress arbitration, so deeper
pipelining cannot absorb it. It is budgeted in the following table.

====================================================================  ======  ===================
Stage                                                                 Domain  Budget
====================================================================  ======  ===================
Pin to capture flop, byte assembly, receive FIFO write                RMII    38 ns
Write pointer through the synchronizer, worst phase                   core    4 cycles (34.8 ns)
FIFO read, parse, key and set indexes to ``lk_req``                   core    2 cycles
Request copy beside the lookup arbiter                                core    1 cycle
Grant and table address, SRAM read and capture, compare and parity    core    3 cycles
PD admission, queue bypass of an idle port, ``tx_start_toggle``       core    1 cycle
Start toggle through the synchronizer, worst phase, state register,   RMII    85 ns
``rmii_tx_en`` at the pad
Wires between slices and spine                                        both    2 ns
Total                                                                         220.7 ns, 25.4 cycles
====================================================================  ======  ===================

The latency runs from one ``clk_rmii`` edge to another, so it is a whole
number of RMII periods. A bound under 240 ns therefore holds it to 11
periods (220 ns, 26 core cycles when rounded up), and the budget leaves
about 19 ns. Two of the rows each take a worst-phase wait, one in each
crossing, though one phase sets both, so the bound is pessimistic. The
request copy (run 021) keeps the key select out of the cycle of the
lookup grant and added one core cycle. The bench measures 21 cycles, and
the cut-through run is repeated over the phase between ``clk_rmii`` and
``clk_core``.

8.2 Port timing
---------------

Port delays are taken against the clock at its pin and are given in the
interface specification, section 1.3. The 16 mA pad takes about 4.3 ns
into 10 pF at the slow corner. That load is beyond the pad's Liberty limit
but inside its tables, so the figure is an estimate.
``spi_miso`` is launched on the rising ``spi_sclk`` edge and sampled by the
host on the next one, which leaves 100 - 45 = 55 ns for the clock input,
the launch flop and the pad. A launch on the falling edge would leave
50 - 45 = 5 ns, less than the pad alone. An RMII output has 20 - 8 = 12 ns
for the clock insertion, the flop and the pad.

The clock uncertainties are given in the following table. Setup
uncertainty is 3% of each period.

=============  ==========  =========  ========
Clock          Period      Setup      Hold
=============  ==========  =========  ========
``clk_core``   8.6957 ns   0.261 ns   0.05 ns
``clk_core``   50 ns       1.5 ns     0.05 ns
(shift)
``clk_rmii``   20 ns       0.6 ns     0.05 ns
``clk_spi``    100 ns      3.0 ns     0.05 ns
=============  ==========  =========  ========

Setup is checked at the slow corner (1.08 V, 125 C) with OCV, and hold at
the slow and fast corners.

8.3 IR drop
-----------

Static IR drop must stay within 2% of each core rail at 1.25 times
full-load power. Drop scales with current, so at full-load power each rail
is held to 2 / 1.25 = 1.6%, about 19 mV of the 1.2 V rail. The chip is
flat, so the whole share belongs to this level, from the pads through the
ring and grid to the cell rails, and ``VDD`` and ``VSS`` are each held to
it.

8.4 Power
---------

The power targets are given in the following table. Full load, idle and
partial load are defined in the requirements of the workload runs.

====================================================  ==============================
Target                                                Limit
====================================================  ==============================
Standard-cell power at idle                           at most 15% of full load
Standard-cell power at partial load                   at most 30% of full load
Flops behind clock gates                              at least 95%
SRAM enabled in a cycle without an access             never, in all three workloads
====================================================  ==============================

Full load was planned at about 6 to 7 mW in standard cells. The routed
database of run 013 draws 69 mW at the typical corner with activity from
the RTL bench (estimate), 52 mW of it in the clock network, so the plan's
figure was about ten times low. At idle the
clock load is mainly the trunk, about 1 pF or 0.17 mW at 115 MHz and
1.2 V, about 3% of full load (estimate), with the ungated flops on top.

The power script measures the ratios on the routed database, with the
activity of every pin from a gate-level simulation of the final netlist
over each workload's window and the extracted parasitics at the typical
corner. On run 017's routed database full load draws 47.64 mW in standard
cells, idle 7.6% and partial load 18.5% of it. SRAM power rests on the
kit's typical abstract model and is an estimate. The sign-off command's
power figure takes the whole ``workload`` run, reset, table load and drain
included, and gave 16.02 mW for the same database.

9. Scan Test
============

The scan chains are eight, and each holds flops of one clock domain only.
In test mode chain k enters on ``rmii_rxd[2k]`` and leaves on
``rmii_txd[2k]`` through a ``test_mode`` mux. Shift runs at 20 MHz on
``clk_core`` with the other clocks muxed to it, and every signal pin is
timed against ``clk_core`` with a tester budget of 20 ns input and 20 ns
output delay, leaving 30 ns of the 50 ns period for each.

Every register is a scan flop (``sg13g2_sdfrbpq``) and every clock gate
opens on ``scan_en``. Each domain gets one chain, and the remaining chains
go to the core domain, as given in the following table (run 022). A chain
takes the registers of one region of its domain, clock net by clock net,
so that neighbours in a chain share a clock. Each synchronizer's first
stage is stitched just ahead of its own second stage, so that it drives
nothing else and no chain ends on it. The list of every chain is written
by the flow to ``scan_chains.txt`` beside the placed database.

=============  ==============  =======
Chains         Domain          Length
=============  ==============  =======
1, 2, 4, 5, 7  ``clk_core``    2,357
3              ``clk_core``    2,356
6              ``clk_rmii``    963
0              ``clk_spi``     112
=============  ==============  =======

10. Verification
================

10.1 Reset tests
----------------

The reset tests of the testbench take the minimum lengths, the soft-reset
count and the initialization bound from the interface specification,
section 9.1, and from ``chachani_pkg``, and they assume no release latency
of the RTL. A reset end that cannot be seen at the pins is found by placing
frame starts or register requests in consecutive clock cycles around it.
Each of them must be ignored or refused as a whole, or taken or served in
full, and the outcome may change only once. The end of a soft reset may
come up to 32 core cycles after its count, which leaves room for the
synchronizers and for registered reset stages. The runs that cover each
case are given in the following table.

==============================================  ====================  ====================  ====================  ==================
Case                                            ``rst_n``             Core soft reset       RMII soft reset       BIST hold
==============================================  ====================  ====================  ====================  ==================
Alone, in mid-traffic                           ``resets``            ``resets``            ``resets``            ``bist``
Frame start in each of the first cycles after   ``resets``            ``resets``            ``resets``            ``resets``
Register request in the first cycle after       not reachable         not reachable         not affected          ``resets``
At the minimum length                           ``resets``            ``resets``            ``resets``            not applicable
Together with another reset                     ``resets``            ``resets``            ``resets``            ``resets``
From a random start state                       ``resets``            ``resets``            ``resets``            ``bist``
In each cycle of a FIFO transfer                ``reset_crossing``    ``reset_crossing``    ``reset_crossing``    ``bist``
In each cycle of the transmit start handshake   ``reset_crossing``    ``reset_crossing``    ``reset_crossing``    not reached
In each cycle of the SPI handshake              ``reset_crossing``    own write only        not reached           not reached
==============================================  ====================  ====================  ====================  ==================

In the first cycles after ``rst_n``, after a core soft reset and after both
soft resets together, every port must ignore its frame and count nothing,
because initialization is not complete. After ``rst_n`` and after the core
soft reset alone, the starts fall in consecutive ``clk_rmii`` cycles around
the end, and after both soft resets together they are spread over the 32
cycles of release allowance. A second core soft reset spreads its starts
past the bound of 600 core cycles, and the last of them must be taken. A
port judges a frame when its start frame delimiter arrives, 32 RMII cycles
after ``rmii_crs_dv`` rises, and initialization links one cell per cycle,
so a frame whose delimiter arrives less than 512 core cycles after the
minimum length must be ignored. After an RMII soft reset a frame that
starts within the minimum length must be ignored, the last frame, which
starts more than 32 core cycles after it, must be forwarded whole, and the
counters must match the frames taken. Three resets with interleaved starts
put a frame start in every ``clk_rmii`` cycle around the end.

BIST takes a fixed number of cycles while every port is idle, so the first
cycle in which a port register read is served is found by bisection over
repeated BIST runs. A write in that cycle must take effect, and a write one
cycle earlier must be refused. Frames starting around the same cycle must
be ignored or taken whole, and a frame whose start frame delimiter arrives
before that cycle must be ignored. BIST is also cut short by a core soft
reset and by ``rst_n``, after which the device must initialize and forward
again, and an RMII soft reset during BIST must leave its result at pass.

A register request cannot reach the first cycle after a soft reset or
after ``rst_n``. The earliest request after the ``SOFT_RESET`` write, or
after ``rst_n`` rises, is at read clock 23 of a new frame, 2.35 us later,
while a soft reset lasts 556 ns. The first frame after ``rst_n`` therefore
starts as soon as ``rst_n`` is high, and it must be served.

For the SPI handshake, ``rst_n`` falls in each of the first 48 core cycles
after the request clock of a write and in every fourth cycle after them, up
to the 8 wait clocks that a read is given, and in every half clock of the
wait and status clocks of a read. The host first raises ``spi_cs_n``, as
the interface specification, section 9.1, requires. The next frame must be
served, and the interrupted write must have no effect. A soft reset
reaches the handshake only through its own write, whose acknowledge must
read as done.

For the FIFOs, each reset falls in every core cycle of one byte time and
two cycles more at byte 120 of a 200-byte frame, while its cut-through copy
crosses the transmit FIFO, and in every core cycle around the end of a
64-byte frame. In the same sweep a second frame starts a cut-through copy
on another port, timed so that the resets fall in every cycle from the
change of ``tx_start_toggle`` to the return of ``tx_start_seen`` into the
core. A copy may end whole, with a stomped FCS or cut short, but never
with a good FCS over wrong data, and both ports must forward again
afterwards.

BIST raises ``bist_hold`` after every port is idle or after its wait limit
of 16,384 core cycles. A transmitter is idle before the limit, because no
frame starts while ``frame_stop`` is high and the longest frame, preamble
included, is sent in about 14,080 cycles, so the hold never meets a
transmit start. A receiver whose ``rmii_crs_dv`` stays high is never idle.
The ``bist`` run therefore holds ``rmii_crs_dv`` high on four ports, one
``clk_rmii`` cycle apart, for longer than the limit, and repeats BIST three
times with its start a third of a ``clk_rmii`` cycle later each time, so
the hold falls in every core cycle of a byte time of a receive FIFO
transfer. BIST must pass, the rest of each frame must be ignored and
counted nowhere, and the four ports must forward again.

The ``resets`` run begins with ``rst_n`` at its minimum length, at a random
phase, from a power-up state that the simulator fills at random
(``+verilator+rand+reset+2``), and the gate-level runs repeat it from three
random starts and from all ones. Soft resets and BIST start at random
points of background traffic.
