.. ===========================================================================
.. interface.rst
.. Pins, frames, registers and ordering rules
.. ===========================================================================

==========================================
Chachani-CNS Interface Specification
==========================================

Chachani-CNS is an eight-port 100 Mb/s switch for the consist network of a
train. It forwards TRDP process-data (PD) telegrams cut-through at strict
priority and TRDP message-data (MD) telegrams store-and-forward from shaped
queues. Each port is an RMII interface to its own PHY. A host loads the
forwarding table, configures the ports and reads the counters over SPI.
This document gives everything that is seen at the pins and the registers.
The internal design is given in the `Chachani-CNS Design Specification
<specification.rst>`_.

1. Pins
=======

1.1 Signal pins
---------------

The signal pins are listed in the following table. RMII buses are indexed
by port, so port p uses ``rmii_rxd[2p+1:2p]`` and ``rmii_txd[2p+1:2p]``.
Inputs use the ``sg13g2_IOPadIn`` cell and outputs the
``sg13g2_IOPadOut16mA`` cell.

====================  =====  =========  ===========  ==================================
Pin                   Width  Direction  Die edge     Timed against
====================  =====  =========  ===========  ==================================
``rmii_rxd``          16     in         by port      rising ``clk_rmii``
``rmii_crs_dv``       8      in         by port      rising ``clk_rmii``
``rmii_rx_er``        8      in         by port      rising ``clk_rmii``
``rmii_txd``          16     out        by port      rising ``clk_rmii``
``rmii_tx_en``        8      out        by port      rising ``clk_rmii``
``clk_core``          1      in         south        clock, 115 MHz
``clk_rmii``          1      in         east         clock, 50 MHz
``spi_sclk``          1      in         north        clock, 10 MHz, gapped
``spi_cs_n``          1      in         north        rising ``spi_sclk``
``spi_mosi``          1      in         north        rising ``spi_sclk``
``spi_miso``          1      out        north        rising ``spi_sclk``
``irq_n``             1      out        north        asynchronous
``rst_n``             1      in         north        asynchronous
``test_mode``         1      in         north        static within a mode
``scan_en``           1      in         north        static within a mode
====================  =====  =========  ===========  ==================================

The RMII pins of each port sit on one die edge, as given in the following
table. ``clk_core`` is placed at the first pad site of the south edge next
to the southwest corner.

=========  ======
Die edge   Ports
=========  ======
North      0, 1
East       2, 3
South      4, 5
West       6, 7
=========  ======

1.2 Supply pins
---------------

The supply pads are given in the following table.

==========  =====  ======================  ==================
Supply      Pads   Pad cell                Feeds
==========  =====  ======================  ==================
``VDD``     6      ``sg13g2_IOPadVdd``     core ring
``VSS``     6      ``sg13g2_IOPadVss``     core ring
``IOVDD``   4      ``sg13g2_IOPadIOVdd``   pad ring
``IOVSS``   4      ``sg13g2_IOPadIOVss``   pad ring
==========  =====  ======================  ==================

1.3 Pin timing
--------------

Every delay in the following table is measured at the pin against the clock
at its own pin. Every output drives a 10 pF board load.

====================================  ==========  ==========  ==========
Interface                             Input max   Input min   Output max
====================================  ==========  ==========  ==========
RMII (``rmii_*``)                     10 ns       2 ns        8 ns
SPI (``spi_*``)                       45 ns       0 ns        45 ns
Every signal pin in scan shift        20 ns       0 ns        20 ns
====================================  ==========  ==========  ==========

``rst_n`` and ``irq_n`` are asynchronous to every clock. ``test_mode`` and
``scan_en`` must not change while a mode is in use.

2. Clocks and Modes
===================

The three clocks are asynchronous to each other. They are given in the
following table.

=============  =========  ==========  =====================================
Clock pin      Frequency  Period      Notes
=============  =========  ==========  =====================================
``clk_core``   115 MHz    8.6957 ns   core logic and every SRAM
``clk_rmii``   50 MHz     20 ns       shared with the eight PHYs
``spi_sclk``   10 MHz     100 ns      at most 10 MHz, and it may run slower
=============  =========  ==========  =====================================

The operating modes are set as given in the following table.

=========  =============  ===========  ========================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ========================================
func       0              0            normal switching
bist       0              0            memory test started from ``CONTROL``
shift      1              1            scan shift at 20 MHz on ``clk_core``
=========  =============  ===========  ========================================

