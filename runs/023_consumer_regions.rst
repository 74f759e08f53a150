============================================
023 Logic placed with the registers it feeds
============================================

1. Cause
========

Run 022's worst global-route paths had read -0.35 ns at placement and
-7.49 ns at global route, and the difference lay in a few nets. The net
from ``_161610_`` (an ``sg13g2_a22oi_1`` of the register read mux) to its
first buffer spans 260 um of half-perimeter at placement, but its guides
run from x = 2,268 um to 2,930 um, and it carried 0.335 pF with a 4.3 ns
slew at global route. The two pins lie below and above bank 7, and no
vertical track crosses an SRAM strip, so the route leaves the strip at its
east end and comes back. The placement estimate follows the straight
Steiner tree over the SRAM.

The cells on these paths were in the wrong regions. The global placement
of flow/unit_regions.tcl names each register by its unit, and every other
cell took the region that most of its neighbours had. The admission count
of ``u_qm`` (``pd_admit_readers``), fed by the port slices, and the
register read mux of ``u_regs``, fed by the slice counters, had been voted
into the bands: along the worst path the cells lay in the east, west and
south bands in turn, with buffers in the pin channels between them.

2. Fix
======

A cell whose logic feeds the registers (or SRAMs) of one region alone now
takes that region, and the vote decides only the rest. On run 022's
placement database 41,522 of 42,380 unnamed cells are named by their
loads, 856 by the vote and 2 are left to the core region, and 2,162 cells
change region. Every cell of the two worst paths of run 022 moves to the
core region.

Run 023 takes the synthesis and floorplan of run 022 (RTL of commit
ce93f7c) and the flow of commit c207ac4 with this change, from global
placement on.

3. Results
==========

Design-rule repair after global placement found 3,354 slew, 1,446 fanout
and 319 capacitance violations and inserted 13,668 buffers (52 minutes on
a loaded machine). Setup repair then took the worst slack from -4.46 ns
to -0.39 ns (TNS -4,750 ns to -1.87 ns) in 43 seconds. The tree stage ended
at -0.112 ns with one endpoint, against -1.34 ns and 42 endpoints in run
022, with 518 hold buffers. The global route's estimate before its repair
is compared with run 022's in the following table (slow corner,
global-route parasitics, propagated clocks).

=====================  ==============  ==============  ==============
Figure                 Run 022         Run 023         Run 023
                       15 iterations   15 iterations   30 iterations
=====================  ==============  ==============  ==============
Overflow               179             88              0
Wire length            13.15 m         12.43 m         12.48 m
Worst setup slack      -7.49 ns        -1.84 ns        -2.72 ns
Setup TNS              -747 ns         -117 ns         -110 ns
Worst hold slack       -0.98 ns        -1.50 ns        -1.48 ns
=====================  ==============  ==============  ==============

The 88 overflow of the first route lay on Metal3 and Metal5 in two strips,
beside the east edge of the link SRAM (x = 2,246 to 2,326 um, between
bank 6 and the link SRAM) and at the spine end of channel T, by one or
two tracks in a gcell. The congestion reports after 5, 10 and 15
iterations held 3,891, 312 and 150, so the iterations were still
converging, and ``flow/route.mk`` now sets 30. The second route reached
no overflow after 25 iterations.

A first try gave the two strips their reserve back with
``set_global_routing_region_adjustment`` on Metal3 and Metal5. The router
then reported 2,892,267 derated resources on Metal3 against 1,726,866
before derating, so the adjustment had reached the whole layer, and the
run was stopped before its iterations.

The tree measured by ``scripts/clock_tree.py`` on the stage's database
(placement parasitics, estimate) reached 3.637 to 4.746 ns at the slow
corner (skew 1.109 ns), where run 022's placement had 2.779 to 3.636 ns.
The latest sink, a queue register of port 0, lies behind a branch into
which a repair had put a long-wire buffer (``wire26520``, 0.46 ns). Run 024 takes this placement with the rebuilt tree.

4. Repair at global route
=========================

The stage's design-rule repair inserted 458 buffers in 421 nets, and its
setup repair took the worst slack from -2.72 ns to -0.052 ns with one
endpoint left (73 seconds). The hold repair then found 1,578 endpoints
(worst -1.48 ns, TNS -420 ns). It slowed to 12 iterations a minute with
its worst endpoint (``u_cls.held_key[115]``, a register fed straight from
``u_port[2]``'s parser, +0.03 ns with placement parasitics) unchanged,
and ``-max_iterations`` did not bound it. Two runs were stopped at 710
and 420 iterations. The stage now leaves hold to the ECO stage.

After the last incremental route the worst setup slack read -0.80 ns (TNS
-7.82 ns), since legalization and the reroute of moved cells changed the
nets again. The guides that the database keeps restore the route, so two
more rounds of design-rule and setup repair with an incremental route
were run from the stage's database in a variant of its own (run 023b,
``5_1_grt_round``). The results are given in the following table.

===============  ==========  ========  ========
Step             WNS ns      TNS ns    Buffers
===============  ==========  ========  ========
Stage, end       -0.80       -7.82
Round 1          -0.22       -0.27     28 + 4
Round 2          -0.03       -0.03
===============  ==========  ========  ========

Run 023b ended with no overflow and the worst slack within 5% of the
period, and went on to the detailed route. Its global route still holds
the old tree's clock slews: 1.66 ns at ``clock_branch_5_1/A`` and up to
1.58 ns in three tree buffers, against the 1.0 ns of the flow's
constraints. The same rounds inside the stage stopped with GRT-0228 on
run 024's tree (record 024, section 6).

5. Detailed route of run 023b
=============================

The detailed route of run 023b (20 passes on 10 threads, 76 minutes)
ended with 6 Metal2 shorts and 10.34 m of wire, against 14 violations
in run 017. Its violations by pass are given in the following table.

========  ==========
Pass      Violations
========  ==========
0         63,793
1         27,146
3         2,537
5         591
8         200
10        80
12        70
13        12
16        8
18        6
20        6
========  ==========

The antenna check after the route found 759 nets over the ratio. The
repair placed 276 diodes and jumpers, and the router's first pass over
the changed nets found 38,133 violations, 5,187 after its third pass.
