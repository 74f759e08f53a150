================================
016 Tall channel T, spread spine
================================

1. Run
======

Run 015's global route stalled at 2,890 overflow at the mouth of channel
T, and 2,928 of its 5,663 setup misses after the tree stage were recovery
checks of the reset trees. This run reads the causes from run 015's
reports and changes three things, in two placements (016a and 016b) from
the same synthesis.

* Channel T. The ways' nets leave the channel through its east mouth
  only: Metal1 to Metal4 are blocked over the ways, and Metal5 over them
  can be reached only from their ends. 678 nets cross the channel's edge.
  At 90 um the mouth held about 364 horizontal tracks on Metal3 and
  Metal5 after the router's reserves, and run 015's horizontal overflow
  lay in the last 130 um of the ways, with the vertical overflow over
  way 0 coming from nets that had no room left in the mouth. Channel T is
  now 210 um high (about 850 tracks), the core 2,700 x 1,910 um and the
  die 3,400 x 2,610 um (``flow/floorplan.tcl``, ``flow/config.mk``).
* Slew limit. The library allows 2.5 ns, and run 015's placement repair
  left the reset trees on ``sg13g2_buf_1`` with slews of 1.3 to 3 ns. The
  flow's constraints (``flow/flow.sdc``) now set a transition limit of
  1.0 ns for implementation. Sign-off keeps the library's limits.
* Density of the core region (016b only). See section 3.

2. Placement 016a
=================

Placement repair to the 1.0 ns limit found 3,010 slew, 1,386 fanout and
316 capacitance violations, inserted 14,419 buffers in 3,650 nets, resized
2,080 cells and added 5.6% of cell area, in 1,545 s. The global route of
the placed database without the clock tree (15 iterations, 4 threads)
ended at 82 overflow, against 368 for run 014, and the mouth of channel
T held none. What was left lay at the mouth of channel D (59).

After the tree stage's repair, 1,334 setup endpoints failed with
placement parasitics, against 5,663 in run 015. The failing endpoints
(``find_timing_paths`` on the tree stage's database) are given in the
following table.

=================================================  =========  ========
Endpoints                                          Count      Worst ns
=================================================  =========  ========
Port slices, data pins                             786        -2.85
Receive assemblers, data pins                      136        -3.43
Write arbiter, bank write data                     64         -2.26
Classifier key register                            44         -4.27
Register block read data                           32         -4.34
Reset pins (recovery)                              11         -0.17
Scan inputs of chain heads, from ``rmii_rxd``      4          -7.89
Others                                             269        n/a
=================================================  =========  ========

728 of the port slices' misses start at ``u_core.u_clk.bus_addr``, the
register bus from the spine to the eight slices' register decoders.

With the tree the global route stalled again, now in the spine's centre:
3,401 overflow at iteration 10 on 7,227 nets, between x = 1,200 and
2,200 um and y = 1,000 and 1,600 um, and 1,931 after 15 iterations. The
tree raised the routing demand from 28.97% to 34.81% of the resources
and the wire from 11.6 m to 14.0 m. The placer had packed the core
region's cells round the spine's centre at the target density of 0.66,
though the region as a whole held 41% of its rows' area.

3. Placement 016b
=================

The core region (the spine and the free row) is now placed at a target
density of 0.50, the other regions at 0.66
(``flow/global_place_units.tcl``). The placed density of each region is
given in the following table, against 016a.

=============  ==========  ==========  ========  ========
Region         Cells um2   Rows um2    016a      016b
=============  ==========  ==========  ========  ========
band_north        227,972     392,461     58.2%     58.1%
band_south        221,277     392,461     56.3%     56.4%
band_west         218,570     386,883     56.4%     56.5%
band_east         218,851     391,471     55.8%     55.9%
spine             465,922     983,188     50.5%     47.4%
channel_A          16,001      53,376     30.2%     30.0%
channel_T          29,029     148,267     19.5%     19.6%
channel_B          18,596      53,376     33.7%     34.8%
channel_C          17,634      53,376     32.3%     33.0%
channel_D          19,853      53,376     37.5%     37.2%
link_row          113,335     439,918     18.8%     25.8%
=============  ==========  ==========  ========  ========

The floorplan check passed, with 46.2% of the area free of SRAMs and
halos in standard cells. The global route is given in the following
table.

==========================================  ==========  ========  ========
Global route (15 iterations)                Run 015     016a      016b
==========================================  ==========  ========  ========
Placed database, no clock tree              368 (014)   82        106
After the tree stage                        2,890       1,931     151
Wire after the tree stage, m                n/a         14.0      12.9
Worst setup slack, ns (route parasitics)    -13.61      -13.51    -8.60
Total negative slack, ns                    -14,292     -5,414    -2,781
Worst hold slack, ns                        -1.23       -1.52     -0.91
Antenna violations, nets                    1,065       951       993
==========================================  ==========  ========  ========

Of 016b's 151, 60 lie at the mouth of channel D, 27 beside the link SRAM
and 24 at channel T; the spine's centre holds none. The route went on to
detailed routing with this overflow, since it lies in a few small spots
(section 4).

Run 016b's congestion map after the tree stage (``scripts/congestion_map.py``,
150 um bins, x from 1,350 um) is as follows. The rows above y = 1,200 um
and the bins east of the last column hold no overflow::

      1200      24      0      0      0      0      1      2      0      0      0
      1050       0      0      0      0      1     10     10      0      0      0
       900       0      0      0      0      0      6      3      0      0      0
       750       1      0      0      0     24      0      0      0      0     13
       600       5      0      0      0     41      0      0      0      0     10