With ``test_mode`` high, ``clk_rmii`` and ``spi_sclk`` are replaced inside
the device by ``clk_core``, and every reset is taken directly from
``rst_n``. The eight scan chains are reached through the RMII pins, chain
k entering on ``rmii_rxd[2k]`` and leaving on ``rmii_txd[2k]``.

3. RMII Ports
=============

3.1 Receive
-----------

One dibit is sampled per port on every rising ``clk_rmii`` edge, and the
low dibit of each byte comes first. A frame starts when ``rmii_crs_dv``
rises. The preamble bytes 0x55 and the SFD 0xD5 give the dibits 01, 01,
..., 01, 11. The receiver skips every dibit before the delimiter and takes
the first 11 that follows a 01 after ``rmii_crs_dv`` rises, so leading 00
dibits and a short preamble are accepted. It then assembles data bytes
until ``rmii_crs_dv`` falls. Dibits after the last whole byte are dropped,
and the frame is judged by its FCS. ``rmii_crs_dv`` must
be held high for the whole frame and dropped after its last dibit, because
the CRS/DV toggling of the RMII standard at the end of a frame is not
decoded. ``rmii_rx_er`` high in any dibit of a frame marks the frame bad.

A port takes a frame only if every condition below holds when its start
frame delimiter arrives. Otherwise the whole frame is ignored and counted
nowhere. A frame whose ``rmii_crs_dv`` rose while the port was in reset is
ignored as well, because after a reset the port first waits for
``rmii_crs_dv`` to be seen low, so a frame already on the wire is never
taken from its middle.

* The RMII side and the core side of the port are out of reset.
* Initialization after reset or BIST is complete (``STATUS[0]`` = 1).
* BIST is not running or being entered.

A frame whose start frame delimiter arrives while the port is disabled
(``PORT_CONTROL[0]`` = 0) is dropped and counted in ``DROPS`` of that port
alone, whatever its errors.

3.2 Transmit
------------

A frame is sent as seven preamble bytes of 0x55, the SFD 0xD5, the stored
frame without its received FCS, and an FCS computed over the bytes sent.
``rmii_tx_en`` is high from the first preamble dibit to the last FCS dibit
and low otherwise. ``rmii_txd`` carries the low dibit of each byte first.
At least 48 ``clk_rmii`` cycles with ``rmii_tx_en`` low separate two
frames. The same gap follows a frame cut by a reset, counted from the
end of the reset.

A frame that must not leave with a good FCS (section 4.3) is sent with a
stomped FCS, which is the correct CRC-32 of the bytes sent with all 32 bits
inverted. A frame is never sent with a good FCS over wrong data.

4. Frames
=========

4.1 Parsing
-----------

Byte offsets are counted from the first destination address byte. The
header offset H is 14 for an untagged frame and 18 for a frame with a VLAN
tag. A frame is a TRDP frame only if every test in the following table
passes.

=================  ============================================  ===============================
Offset             Field                                         Test
=================  ============================================  ===============================
0 to 5             destination address
6 to 11            source address
12 to 13           TPID of a tagged frame                        0x8100 if tagged
14 to 15           TCI of a tagged frame                         VLAN ID = TCI[11:0]
H-2 to H-1         EtherType                                     0x0800
H                  IPv4 version and header length                0x45
H+9                IPv4 protocol                                 17 (UDP)
H+22 to H+23       UDP destination port                          17224 (PD) or 17225 (MD)
H+28               TRDP header
H+36 to H+39       ComId, big-endian
=================  ============================================  ===============================

ComId therefore occupies bytes 50 to 53 of an untagged frame and bytes 54
to 57 of a tagged one. An untagged frame has VLAN ID 0. The class used for
forwarding is the one held in the table entry, not the UDP port.

4.2 Frame checks
----------------

The FCS is the CRC-32 of IEEE 802.3. A frame is received with an error if
any of the following holds, and it is then counted in ``RX_ERRORS`` and
never forwarded with a good FCS.

* The FCS check fails.
* ``rmii_rx_er`` was high in any dibit of the frame.
* The frame is shorter than 64 bytes or longer than 1,522 bytes, FCS
  included. An oversize frame is cut after byte 1,522.
* The receive FIFO of the port overflowed.
* The RMII side was reset while the frame was being received.

4.3 Forwarding
--------------

