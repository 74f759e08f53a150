====
Runs
====

1. Record
=========

Each run that decided something has its own record in this folder. The
runs are given in the following table. Timing is at the slow corner with
the functional constraints and placement parasitics, hold with ideal
clocks.

====  ==========================  ================  ========  ========  ========  ========  =====  ===============
Run   Record                      Stage reached     WNS ns    TNS ns    Hold ns   Overflow  DRC    Core um
====  ==========================  ================  ========  ========  ========  ========  =====  ===============
001   001_plan_core.rst           synthesis         n/a       n/a       n/a       n/a       n/a    2240 x 1800
002   002_power_grid.rst          floorplan         n/a       n/a       n/a       n/a       n/a    2324 x 1800
003   003_placed_density.rst      global placement  +0.139    0.0       -0.479    0.0987    n/a    2324 x 1800
004   004_core_2400.rst           global placement  -0.127    -0.4      -0.452    0.0996    n/a    2400 x 1870
005   none                        global placement  -0.030    0.0       -0.377    0.0997    n/a    2400 x 1870
006   006_message_queues.rst      trial synthesis   n/a       n/a       n/a       n/a       n/a    n/a
007   007_one_queue.rst           legalized         +0.218    0.0       -0.633    0.0985    n/a    2300 x 1790
008   008_stock_tree.rst          clock tree        -0.110    -0.59     +0.030    n/a       n/a    2300 x 1790
009   009_scan_trunk.rst          global route      n/a       n/a       n/a       30,138    n/a    2300 x 1790
010   010_wide_spine.rst          global route      n/a       n/a       n/a       164,979   n/a    2500 x 1790
011   011_blocked_strips.rst      global route      n/a       n/a       n/a       77,945    n/a    2500 x 1790
012   012_control_row.rst         global route      n/a       n/a       n/a       46,853    n/a    2500 x 1790
013   013_first_route.rst         routed, GDS       -9.734    -3,703    -1.561    16,570    28317  2500 x 1790
014   014_unit_regions.rst        global route      n/a       n/a       n/a       368       n/a    2700 x 1790
015   015_second_route.rst        detailed route    -13.61    -14,292   -1.23     2,890     9892   2700 x 1790
016   016_tall_channel.rst        sealed GDS        -12.42    -5,514    -2.17     151       30     2700 x 1910
017   017_eco_stage.rst           sealed GDS, ECO   -8.36     -2,394    -0.37     n/a       14     2700 x 1910
018   018_rtl_timing.rst          RTL, bench        n/a       n/a       n/a       n/a       n/a    n/a
019   019_repair_flow.rst         global route      -4.44     -486      0.00      156       n/a    2760 x 1940
020   020_new_rtl_flow.rst        global route      -3.11     -321      -0.44     61        n/a    2760 x 1940
021   021_rtl_depth.rst           RTL, bench        n/a       n/a       n/a       n/a       n/a    n/a
022   022_shallow_logic.rst       global route      -3.37     -10.7     n/a       179       n/a    2760 x 1940
023   023_consumer_regions.rst    global route      -0.80     -7.82     -1.48     0         n/a    2760 x 1940
023b  023_consumer_regions.rst    detailed route    -0.03     -0.03     n/a       0         6      2760 x 1940
024   024_measured_branches.rst   global route      -0.82     -4.62     -1.81     1         n/a    2760 x 1940
025   025_bench_survivors.rst     RTL, bench        n/a       n/a       n/a       n/a       n/a    n/a
026   026_incremental_eco.rst     ECO trial         -8.04     -1,362    -0.00     n/a       3606   2700 x 1910
027   027_channel_branches.rst    global route      -0.42     -0.71     -0.75     0         n/a    2760 x 1940
027c  027_channel_branches.rst    detailed route    0.00      0.00      -0.09     0         n/a    2760 x 1940
028a  028_shift_hold_screens.rst  placement         -0.625    -2.7      -0.225    n/a       n/a    2760 x 1940
028   028_shift_hold_screens.rst  detailed route    +0.003    0.00      +0.03     0         5      2760 x 1940
029   029_eco_stage.rst           sealed GDS, ECO   -2.342    -75.14    met       n/a       0      2760 x 1940
030   030_capacitance_route.rst   detailed route    -0.367    -4.49     -0.508    0         1      2760 x 1940
031   031_eco_rounds.rst          sealed GDS, ECO   -1.835    -27.72    +0.008    n/a       0      2760 x 1940
032   032_direct_branches.rst     clock tree        -0.249    n/a       n/a       n/a       n/a    2760 x 1940
033   033_scan_enable_tree.rst    ECO stage         +0.03     0.00      +0.03     0         n/a    2760 x 1940
034   034_resend_admission.rst    sealed GDS        -0.04     -0.46     +0.03     0         0      2760 x 1940
035   035_disabled_discard.rst    sealed GDS        +0.10     0.00      +0.03     0         0      2760 x 1940
036   037_unqueued_free.rst       global route      +0.01     n/a       -0.01     0         n/a    2760 x 1940
037   037_unqueued_free.rst       sealed GDS        +0.02     0.00      +0.03     0         0      2760 x 1940
038   038_runt_append.rst         sealed GDS        -0.29     -1.28     +0.03     2         0      2760 x 1940
====  ==========================  ================  ========  ========  ========  ========  =====  ===============