016a's map at iteration 10, for comparison (x from 600 um)::

      1650       0      0      0      0      0      0      0      0      0    111      9      0      0      0      0
      1500       0      0      0      0      1      6      0      0     11    415      3      0      0      0      8
      1350       0      0      0      0     13    332    201    167     21    362     30      1      0      0      0
      1200       0      0      0      0     12    127     49     61     66    342     46      2      0      0      0
      1050       1      0      0     60    170    270    105    164     17     67     15      0      0      0      0
       900       0      0      0     21     21      0      0      0      0     47      3      0      0      0      2

The clock tree of 016b with placement parasitics (``scripts/clock_tree.py``
on the tree stage's database) is given in the following table, against
run 015.

=========  ==============  ==============  ==========  ==========
Corner     Insertion, ns   Insertion, ns   Skew, ns    Skew, ns
           run 015         run 016b        run 015     run 016b
=========  ==============  ==============  ==========  ==========
slow       5.30            5.73            1.34        1.79
typical    3.53            3.87            0.90        1.27
fast       2.52            2.80            0.66        0.98
=========  ==============  ==============  ==========  ==========

The spread spine lengthened the branches: the earliest core-clock sink
is in the write arbiter and the latest in the queue manager. After the
tree stage's repair 1,549 setup endpoints failed with placement
parasitics (worst -7.78 ns, a chain head's scan input from ``rmii_rxd``),
and hold repair inserted 386 buffers.

4. Detailed route
=================

A first detailed route with up to 20 passes and one round of antenna
repair was stopped in its pass 3, since after the repair round the flow
routes the whole design again from its first pass and each of the first
passes took about 11 minutes. The route stage now repairs no antennas
(``flow/detail_route.mk``), and the ECO stage repairs them ahead of its
own detailed route. The repeated route (14 threads) gave the same
violations pass by pass, as given in the following table, against runs
013 and 015.

=====  ==========  ==========  ==========
Pass   Run 013     Run 015     Run 016b
=====  ==========  ==========  ==========
0      117,767     85,064      63,485
1      54,067      42,091      25,800
2      51,643      41,305      23,770
3      28,317      13,717      1,935
4      n/a         9,892       453
5      n/a         n/a         412
10     n/a         n/a         196
15     n/a         n/a         53
20     n/a         n/a         30
=====  ==========  ==========  ==========

After pass 20 the router counted 19 Metal2 shorts, 10 Metal2 spacing
violations and 1 Metal4 short. The route holds 10.8 m of wire and 742,425
vias, and took 72 minutes. ``check_antennas`` found 946 nets over the
ratio (1,139 pins), none of them repaired by this stage.

5. ECO stage
============

The ECO stage (``flow/eco.tcl``) ran for the first time, on run 016b's
routed and filled database, in a side run (flow variant ``eco``, 4 and
then 6 threads) beside the sign-off run. With the flow's constraints and
extracted parasitics it found setup misses at six endpoints only, the scan
inputs of chain heads fed by ``rmii_rxd`` (worst -5.88 ns), which no
repair can reach, and hold misses at 1,085 endpoints (worst -0.83 ns),
which its hold repair took to -0.518 ns. 1,317 nets changed. Its first
attempt stopped in the incremental global route on the route's overflow
(GRT-0116), and the stage now keeps that overflow as the route stage
does. The second attempt inserted 2,487 diodes in its antenna repair and
then stopped in the detailed route on the incremental guides (DRT-0352,
input route guides congested). The stage has therefore not written a
database, and the layout under sign-off below is the route stage's
(``make ECO=0``). A third try, from a copy of the stage with a full
global route (``-allow_congestion``) after the incremental one and ahead
of the antenna repair, inserted 2,516 diodes and stopped the same way, so
the flag likely comes from the antenna repair's own reroute. A fourth
try with the full global route after the antenna repair (2,487 diodes)
got past the check: its detailed router started its pin access at
15:47, and the stage now has that order (``flow/eco.tcl``). The run
could not end before this record was written, so no pass of that route
has been seen.

This stage's own figure before repair disagrees with other timing runs
on the same database. OpenSTA on the final database with the flow's
constraints and the hand-off view's slow SPEF gives a WNS of -10.52 ns
and a TNS of -4,137 ns, and with the sign-off run's SPEF (whose
capacitance unit is 1.12 pF) -12.42 ns and -5,771 ns. The worst path runs
from ``u_core.u_qm.md_state[0]`` to the link SRAM's address through
``sg13g2_nor2_1`` and ``sg13g2_nand2_1`` gates driving 190 to 270 fF of
routed wire with slews of 2.3 to 3.5 ns. Why the stage saw six failing
endpoints only has not been verified. The stage loads the slow and fast
corners together and extracts with no process corner defined, while the
hand-off views extract with one corner loaded; a likely cause is that
the extracted parasitics did not reach the slow corner. Its setup repair
therefore worked on too few endpoints, and no stage repairs the design
rules with routed parasitics.

6. Sign-off
===========

The first whole sign-off run (``signoff run signoff/chachani.toml -j 8
--record``) read run 016b's final database and sealed GDS, built by the
flow at commit 4bac75e with ``make ECO=0``. It started at 14:29, and at
16:08 every check had ended but drc, two of whose extra rule decks had
each run for more than 80 minutes on one core. That run was stopped
with the session.

The second whole run, on the same database and GDS, left the kit's extra
rule decks out (``decks.extra_rules = false`` in
``signoff/chachani.toml``, as a release run leaves them out above 10,000
cells). It ended in 2,562 s and wrote ``runs/signoff.csv``. Its verdict
was FAIL only because the pending rows ``goals`` and ``record`` no
longer had a miss under them; they were then removed, and every other
miss was already on a pending row. Its results are given in the
following table, in the order the checks ended; the checks that had
ended in the first run gave the same figures.

==============  ========  ======================================================
Check           Result    Figure or first miss
==============  ========  ======================================================
lock, design    pass
size            pass
structure       pass
bench           pass      17 of 17
antenna         open      946 nets, worst ratio 555 at bank 6's ``A_WEN`` (Metal3)
placement       pass
crossings       pass      16 of 16
equiv           pass
coverage        pass
parasitics      pass
electrical      open      func slow: 993 pins over the slew limit (worst 17.64 ns),
                          197 over capacitance, 4 clock buffers with fanout 16
slack           open      func slow: setup -12.42 ns (2,239 endpoints, TNS
                          -5,514 ns), recovery -1.84 ns (657), removal -1.28 ns
                          (14), hold -2.17 ns (273); typical setup -5.65 ns, fast
                          -4.17 ns
corners         pass
grid            pass
constrained     pass
clocks          open      clock-pin slew up to 517.68 ps at typical (38 pins over
                          150 ps); clk_core port registers in shift 2.44 ns from
                          their mean (limit 1.5)
exceptions      pass
sdc             open      port budgets against the pin edge, in every mode
macros          pass
power           pass
gatesim         pass      24 of 24 on the final netlist
ir              pass
routing         open      10 Metal2 spacing, 15 Metal2 shorts, 1 Metal4 short, 11
                          net shorts, all at the east end of channel T; 66 bond
                          pads counted as nets above Metal5
rtl             pass
mutants         pass      survivors 7, 9, 18 and 26, as before
drc             open      9 M2.b at the east end of channel T; M2.j (Metal2 27.80%
                          of the die, at least 35%); 14 M2Fil.h and 1 M4Fil.h
                          windows under 25%
lvs             open      24 of 25: 10 shorts at the east end of channel T
goals, record   fail      only the stale pending rows, since removed
==============  ========  ======================================================

The drc check noted 1,016 Pad.fR markers, where the bond pads meet their
I/O cells, and did not count them. The density deck read Activ 37.56%,
GatPoly 18.01%, Metal1 35.45%, Metal2 27.80%, Metal3 43.86%, Metal4
44.37%, Metal5 44.85%, TopMetal1 30.85% and TopMetal2 25.65% of the die.
Every window under 25% of Metal2 lies in the core, so the Metal2 misses
are the fill's (run 017).

The routing check counts the bond pads of the 66 signal pads, which sit
on TopMetal2 at the die edge and join their pads by abutment, as nets
routed above Metal5. The floorplan check (``scripts/check_floorplan.py``)
on the final database finds no signal wire above Metal5, and the item
stands in ``signoff/pending`` with a reason starting 'tool:'. The second
run, with signoff 1.6d, listed the same 66 nets.

7. Own checks
=============

The project's own checks of the final layout (the commands of ``make
checks``, run one at a time on the ``make ECO=0`` layout) are given in
the following table.