Every frame gets one table lookup, made as soon as its ComId has been
received. A frame that is not a TRDP frame is treated as a miss. On a hit
the entry gives the egress port mask, the class and the MD queue. The
ingress port is always removed from the mask.

A PD frame is queued to its egress ports when the lookup decision is made
and is sent while it is still being received (cut-through). If it then
turns out bad, or is aborted, every copy already started ends with a
stomped FCS. An MD frame is queued when its last byte has been stored and
its FCS is good. A bad MD frame is never sent.

Each egress port serves its queues in the following order. A frame is
always sent whole, and a frame in progress is never preempted.

#. The PD queue, at strict priority.
#. The MD queues, queue 0 first, each only while its shaper allows it
   (section 7.4).

Frames of one queue leave in the order in which they were queued. When the
port is idle, a PD frame starts without waiting behind its queue.

4.4 Performance
---------------

Every egress port can be kept at line rate when all eight ports receive
minimum frames at line rate. The full-load run measures this as the egress
utilization over its steady window, 100 at line rate, which must be at
least 99 (``FIGURE line_rate_pct``).

The cut-through latency runs from the ``clk_rmii`` edge that samples the
last ComId dibit at the receive pins to the first ``clk_rmii`` edge at
which the egress ``rmii_tx_en`` is high with the first preamble dibit. It
is given in core cycles (the time divided by 8.6957 ns, rounded up) and
must not exceed 26 cycles for an uncontended PD frame at any phase between
``clk_rmii`` and ``clk_core`` (``FIGURE cut_through_cycles``).

5. Forwarding Table
===================

5.1 Entry format
----------------

The table has two ways of 512 sets. Each entry is one 64-bit word, with
the fields given in the following table.

========  =================  ===================================================
Bits      Field              Meaning
========  =================  ===================================================
63        valid              1 for a loaded entry
62:31     ComId              32 bits
30:19     VLAN ID            12 bits, 0 for untagged frames
18:11     egress mask        bit p selects port p
10        class              0 PD, 1 MD
9:8       queue              MD queue, values at or above ``MSG_QUEUES`` mean
                             queue ``MSG_QUEUES`` - 1
7         parity             even, the XOR of bits 63:0 is 0
6:0       spare              written 0
========  =================  ===================================================

5.2 Key and set indexes
-----------------------

The key is the 44-bit value {VLAN ID[11:0], ComId[31:0]}, with ComId in the
low bits. It is cut into five chunks, c_i = key[9i+8:9i] for i = 0 to 3,
and c_4 = key[43:36] extended with a zero to 9 bits. Each way has its own
set index, so two keys that collide in one way can still be loaded in the
other. With rotl9 a rotation to the left within 9 bits, the indexes are
the following.

* Way 0 uses set0 = c_0 ^ c_1 ^ c_2 ^ c_3 ^ c_4.
* Way 1 uses set1 = c_0 ^ rotl9(c_1, 1) ^ rotl9(c_2, 2) ^ rotl9(c_3, 3)
  ^ rotl9(c_4, 4).

The following table gives worked values for checking a host's hash.

=========  ============  =====  =====
VLAN ID    ComId         set0   set1
=========  ============  =====  =====
0x000      0x00002710    0x103  0x136
0x064      0x00002710    0x185  0x154
0x123      0xDEADBEEF    0x1F2  0x107
=========  ============  =====  =====

The entry {valid, ComId 0x00002710, VLAN ID 0x064, mask 0x06, PD, queue 0}
with its parity is 0x8000138803203080.

5.3 Lookup
----------

A lookup reads set0 of way 0 and set1 of way 1 together. An entry matches
if it is valid and holds the key. If both ways match, way 0 is used and
only its parity is checked. A
matching entry with bad parity makes the lookup a miss, increments
``PARITY_ERRORS`` and sets ``IRQ_STATUS[1]``. A frame that is not a TRDP
frame is a miss without reading the table.

5.4 Table access
----------------

The host writes an entry by writing ``TABLE_LOW`` (entry bits 31:0) and
``TABLE_HIGH`` (bits 63:32), then ``TABLE_CTRL`` with bit 31 set, the way
in bit 16 and the set in bits 8:0. The device computes the parity bit and
stores it in bit 7, inverted if ``TABLE_CTRL[30]`` is 1, so a parity error
can be tested. Bits 6:0 are stored as written. Writing ``TABLE_CTRL`` with
bit 31 clear reads the entry into ``TABLE_LOW`` and ``TABLE_HIGH``. The
request is answered only when the SRAM access is complete, so the next
read of ``TABLE_LOW`` or ``TABLE_HIGH`` returns the entry. The host
computes the set index with the hash of section 5.2. After reset and after
BIST every entry is invalid and the table must be loaded again.

