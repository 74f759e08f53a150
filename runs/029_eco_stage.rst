=============================================
029 ECO stage on run 028's routed database
=============================================

Run 029 takes run 028's route stage (section 6 of its record) through
the ECO stage, finish, seal and a whole sign-off run. It was built by
hand as variant ``r028e``: the route stage's results were copied into the
variant's folder and the stage's ORFS command was run on them, since the
constraints of commit 27096f5 are a synthesis input and ``make`` would
have rebuilt run 028 from synthesis.

1. Wire capacitance per corner
==============================

The first ECO session read -0.33 ns of setup on the extracted wires
where the sign-off command had read -0.917 ns on the same database. With
the command's own SPEF read into the same session, the session read
-0.917 ns too, so the difference lay in the extraction and not in the
constraints, the mode switch or the repair's parasitics source:

=================================================  ===========
Parasitics in the ECO session                      Setup, slow
=================================================  ===========
the stage's own extraction, both corners nominal   -0.33 ns
the sign-off command's SPEF (slow corner file)     -0.917 ns
=================================================  ===========

Both extractions use the kit's one set of rules, and give the same
capacitance and resistance. The sign-off command times the slow corner
with the capacitance unit of its SPEF set to 1.12 pF and the fast corner
with 0.88 pF (``signoff help timing``: the kit's rules are nominal, and
the slow and fast corners take about 11% on either side). The flow had
timed both corners at nominal since run 017.

The fitted capacitance of ``flow/set_rc.tcl`` is itself nominal: 553
signal nets sampled from run 028's routed database give 0.195 fF/um in
the stage's own extraction (sum of each net's capacitance over its
routed length, nets of 50 um and more), against the fitted 0.196.

* ``flow/set_rc.tcl`` now scales the layer and wire capacitance by 1.12
  at the slow corner and 0.88 at the fast one, for every stage from
  placement on.
* The ECO stage reads its extraction with the same unit at each corner.
  Its session then read -0.92 ns, the sign-off command's figure.
* ``flow/views.tcl`` writes each corner's SPEF with that unit and its
  timing model from it, so that ``scripts/clock_tree.py`` and the
  hand-off views see what sign-off sees.

Stages up to global route had therefore read the slow corner about
12% of wire capacitance short. Run 028 was built before the change.

2. The ECO session
==================

``flow/eco.tcl`` now runs, in one session on the route stage's
database:

#. The shift constraints, with ``rst_n`` under its functional bound of
   one core period, and shift hold repair (``repair_timing -hold``).
#. The switch to the functional constraints: the tester's port delays on
   ``clk_core`` and the ``rst_n`` guard are taken off, and
   ``flow/flow.sdc`` is read on top.
#. ``flow/port_skew.tcl``: ``clk_rmii`` port registers later than their
   mean by over 0.45 ns (the bound is 0.6 ns) have the weak buffers of
   their own branch resized.
#. The design-rule repair, with nets that are over the fanout limit only
   by their antenna diodes held from it.
#. Setup repair over every failing endpoint, then hold repair and delay
   cells.
#. Legalization of the new and resized cells only, the route of the
   nets whose pins changed, and the antenna rounds.

Findings on the way:

* The shift session's incremental route left the global-route
  parasitics source behind it, and the design-rule repair then stopped
  on a net whose guide missed a pin (RSZ-0074). The placement source is
  set again after the switch.
* Antenna diodes count as loads in the timer's fanout check, which the
  sign-off command leaves them out of. Unheld, the design-rule repair
  buffered 96 such nets and took setup from -0.92 to -2.14 ns ahead of
  the setup repair; held, it inserted 55 buffers where it had inserted
  216, and setup stayed at -0.917 ns.
* Port 7's ``rxd_q[0]``, ``crs_dv_captured`` and ``rx_er_q`` were
  0.64 ns after the mean of the 57 ``clk_rmii`` port registers at slow
  (sign-off figure), and the next latest was 0.23 ns after it. They hang
  on one branch to the west edge, behind ``rmii_free_root_5``, an
  ``sg13g2_buf_1`` that the trunk script puts in for the delay of a root
  gate. Its balance detour runs 560 um north of the distribution point
  and back, and the routed stage from ``rmii_branch_10_1`` took 0.84 ns.
  The ECO resizes that root to ``sg13g2_buf_16``. The trunk script's
  cells are FIRM, which the legalizer does not move, so the resized cell
  is made PLACED for the legalization and FIRM again after it (the fourth
  attempt, below, stopped on an overlap, DPL-0033).
