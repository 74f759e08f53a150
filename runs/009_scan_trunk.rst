==========================================
009 Scan, scripted trunks and global route
==========================================

1. Run
======

The netlist was taken through the new scan and clock stages on the core of
run 007 (2,300 x 1,790 um), with the global-route adjustments lowered to
0.35, 0.30, 0.10 and 0.10 on Metal2 to Metal5. Scan replaced 14,239 flops
by ``sg13g2_sdfrbpq_1`` and 689 leaf gates by ``sg13g2_slgcp_1`` after the
floorplan, and stitched eight chains after global placement.

=============  ==========  =====
Chains         Domain      Flops
=============  ==========  =====
0, 1, 2, 3, 5  clk_core    2,194
7              clk_core    2,195
4              clk_rmii    962
6              SPI         112
=============  ==========  =====

Chain k enters on ``rmii_rxd[2k]`` and leaves on ``rmii_txd[2k]``.

2. Clock tree
=============

The first tree stage failed in two ways, both found by reading the clock
path of the latest register.

* ``clock_tree_synthesis`` moved the root gates from the distribution point
  towards their sinks, by up to 990 um (``u_rd_arb_gate`` from x = 1,499 to
  2,483 um). The trunk's last buffer went with them to the centroid of its
  sinks. The root gates, clock muxes and trunk buffers are now held FIRM
  before the tree is built.
* The trunk's end also clocks 61 ungated ``u_clk`` registers that placement
  had spread over the core, so the tree below it took 1.2 ns to reach the
  root gates. These registers are now moved into the root region before
  the tree is built.

With both fixes, on the same placement, the latest ``clk_core`` register
moved from 5.85 to 5.14 ns at the slow corner. The path to it is the pad
(0.45 ns), the trunk (1.13 ns), the root gate ``sg13g2_slgcp_1`` (0.57 ns
into its first buffer), a 1 mm branch of five buffers (1.7 ns) and the leaf
gate and its tree (0.8 ns). The target of 3.5 ns is not met. The tree
builder does not balance gated branches against each other, so the skew is
about as large as the spread of the branch lengths.

3. Global route
===============

The routing resources after blockages and adjustments were as follows
(``GRT-0053``).

=======  ==========  ==========  ==========
Layer    Tracks      Left        Reduction
=======  ==========  ==========  ==========
Metal2   985,470     595,161     39.6%
Metal3   1,255,485   821,425     34.6%
Metal4   1,001,808   866,169     13.5%
Metal5   1,238,944   1,090,185   12.0%
=======  ==========  ==========  ==========

The router was still removing overflow after 8 of its extra iterations
(18 minutes) and was stopped. Its congestion report after 5 iterations
lists 15,164 overflowed cells. By place, the overflow is distributed as
given in the following table.

=========================  ==========  ==========
Where                      Vertical    Horizontal
=========================  ==========  ==========
Over an SRAM, no capacity  20,924      5,461
Over an SRAM, other        160         1,021
Spine                      972         12
Bands and channels         3           1,585
=========================  ==========  ==========

Almost all of it is vertical wire that the router pushed across the SRAM
strips, where Metal2 and Metal4 are blocked. Counted row by row, 300 to
440 such wires cross the north half of the columns (y = 1,520 to 1,960 um),
about 100 the south half and 30 to 90 the middle. These are the wires that
the spine and the side bands had no room for, which is finding 8 of the
design review. A Metal2 and Metal4 track pair gives about 3.2 tracks per um
of spine after the adjustments, so the north half needs about 125 um more
spine, and detailed routing needs margin on top.

The overflow per 150 um bin (``scripts/congestion_map.py`` on the report,
north up, columns from x = 600 um, rows labelled by their lower edge in um)
is given below. The spine lies in the columns at 1,350 and 1,500 um.

::

     1950      13     22     23     46    817      4      2     52     55     59     88     36      0
     1800      79     99    135    272   3820     36     79    332    237    317    516    779      0
     1650     111    104   1252    120    442     89    154    335    269    199    184   1339     59
     1500     162    254   2518    308    556    476    520    737    689    497    350    346      0
     1350     154    185    212    399    438    129     11      0      2      0      0      0      0
     1200     209    269    574    321    297    147    108    141     36      0      0      0      0
     1050     319    323    289    266    393     61      7     17     11      0      0      0      0
      900     364    131    124    196    301    124    100    141    144     65     90    103      0
      750     101    102     73    166    258    225    203    266    248    107    161    205      0
      600       2     11     59     85    100     45      4     23     53     59     28      8      0
      450       2      6     56     89     46      4      0     16     52     57     29      0      0

4. Fix
======

The spine was widened from 230 to 430 um, and the core to 2,500 x 1,790 um
(die 3,200 x 2,490 um). The columns and bands keep their sizes.

5. Not run
==========

Timing after the tree was not judged on this run, because the moved root
gates made it meaningless (setup -6.75 ns on a shift path).
