===============================
013 First routed database
===============================

1. Run
======

The placement and clock tree of run 012 were built again with
``-apply_ndr none`` and taken through global and detailed routing to the
final stages. This is the first full pass, and its settings are a
compromise that is recorded in ``flow/route.mk``.

* The global route keeps its overflow (``-allow_congestion``, 10
  iterations). The flow's own global-route stage ended in ``GRT-0116``,
  because its last incremental route fails on any overflow, so the stage
  is the project's ``flow/global_route.tcl``. It runs no repair and no
  antenna repair.
* Detailed routing stops after its passes 0 to 3, and no antenna repair
  runs after it.
* The ECO stage (``flow/eco.tcl``) was not run in this pass. The final
  stages were run on the filled database of the route stage.

2. Figures
==========

The global route ended with a total overflow of 16,570 (Metal2 2,815,
Metal3 3,747, Metal4 7,666, Metal5 2,342), 39% of the derated resources in
use and 12.9 m of wire. With global-route parasitics the worst setup slack
was -8.27 ns (on the shift paths from the scan-in pins) and the worst hold
slack -2.25 ns.

The violations after each detailed-routing pass are given in the following
table.

=====  ==========
Pass   Violations
=====  ==========
0      117,767
1      54,067
2      51,643
3      28,317
=====  ==========

After the last pass 18,580 of them are Metal4 shorts, 3,632 Metal4
spacing, 1,665 Metal5 shorts and 1,333 Metal2 shorts, where the wires that
the global route could not place cross the SRAM strips. Each pass took 10
to 14 minutes on 8 threads.

The clock tree at the three corners with placement parasitics, from
``scripts/clock_tree.py`` on the tree stage's database, is given in the
following table.

=========  ==============  ==========  ==============
Corner     clk_core        clk_core    clk_rmii
           insertion, ns   skew, ns    skew, ns
=========  ==============  ==========  ==============
slow       5.63            1.68        0.72
typical    3.85            1.21        0.55
fast       2.85            0.96        0.43
=========  ==============  ==========  ==============

Both ``clk_core`` targets (3.5 and 0.6 ns) are missed. The share of flops
behind clock gates is 98.74% (14,060 of 14,239).

3. Net names
============

The first sign-off groups stopped in Yosys, which read the final netlist
("Cannot add cell clock_balance_0 because a signal with the same name was
already created"). The trunk, free-root and balancing scripts had named
each new net after the buffer that drives it. They now add ``_net``, and
the final database of this run was patched the same way (140 nets renamed
in ``6_final.odb``, netlist written again) rather than built again.

4. Sign-off
===========

``signoff run`` ran on this database in four groups of checks, each with
its own output folder, and the project's own checks ran beside them. The
results are given in the following table.

===============================================  ==========================================
Checks                                           Result
===============================================  ==========================================
placement, macros, grid, corners, parasitics,    pass
constrained, exceptions, structure, crossings
equiv, rtl, gatesim (24 runs)                    pass
power, ir                                        pass (18.9 mW workload, drop 0.05%)
routing, antenna, electrical, slack, clocks,     fail, listed in ``signoff/pending``
sdc
goals, record                                    error: no bench in the group, no
                                                 ``runs/signoff.csv``
drc, lvs                                         not finished when the figures were taken
scan shift, BIST, gated flops (98.74%),          pass
TM2.bR, power ratios (6.2% idle, 16.4%
partial, estimate)
clock insertion and skew, utilization (64.4%)    fail
===============================================  ==========================================

The worst functional setup path at the slow corner runs from
``u_clk.spi_rdata[4]`` to itself with input slews of up to 13 ns, on
detoured nets that no repair saw after routing. With extracted
parasitics the clock insertion rose from 5.63 to 7.16 ns at the slow
corner and the skew from 1.68 to 2.85 ns.