===================================  ========  ==============================================
Script                               Result    Figure
===================================  ========  ==============================================
``scripts/four_state.py``            pass      no unknown control output after reset (RTL)
``scripts/sram_enables.py``          pass      no SRAM enabled without an access (RTL)
``scripts/scan_shift.py``            pass      eight chains of the final netlist
``scripts/bist_netlist.sh``          pass      37,325 cycles on the final netlist
``scripts/clock_tree.py``            fail      see below
``scripts/utilization.py``           pass      53.3% of the free area (target 52%, limit 55%)
``scripts/gated_flops.py``           pass      98.74% (14,060 of 14,239 flops)
``scripts/power_ratios.py``          pass      idle 7.9%, partial 17.5% (estimate)
``scripts/tm2_spacing.py``           pass      TM2.bR on the sealed GDS
===================================  ========  ==============================================

The routed clock tree with the extracted SPEF of each corner is given in
the following table.

=========  =========  ==============  ==========  =================
Corner     Clock      Insertion, ns   Skew, ns    Slice spread, ns
=========  =========  ==============  ==========  =================
slow       clk_core   7.24            3.16        n/a
slow       clk_rmii   4.87            1.04        0.58
typical    clk_core   4.72            2.10        n/a
typical    clk_rmii   3.32            0.84        0.46
fast       clk_core   3.26            1.48        n/a
fast       clk_rmii   2.43            0.77        0.42
=========  =========  ==============  ==========  =================

The standard-cell power at the typical corner (activity from the RTL
bench, estimate) was 54.45 mW of cells at full load, 4.29 mW idle and
9.55 mW at partial load.