Run 005 repeats run 004 on a later revision of the transmit reader and was
not otherwise changed. Its worst path, from ``u_core.u_tx_rd[1].u_unit.rd_req``
to ``u_core.u_wr_arb.bank_write_data[46]``, misses by 0.030 ns. Run 013 is the
first routed database. Its WNS, TNS and hold come from the sign-off run
(functional mode, slow corner, extracted parasitics), its overflow is the
global router's final total and its DRC count is the detailed router's.

The RTL was frozen at commit dc27530, ahead of run 010. Runs 010 to 017
are built from it.

Run 014 judged placements by a global route without the clock tree, for
15 congestion iterations, and its overflow is that route's (for the
placement that run 015 then took through the flow). Run 015 reached the
last pass of detailed routing: its WNS, TNS and hold come from the global
route stage (slow corner, global-route parasitics, propagated clocks), and
its DRC count is the detailed router's after pass 4, ahead of the antenna
round that was stopped. Run 016's row is its placement 016b: WNS, TNS
and hold come from the whole sign-off run on its sealed GDS (functional
mode, slow corner), and its DRC count is the detailed router's after
pass 20.

Runs 018 and 021 change the RTL and were run on the bench only. Run 019
tried the new flow on an intermediate RTL, and the figures of runs 019
and 020 are the global-route stage's after repair (slow corner,
global-route parasitics, propagated clocks, the flow's constraints), with
the global router's overflow before the repair's incremental routes.
Run 022's figures are the global-route stage's after its setup repair,
the resizer's own TNS; its hold repair was stopped unfinished. Runs 023
and 024 give the global-route stage's figures after its last incremental
route (slow corner, global-route parasitics, propagated clocks), with
hold before any hold repair, since the stage leaves hold to the ECO
stage. Run 023b is two more rounds of repair on run 023's database, and
its hold was not reported; its DRC count is the detailed router's after
pass 20, ahead of the antenna round. Run 024's overflow is the first
route's.

Run 026 is the ECO stage's trial on run 017's database, with the stage's
own timing on extracted parasitics after its repair, and the detailed
router's count after its passes. Run 027's rows are the global-route
stage of variant ``ht`` after its repair, and variant ``htc`` after the
repair rounds and hold repair (global-route parasitics, estimates); the
detailed route of ``htc`` had not ended at this table's commit, so its
DRC count is not given.

Run 017 takes run 016b's routed database through the ECO stage and the
new metal fill. Its WNS, TNS and hold come from the whole sign-off run on
its sealed GDS (functional mode, slow corner), and its DRC count is the
detailed router's after the ECO stage's pass 20. The ECO stage's global
routes keep their overflow and do not report it, so overflow is not
given.

Run 008 built the stock clock tree on run 007 and stopped in a global
route that did not converge. Overflow in that row is the placer's, so it
is not given for run 008. From run 009 on, overflow is the global router's
total from its congestion report (after the fifth extra iteration in run
009 and the tenth in runs 010 to 012), and ``scripts/congestion_map.py``
bins it over the die.

Run 028a is run 028's first placement, whose screens the legalizer took
for full blockages. Its figures are the placement report's (placement
parasitics, ideal clocks). Run 028 is the flow from synthesis at commit
7d218d8, and its row gives the ``grt`` target's figures after its shift
hold session and its repair rounds (setup at slow, hold at the worse of
slow and fast, global-route parasitics, propagated clocks, estimates),
and its DRC count is the detailed router's after pass 20 and both
antenna rounds.

Run 029 takes run 028's routed database through the ECO stage (variant
``r028e``). Its WNS and TNS come from the whole sign-off run on its sealed
GDS (functional mode, slow corner, the sign-off command's total of the
missing endpoints), where hold, removal and recovery are met in every
mode and corner; its DRC count is the detailed router's after the ECO's
route and both antenna rounds, and the sign-off run found 9 trunk nets
open (record, section 4). Run 030 is run 028's tree through the ``grt``
and ``route`` stages at commit 5a5f9ce, with each corner's wire
capacitance as sign-off takes it (variant ``r029``). Its WNS, TNS and
hold (shift mode, the worst) come from ``signoff run --only`` on its
route stage's database, and its DRC count is the router's after both
antenna rounds; its global route's figures are in its record. Run 031's
row is variant ``r028f``, run 028's routed database through the first
round of the ECO stage only, from ``signoff run --only`` on its sealed
GDS, and its DRC count is the ECO router's. Run 032's row is the tree
stage's own setup repair on placement parasitics. Run 033's row gives the ECO
stage's figures before its third round, on its own extraction of its
second route (setup at slow, hold the worse of slow and fast,
estimates), and the overflow of its global route. The rows of runs 034 and
035 give the antenna stage's figures after its last route, on its own
extraction (estimates), and their DRC counts are that route's, as does
the row of run 037. Run 036 was stopped in its detailed route, and its
row gives its global route's figures after the repair rounds.