6. Host Interface
=================

6.1 SPI timing
--------------

The SPI port works in mode 0. ``spi_cs_n`` low frames a transfer, and
``spi_sclk`` is low while idle. MOSI is sampled on the rising edge of
``spi_sclk``, most significant bit first. MISO is launched by the device on
the rising edge and sampled by the host on the next rising edge. Counting
clocks from 0 within a frame, the bit of clock n is driven just after
rising edge n-1 and sampled by the host at rising edge n. MISO also
carries the most significant bit first. MISO is 0 while ``spi_cs_n`` is
high and in every clock not listed in section 6.2. ``spi_cs_n`` falls at
least 55 ns before the first rising ``spi_sclk`` edge of a frame, rises
after its last one, and stays high for at least one ``spi_sclk`` period
between frames.

6.2 Frames
----------

The three frames are given in the following table. A frame whose
``spi_cs_n`` rises before its request clock is dropped without a request.

=======  ======  =======================================  ========================================
Frame    Clocks  MOSI                                     MISO
=======  ======  =======================================  ========================================
Write    56      0x02, addr[15:0], data[31:0]             0
                 (request after clock 55)
Read     72      0x03, addr[15:0]                         0 in the wait clocks 24 to 31, status
                 (request after clock 23)                 byte in clocks 32 to 39, data[31:0] in
                                                          clocks 40 to 71
Status   16      0x05                                     status byte of the last request in
                                                          clocks 8 to 15
=======  ======  =======================================  ========================================

The status byte takes the values given in the following table.

=======  ==================================================================
Value    Meaning
=======  ==================================================================
0x00     read not completed within the wait clocks (not expected at 10 MHz)
0x01     done, read data valid
0x02     refused (section 9.4)
0x04     pending (status frame only)
=======  ==================================================================

Every write is acknowledged, and the host can confirm one with a status
frame. The host must not issue a new write or read while the last request
is still pending.

7. Registers
============

7.1 Global registers
--------------------

Registers are 32 bits wide at byte addresses. An unlisted address reads 0
and ignores writes, and a write-only register reads 0. Bits outside the
listed fields read 0 and ignore writes. The global
registers are given in the following table.

=========  ===================  ================  ==========  ==============================================
Address    Name                 Access            Reset       Fields
=========  ===================  ================  ==========  ==============================================
0x0000     ``ID``               RO                0x434E5301
0x0004     ``CONTROL``          RW                0           [0] write 1 starts BIST, reads 1 while it runs
0x0008     ``STATUS``           RO                            [0] init done, [1] BIST running,
                                                              [2] BIST done since the last start,
                                                              [3] BIST pass
0x000C     ``FREE_CELLS``       RO                512         [9:0] free buffer cells, valid once init done
0x0010     ``PD_RESERVE``       RW                192         [9:0] cells held back for PD
0x0014     ``IRQ_STATUS``       write 1 clears    0           [0] BIST done, [1] table parity error
0x0018     ``IRQ_ENABLE``       RW                0           same bits as ``IRQ_STATUS``
0x001C     ``SOFT_RESET``       WO                0           [0] core, [1] RMII
0x0020     ``TABLE_LOW``        RW                0           entry bits 31:0
0x0024     ``TABLE_HIGH``       RW                0           entry bits 63:32
0x0028     ``TABLE_CTRL``       WO                            [31] write, [30] bad parity, [16] way,
                                                              [8:0] set
0x002C     ``BIST_RESULT``      RO                0           [7:0] bank b failed, [9:8] way w failed,
                                                              [10] link SRAM failed
0x0030     ``PARITY_ERRORS``    RO, write clears  0           [31:0] lookups that hit bad parity
=========  ===================  ================  ==========  ==============================================

7.2 Port registers
------------------

Each port p has the registers given in the following table, at 0x1000 +
0x100 p. The shaper registers exist for q = 0 to ``MSG_QUEUES`` - 1.

