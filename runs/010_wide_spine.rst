==================================
010 Wide spine and balanced roots
==================================

1. Run
======

The spine was widened to 430 um (core 2,500 x 1,790 um, die 3,200 x
2,490 um) and the netlist taken through scan, the scripted trunks, the
clock tree and global routing again. The SPI frame reset now bypasses
``spi_cs_n`` in test mode, and ``frame_accept`` is a register.

2. Clock tree
=============

After the tree, delay cells ahead of the early root gates bring the mean
arrival of every gated branch to within 0.1 ns of the latest branch of its
clock (``flow/clock_balance.tcl``, 111 cells). The registers and leaf
gates that the trunk and the RMII clock mux reach without a root gate hang
on buffers of their own (``clock_free_root``, ``rmii_free_root``), which
are balanced the same way. The figures from ``scripts/clock_tree.py`` with
placement parasitics after the tree are given in the following table.

=========================  ==========  ==========  ==================
Figure, slow corner        Run 009     Run 010     Run 010, free root
=========================  ==========  ==========  ==================
clk_core insertion, ns     5.14        5.59        5.49
clk_core skew, ns          4.2         3.24        1.76
clk_rmii skew, ns          n/a         0.55        0.55
=========================  ==========  ==========  ==================

The run 009 figures are ``report_clock_latency`` on the same placement. In
the middle column the earliest registers (``u_clk.crs_hold``, 2.35 ns) were
behind leaf gates on the free core clock, which the first balancing left
out. The last column is a trial of the tree stage on the placement of this
run with those leaf gates on the free-clock buffer. After the tree and the
repair, 10 setup endpoints fail, all on shift paths from the scan-in pins
that functional mode never uses, and 817 hold buffers were inserted.

3. Global route
===============

The router was again removing overflow after 10 extra iterations. Its
report holds 15,882 overflowed cells, as given in the following table
(``scripts/congestion_map.py``).

=========================  ==========  ==========
Where                      Vertical    Horizontal
=========================  ==========  ==========
Over an SRAM, no capacity  113,290     47,760
Over capacity elsewhere    13          3,419
Spine                      470         27
=========================  ==========  ==========

The spine is no longer short of tracks. Reading the nets of the worst bins
(over bank 1, x = 600 to 1,200 um) showed cells of port 7, the register
bus and the clock tree in the 10 um strip between the halos of back-to-back
strips (way 0 and bank 1 at y = 1,491 to 1,501 um). A cell there can leave
only sideways, so each of its nets to channel A above crossed bank 1 where
Metal2 and Metal4 are blocked.

4. Fix
======

The strip between back-to-back halos is now a placement blockage as well
(``flow/rows.tcl``). The run was stopped.
