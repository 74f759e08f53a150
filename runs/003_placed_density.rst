====================================
003 Global placement, 2,324 um core
====================================

1. Run
======

Synthesis through global placement ran on the core of run 001 (2,324 x
1,800 um) in 353 s, 309 s of it in timing-driven global placement with 8
threads. The placer ended at an overflow of 0.0987::

    [INFO GPL-0106] Timing-driven: worst slack 9.462742e-11
    [INFO GPL-0107] Timing-driven: repair_design delta area: -85973.383 um^2 (-4.39%)

Setup was met at the slow corner with placement parasitics. The worst path
runs from ``u_core.u_tx_rd[1].u_unit.rd_req`` to
``u_core.u_wr_arb.bank_write_data[33]`` (0.14 ns of slack) through the read arbiter's
combinational bank select, which the write arbiter reads in the same cycle.

2. Diagnosis
============

The placed cells, repair buffers included, filled 58.5% of the area free of
SRAMs and halos, against 52% +/- 3. The port bands were fuller than the rest.
The placed density of each region is given in the following table.

=============  =========  =========  ========
Region         Cells um2  Rows um2   Density
=============  =========  =========  ========
band_north     219,909    344,326    63.9%
band_south     244,169    344,326    70.9%
band_west      232,535    378,962    61.4%
band_east      244,899    382,792    64.0%
spine          160,141    320,126    50.0%
channel_A      26,784     50,411     53.1%
channel_T      20,677     50,411     41.0%
channel_B      23,455     50,411     46.5%
channel_C      23,643     50,411     46.9%
channel_D      24,324     50,411     48.3%
link_row       191,691    347,058    55.2%
=============  =========  =========  ========

``scripts/check_floorplan.py`` failed on this database, on the utilization
and on 1,153 cells that overlapped an SRAM halo before legalization.

3. Fix
======

The core was grown to 2,400 x 1,870 um (die 3,100 x 2,570 um). The extra
width and height go to the port bands, because the columns stay centred and
the spine stays 230 um wide. The result is in run 004.

4. Not checked
==============

Hold (-0.479 ns) is with ideal clocks before the tree and was not repaired.
No routing, DRC or IR drop was run.