================  =====================  ======  ========  ==================================================
Address           Name                   Access  Reset     Fields
================  =====================  ======  ========  ==================================================
0x1p00            ``PORT_CONTROL``       RW      1         [0] enable
0x1p10 + 8q       ``SHAPER_RATE``        RW      0xFFFF    [15:0] bytes added per tick
0x1p14 + 8q       ``SHAPER_BURST``       RW      0xFFFF    [15:0] bucket limit in bytes
0x1p40            ``RX_FRAMES``          RW      0         frames received without error
0x1p44            ``RX_ERRORS``          RW      0         frames received with an error
0x1p48            ``DROPS``              RW      0         frames dropped at ingress and copies refused or
                                                           discarded at egress
0x1p4C            ``TX_FRAMES``          RW      0         frames sent, stomped ones included
================  =====================  ======  ========  ==================================================

The number of MD queues per port, ``MSG_QUEUES``, is 1 in this build, so
only q = 0 exists and every queue field of a table entry selects queue 0.

7.3 Counters
------------

The four port counters are 32 bits wide and wrap. Each counts the events
given in the following table. Two events at one counter in one cycle both
count.

================  ==========================================================================
Counter           Events
================  ==========================================================================
``RX_FRAMES``     a frame received on the port with none of the errors of section 4.2
``RX_ERRORS``     a frame received on the port with an error of section 4.2
``DROPS``         a frame received on the port and dropped (section 8.3), or a copy for
                  this port refused at its decision or discarded while the port is
                  disabled (section 8.3)
``TX_FRAMES``     a frame sent on the port, counted at its end, including a frame discarded
                  by an RMII reset
================  ==========================================================================

A write to a counter sets it to the written value, and events of the
same cycle are counted on top of it. A bad frame taken by the port
counts only in ``RX_ERRORS`` and never in ``DROPS``.

7.4 Shapers
-----------

Each MD queue has a token bucket held as a signed byte count. A tick comes
every 1,024 core cycles and adds ``SHAPER_RATE`` to the bucket, which is
limited to ``SHAPER_BURST``. The queue may start a frame while its bucket
is at or above 0, and the start subtracts the frame length (FCS included),
which can take the bucket below 0. The tick counter runs only while some
bucket of the port is below its burst, and it starts again from zero.
A queue that has been idle long enough therefore finds a full bucket. Writing ``SHAPER_BURST`` also sets the bucket
to the new burst. At the reset values a queue is not shaped. One tick
period is 8.904 us, so a rate of R bytes per tick is about 0.898 R Mb/s.

7.5 Interrupt
-------------

``irq_n`` is low while (``IRQ_STATUS`` & ``IRQ_ENABLE``) is not 0. It is
driven from a core register. ``IRQ_STATUS[0]`` is set when BIST finishes
and ``IRQ_STATUS[1]`` on every lookup that finds bad parity.

8. Buffer Admission
===================

8.1 Cells
---------

Frames are stored whole, FCS included, in 512 cells of 64 bytes.
``FREE_CELLS`` reads 512 whenever no frame is stored, and it must return
to 512 once all traffic has gone.

8.2 Admission rules
-------------------

The rules in the following list decide whether a frame is stored and to
which ports it is queued. ``FREE_CELLS`` and ``PD_RESERVE`` are the
register values at the moment of each decision. At its decision a frame
holds its first cell, which ``FREE_CELLS`` no longer counts.

#. The first cell of a frame is granted whenever a cell is free, reserve
   included, because the class is not known before the lookup.
#. Until its lookup decision a frame may hold only its first cell.
#. At the decision a miss is dropped. Otherwise the accepted egress ports
   are the mask without the ingress port, further limited to the ports
   whose descriptor FIFO can take the copy. PD is checked against the PD
   FIFO at the decision and MD against the FIFO of its queue when its last
   byte is stored. Each FIFO holds 8 descriptors. A copy for a disabled
   egress port (``PORT_CONTROL[0]`` = 0) is refused as if its FIFO were
   full, PD and MD alike.
#. An MD frame is dropped at its decision if ``FREE_CELLS`` is at or below
   ``PD_RESERVE``. After its decision it takes a further cell only while
   ``FREE_CELLS`` is above ``PD_RESERVE``.
#. A PD frame takes cells while any cell is free.
#. A frame is read once by every accepted port, and its cells are freed
   when the last of them has sent or discarded it.

8.3 Drops
---------

A frame received without error is dropped, its cells freed and one count
added to ``DROPS`` of its ingress port in each of the following cases.

* The lookup misses, or the frame is not a TRDP frame.
* No egress port is accepted, which includes a mask that held only the
  ingress port.
