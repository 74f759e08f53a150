=========================================
002 Power grid without core Metal5 straps
=========================================

1. Run
======

The grid of ``flow/pdn.tcl`` was first built with Metal5 core straps
(2 um wide, 151.2 um pitch) between the Metal1 rails and the TopMetal1
straps, on the floorplan of run 001 after its fix.

2. Failure
==========

pdngen left 53 channels of rows without a via to the TopMetal1 strap of
their net and stopped::

    [WARNING PDN-0178] Remaining channel (350.4000, 759.5600) - (2589.6000, 775.1200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs in the same direction as the Metal1 rails. A Metal5 strap of one
net sits over the rails of the other, so the via stack from those rails to
TopMetal1 cannot pass it.

A second attempt covered each SRAM outline with its Metal5 macro grid
(``-grid_over_boundary``). With the ring connected to the pads, pdngen ran
for 30 minutes without finishing and was stopped. The flow also calls
pdngen itself after reading the grid script, so a second call in the script
must be avoided.

3. Fix
======

Metal5 carries supply only in the SRAM grids, which cover the span of each
macro's Metal4 supply pins (``-grid_over_pg_pins``).

=================================  =============  ===========
Figure                             Before         After
=================================  =============  ===========
Unrepaired channels                53             0
pdngen run time                    19 s, error    4 s
``check_power_grid -floorplanning``  not reached    VDD and VSS pass
=================================  =============  ===========

4. Not checked
==============

Static IR drop and the TM2.bR spacing of the ring and straps were not
measured. The ring sides are 10 um wide with 5 um between VDD and VSS, and
the TopMetal2 straps are 5 um wide, so the rule applies only to the ring.
