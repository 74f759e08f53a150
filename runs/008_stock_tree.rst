=====================================
008 Stock clock tree and global route
=====================================

1. Run
======

The legalized database of run 007 was taken through the flow's stock clock
tree (``clock_tree_synthesis`` with clusters of 8 and a buffer distance of
100 um, no scripted trunk) and the repair after it, then into global
routing. This run only measures how far the stock tree and the stock
routing settings are from the targets; the scripted trunk of the
specification, section 6, is not built yet.

2. Clock tree
=============

The tree figures at the slow corner with placement parasitics are given in
the following table. They come from ``report_clock_latency`` and
``report_clock_skew`` on ``4_cts.odb``.

==========  ==================  ============  ==========  ========
Clock       Insertion, ns       Skew, ns      Target      Met
==========  ==================  ============  ==========  ========
clk_core    1.43 to 5.61        4.18          3.5 / 0.6   no
clk_rmii    1.38 to 4.22        2.84          none        n/a
==========  ==================  ============  ==========  ========

The earliest sinks are the ungated flops in ``u_clk`` next to the root
gates, and the latest are the port registers of the far slices, behind a
root gate, a leaf gate and up to five buffer levels. After the tree the
repair left a setup WNS of -0.11 ns (TNS -0.59 ns) and inserted 736 hold
buffers, with a hold WNS of +0.03 ns.

The spread of 4.2 ns is the expected result of a tree that is not balanced
across the root gates: the stock builder balances each gated net on its
own (``CTS-0010``/``CTS-0011`` list over a hundred separate nets) and does
not know that the gates sit at one distribution point. The fix is the
scripted trunk from the southwest pad to the root gates, with each gate's
branch balanced to a common insertion, as the specification plans.

3. Global route
===============

The routing resources after blockages and the flow's layer adjustments
were as follows (``GRT-0053``).

=======  ==========  ==========  ==========
Layer    Tracks      Left        Reduction
=======  ==========  ==========  ==========
Metal2   985,470     324,496     67.1%
Metal3   1,255,485   599,808     52.2%
Metal4   1,001,808   800,534     20.1%
Metal5   1,238,944   1,017,203   17.9%
=======  ==========  ==========  ==========

Global routing did not converge: it ran its 30 extra iterations to remove
overflow, dropped the non-default rules of 15 clock nets (``GRT-0273``) and
started another 30. The run was stopped, so no congestion map of the spine
exists yet. Placement had already warned of this (21.7% of tiles over
capacity in its estimate, run 007). Metal2 keeps only a third of its
tracks, so the first step is to revisit the Metal2 adjustment and the
Metal1 rails' pin access before the next route.