* A cell is refused, or a frame needs a second cell before its decision.
* An MD frame reaches its decision with ``FREE_CELLS`` at or below
  ``PD_RESERVE``.
* The ingress port is disabled.

Each egress port in the mask whose FIFO was full, or which was disabled
at the decision, adds one count to its own ``DROPS``. That copy is not
counted as a reader, so the frame is still freed after the accepted ports
have sent it. A frame refused by every port in its mask therefore counts
once at each of those ports and once at its ingress port.

While a port is disabled, its queued copies are discarded one at a time,
PD first. A discarded copy never reaches the pins and does not count in
``TX_FRAMES``. It adds one count to ``DROPS`` of the port when its discard
starts, and it frees cells as a sent copy does. A copy is read at one byte
per core cycle, so a stored 1,522-byte copy is discarded in about 14 us,
and a copy of a frame still being received is discarded as its bytes are
stored, so the copies behind it wait for its last byte. A copy that the
scheduler has started to send when the port is disabled is sent to its
end and counts in ``TX_FRAMES``, also if its preamble has not yet
reached the pins. Discards ignore the shapers, which are not charged.

A PD frame dropped after its copies were queued keeps its cells until
every queued copy has been sent with a stomped FCS or discarded.

9. Resets
=========

9.1 Reset sources
-----------------

The resets and their minimum lengths are given in the following table.
Each minimum covers the synchronizers and handshakes that the reset must
clear in every clock domain it reaches.

===================  ==============================  =======================  =================================
Reset                Reaches                         Minimum length           Held by
===================  ==============================  =======================  =================================
``rst_n`` low        core, RMII and SPI logic        200 ns                   the board
``SOFT_RESET[0]``    core logic                      64 core cycles (556 ns)  an internal counter
``SOFT_RESET[1]``    RMII side of every port         64 core cycles (556 ns)  an internal counter
===================  ==============================  =======================  =================================

The SPI logic takes ``rst_n`` without a synchronizer, because
``spi_sclk`` runs only inside a frame. The host must therefore keep
``spi_cs_n`` high while ``rst_n`` is low and start its first frame after
``rst_n`` has risen.

A soft reset is acknowledged over SPI first, then held for exactly its
minimum length, and its bit clears itself. A further write with a bit set
while a soft reset is held adds that reset and starts the count again. After ``rst_n``, a core soft
reset or BIST, the device initializes the table and the buffer, which
takes at most 600 core cycles (5.2 us) after the reset is released.
``STATUS[0]`` is set when this is complete.

9.2 Reset of one domain alone
-----------------------------

A core soft reset clears every frame, descriptor, counter and register of
the core, except ``SOFT_RESET`` and the SPI handshake, and empties the
table. The RMII and SPI logic stay out of reset and behave as follows.

* A receiver in the middle of a frame discards the rest of it. It takes
  the next frame that starts after initialization is complete.
* A transmitter in the middle of a frame ends it, with ``rmii_tx_en``
  falling within 4 ``clk_rmii`` cycles after the reset reaches the RMII
  side, so the link partner sees a short or bad frame.
* An SPI frame in progress completes. Its request is refused unless it
  writes ``SOFT_RESET``.

An RMII soft reset resets the RMII side of every port and nothing else.
The core behaves as follows.

* A frame being received is ended with an error. It counts in
  ``RX_ERRORS``, and its cells are freed. Copies of it already started
  end with a stomped FCS, but no dibit leaves the pins while the RMII side
  is in reset. A frame whose start frame delimiter came less than 8
  ``clk_rmii`` cycles before the RMII side entered reset may instead be
  ignored and counted nowhere.
* A frame being sent is read to its end and released by the core. It
  counts in ``TX_FRAMES`` and nothing more of it leaves the pins.
* Queued descriptors stay, and their frames are sent whole after the
  reset. This includes a frame that the core had begun to read while the
  previous frame was still on the wire: it is read again from its first
  byte and counts in ``TX_FRAMES`` once, when it is sent. A frame whose
  SFD has not left the pins when the reset arrives is sent whole after
  the reset, also if part of its preamble has left. A frame whose SFD
  left less than 3 ``clk_rmii`` cycles before the reset arrives may also
  be sent whole after the reset, and the link partner then samples at
  most one of its data dibits. A frame whose SFD left earlier is being
  sent.
* The table, the counters and the configuration are kept.