* The repair's own incremental global route of the diodes' nets marked
  their guides congested, and the router then stopped before routing
  anything (DRT-0352), ``grt::set_allow_congestion`` or not: the ECO's
  global route ends with the overflow that it allows (GRT-0115). The
  antenna rounds now write such guides again unmarked, and log how many.
* In a session of its own on the routed checkpoint of the fifth
  attempt, the antenna round's route stopped on eight trunk nets that
  carry the tree's non-default rule (DRT-0206, pins not visited),
  although no wire of the checkpoint is one that the router misreads.
  The antenna rounds were put back into the ECO session, and the
  checkpoint (``5_4_eco_routed.odb``) is written ahead of them for
  inspection. Section 4 shows that the breaks come from the ECO's first
  detailed route, not from the separate session.

The stage ran six times on the same database. The first stopped on
RSZ-0074 and the second was stopped once the capacitance unit of
section 1 was found. With that unit, the third ended on DRT-0352 after a
clean detailed route, the fourth on the overlap, and the fifth's
separate antenna session on DRT-0206. The sixth is the run of section 3.

3. The ECO of run 029
=====================

The stage ran at commit 5a5f9ce on 14 threads (variant ``r028e``) and took
44 min. Figures at the slow and fast corners with the flow's
constraints, extracted wires with the sign-off command's capacitance
units, and the placement estimate on the nets that the repair changed
(estimates):

=============================================  ========  ========  =========================================
Step                                           Setup ns  Hold ns   Other
=============================================  ========  ========  =========================================
shift constraints, before repair               n/a       -1.01     shift hold, 57 endpoints
shift hold repair                              n/a       +0.03     2 buffers, 2 resized
functional constraints, before repair          -0.917    +0.03     216 failing setup endpoints
port skew                                      n/a       n/a       ``rmii_free_root_5`` to ``sg13g2_buf_16``
design-rule repair                             -0.917    n/a       96 nets held for their diodes;
                                                                   55 buffers, 174 resized
setup repair (with last gasp), hold repair     +0.005    +0.031    26 buffers, 76 resized, 24 pin swaps;
                                                                   4 hold buffers
after the route and antenna rounds             -2.34     +0.02     TNS -110.08 ns; the stage's own
                                                                   extraction of the routed database
=============================================  ========  ========  =========================================

The legalizer moved 538 cells (at most 194 um). 1,121 nets changed, and
944 of them lost their wires. The detailed route went from 13,878
violations to none in 8 passes. The first antenna round found 32 nets,
wrote 1,628 congested guides again and routed to no violation. The
second found 3 nets (238 guides), and the check after it found none.

Setup then read -2.34 ns where the repair had left +0.005 ns. The
reason is the route of the changed nets. The wire length of every net
was compared between the route stage's database and the ECO's. 1,317
nets changed length, and their total went from 527 to 517 mm. But 33
of them grew by more than half and by over 100 um, 22 mm in all, and
they are the nets that the repair had worked on:

==================================  ========  ========
Net                                 Before    After
==================================  ========  ========
``u_core.enq_desc[9]``              627 um    2,259 um
``u_core.u_cls.held_set1[15]``      662 um    1,960 um
``_032810_`` (link SRAM address)    686 um    1,702 um
``_032820_`` (link SRAM address)    170 um    1,040 um
==================================  ========  ========

The guides that the incremental global route gives those nets are
already that long. A trial session that stopped after the incremental
global route gave the same guides with and without the flow's layer
adjustments (``flow/fastroute.tcl``) sourced ahead of it, 623,873 um of
guide extent over the 1,121 changed nets in both. The global route ends
with congestion (GRT-0115), and the changed nets lie where the route
stage's wires already fill the grid. Which part of the grid's capacity
the incremental route sees as used was not established.

The worst paths after the stage:

