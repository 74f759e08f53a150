==================================================
028 Shift hold, placement screens and leaf buffers
==================================================

1. Select register of the MD queue
==================================

The rtl check of the sign-off command left 22 registers on the ``-nofsm``
synthesis, all behind ``u_qm.md_queue_select``, which had no partner in
the netlist (run 027, section 8). With one message queue the register
loads a constant, and synthesis folds it away. The register now has an
asynchronous reset to 0 in ``rtl/queue_manager.sv``. Its value before the
first MD request is never read, since an evaluation always follows the
load in ``MD_IDLE``.

The check ran alone on the synthesized netlist of run 028 (variant
``syn28``, ``signoff run --only rtl``). Every item passed, and the check
failed only on its pending row, which was then taken out:

::

  FAIL  rtl          6 of 7 items passed, 205 s
          fail pending/*: nothing fails under the pending row chachani:rtl: remove the row

``make test`` (lock, design, bench, mutants and coverage) passed on the
changed RTL.

=========  ========  ===================================================
Check      Result    Figure
=========  ========  ===================================================
bench      pass      17 of 17 runs, cut-through 21 cycles, line rate 100%
coverage   pass      lines 97.39% (1,643 of 1,687), branches 96.90%
                     (907 of 936)
mutants    pass      26 of 30 (one proved equivalent), control 19 of 20
=========  ========  ===================================================

The survivors are 7, 9, 18, 26 and 105, the same as in run 025, whose
record gives the reason for each.

2. Shift-mode hold
==================

The flow repaired hold with the functional constraints only. Run 023b's
sign-off found 931 shift hold misses at slow (-3.96 ns) and 283 removal
misses from ``rst_n`` (-3.35 ns). The shift constraints, loaded alone on
run 027's global-routed database (variant ``htc``), show why: the scan
inputs arrive at 0.35 ns, and the registers' clock at 3.19 ns.

::

  0.13    0.35 ^ gen_rxd[10].u_pad/p2c (sg13g2_IOPadIn)
  0.00    0.35 ^ u_core.u_port[5].u_slice.u_tx_fifo.storage[1][6]$_DFFE_PP_/SCD
  ...
  0.00    3.19 ^ u_core.u_port[5].u_slice.u_tx_fifo.storage[1][6]$_DFFE_PP_/CLK
         -2.65   slack (VIOLATED)

Of its 628 failing hold endpoints, 569 started at ports (``rst_n`` 521,
``rmii_rxd`` 24, ``rmii_crs_dv`` 16, ``rmii_rx_er`` 8) and 59 at
registers. ``flow/shift_hold.tcl`` is a session of its own in the ``grt``
target, ahead of the functional repair rounds, with only the shift
constraints loaded. Trials on copies of ``htc``'s database, with
global-route parasitics (estimates):

========  ===================================================  ===========  ==============  ===========
Variant   Session                                              Shift hold   Func setup      Func bound
                                                                                            from rst_n
========  ===================================================  ===========  ==============  ===========
htc       none                                                 -2.97        0.00            +0.12
htcs      every endpoint (284 buffers)                         +0.03        n/a             -3.48
htcs2     rst_n left out (277 buffers)                         +0.02        -0.99           +0.13
htcs3     htcs2, then the repair rounds                        n/a          0.00            n/a
htcs4     htcs3, then rst_n under the one-period bound         -0.69        0.00            +0.12
========  ===================================================  ===========  ==============  ===========

The functional bound on ``rst_n`` (one core period, ``set_max_delay
8.6957``) covers its combinational reach into the root gates' enables
and the datapath, and left 0.12 ns. Unguarded, the repair delayed the
pin's first buffers and took 3.5 ns from it. In the committed session
the same bound is set on ``rst_n`` from its pin, so that the repair keeps
it as setup. On ``htcs4`` this resized 434 cells in 576 s and took the
shift removal from -2.28 to -0.69 ns. The worst of what is left runs
from ``rst_n`` into ``u_rmii_tx.state`` through logic that the bound
covers. The functional rounds after the session took up the 0.99 ns that
its legalization cost (``u_qm.read1_cell``). No variant was routed.

3. Placement screens
====================

Run 027's detailed route left 357 violations after pass 15. Of them,
173 lay in channel T between x = 1,349 and 1,384 um, 112 in the spine at
x = 1,490 to 1,515 um, and 70 round the distribution point. The cell
area per 50 um tile of ``htc``'s database put 60 to 80% in the first
two spots and 85 to 107% at the distribution point, where 164 cells of
u_clk, 145 tree buffers and the repair's buffers met the placed logic. The tile between them, at the channel's mouth, held nothing.

Run 028 first widened the mouth screen and added one of 25% over the
distribution point. Global placement kept both at 13 to 37%, but the
legalizer moved every cell out of them, the root cells too, and the
rows beside them reached 100 to 107%: the legalizer reads a screen as a
full blockage. That is also why run 027's mouth tile was empty and its
crowd sat at both edges. The screens now go at the end of global
placement (``flow/global_place_units.tcl``), and their boxes stand in
``flow/regions.tcl``, where the placement report reads them.

4. Leaf buffers
===============

On run 028's first tree 186 clock pins were over 150 ps at typical and
7,502 at slow (placement parasitics). ``sg13g2_slgcp_1``, the kit's only
integrated clock gate, drove up to four sinks (up to 181 ps at typical
on run 027's global route), and ``sg13g2_buf_1`` leaves drove four or
five (up to 440 ps on run 028's first tree). Each leaf gate and each gate copy now drives one
``sg13g2_buf_4`` at its group, and a leaf drives up to six sinks within
90 um. A tree stage on run 028's first placement (variant ``r028L``):

=============  ==================  ==================  ===================================
Tree           Pins over 150 ps,   Pins over 150 ps,   Latest core-clock sinks of the
               typical             slow                branches (placement estimate)
=============  ==================  ==================  ===================================
r028           186 (worst 440 ps)  7,502 (678 ps)      3.367 to 3.898 ns
r028L          0 (worst 111 ps)    10 (169 ps)         3.392 to 3.981 ns
=============  ==================  ==================  ===================================

The leaf count rises from 882 buffers and 3,487 gate copies to 4,275
buffers and 2,906 copies.

5. Run 028
==========

Run 028 is the flow at HEAD from synthesis (``make grt VARIANT=r028`` in
a clean checkout of the commit, build folder shared). Its first
placement (commit 554a7ea, hard screens) was stopped in its global route
once the legalized densities of section 3 were read.

The second placement (commit 7d218d8) kept both screens' areas near
their targets through legalization: 26.7% at the mouth and 38.5% over
the distribution point with the root cells in, and no 50 um tile of the
spine round them over 64%. The stages, at the slow corner with the
flow's constraints (estimates):

=====================================  =======  ========  =======  ==========================================
Stage                                  WNS ns   TNS ns    Hold ns  Other
=====================================  =======  ========  =======  ==========================================
placement, first (hard screens)        -0.625   -2.7      -0.225   rows beside the screens at 100 to 107%
placement, second                      -0.382   -1.7      -0.220   mouth 26.7%, distribution point 38.5%
tree                                   n/a      n/a       n/a      latest core branch sinks 3.251 to 3.646 ns,
                                                                   RMII 3.049 to 3.455 ns; no clock pin over
                                                                   150 ps at typical (103 ps) or slow (130 ps)
global route, before repair            -1.41    -40.68    -0.31    no overflow, 12.26 m of wire
global route, after the stage          -0.00    -0.00     -0.31    275 buffers for design rules, 33 for setup
shift hold session                     n/a      n/a       n/a      shift hold -2.48 ns (548 endpoints) to
                                                                   -0.06 ns
repair rounds and hold                 +0.003   0.00      +0.03    one setup round, 3 hold buffers
=====================================  =======  ========  =======  ==========================================

Run 027's global route read -2.95 ns (TNS -243 ns) and hold -0.75 ns
before repair on 12.67 m of wire. On run 028's global route the
``clk_core`` registers see their clock between 1.371 and 3.816 ns
(``arrival_max_rise`` at every register clock pin, slow), against 1.128
to 4.236 ns on run 027's, and ``clk_rmii`` between 2.725 and 4.741 ns,
the latest at port 7's ``rx_er_q``. Those are latencies on estimated
parasitics, not the insertion measure of ``scripts/clock_tree.py``.

6. Detailed route of run 028
============================

The route stage (``make route VARIANT=r028``, 20 passes on 14 threads,
two antenna rounds) took 2 h 16 min. Its passes read 67,440, 30,682,
29,022, 3,621, 783, 411, 272, 183, 166, 121, 114, 80, 21 and 20, and 5
from pass 18 to pass 20, against 358 after pass 14 for run 027's
``htc``. After pass 5 the violations lay beside the link SRAM (85 in the
50 um square at (2,300, 1,150) um) and none at the channel's end or the
distribution point. The five left are four shorts with VSS at
y = 1,190.7 um (Metal2 and Metal4, x = 2,025 and 2,328 to 2,331 um) and
one Metal4 spacing to VDD:

::

  violation type: Short
          srcs: net:clock_tree_870_net net:VSS
          bbox = (2330.7800, 1190.5550) - (2330.9800, 1190.8450) on Layer Metal4

The first antenna round found 712 nets and inserted 1,480 diodes, and
the second 66 and 133. Each reroute came back to the same five
violations. The route is 10.22 m of wire with 768,168 vias.

The route stage's database, given as the final database of a variant
of its own (``r028r``), was judged by ``signoff run --only routing,
antenna,placement,macros,grid``:

* routing: 5 of 6 items pass, the router's rules, opens and shorts
  among them; top_layer fails on the 66 bond pads of the ``tool:`` row.
* antenna: 2 nets, ``net23638`` (ratio 202.55) and
  ``u_core.u_cls.tbl_word[30]`` (301.19), both on Metal3.
* placement and macros pass.
* grid fails on 964,454 supply pins of filler and late cells that no
  net ties. The route stage's database has not been through the finish
  stage's global connection, so this says nothing of the final layout.

The ECO stage, finish, seal, the whole sign-off run and the own checks
were not run on run 028. The layout picture of the README is drawn from
this database with ``flow/picture.tcl``.

7. Timing of the route stage's database
=======================================

``signoff run --only corners,parasitics,slack,clocks,electrical`` on the
same database (variant ``r028r``, the command's own extraction) found
func setup at -7.854 ns at slow on the scan input of chain 7's head:

::

  10.0000   10.0000 v input external delay
   0.8146   11.0609 v gen_rxd[14].u_pad/p2c (sg13g2_IOPadIn)
   0.8648   11.9257 v hold29513/X (sg13g2_dlygate4sd3_1)
   ...
   8.6957    8.6957   max_delay

The constraints find the chain heads by following buffers from the
``rmii_rxd`` pads to an SCD pin, and give those paths the bound of the
board's input delay plus one core period. The shift hold session's delay
cells on the scan inputs stopped that search, so the heads fell back to
the bound of one core period. ``constraints/func.sdc`` and ``bist.sdc``
now follow delay cells too. With them (``--only slack,sdc,constrained,
exceptions``, variant ``r028r`` at this commit):

==========================  =========================================================  ==========
Item                        Worst                                                      Endpoints
==========================  =========================================================  ==========
setup, func, slow           -0.917 ns, ``u_qm.enq_class`` to port 6's core root gate   210
setup, func, typical, fast  met
hold, func, fast            -0.039 ns, ``u_cls.held_key[139]`` to a scan input         2
hold, shift, slow           -1.014 ns, ``rmii_crs_dv[6]`` to ``crs_dv_captured``        4
hold, shift, fast           -0.599 ns, the same path                                   10
removal, shift, fast        -0.020 ns, ``rst_n`` to ``u_rx_asm[5]``                    6
recovery, every mode        met
==========================  =========================================================  ==========

The first run also gave, on the same database and extraction:

* clocks: clock-pin slew met at every corner; clk_rmii port registers
  0.637 ns from their mean at slow (3 of 57, limit 0.6 ns).
* electrical: 63 pins over the slew limit at slow, all SRAM inputs
  (worst ``A_BIST_ADDR[3]`` of bank 0, 1.036 ns against 0.595 ns), and 10
  SRAM data outputs over capacitance (77.5 fF against 64 fF).
* corners and parasitics pass.

The sdc, constrained and exceptions checks pass with the changed
constraints. These are the route stage's figures, ahead of the ECO stage, whose
repair on the extracted wires is meant for exactly these endpoints.
