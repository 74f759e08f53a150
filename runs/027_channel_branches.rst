============================================
027 Clock branches along the spine and bands
============================================

1. Cause
========

Run 024's tree met its placement estimate (3.522 ns of insertion, 0.378 ns
of skew at slow) and lost it at global route (-3.42 ns before repair, TNS
-1,008 ns, hold -1.81 ns). The flow's global-route database of run 024,
timed with global-route parasitics, shows where. The worst path launched
at 4.678 ns of clock insertion, and 1.463 ns of it was one stage, from
``clock_branch_66_1`` to ``clock_branch_66_2``:

::

  1    0.814    0.103    0.438    2.598 ^ clock_branch_66_1/X (sg13g2_buf_16)
  1    0.023    0.101    1.463    4.061 ^ clock_branch_66_2/X (sg13g2_buf_16)

The branch nets are two-pin nets of about 1.1 mm half-perimeter. On the
global route they carried 0.55 to 0.97 pF of wire, which at the flow's
layer capacitance (0.16 to 0.20 fF/um) is 3 to 4 mm of wire. The guides of
``clock_branch_66_1_net`` run on Metal2 to Metal5 around the SRAM columns.

``branch_path`` turned off the spine at the row of the branch's start or
of its end, whichever left more room for the balance detour. Where it
turned at the start's row, the path went along that row and then up or
down at the group's x, through an SRAM column, where no vertical track
exists. The buffers stood on the path, but the wire between two of them
had to go round the SRAMs. The balance measured the straight path on the
placement estimate, so it never saw the detour.

A second fault: the GRT-0228 stop of run 024's repair rounds came from
rounds that repaired inside ``global_route -start_incremental``, so that
each move was routed at once.

2. Fix
======

* ``flow/clock_trunk.tcl``: a branch runs along the spine, which is free of
  macros, to the nearest row that reaches its group clear of the macros
  and their halos. It then runs along that band, and in a side channel up
  or down to the group. A path longer than that makes up the difference on
  the spine, past the band and back, and where the core edge ends that,
  along the band past the group and back. The macro boxes are now read
  before the branches are laid.
* ``flow/global_route_rounds.tcl``, a second session of the ``grt``
  target: up to three rounds of design-rule and setup repair while setup
  fails, each repairing as the stage does, with only the legalization
  inside the incremental route. Then hold repair, and delay cells
  (``flow/hold_cells.tcl``) ahead of the endpoints that it leaves, where
  setup allows.

3. Runs
=======

Every variant starts from the placement of variant ``head`` (flow of commit
1d3ab1b, RTL of run 021, supply pads joined). Figures are at the slow
corner for setup and the fast corner for hold, with global-route
parasitics and propagated clocks (estimates).

================  =========================================  =======  ========  =======  ========
Variant           What                                       WNS ns   TNS ns    Hold ns  Overflow
================  =========================================  =======  ========  =======  ========
head              run 024's tree, stage before repair        -3.42    -1,007.9  -1.81    1
head              after the stage's repair                   -0.82    -4.62     -1.81    n/a
ht                new branch paths, stage before repair      -2.95    -243.3    -0.75    0
ht                after the stage's repair                   -0.42    -0.71     -0.75    0
hta               rounds inside the incremental route        +0.003   0.00      -0.75    0
htb               rounds as committed (two ran)              +0.002   0.00      -0.75    0
htc, htd          htb, then hold repair and delay cells      0.00     0.00      -0.09    0
================  =========================================  =======  ========  =======  ========

The global route of ``ht`` is 12.67 m of wire against 13.10 m for
``head`` (usage 29.9% against 31.0%), and its largest branch net carries 0.645 pF
(``clock_branch_29_0_net``, 1,219 um half-perimeter) against 0.969 pF. On
the placement estimate the new branches balance less closely: the latest
sinks of the core branches lie between 3.203 and 3.668 ns, against 3.470
and 3.643 ns in run 024, since a detour folded back on the spine adds
little wire between two buffers.

Variant ``hta`` took the trunk's non-default rule off for the rounds and
put it back before writing. Both ways of running the rounds ended without
GRT-0228, so the committed rounds keep the stage's way, which needs no
change of rule.

The hold repair of ``htc`` found 585 endpoints at -0.75 ns and left -0.09 ns
after 42 buffers and 23 seconds. Of the 11 endpoints still within the
0.03 ns margin, one took a delay cell and 10 lacked the setup slack for
one (the worst is ``u_qm.u_link.u_ram/A_ADDR[4]``). Variant ``htd`` ran the
committed ``global_route_rounds.tcl`` on ``htb``'s database and gave the
same figures.

On the global route the 267 branch nets of ``ht`` carry 38.6 pF of wire
for 154 mm of half-perimeter, about 203 mm of wire at 0.19 fF/um, and 12
of them carry over twice their half-perimeter. Run 024's carried 69.6 pF
for 188 mm (about 366 mm), 63 of them over twice.

