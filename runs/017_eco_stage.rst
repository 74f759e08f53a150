=======================================
017 ECO stage on the routed database
=======================================

1. Run
======

Run 017 takes run 016b's routed and filled database (flow at commit
4bac75e, RTL at dc27530) through the ECO stage (``flow/eco.tcl``), and
changes the metal fill of the sealed GDS (``flow/seal_fill.py``). The
placement, the clock tree and the route stage's result are run 016b's.
The whole sign-off run of run 016b had shown, with routed parasitics,
setup misses of up to 12.42 ns at the slow corner, 993 pins over the slew
limit, 946 nets over the antenna ratio and Metal2 at 27.80% of the die
against the 35% minimum.

2. ECO stage
============

Parasitics. The stage now extracts once, writes the parasitics out and
reads them back into each corner by name. With that, its own timing
before repair agrees with the hand-off view's SPEF on the same database
(WNS -10.52 ns, TNS -4,133 ns, hold -1.83 ns), where in run 016 it had
seen six failing endpoints only. The first try stopped when it counted
fanout violations (a crash in ``sta::max_fanout_violation_count``), and
the stage now prints slack only.

Repair, with routed parasitics on the nets that did not change:

* Design rules: 1,222 slew and 75 capacitance violations, 752 cells
  resized and 529 buffers inserted in 1,283 nets.
* Setup: 1,766 endpoints failing; the worst fifth (353) repaired, 3,272
  cells sized up and 427 pin swaps, the resizer's WNS from -8.45 to
  -7.73 ns and its TNS from -3,118 to -1,008 ns. Its worst endpoint is a
  chain head's scan input fed by ``rmii_rxd``, which no repair can reach,
  and buffering failed throughout (RSZ-0075), since the nets that it
  changes have no parasitics of their own (EST-0027).
* Hold: 557 endpoints, 380 buffers, the resizer's worst hold +0.031 ns.
* Antennas: the global route of the repaired design found 1,249 nets
  over the ratio, and the repair inserted 3,971 diodes.

15,452 nets changed their pins, places or cells.

Routing. Three orders were tried on the way to a detailed route:

* An incremental global route of the changed nets was still in its maze
  route after 40 minutes (first try, and again with two congestion
  iterations), where a full global route of the design took about three.
  The stage now routes the whole design globally, for the antenna repair
  and once more after it.
* With the wires of the changed nets removed, the detailed router stopped
  in its first pass on nets at the pad pins whose segments it read as
  neither horizontal nor vertical (DRT-1010), though a scan of the
  database found no such segment. With the pad nets' wires removed too
  (49 nets), it reported the same on 24 nets in the core.
* The stage now removes every wire (88,983 nets) and the detailed router
  routes the design anew on the new guides, as the route stage does.

3. Metal fill
=============

The density deck on run 016b's sealed GDS read Metal2 at 27.80% of the
die against its 35% minimum (M2.j), 14 windows of 800 um under 25% of
Metal2 and one under 25% of Metal4; every such window lay in the core.
Metal2 routes upright, and a fill square between routed wires fitted only
where the fixed raster happened to fall into the gap. The fill script
(``flow/seal_fill.py``) was changed step by step, each step tried on
run 016b's unsealed GDS and judged by the kit's density deck, run by hand
with the sign-off run's options:

==  ================================================================  ======  =======  =========
Try Change                                                            Metal1  Metal2   Markers
==  ================================================================  ======  =======  =========
0   run 016b's fill                                                   35.45%  27.80%   16
1   squares 0.44 um apart on Metal2 and Metal4, small squares too,    35.83%  30.63%   12
    0.45 um off wiring
2   raster aligned to each free polygon on Metal1 and Metal2, 0.25    36.23%  33.47%   1 (M2.j)
    um off wiring there
3   upright bars of 1 x 4.56 um on Metal2 ahead of the small squares  36.23%  34.30%   1 (M2.j)
4   bars 2 um wide first, 0.21 um off wiring on Metal1 and Metal2     36.27%  34.92%   1 (M2.j)
5   large Metal2 squares of 4.9 um in place of 4 um                   n/a     fewer    not run
6   bars 3, 2 and 1 um wide, 9.56 um long first                       n/a     fewer    not run
7   try 4, with fill 1 um off the I/O cells (3 um off the bond pads)  36.56%  35.05%   0
    and 0.21 um off the cells that draw on Metal1 and Metal2
8   try 7 with 4 x 9.56 um bars ahead of the large Metal2 squares     n/a     fewer    not run
==  ================================================================  ======  =======  =========

Tries 5, 6 and 8 placed less Metal2 fill area than the try before them,
counted from the script's own cell counts, and were not taken through
the deck. Try 7 is the committed script. Metal4 went from 44.37% to
50.70% with try 1 and stayed there; no other layer changed by more than
a point. The sealed GDS of the ECO stage's layout is judged by the
whole sign-off run below.

4. Route of the ECO stage
=========================

The detailed route on the ECO stage's guides (14 threads, at most 20
passes, as in the route stage) took 98 minutes. Its violations by pass
were 63,574, 24,827, 23,369, 2,535, 739, 543, 457, 408, 345, 238, 151,
85, 75, 75, 52, 52, 19, 19, 19, 14 and 14, against 30 after the route
stage's pass 20. The 14 left (8 shorts, 6 Metal2 spacing) all lie at the
east end of channel T, at x 1,374 to 1,394 um and y 1,217 to 1,249 um, as
the route stage's did. There the cells next to the east ends of the way
SRAMs (``sg13g2_a22oi_1``, ``sg13g2_inv_1``, ``sg13g2_nor2_1`` of the
classifier) fill 79% of the area without filler cells, against about 50%
in the core region. The wire length is 10.98 m with 745,916 vias.
The stage's own check found 467 nets (522 pins) over the antenna ratio
after the route, against 946 nets in run 016b's sign-off run.

