==========================================
024 Clock branches balanced by measurement
==========================================

1. Cause
========

Run 022's tree missed both limits at the slow corner (3.636 ns of
insertion, 0.857 ns of skew, placement estimate). Its latest sink, a
queue register of port 0, sat behind one branch that ended at the mean
position of port 0, whose registers lie in two clusters about 1,500 um
apart along the north band. That branch end drove eight top-level
buffers over 2,129 um, with 0.72 ns of slew at their inputs. Equal depth
and equal branch length did not give equal delay either: the banks and
``u_link`` were clocked 0.5 to 0.75 ns before port 0.

The stage's worst setup endpoints (-1.34 ns) were the GATE pins of copied
leaf gates. They are not late-clock paths but the bound of ``rst_n``
(``set_max_delay -ignore_clock_latency``): the copies of a leaf gate share
its enable net, which is made after the placement's design-rule repair,
so one ``sg13g2_nor3_1`` drove nine copies with a 2.56 ns slew and took
0.62 ns of setup time. The same copies left 438 nets over the fanout
limit for the global route's repair to find (run 022). The setup repair's
buffer move also laid chains of 32 to 42 ``sg13g2_buf_1`` into short
enable and reset nets.

2. Fix
======

The changes are in ``flow/clock_trunk.tcl`` and ``flow/clock.tcl``.

* Leaf cells are built on the root-gate nets first, at most four sinks
  a cell (six before), and each root's leaf cells are grouped by
  position within 1,200 um. Each group gets a branch of its own, and a
  root with several groups drives one shared head buffer.
* Every branch starts at its direct length and is lengthened by the delay
  that its latest sink lacks against the latest of its clock, measured on
  the slow-corner placement estimate in eight damped passes with a slew
  bound of 0.6 ns. Each branch keeps its best pass. Buffers that would
  fall on a macro slide along the path to a free site.
* A top-level buffer more than 400 um from its branch end stands halfway
  between the two.
* The tree stage runs the design-rule repair before its setup repair,
  and the setup repair leaves out the buffer move.

3. Trials on run 022's placement
================================

The scripts were tried on run 022's placed database in 27 variants of the
tree stage alone (``h_tree1`` to ``h_tree27``). The last, built by the
committed scripts, gave the figures in the following table
(``scripts/clock_tree.py``, placement estimate).

=========  ==========  ======  ======  =======  ======================
Corner     Clock       Min ns  Max ns  Skew ns  Run 022 min/max/skew
=========  ==========  ======  ======  =======  ======================
slow       clk_core    3.118   3.483   0.365    2.779 / 3.636 / 0.857
typical    clk_core    2.177   2.430   0.252    1.937 / 2.617 / 0.679
fast       clk_core    1.605   1.836   0.231    1.418 / 1.992 / 0.574
slow       clk_rmii    2.952   3.267   0.316    2.865 / 3.344 / 0.478
=========  ==========  ======  ======  =======  ======================

After the stage's repair the worst setup slack was -0.073 ns (TNS
-0.1 ns, two endpoints) against -1.336 ns, with 324 hold buffers. Trials
that balanced by smaller buffers in place of longer branches did not
converge. The balance passes oscillate, and only the choice of each
branch's best pass holds the result. The branch nets total 221 mm of
half-perimeter against 124 mm, about 20 pF more clock load (estimate).

4. Run 024
==========

Run 024 takes run 023's placement (flow of commit 803d1db) through the
tree stage with these scripts. The tree is given in the following table
(placement estimate). It has 705 leaf gates with 3,411 copies, 890 leaf
buffers, 1,088 tree buffers and 83 branches for 42 roots, lengthened by
130 mm in all.

=========  ==========  ======  ======  =======
Corner     Clock       Min ns  Max ns  Skew ns
=========  ==========  ======  ======  =======
slow       clk_core    3.143   3.522   0.378
typical    clk_core    2.198   2.486   0.288
fast       clk_core    1.623   1.890   0.267
slow       clk_rmii    2.990   3.355   0.365
=========  ==========  ======  ======  =======

The insertion misses its limit by 22 ps at the slow corner. The largest
clock slew is 0.604 ns at ``clock_branch_70_2/A``, and every clock
buffer drives at most eight pins. The stage's setup repair ended at
+0.001 ns with no failing endpoint, and its hold repair at -0.112 ns
(``u_qm.u_link.u_ram/A_ADDR[0]``) with 14 hold buffers.

5. Global route of run 024
==========================

The global route of run 024 left one overflow after 30 iterations, and
read -3.42 ns before repair (TNS -1,008 ns, hold -1.81 ns), against
-2.72 ns and -110 ns for run 023's tree on the same placement. The tree's
130 mm of branch detours raised the route's usage from 29.5% to 31.0%,
and the setup misses spread over 1,160 endpoints. The stage's repair
ended at -0.463 ns with two endpoints and read -0.82 ns (TNS -4.62 ns)
after its incremental route. A further round from the stage's database,
as run 023b had, stopped with GRT-0228 in its first incremental route,
so run 024 was not routed. The balance was measured on the placement
estimate, and the route shows where it does not hold: the tree must be
judged again at global route before it is routed.

6. Repair rounds in the stage
=============================

The flow of commit 1bd12d1 ran further rounds of repair inside the
global-route stage while setup failed, as run 023b had done from its
stage's database. On the placement and tree of run 024, built again
from HEAD with the joined supply pads (variant ``head``, whose CI checks
of the placed database and ``signoff run --early`` passed), the stage
reached the same -0.82 ns, and its first round stopped the stage:

::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (282, 179) usage=65535 limit=3400

The usage of 65,535 is an edge count below zero, met by the router's
incremental update during the round's setup repair. The rounds were
taken out of the stage again, so that it ends as run 024's did. Run
023b's two rounds ran in a session of their own on a database of run
023's tree.
