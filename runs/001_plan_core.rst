=========================================
001 First synthesis in the plan's core
=========================================

1. Run
======

The first complete synthesis of the switch was floorplanned in the core of
the plan (2,240 x 1,800 um, die 2,940 x 2,500 um). Synthesis took 95 s.

The synthesis statistics are given in the following table.

==========================================  ============
Figure                                      Value
==========================================  ============
Cells, all                                  134,300
ABC buffers (``sg13g2_buf_*``)              70,025
Logic cells without buffers                 64,178
Flip-flops (``sg13g2_dfrbpq_*``)            16,241
Leaf clock gates (``sg13g2_lgcp_1``)        785
Root clock gates (``sg13g2_slgcp_1``)       49
Cell area without buffers, pads and SRAMs   1.257 mm2
==========================================  ============

2. Failure
==========

Macro placement stopped although every SRAM was already fixed::

    [INFO MPL-0062] Found fixed macro u_core.u_qm.u_link.u_ram.
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The cells filled 55.5% of the 2.266 mm2 left free by the SRAMs and their
halos, above the placement density of 0.55. A second cause was found in the
next attempt: the halo placement blockages, created in the floorplan step,
were counted by the macro placer on top of the macros.

3. Fix
======

The east and west bands were widened by 42 um each (core 2,324 x 1,800 um),
and the halo blockages moved to the row step (``flow/rows.tcl``), which runs
after macro placement.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Core (um)                   2240 x 1800  2324 x 1800
Free area (mm2)             2.266        2.417
Utilization by synthesis    55.5%        52.0%
Macro placement step        MPL-0065     passed
==========================  ===========  ===========

4. Not checked
==============

Nothing beyond synthesis was reached in this run. The logic cell count is
twice the planned 32,000 instances and equals the 64,000 cells of the
limits.