The stage's own timing with the extracted parasitics read back into both
corners (the flow's constraints, ``scan_en`` free):

=============  ============  ============
Figure         Before        After
=============  ============  ============
Setup WNS      -10.52 ns     -7.63 ns
Setup TNS      -4,133 ns     -1,478 ns
Hold WNS       -1.83 ns      -0.37 ns
Hold TNS       -128.8 ns     -1.88 ns
=============  ============  ============

5. Sign-off
===========

The whole sign-off run (``signoff run signoff/chachani.toml -j 8
--record``, the kit's extra rule decks left out) read run 017's final
database and sealed GDS, built by ``make gds handoff`` at commit 6bd4ffc,
and wrote ``runs/signoff.csv``. Its results are given in the following
table, against run 016b's.

==============  ========  ============================================  ==========================
Check           Result    Run 017                                       Run 016b
==============  ========  ============================================  ==========================
antenna         open      467 nets (worst 323.99 at ``wire20988/A``)    946 nets
electrical      open      func slow: 1,521 slew pins (worst 22.77 ns),  993, 197 and 4
                          270 over capacitance, 4 over fanout
slack           open      func slow: setup -8.36 ns (2,057 endpoints,   -12.42 ns (2,239, TNS
                          TNS -2,394 ns), recovery -1.57 ns (796), hold  -5,514 ns), -1.84 ns,
                          -0.37 ns (14); typical setup -5.74 ns, fast   -2.17 ns
                          -4.22 ns; shift hold -1.18 ns
clocks          open      clock-pin slew 569.24 ps at typical (46       517.68 ps (38), 2.44 ns
                          pins); shift port skew 1.72 ns
sdc             open      port budgets against the pin edge             the same
routing         open      14 Metal2 spacing, 6 Metal2 shorts, 4 net     26 rule violations, 11
                          shorts at the east end of channel T; 19,032   shorts; no area
                          wires under the minimum area (16,326 on
                          Metal2, 1,956 on Metal3, 750 on Metal4)
drc             open      1 M2.a and 1 M2.b at (1,262.6, 1,912.0) um,   9 M2.b; M2.j, 14 M2Fil.h,
                          6 M2.b at the east end of channel T; no       1 M4Fil.h
                          density marker
lvs             open      24 of 25: 4 shorts at the east end of       24 of 25: 10 shorts
                          channel T
ir              pass      0.048% (0.57 mV) worst rail                   0.05% VDD, 0.04% VSS
mutants         pass      survivors 7, 9, 18 and 26 as before           the same
others          pass      lock, design, size, structure, bench (17),    the same
                          placement, equiv, crossings, coverage, grid,
                          parasitics, corners, gatesim (24), power,
                          constrained, exceptions, macros, rtl
==============  ========  ============================================  ==========================

The routing check's notes say that no wire of the database has a patch,
and that the extraction drops them. The ECO stage had extracted the
parasitics for its own slack report before it wrote the database, so the
router's minimum-area patches were lost. The stage now writes the
database first (``flow/eco.tcl``, after this run; not yet run).

The slew misses rose although the stage repairs design rules: its repair
ran before the full reroute, on the route stage's wires, with no
estimate for the nets that it changed (EST-0027), and the new route and
the 3,971 diodes changed the loads again. The worst setup endpoints are
now the chain heads' scan inputs fed by ``rmii_rxd``, which no repair can
reach.

6. Own checks
=============

The commands of ``make checks``, run one at a time on the final layout:

===================================  ========  ==============================================
Script                               Result    Figure
===================================  ========  ==============================================
``scripts/four_state.py``            pass      no unknown control output after reset (RTL)
``scripts/sram_enables.py``          pass      no SRAM enabled without an access (RTL)
``scripts/scan_shift.py``            pass      eight chains of the final netlist
``scripts/bist_netlist.sh``          pass      37,325 cycles on the final netlist
``scripts/clock_tree.py``            fail      insertion 6.15 / 4.03 / 2.77 ns, skew 2.14 /
                                               1.44 / 1.01 ns (slow / typical / fast)
``scripts/utilization.py``           fail      55.4% of the free area (limit 55%), 94,415
                                               standard cells without fillers
``scripts/gated_flops.py``           pass      98.74% (14,060 of 14,239 flops)
``scripts/power_ratios.py``          pass      idle 7.9%, partial 17.5% (estimate)
``scripts/tm2_spacing.py``           pass      TM2.bR on the sealed GDS
===================================  ========  ==============================================

Standard-cell power at the typical corner (activity from the RTL bench,
estimate): 54.55 mW at full load, 4.33 mW idle and 9.55 mW at partial
load.

7. Next
=======

* Rerun the ECO stage with the database written ahead of its extraction,
  and add a repair of the design rules and of antennas after its
  detailed route.
* Thin the placement at the east end of channel T, where the last route
  violations stand in both routes.
* Shorten and balance the core clock tree (insertion 6.15 ns, skew 2.14
  ns at the slow corner).
* Take the scan inputs of the chain heads fed by ``rmii_rxd`` out of the
  functional timing with a reasoned exception, or move those chain heads.
* Bring utilization back under 55%: fewer diodes (repair on the final
  route only) and fewer repair buffers.