::

  rst_n to port 6's core root gate enable, -1.03 ns: hold29659
    (sg13g2_buf_16, a hold buffer of the functional repair) drives
    1,592 um of wire, 0.95 ns
  u_rx_asm[5].link_req to the link SRAM's A_ADDR[2], -2.34 ns:
    _107742_ drives 0.367 pF (1.16 ns slew), _107752_ 0.257 pF (1.65 ns)

4. Whole sign-off run of run 029
================================

The finish stage (``do-finish do-gds``), ``flow/seal_fill.py`` and a whole
``signoff run`` (``-D variant=r028e``, commit 5a5f9ce's configuration,
``-j 6``) followed. The verdict was:

::

  SIGNOFF FAIL chachani (not signed off): 22 passed; failed: antenna, lvs,
  parasitics, clocks; open: routing, slack, electrical, record; not
  applicable: frozen, rebuilt, levels, faults

Each check's result and its first items:

=============  ======  ==================================================================
Check          Result  Figure
=============  ======  ==================================================================
slack          open    setup -2.342 ns at slow in func and bist (112 of 35,540
                       endpoints, ``u_rx_asm[5].link_req`` to the link SRAM's
                       ``A_ADDR[2]``); hold, removal and recovery met in every mode and
                       corner, shift included (61 of 63 items)
routing        open    9 signal nets open, all trunk nets with the tree's non-default
                       rule (clock, RMII and SPI trunks); 14 Min_Area markers on
                       Metal2 to Metal4 on the same nets; top_layer (the ``tool:`` row)
lvs            fail    the same 9 trunk nets in 2 or 3 pieces (24 of 25 items)
parasitics     fail    the same 9 trunk nets partly extracted, at every corner
record         open    the recorded figures are run 017's and are renewed only on
                       the layout that is signed off
drc            pass    main, wells and density decks; 1,016 recommended-rule
                       markers (Pad.fR) where each bond pad meets its I/O cell are
                       not counted
electrical     open    65 SRAM inputs over the slew limit at slow (worst
                       ``A_BIST_ADDR[3]`` of bank 0, 1.031 ns against 0.595 ns), 33 at
                       typical, 31 at fast; 5 SRAM outputs over capacitance (70.2 fF)
antenna        pass    no net over the ratio; fails only on its pending row
clocks         pass    clock-pin slew and port skew met at every corner (the
                       ``clk_rmii`` port registers within 0.6 ns); fails only on its
                       pending row
placement,     pass
grid, ir,
power, macros
equiv, rtl,    pass
gatesim,
bench,
mutants,
crossings,
structure,
coverage
sdc,           pass
constrained,
exceptions,
corners
=============  ======  ==================================================================

The worst hold slack is +0.017 ns. The antenna and clocks rows were
taken out of ``signoff/pending``, and lvs and parasitics rows were added.

The trunk nets were broken by the ECO's router. The route stage's
database passed the routing check's opens item (run 028, section 6), and
the ECO changed no trunk cell. On the fifth attempt's checkpoint, written
right after its first detailed route, the router's own connectivity
check named eight of these nets (DRT-0206, section 2), so the breaks
come from the ECO's first detailed route, whose own run reported no
violation. On ``spi_trunk_5_net`` the route stage's database holds a Metal4 path
from (1,789.92, 1,493.10) to (1,789.92, 1,622.46) um that joins its
Metal3 run from the driver to the rest of the net; the ECO's checkpoint
and its final database lack that path, and the sign-off command's two
Min_Area markers on the net sit at its two ends. The net has 11 guides,
one of them a Metal4 guide over that path. In the stage's own extraction of the final database the
trunk stages read faster, ``clock_trunk_2`` 0.122 ns against 0.187 ns in
the sign-off command's timing of the route stage, as part of their wire
no longer hangs on the driver.

The SRAM input slews were not repaired: ``A_BIST_ADDR`` nets reach
several banks and carry antenna diodes, and the hold of section 2 kept
the design-rule repair off every net that is over the fanout limit only
by its diodes, slew and capacitance included. The flow also repairs the
slow and fast corners only, while the SRAMs' limit at typical
(0.476 ns) lies under the slow one's.

