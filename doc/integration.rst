.. ===========================================================================
.. integration.rst
.. Notes for chip and board integration
.. ===========================================================================

==========================================
Chachani-CNS Integration Notes
==========================================

Chachani-CNS is delivered as a complete pad-ring chip, ``chachani``, on
IHP SG13G2, with a die of 3,400 x 2,610 um and 86 pads. Its pins,
registers and behaviour are given in the `Chachani-CNS Interface
Specification <interface.rst>`_ and its design in the `Chachani-CNS Design
Specification <specification.rst>`_.

1. Supplies
===========

The supplies are given in the following table. The core rails are analysed
at the slow corner (1.08 V, 125 C), the typical corner (1.20 V, 25 C) and
the fast corner (1.32 V, -40 C).

==========  =====  ===========  =================================================
Supply      Pads   Nominal      Notes
==========  =====  ===========  =================================================
``VDD``     6      1.20 V       core ring, every core rail fed from all six pads
``VSS``     6      0 V          core ring
``IOVDD``   4      3.3 V        pad ring and pad drivers
``IOVSS``   4      0 V          pad ring
==========  =====  ===========  =================================================

Every supply pad must be bonded and connected on the board, because the
static IR-drop budget of the core grid assumes all six pads on each core
rail. The pads are spread over the four edges as given in the design
specification, section 5.1.

2. Clocks
=========

The three clocks are asynchronous to each other and need no phase
relation. Their sources are given in the following table.

=============  =========  ================================  =====================================================
Clock pin      Frequency  Pad                               Source
=============  =========  ================================  =====================================================
``clk_core``   115 MHz    south edge, first site beside     board oscillator, in the position of the clock pin
                          the southwest corner              of the previous switch
``clk_rmii``   50 MHz     east edge, middle                 RMII reference shared with the eight PHYs
``spi_sclk``   10 MHz     north edge                        host, low while idle and running only during a frame
=============  =========  ================================  =====================================================

``clk_core`` and ``clk_rmii`` must be running whenever a reset is
released, including the end of a soft reset. ``spi_sclk`` may stop at any
time between frames.

3. Reset
========

``rst_n`` is asynchronous and active low, and it must be held low for at
least the minimum given in the interface specification, section 9.1.
Assertion needs no clock. After release the device initializes its table
and buffer, and the host must wait for ``STATUS[0]`` before loading the
table. The table and the port configuration must be loaded again after
``rst_n``, after a core soft reset and after BIST.

4. Board Loads
==============

The outputs are timed into the board load and the pin delays given in the
interface specification, section 1.3. That load is beyond the Liberty
limit of the 16 mA output pads, so their delay into it is an estimate
until it is measured on the routed database. The RMII traces to each PHY should be kept short, because the
input window leaves 10 ns of the 20 ns period for the PHY and the board.

5. Scan Access
==============

Scan is entered with ``test_mode`` high. The shift mode also needs
``scan_en`` high, and capture uses ``scan_en`` low. ``clk_core`` is the
only clock in test mode and is run at 20 MHz for shift. The eight chains
are reached through the RMII pins as given in the following table.

=======  ===================  ===================
Chain    Scan input           Scan output
=======  ===================  ===================
k        ``rmii_rxd[2k]``     ``rmii_txd[2k]``
=======  ===================  ===================

On a board the PHYs drive ``rmii_rxd``, so scan is applied on a tester, or
with the PHY receive outputs disabled. The tester budget is 20 ns of input
and 20 ns of output delay against ``clk_core`` at its pin. The chain
lengths are given in the design specification, section 9.

6. BIST Use
===========

BIST tests all eleven SRAMs at speed. It is run by the host as follows.

#. Set ``IRQ_ENABLE[0]`` if the interrupt is wanted.
#. Write 1 to ``CONTROL[0]``. Traffic stops at the next frame boundary of
   every port, and stored frames are lost.
#. Wait for ``irq_n`` or for ``STATUS[2]``. Once the ports have stopped,
   the test and init take about 95 us (estimate).
#. Read ``STATUS[3]`` for the result and ``BIST_RESULT`` for the failing
   SRAMs, then clear ``IRQ_STATUS[0]``.
#. Load the table and the port registers again.

BIST is part of the hand-off checks and must pass on the final netlist.

7. Hand-off Views
=================

The top-level Makefile builds the hand-off views from the routed database
(``make handoff``). They are given in the following table. Each timing
view is written in a session of its own, so that no corner takes another's
delays.

=======  ==============================================================  ================================================
View     Contents                                                        File under ``build/``
=======  ==============================================================  ================================================
GDS      full layout with seal ring and metal fill                       ``chachani/results/.../main/6_final_sealed.gds``
LEF      abstract of the die with its pads                               ``chachani/views/chachani.lef``
Liberty  timing model of the pins at the slow, typical and fast corners  ``chachani/views/chachani_CORNER.lib``
Netlist  final Verilog netlist with the scan chains stitched             ``chachani/views/chachani.v``
SPEF     parasitics extracted from the routed database, one per corner   ``chachani/views/chachani_CORNER.spef``
SDC      one constraint file for each mode (func, shift, bist)           ``chachani/views/chachani_MODE.sdc``
=======  ==============================================================  ================================================

The platform's extraction rules hold one corner, so the three SPEF files
hold the same parasitics, and the Liberty files keep the 5% derates of the
functional constraints.

8. Sign-off Status
==================

The design is not signed off until one full sign-off run passes at every
check and the project's own scripts pass. The current status, with each
open item and its best figure, is kept in the README. The following
figures can be measured only on the routed database and stand open until
then: clock insertion and skew, static IR drop, the idle and partial-load
power ratios, DRC and LVS, and BIST on the final netlist.
