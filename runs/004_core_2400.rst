=====================================
004 Global placement, 2,400 um core
=====================================

1. Run
======

Synthesis through global placement ran on a core of 2,400 x 1,870 um (die
3,100 x 2,570 um) in 408 s, 267 s of it in timing-driven global placement
with 8 threads. The placer ended at an overflow of 0.0996.

2. Figures
==========

The placed cells fill 51.9% of the area free of SRAMs and halos. Setup at
the slow corner with placement parasitics misses by 0.127 ns on four
endpoints. The worst path starts at ``u_core.u_qm.init_count[9]`` and ends at
``u_core.u_port[5].u_slice.u_queues.md_space[1]``, from the free row beside
the link SRAM to the south band. The next ones end at the other MD space
flags and FIFO counts of port 5 and at ``A_MEN`` of table way 1.

The placed density of each region is given in the following table, against
run 003.

=============  =========  =========  ========  ========
Region         Cells um2  Rows um2   Density   Run 003
=============  =========  =========  ========  ========
band_north     250,189    445,792    56.1%     63.9%
band_south     265,122    445,792    59.5%     70.9%
band_west      233,326    431,357    54.1%     61.4%
band_east      245,058    435,196    56.3%     64.0%
spine          144,136    315,869    45.6%     50.0%
channel_A      24,919     53,376     46.7%     53.1%
channel_T      18,667     53,376     35.0%     41.0%
channel_B      23,500     53,376     44.0%     46.5%
channel_C      23,313     53,376     43.7%     46.9%
channel_D      23,667     53,376     44.3%     48.3%
link_row       161,184    345,028    46.7%     55.2%
=============  =========  =========  ========  ========

The run is compared with run 003 in the following table.

=============================  ===========  ===========
Figure                         Run 003      Run 004
=============================  ===========  ===========
Core (um)                      2324 x 1800  2400 x 1870
Placed utilization             58.5%        51.9%
WNS, slow (ns)                 +0.139       -0.127
TNS, slow (ns)                 0.0          -0.4
Worst hold, ideal clocks (ns)  -0.479       -0.452
Final overflow                 0.0987       0.0996
=============================  ===========  ===========

3. Diagnosis
============

The larger core moved the port bands away from the spine, so the enqueue
bus from the queue manager to the south slices grew by about 80 um and
setup was lost. The port bands are now near 55%, while the spine and the
channels stay below 50%.

``flow/ci_checks.tcl`` passed in func, shift and bist.
``scripts/check_floorplan.py`` passed on the columns, channels, pads, layers
and utilization, and failed on 134 cells whose centre lies on an SRAM
outline. A further 849 cells lie in a halo; both are expected to move in
legalization, which was not run.

4. Not checked
==============

Detailed placement, the clock tree, routing, DRC and IR drop were not run.
Hold is with ideal clocks. Scan chains are not stitched yet.