The latest register of ``clk_core`` sits behind ``clock_branch_29``, the
branch of port 5's transmit reader gate. Its balance detour runs along
the 60 um band between banks 6 and 7, past its group to x = 2,416 um and
back, and the router took the net from ``clock_branch_29_0`` round bank 6
(guides from x = 1,432 to 2,880 um, 0.645 pF). The balance still rests on
the placement estimate, so such detours stay unseen until global route.

The clock latency of ``clk_core`` on the global route of ``ht`` spans
1.128 to 4.236 ns (``report_clock_latency``, rise, every register of the
clock, gated ones included). That is not the insertion measure of
``scripts/clock_tree.py``, which has not been run on this tree.

4. ECO trial on run 023b
========================

The ECO stage of commit 1d3ab1b ran on run 023b's routed database on six
threads. With the extracted parasitics it read setup -0.32 ns (TNS
-1.38 ns) and hold -1.53 ns (TNS -464 ns), with 420 slew, 27 capacitance
and 73 fanout violators. Its repair inserted 122 buffers for the design
rules and 4 for setup, and the hold repair stopped at -0.45 ns with 10
buffers (RSZ-0064). Legalization moved 2,258 cells (up to 239 um), and
3,925 nets changed, 1,702 of whose wires were removed. Its detailed route
started at 37,795 violations and stood at 1,328 after pass 9, when it was
stopped after about 40 minutes to give its threads to the route of
``htc``. Repairing hold at global route, ahead of the detailed route, is
the answer taken here. Why the incremental route stalls was not found.

5. Detailed route of htc
========================

The route stage (20 passes, 14 threads, two antenna rounds, as
``make route``) ran on ``htc``'s database. Its passes read 75,472,
36,876 and 35,767 violations, then 6,119, 3,306, 2,624, 2,360, 2,158,
2,138, 1,835, 1,072, 739, 506, 465 and 358 after pass 14, ten to
twenty minutes a pass, against run 023b's 970 after pass 4. From pass 10 on the
machine's load stayed near two threads: the last workers of each pass,
at the hotspots, ran alone. The report after pass 5 places the
violations: 1,034 of its 2,624 in the 50 um square at (1,350, 1,250) um,
the east end of channel T (row L10), and about 800 along the spine
beside the distribution point (x 1,450 to 1,800 um, y 1,200 to
1,350 um), where the branches now run. Metal2 shorts (1,208) and
spacing (556) lead. The route had not ended when this record was
committed, so it has no antenna, ECO or sign-off figures.

6. Sign-off groups on run 023b
==============================

Run 023b's routed database (RTL at HEAD; run 023's tree and its unjoined
supply pads; the route stage's two antenna rounds; no ECO stage) was
judged by ``signoff run --only placement,macros,grid,routing,antenna,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(variant ``r023b``). Sign-off 1.6d gave SIGNOFF FAIL, with sdc failing
only on its pending row: the command found nothing failing under it, so
the row was taken out. The drc, lvs, power, ir, function and logic
groups were not run. Its findings:

* routing: the router's rules, opens and shorts pass; only top_layer
  fails, on the 66 bond pads of the ``tool:`` row.
* antenna: 6 nets, worst ratio 399.92 on Metal3 at ``fanout25474/A``.
* electrical: 52 pins over the slew limit at slow, all SRAM data inputs
  (worst ``A_DIN[33]`` of banks 0 and 1, 0.914 ns against 0.595 ns), and
  16 SRAM data outputs over capacitance (72.38 fF against 64 fF).