5. Own checks of run 029's final layout
=======================================

``make checks``' scripts on the final database and sealed GDS (views of
``flow/views.tcl`` at commit 5a5f9ce, each corner's SPEF with the sign-off
command's capacitance unit):

======================  ======  =====================================================
Check                   Result  Figure
======================  ======  =====================================================
utilization             pass    52.9% of the free area (limit 53%); 97,702 cells
                                without fillers
ir_drop                 pass    4.57 mV (0.381%) on VDD and 4.26 mV (0.355%) on VSS
                                at 1.25 times full load, fed at the pads' joints to
                                the supply bus (estimates)
power_ratios            pass    idle 5.3% and partial load 16.5% of 64.47 mW
                                (typical corner; SRAM part estimate)
clock_tree              fail    clk_core insertion 3.508 / 2.374 / 1.691 ns and skew
                                1.113 / 0.847 / 0.663 ns at slow / typical / fast,
                                on the broken trunk of section 4
gated flops, SRAM       pass
enables, scan shift,
BIST on the netlist,
four-state run,
TopMetal2 spacing
======================  ======  =====================================================

IR drop is the first measure of a routed layout whose core supply pads
are joined to VDD and VSS (review row L12), and utilization is within its
limit on a final layout for the first time since run 023b. Both rows
were taken out of ``signoff/pending``.

6. What the stage needs
=======================

* A route of the changed nets without detours. With every other net's
  wire in place, the global route of the changed nets alone (a full
  ``global_route`` in a trial session) routed 1,123 nets with
  congestion, and their guides came out longer still (928,058 um of
  extent against 623,873 um). Freeing the neighbours' wires, or keeping
  the changes few by repairing before the detailed route on parasitics
  that match sign-off's (section 1 and run 030), are the two ways left.
* Trunk nets that the router leaves whole: their wires should be checked
  for opens before the database is written, and the cause in the
  router's handling of the non-default rule found.
* A design-rule repair that leaves out only the diodes' excess fanout,
  and that meets the SRAMs' limit at typical too. The commit after this
  run takes every net with a pin over the slew or capacitance limit out
  of the diode hold. Tried on the stage's repair steps alone (the same
  database, the stage's parasitics, no route), it took 306 such nets
  out and held 72, and after the design-rule repair 208 pins were still
  over the slew limit, 41 of them SRAM inputs (estimates). Why the
  repair leaves them was not found. The worst of them, bank 0's
  ``A_BIST_ADDR[3]``, hangs on ``net21022``: ``wire21023``
  (``sg13g2_buf_8``) at (1,368, 1,850) um drives 0.563 pF, to banks 0 and
  1 at x = 1,026 um and to another wire buffer at (1,027, 1,404) um, and
  the slew is 0.173 ns at the driver and 0.98 ns at bank 0's pin (slow,
  the sign-off command's SPEF of run 028's route stage). The slew is
  lost on the wire; whether the repair's own estimate of the net sees
  that was not checked. A bound on wire length ahead of the route, or
  buffers placed at the SRAM pins, are the ways to try.

7. Run 030
==========

Run 030 takes run 028's tree (``4_cts.odb``) through the ``grt`` and
``route`` stages at commit 5a5f9ce, with the per-corner capacitance of
section 1 (variant ``r029``, stages run by their ORFS commands on 8 and
14 threads). Its global route read, before repair, against run 028's
(slow corner, the flow's constraints, global-route parasitics,
estimates):

=======  ====================  ============  ==========================
Run      Before repair         After stage   After shift session and
                                             rounds
=======  ====================  ============  ==========================
028      -1.41 ns, TNS -40.7   -0.00 ns      +0.003 ns, hold +0.03 ns
030      -2.49 ns, TNS -277    -0.02 ns      0.00 ns, hold +0.02 ns,
                                             shift hold +0.01 ns
=======  ====================  ============  ==========================

Both had no overflow (12.26 m and 12.31 m of wire). Its detailed route
(14 threads) left 1 violation after pass 20, against run 028's 5, and
its first antenna round inserted 1,302 diodes; that round's reroute was
still running when this record was written, and no timing of the route
has been read.