``rst_n`` resets all three domains at once, asynchronously.

9.3 Transfers during reset
--------------------------

No port takes a transfer while the logic behind it is in reset. A receiver
ignores frames while either side of its port is in reset or
initialization is not complete (section 3.1). A transmitter keeps
``rmii_tx_en`` low while its RMII side is in reset.

9.4 Refused requests
--------------------

An SPI request is refused (status 0x02) in the following cases. A refused
write has no effect.

* The core is in reset, unless the request writes ``SOFT_RESET``.
* The request writes ``TABLE_CTRL`` and initialization is not complete.
* The request writes ``TABLE_CTRL`` or accesses a port register while
  BIST is running.

A request issued in the first core cycle after a reset ends is served,
except a ``TABLE_CTRL`` write, which is refused until ``STATUS[0]`` is set.

10. BIST
========

The host starts BIST by writing 1 to ``CONTROL[0]``. The device then goes
through the following steps.

#. Ports stop taking new frames at their next frame boundary. Frames in
   progress finish, or end with a stomped FCS if their data can no longer
   be completed. The device waits at most 16,384 core cycles for every port
   to be idle.
#. The datapath of the core and RMII domains is held in reset, and every
   stored frame and queued descriptor is lost.
#. The eleven SRAMs are tested at speed with March C-, with data
   backgrounds of all zeros and all ones.
#. The datapath leaves reset and initializes the table and the buffer.
#. ``STATUS[2]`` and ``STATUS[3]`` report the result, ``BIST_RESULT``
   names any failing SRAM, ``IRQ_STATUS[0]`` is set and the ports take
   frames again.

After BIST the table is empty, and every port register is back at its
reset value. The global registers other than ``STATUS``, ``BIST_RESULT``
and ``IRQ_STATUS`` keep their values. A write to ``CONTROL[0]`` while BIST
runs is ignored.

11. Concurrent Requests
=======================

Wherever two requests can meet on one address or resource, the outcome is
given in the following table. Where the order is free, both outcomes are
correct and a testbench must accept either.

==================================================  ==========================================================
Case                                                Outcome
==================================================  ==========================================================
Two ports write one buffer bank in one cycle        Both words are stored, one per cycle, in a free order.
                                                    No byte is lost and forwarding is unchanged.
A write and a read on one bank in one cycle         Both are served, never in the same cycle. A write
                                                    granted with the read reaches the bank first.
Two readers read one buffer bank in one cycle       Both are served, one per cycle, in a free order.
A lookup and a table write on one set               The order is free. A lookup served before the write
                                                    sees the old entry, one served after it the new one.
Two lookups in one cycle                            Both are served in a free order, one every two cycles.
``TABLE_CTRL`` written before initialization ends   Refused (section 9.4).
A counter write and a counted event in one cycle    The counter holds the written value plus the events.
A ``PARITY_ERRORS`` write and a parity error in     The register holds the number of that cycle's errors.
one cycle
An ``IRQ_STATUS`` clear and a new event on the      The bit stays set.
same bit in one cycle
A ``SHAPER_BURST`` write and a frame start on that  The order is free. The bucket ends at the new burst, or
queue in one cycle                                  at the new burst less the frame length.
A ``PD_RESERVE`` write during traffic               Applies from the next admission decision and to every
                                                    further cell of an MD frame (section 8.2, rule 4). Cells
                                                    already granted are kept.
``PORT_CONTROL[0]`` cleared during traffic          Frames in progress in both directions finish. Queued
                                                    copies, those decided before the write included, are
                                                    discarded (section 8.3). The bit is read at each
                                                    decision, and a copy decided after the write is refused
                                                    and counted in the port's ``DROPS``.
``PORT_CONTROL[0]`` set while a copy is discarded   The discard ends, and the copies queued after it are
                                                    sent.
Register reads during traffic                       Each read returns the value of one core cycle.
A reset during a transfer between clocks            As in section 9.2. No frame leaves with a good FCS over
                                                    wrong data, and forwarding resumes after the reset.
BIST started during traffic                         As in section 10. No frame leaves with a good FCS over
                                                    wrong data.
Two readers release the head cell of one frame in   Both releases count, and the cells are freed exactly
adjacent cycles                                     once, after the last reader.
Two ports ask for a cell in one cycle               Each gets a different cell, in a free order.
A PD and an MD copy queued to one port together     Both are queued, in a free order. PD leaves first.
==================================================  ==========================================================