* slack, func: setup -0.933 ns at slow only (201 endpoints, from
  ``u_qm.init_count[9]`` to the link SRAM's ``A_ADDR[8]``); hold -1.649,
  -1.531 and -1.365 ns at slow, typical and fast (613, 933 and 1,467
  endpoints), worst from ``u_port[2].u_slice.u_parser.comid_upper[9]`` to
  ``u_cls.held_key[105]``; recovery met at every corner (+2.229 ns at
  slow).
* slack, shift: removal -3.346 ns at slow from ``rst_n`` to
  ``u_clk.u_free_reset.stage1`` (283 endpoints), and hold -3.963 ns from
  ``rmii_rxd[10]`` to a scan input (931 endpoints), both against the
  clk_core insertion of that tree.
* clocks: clk_rmii port registers 0.611 ns from their mean (4 of 57,
  limit 0.6 ns); clock-pin slew up to 198.98 ps at typical (1,057 of
  15,216 pins over 150 ps).
* placement, macros, grid, corners, parasitics, constrained and
  exceptions pass.

The database has no hold repair at all, and its tree is the one that
run 027 replaces, so its hold and clock figures say little of run 027's
layout. Its routing, recovery and sdc results come from the stages that
run 027 shares.

7. Whole sign-off run of run 023b
=================================

Run 023b was then finished (``do-6_report do-gds`` and the seal ring and
fill of ``flow/seal_fill.py``) and judged by a whole sign-off run
(``signoff run signoff/chachani.toml -D variant=r023b``, sign-off 1.6d),
with the project's own checks of ``make checks`` run by hand on its final
database and views. The verdict was SIGNOFF FAIL.

* Pass: lock, design, size, structure, bench, equiv, placement,
  crossings, parasitics, corners, coverage, constrained, exceptions,
  sdc, grid, power (16.20 mW over the whole workload run at typical),
  ir (0.046% on VSS at that power, fed at the 27 and 28 TopMetal2 pins
  of VDD and VSS), macros, gatesim (24 runs), mutants and goals.
* drc and lvs failed only on their pending rows: the kit's main, wells
  and density decks found no marker outside the pads' own cells, and the
  layout matched its netlist. Both rows were taken out.
* rtl failed: 14 of 26 outputs, 5,184 of 15,004 registers' next states,
  347 resets and 26 SRAM inputs differ from the RTL, and 320 RTL
  registers have no partner, among them the FIFOs' peer reset stages
  that synthesis merges and ``u_rmii_rx.state``. equiv proves the final
  netlist equal to the synthesized one and the bench passes on both, so
  the difference lies between the RTL and the synthesized netlist as the
  check reads them. The check's points list names only the eight
  ``u_rmii_rx.state`` registers as differing, and the rest as unmatched:
  state and count registers appear under other bit names on each side
  (``u_rmii_rx.state``, ``u_rmii_tx.state``, ``u_rx_asm`` close_state,
  the queue FIFOs' read pointers and counts, the port FIFOs' binary
  write counts). The likely cause, not yet tried, is synthesis recoding
  those state machines and counters; a new open row holds it.
* record failed on 10 figures that moved from run 017's, such as the
  cut-through (21 cycles for 19) and the areas; the file is left at run
  017's until a layout is signed off.
* routing, antenna, slack, clocks and electrical stayed open with the
  figures of section 6.

The own checks on run 023b's final database, with its views written by
``flow/views.tcl`` one corner a session:

=====================  ======  ================================================
Check                  Result  Figure
=====================  ======  ================================================
four_state.py          pass
sram_enables.py        pass    no SRAM enabled without an access
scan_shift.py          pass    eight chains
bist_netlist.sh        pass    BIST over SPI on the final netlist
clock_tree.py          fail    clk_core 2.947 to 5.449 ns, skew 2.502 ns (slow)
utilization.py         pass    50.7% of the free area
gated_flops.py         pass    98.80% of 15,216 flops
power_ratios.py        pass    full 61.90 mW, idle 5.9%, partial 17.1%
ir_drop.py             fail    0.388% VDD, 0.336% VSS; pads apart from the rails
tm2_spacing.py         pass
=====================  ======  ================================================

The power figures are from a gate-level simulation of the final netlist
with its extracted parasitics at the typical corner, with the SRAMs on
the kit's abstract model (estimate): standard cells 50.54 mW, of which
the clock 36.98 mW, SRAMs 0.30 mW and pads 11.06 mW at full load. The
drop is fed on the ring beside each pad, because run 023b's pads are
apart from the rails, so that check fails as it must on this layout.
The latest clk_core register of run 023b sits behind a branch into which
the global route stage's repair put wire buffers (``wire26457``).

8. RTL match of the synthesized netlist
=======================================

To find whether the rtl check's failure comes from synthesis or from the
layout, the check was run alone (``signoff run --only rtl``) on two
synthesized netlists of the RTL at HEAD, each given as the final netlist
of a variant of its own:

==========  =========================================  ===========  =========================================
Variant     Synthesis                                  Items        Registers that differ
==========  =========================================  ===========  =========================================
synbase     run 023b's, fsm pass on (15,216 flops)     2 of 6       5,175 of 15,023, 14 outputs, 347 resets,
                                                                    26 SRAM inputs; 293 RTL registers and
                                                                    254 netlist registers without a partner
synfsm      ``synth -nofsm`` (15,179 flops)            5 of 6       22 of 15,310, all through one register
                                                                    without a partner
==========  =========================================  ===========  =========================================

So the failure is synthesis's, not the layout's: the fsm pass recoded
the state machines, and the check could not pair their registers. With
``-nofsm`` outputs, resets and SRAM inputs match, and the check names the
one register that every remaining difference comes through,
``u_qm.md_queue_select``. With one message queue that register is one
bit, loaded with ``1 << md_clamped_queue`` and never reset, so synthesis
holds it at its only loaded value, 1, while the RTL starts it at an
unknown value. Its 22 dependents (``u_qm.enq_wake`` and others) differ
only before the first MD request loads it. ``flow/synth.tcl`` now runs
with ``-nofsm``. The register is left as it is: a reset or a constant
select is an RTL change, to be made with the bench, coverage and mutant
runs that such a change needs. Runs 023b and 027 were synthesized before
this change.

The CI flow at commit f96b132 (``make VARIANT=cinew CHACHANI_PLACE_REPAIR=0
ci-flow early check-floorplan``, with the ``-nofsm`` synthesis) passed:
the CI checks of all three modes, ``signoff run --early`` (SIGNOFF
PARTIAL, 4 passed) and the floorplan check (45.4% of the free area
placed, 8 scan chains).
