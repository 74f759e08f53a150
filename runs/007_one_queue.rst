=======================================
007 Placement at one message queue
=======================================

1. Run
======

With ``MSG_QUEUES`` = 1 (run 006) the design was synthesized and placed on
a core of 2,300 x 1,790 um (die 3,000 x 2,490 um). The place stage now runs
global placement, the resizer's design-rule repair and legalization, and
joins the new buffers to the supplies after each step.

2. Figures
==========

The figures at the slow corner with placement parasitics and ideal clocks
are given in the following table, against run 005.

=============================  ==========  ==========
Figure                         Run 005     Run 007
=============================  ==========  ==========
Stage reached                  global      legalized
WNS, ns                        -0.030      +0.218
TNS, ns                        0.0         0.0
Hold WNS, ns (ideal clocks)    -0.377      -0.633
Utilization of the free area   51.8%       52.9%
Core, um                       2400 x 1870 2300 x 1790
=============================  ==========  ==========

The worst setup path now ends at ``bank_write_data`` of the write arbiter
with 0.22 ns to spare. Hold is not repaired before the clock tree exists.
The region densities lie between 40.1% (channel T) and 59.8% (south band),
against the plan's 55%. The pin channels are light because they hold only
capture registers and the BIST collars, and the port bands are slightly
over because a slice came out larger than its estimate.

The placed density of each region is given in the following table.

=============  ==========  ==========  ========
Region         Cells um2   Rows um2    Density
=============  ==========  ==========  ========
band_north        189,478     338,053     56.0%
band_south        202,179     338,053     59.8%
band_west         195,055     356,825     54.7%
band_east         210,209     360,664     58.3%
spine             156,465     316,463     49.4%
channel_A          23,175      50,411     46.0%
channel_T          20,225      50,411     40.1%
channel_B          25,333      50,411     50.3%
channel_C          24,184      50,411     48.0%
channel_D          25,001      50,411     49.6%
link_row          173,433     347,058     50.0%
=============  ==========  ==========  ========

The placer ended with 21.7% of its tiles over capacity in its own
congestion estimate (final weighted congestion 1.22, placement area grown
by 12.5% for routability). Whether the spine and the channel mouths route
is for global routing to show.

3. Checks
=========

``make ci-flow`` passed in the func, shift and bist modes (no unconstrained
endpoint, no constraint matching nothing, every macro legal, every supply
pin connected). The floorplan check passed with no cell on an SRAM or in a
halo. ``signoff run --early`` on this database passed lock, constrained,
sdc and exceptions in every mode and corner.

Both of the project's placement checks have been seen to fail. The first
ci-flow of this run stopped with "CI FAULT: wire34379/VDD has no supply"
on 30 supply pins of the resizer's buffers, which the resizer had added
after the last global_connect; the detailed placement step now connects
them. The floorplan check reported five failures (orientation, both
channel gaps, cells on and in halos) on a copy of an earlier database with
bank 1 turned to R0.
