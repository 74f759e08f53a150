.. ===========================================================================
.. design_review.rst
.. Review findings of the architecture and their fixes
.. ===========================================================================

==========================================
Chachani-CNS Design Review
==========================================

1. Findings
===========

The architecture was reviewed before design work began, by working
concrete cases through it and recomputing its budgets, and its admission
and gating rules were read again once the interfaces were fixed. Rows 1
to 17 come from the first review and rows R1 to R3 from the second. Rows
L1 to L11 come from the review of run 017's layout and sign-off run, row
L12 from the project's IR-drop check of that layout, rows
R4 to R9 from the review of the reset and register-bus change of run 018,
row B1 from the reset tests of that run, and rows R10 to R13 from the
review of the bank reservation and lookup copy of run 021, and rows R14
to R21 from the review of the admission rule for disabled ports of run
034, and rows R22 to R30 from the review of the rule that replaced it in
run 035, both of which worked cases through the requirements, the plan
and the rule alone. Row R31 comes from a failing check of run 035's
testbench run. A
serious finding loses frames, cells or power budget in normal operation,
and a minor one is a wrong figure or a rare case. Each finding, its fix
and the run that covers it are given in the following table.

====  ========  ============================================  ============================================  ============================================
No.   Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ============================================
1     Serious   A PD frame goes to three ports and two of     Reader counts change only in one              ``+test=multicast``, and the pipeline model
                them release it in adjacent cycles. Both      read-modify-write pipeline in ``u_qm``, and   of ``make model``
                read a reader count of 3 before either        a release whose head has a write-back in
                write-back lands and both write 2, so the     flight takes the pending value through an
                frame is never freed. About 256 such frames   address compare and bypass.
                empty the buffer.

2     Serious   Port 4 is idle with its core gate closed      Ungated wake synchronizers in ``u_clk`` for   ``+test=idle`` and ``+test=partial``
                when a frame arrives. The receive FIFO        receive activity, transmit start and the SPI
                synchronizer sits behind the closed gate, so  request, and a lookup wake to the slices,
                nothing opens it and the frame is lost.       drive the root-gate enables.
                Transmit start into a closed RMII side and
                an SPI request into a closed ``u_regs`` fail
                the same way.

3     Serious   BIST starts while port 2 sends and port 5     BIST entry stops the ports at frame           ``+test=bist``
                holds three MD descriptors. The reader        boundaries, holds the datapath of both
                captures March data and the framer gives it   domains in reset through BIST and init,
                a good FCS. After init the stale descriptors  keeps every ``A_MEN`` low around the
                point at free cells, and their releases free  ``A_BIST_EN`` edges and reports done after
                live ones. The macro's rule of no access      init.
                within a cycle of an ``A_BIST_EN`` edge is
                broken.

4     Serious   Two egress ports behind slow shapers hold     A PD reserve that MD cannot take, and frames  ``+test=admission``
                1,522-byte MD frames and need 768 cells       cut at 1,522 bytes.
                against 512. One oversize frame can also
                take all 512. Every PD frame is then
                dropped.

5     Serious   The core soft-reset bit resets itself, so     The soft-reset register and the core half of  ``+test=resets``
                the reset lasts only the delay of the reset   the SPI handshake sit in ``u_clk``, reset by
                tree. The SPI side still holds the request    ``rst_n`` only. The write is acknowledged
                and repeats the write after release, again    before the reset asserts, and a counter
                and again.                                    holds the reset for its minimum length.

6     Serious   An RMII reset takes the write pointer of      Each ``async_fifo`` takes both resets, a      ``+test=reset_crossing``
                port 2 from Gray 1101 to 0000 while the core  reset of either side clears both pointers
                read pointer stays at 9. Three bits fall      and both synchronizers, and the side that
                together, the synchronizer can capture 1000,  stays up aborts its frame.
                and the core reads seven stale entries as
                frame data.

7     Serious   A slice needs about 880 flops at 63.5 um2,    Each region is sized from its own estimate    per-region density at the first placement,
                about 87,000 um2 with logic, tree and repair  at about 55%, with side bands of 220 um and   in ``runs/``
                (estimate), against 97,500 um2 in a 140 um    north and south bands of 150 um.
                side band. That is 89% in the side bands
                while the north and south bands sit near
                40%.

8     Serious   Sixteen port units and the bus registers      A 630 um spine, ``u_regs``, ``u_mbist`` and   global-route congestion map of the spine, in
                need about 209,000 um2 at 52% against         ``u_qm`` in the free row beside the link      ``runs/``
                195,000 um2 of spine. Only Metal2 and Metal4  SRAM, and port configuration and counters in
                run north-south, both blocked over the        the slices on a narrow register bus.
                strips, so the north slices' streams, table
                access and BIST all crowd the spine.

9     Serious   Full load draws only about 6 to 7 mW in       All root gates sit in ``u_clk`` at the        idle and partial ratios of
                standard cells (estimate). A trunk balanced   distribution point of the trunk, so only the  ``scripts/power_ratios.py``, to be run on
                out to about 35 root gates at their units     trunk from the pad to them runs while idle.   the routed database
                keeps about 5 pF running (0.85 mW, about
                13%), and with gates that cannot close idle
                reaches about 60%.

10    Minor     The cut-through budget left out the           The missing rows are budgeted, and an idle    ``+test=cut_through`` over the phase between
                descriptor FIFO write, the second             port's PD decision bypasses its FIFO          ``clk_rmii`` and ``clk_core``
                destination cycle of each synchronizer and    (specification, section 8.1).
                the crossing wires, so its margin was 1.6
                cycles rather than 6.

11    Minor     With one index for both ways, a third key on  Each way has its own hash of the key.         ``+test=table``, with keys that collide in
                a set cannot be loaded, about 8 of 256                                                      one way
                random keys.

12    Minor     A mask of 0xFF wraps the 3-bit reader count   The ingress bit is cleared from the mask      ``+test=multicast``, with mask 0xFF
                to 0.                                         before a frame is queued, so a frame has at
                                                              most seven readers.

13    Minor     Bounding a Gray pointer by the destination    Every crossing is bounded by the shorter of   ``signoff run --early`` on the SDC
                period allows the core-to-RMII pointer 20     its two periods, 8.70 ns for every crossing
                ns, which spans two core writes.              with the core.

14    Minor     A table write within 4.45 us of the end of a  Init is the table arbiter's first requester,  ``+test=table``, with a table access in the
                reset or of BIST can be overwritten by init.  and table accesses are refused until it is    first cycle after each reset
                                                              done.

15    Minor     A stopped shaper tick freezes an empty        The tick stops only when every bucket of the  ``+test=shaping``, across an idle gap
                bucket, so the first MD frame after an idle   port is full.
                gap waits as if no time had passed.

16    Minor     The link SRAM was given as 784 x 191 um.      Corrected to 236.80 x 191.34 um in the        ``scripts/check_floorplan.py``
                                                              floorplan.

17    Minor     Signals were planned on Metal2 to Metal5,     Signals route on Metal1 to Metal5.            ``scripts/check_floorplan.py``
                where the requirements give Metal1 to
                Metal5.

R1    Serious   An egress port sends a 1,522-byte MD frame    Slices report descriptor space, the reader    ``+test=multicast``, with a full PD FIFO
                while 18 PD frames arrive for it. Its PD      count is the number of accepted ports, a
                FIFO takes 8, but the refused copies still    frame with none is freed, and each refused
                count as readers, so about 10 cells leak per  copy is a drop at its egress port. A mask
                long frame and the buffer is empty after      left empty by clearing the ingress bit is
                about 50.                                     handled the same way.

R2    Serious   A reserve checked when the first cell is      An unclassified frame may take its first      ``+test=admission``
                taken cannot protect PD, because the first    cell from the reserve. At the decision an MD
                cell is needed at byte 8 and the class is     frame with the free count at or below the
                known only after byte 58.                     reserve is aborted and its cell freed, and
                                                              MD takes further cells only above the
                                                              reserve.

R3    Serious   An MD descriptor for an idle egress port is   Every enqueue is a wake event. ``u_qm``       ``+test=shaping``, with an MD frame to an
                lost because its slice gate has closed again  raises ``enq_wake`` for the target slice one  idle port
                when the enqueue comes, 13,500 cycles after   cycle before it drives the enqueue bus.
                the lookup opened it.

L1    Serious   Run 017's port budgets counted from the mean  Every mode sets its port delays with a plain  signoff run --early on the placed database
                register clock arrival, while the limits      -clock against the clock at its pin, so the   (sdc, constrained and exceptions pass); run
                time rmii_*, spi_* and every shift port       tree's insertion is part of each port path.   029's whole sign-off run: sdc, constrained
                against the pin, so the sdc check failed      The global route stage repairs hold with the  and exceptions pass, clocks pass (clk_rmii
                with rmii inputs at [6.67, 14.67] ns.         shift constraints in a session of its own.    port registers within 0.6 ns after the ECO
                                                                                                            stage's port skew step), shift hold met

L2    Serious   The chain heads' scan inputs fed by rmii_rxd  In func and bist the pads' paths to exactly   flow/ci_checks.tcl in CI: 8 heads found and
                are timed in func and bist, where scan_en is  those SCD pins keep only a bound of 18.6957   each scan enable held at 0 by case analysis;
                held low and they are never sampled. They     ns, found from the pads in the SDC. They      it fails on
                set the worst setup slack of run 017 (-8.36   stay timed in shift.                          tests/cases/func_scan_enable_free.sdc
                ns).

L3    Serious   No stage before the ECO repaired setup in     Wire RC fitted to run 017's SPEF              runs 019 to 024: run 023's global route
                full, and the estimates missed extraction:    (flow/set_rc.tcl), and setup repair over      read -2.72 ns before repair against -7.49
                the platform's RC gave 0.173 fF/um against    every failing endpoint after placement,       ns in run 022, and -0.80 ns after it, with
                0.196 extracted, Metal5 at 0.086 against      after the tree and after global route on its  no overflow, and -0.03 ns after two more
                0.203, and 2.5 ohm/um against 0.44. Run       own parasitics, with up to three more         rounds (run 023b); run 027: +0.002 ns
                022's global route then read -7.49 ns where   rounds in a session of their own. Unnamed     after two rounds, no overflow; no
                its placement read -0.35 ns: logic voted      logic takes the region of the registers it    extraction yet
                into the bands sent nets across the SRAM      feeds, and the global route runs 30
                strips, which no vertical track crosses.      congestion iterations.

L4    Serious   The core tree missed its budget: 6.15 ns      A stage-by-stage budget in section 6.1, a     run 031's routed layout (run 028's tree,
                insertion and 2.14 ns skew at slow, nine      four-stage trunk on a wide rule, branches on  whole trunk): 3.708 ns and 1.122 ns at slow,
                trunk buffers, 2 ns of delay cells ahead of   their direct paths with a buffer at each      0.855 ns skew at typical, 0.669 ns at fast
                early gates, no wide rule and four buffers    corner and at most 600 um apart, balanced by  (scripts/clock_tree.py), the skew made by
                at fanout 16.                                 chains of delay buffers rather than by        branches that the balance folded round the
                                                              length, and buffers split to fanout 8. Every  SRAM columns; run 032's tree of direct
                                                              leaf gate, or a stand-in buffer where a sink  branches and delay buffers: 3.534 ns and
                                                              has none, drives an sg13g2_buf_4 at its       0.538 ns at slow at global route (estimate),
                                                              group, to keep clock-pin slew within 150 ps.  not yet routed; clock-pin slew met at every
                                                                                                            corner (sign-off command, runs 029 to 031);
                                                                                                            run 033's routed ECO database (run 032's
                                                                                                            tree): 3.420 ns and 0.474 ns at slow,
                                                                                                            0.319 ns and 0.223 ns of skew at typical
                                                                                                            and fast, pass; its final layout not yet
                                                                                                            made

L5    Serious   796 endpoints missed recovery by up to 1.57   A one-flop reset_stage per far unit on its    the resets and reset_crossing bench runs;
                ns, because rst_datapath_n left u_clk at the  own clock, copies in u_clk on the free        recovery met at every corner on run 023b's
                die centre for about 3,000 flops across the   clocks, root gates held open for the release  routed database; recovery and removal met in
                die in one cycle.                             edge.                                         every mode and corner, shift included, on
                                                                                                            run 029's whole sign-off run

L6    Serious   Long data paths: the register bus to the      The register bus is registered at u_regs and  runs 018 and 021 (bench, coverage, mutants,
                slices (951 endpoints, -3.84 ns), bus_addr    in each slice, and u_cls registers the init   models; cut-through 21 cycles, line rate
                to bus_rdata (-6.59 ns) and init_count to     sequencer's outputs. Bank write data and the  100%), run 022's placement
                the classifier key (-7.71 ns) crossed the     assembler grants are left to the layout,
                die in one cycle.                             since registering them changes the buffer
                                                              protocol.

L7    Serious   1,521 pins over the slew limit, the worst at  test_mode is left free in the flow, so that   the global-route stage of run 020 (571 pins
                22.77 ns: the inverted test_mode net ran      repair buffers the nets that only test mode   over the flow's 1.0 ns limit after repair);
                across the die on one sg13g2_inv_1 (53        switches. The scan-out muxes' test inputs     the sign-off electrical check is open
                sinks), and the rst_n bypass took 31 ns in    are cut in the flow alone.
                shift (recovery -4.31 ns).

L8    Serious   467 antenna nets after the ECO stage's        Antenna repair after the last detailed        run 029's whole sign-off run: no antenna net
                route, and its 3,971 diodes, placed before    route, in a stage of its own, by diodes:      after the ECO stage's two antenna rounds,
                that route, took utilization over its limit.  layer changes (repair_antennas                utilization 52.9%
                                                              -jumper_only) inserted no jumper after the    run 033: 680 nets after the ECO stage's
                                                              detailed route (run 033).                     last route; its diode round (1,242 diodes)
                                                                                                            did not converge in its route and was
                                                                                                            stopped; repair_antennas -jumper_only
                                                                                                            inserted no jumper; open

L9    Serious   The ECO stage removed every wire and routed   A small repair on the routed database with    run 029 on run 028's routed database: 9
                the design anew, because kept wires stopped   an incremental route of the changed nets,     trunk nets open and 33 changed nets with
                the router (DRT-1010).                        kept wires that the router misreads written   detours (setup -2.342 ns); run 031: the
                                                              again as segments, and an antenna round       stage writes back the trunk segments that
                                                              after its route. Hold is repaired at global   the router drops, or routes the net again
                                                              route, ahead of the detailed route.           (lvs passes, no open net), and rerouted nets
                                                                                                            keep their old guides; setup -1.835 ns after
                                                                                                            its first round only; open

L10   Serious   14 route violations and 4 LVS shorts at the   A density screen of 40% over the east end of  run 023b's whole sign-off run: the router's
                east end of channel T, where cells filled     channel T and the spine beside it, and one    rules, DRC and LVS pass, with no ECO stage;
                79% of the area; one M2.a and one M2.b        of 25% over the distribution point, for       run 029's whole sign-off run: DRC passes;
                marker at (1,262.6, 1,912.0) um; 19,032       global placement only, since the legalizer    run 031 (first ECO round only): LVS passes,
                wires under the minimum area.                 takes a screen for a full blockage (run       2 Metal2 spacing markers where a written-
                                                              028). The ECO stage writes its database       back trunk segment ends; open
                                                              ahead of its extraction. The M2 marker is a
                                                              5 nm step at pin A_BIST_BM[53] of bank 0's
                                                              SRAM.

L11   Minor     The checks allowed 55% utilization, which is  A tolerance of one point above 52% in         scripts/check_floorplan.py in CI;
                not the specification's 52%, and run 017      section 5.4, both checks at 53%, and a core   scripts/utilization.py gives 50.7% on run
                held 55.4%.                                   of 2,760 x 1,940 um inside the die-area       023b's final layout and 52.9% on run 029's
                                                              goal.
                                                                                                            and 53.2% on run 033's routed ECO
                                                                                                            database before its diodes and fillers,
                                                                                                            which fails

L12   Serious   No core supply pad reached the core grid:     The pad supply rules stand ahead of           scripts/ir_drop.py on run 017 (fails on the
                the pads' vdd and vss pins sat on the pad     connect_by_abutment, so the pad ring takes    pads); on run 029's routed layout, the first
                ring's own nets (vdd_RING), which no core     VDD, VSS, IOVDD and IOVSS and the core ring   with the pads joined, 0.381% on VDD and
                wire joins, in every layout since run 013.    is joined to the pads. scripts/ir_drop.py     0.355% on VSS at 1.25 times full load
                LVS matched because the netlist carried the   feeds each rail at its six pads, at the       (estimates), pass
                same split, and the sign-off IR check fed     straps that join the pad ring's bus beside
                the grid at its TopMetal2 pins.               each, not at every strap.

R4    Serious   Read as written, section 3.2 let the          The handshake is held by the stage copy of    +test=bist and +test=resets (BIST cut short
                handshake refuse every request during BIST,   rst_core_n, which bist_hold does not reach.   by a core soft reset, an RMII soft reset
                so STATUS could not be polled and a core      Section 3.2 says so.                          during BIST)
                soft reset could not cut BIST short.

R5    Serious   As written, a reset of one domain alone left  The toggle is cleared while the RMII side is  +test=resets (soft resets of each domain
                the transmit start toggle and the             in reset and the seen flag while the core     after traffic); a test after an odd and an
                transmitter's seen flag out of step, which    side is in reset. Section 3.2 says so.        even frame count is not written
                would start a phantom frame.

R6    Minor     As written, a shifted bist_hold could reset   The test-mode term is ahead of the datapath   scripts/scan_shift.py on the final netlist;
                the datapath in test mode.                    synchronizer, so rst_datapath_n follows       a pattern with bist_hold set is not written
                                                              rst_n in test mode. Section 3.2 says so.

R7    Minor     A TABLE_CTRL write while BIST waits for a     TABLE_CTRL writes are refused from the start  +test=bist (a TABLE_CTRL write while the
                port to go idle could wait for a table        of BIST (interface specification, section     datapath is held); a write while BIST waits
                answer that u_cls, held in reset, never       9.4).                                         for a busy port is not written
                gives.

R8    Minor     Section 1.4 gave the SPI read window as 8     Corrected to 6 clocks (600 ns, 69 core        none needed
                clocks (800 ns) and the request synchronizer  cycles) and up to three cycles. A port read
                as two cycles.                                takes 11.

R9    Minor     A release asynchronous to the unit's clock    Section 3.2 gives the third or fourth edge,   the bench's release allowance of 32 core
                can fall in the first flop's recovery         at most 80 ns on the RMII side.               cycles
                window, so the third edge of section 3.2 can
                be the fourth.

B1    Minor     The interface specification judged a frame    The interface specification now judges at     +test=resets, checked against the delimiter
                when rmii_crs_dv rises, the RTL at the start  the delimiter, which takes a frame whole as
                frame delimiter, so a frame that rose during  soon as the port is ready. A frame that rose
                init or BIST exit was taken (reset tests of   during a reset is still ignored.
                run 018).

R10   Minor     The interface specification's table of        The row says that both are served, never in   bank_bus.m of make model (no read and write
                simultaneous cases still said that a read     the same cycle.                               in one bank in one cycle)
                goes first and a write a cycle later on one
                bank, where the bank reservation of run 021
                lets a write granted with the read reach the
                bank first.

R11   Minor     Section 2.5 of the buffer protocol said a     The section says never in the same cycle,     bank_bus.m of make model
                write lands one cycle before or after any     and at least two cycles after the write.
                read and a read three cycles after the
                write, which the schedule's own table
                contradicts.

R12   Minor     Section 8.1 summed the cut-through budget to  The total is corrected and the margin stated  +test=cut_through (21 cycles), over the
                220.9 ns with 0.6 cycles of margin. The rows  against the RMII edges.                       phase between the clocks
                sum to 220.7 ns, and since the latency is a
                whole number of RMII periods any bound under
                240 ns holds it to 11 periods.

R13   Minor     No rule stated when a parser drops lk_req.    Section 1.3 states that the parser drops the  every bench run with uncontended lookups (a
                If a slice saw lk_grant through a register,   request in the cycle after the grant.         second decision would forward a frame
                the classifier's copy would still be set      Masking the granted port's copy for a cycle   twice); no directed test
                when the two-cycle spacing ended, and the     would remove the dependence and is not done.
                same frame would be looked up twice.

R14   Serious   A port with full PD and MD FIFOs (16 frames,  Run 035: a disabled port discards its queued  +test=admission (frames queued for three
                up to 384 cells) is disabled during traffic.  copies at core speed and frees their cells    ports that are then disabled, then five PD
                Its queued frames stay, so the PD reserve     (interface specification, section 8.3), so    frames between enabled ports)
                can be held by frames for a port that does    384 cells return within about 320 us.
                not transmit.

R15   Serious   A multicast PD frame with an enabled and a    Run 035: a copy for a disabled port is        +test=admission (PD frame for an enabled and
                disabled port decided a few cells above the   refused at the check and no frame is bound    a disabled port, idle buffer and MD backlog
                reserve keeps the disabled copy, is bound,    to the reserve, so the enabled copies take    at the reserve)
                is refused a cell at the reserve and reaches  cells while any is free.
                the enabled port with a stomped FCS, where
                at the reserve it would have been sent
                whole.

R16   Serious   MD frames for disabled ports can hold every   Run 035: an MD copy for a disabled port is    +test=admission (MD frames for two disabled
                cell above the reserve (320 cells), after     refused at the check, and copies queued       ports, then MD to an idle port)
                which MD between enabled ports is dropped at  before the disable are discarded. A frame
                its decision.                                 still takes cells while it is received
                                                              (R25).

R17   Minor     The specification cleared reserve_bound when  The flag was removed with the binding in run  none needed
                the frame stopped holding cells, which read   035.
                as the frame's cells in the buffer, so one
                frame held for a disabled port would bind
                the later frames of its ingress port.

R18   Minor     FREE_CELLS was to return to 512 once traffic  Run 035: no frame waits for a disabled port,  +test=admission (FREE_CELLS after every
                had gone, and DROPS counted frames forwarded  so section 8.1 has no exception. DROPS        check)
                nowhere, which a frame held for a disabled    counts dropped frames, refused copies and
                port and a bound frame cut at the reserve     discarded copies (section 8.3).
                contradict.

R19   Minor     Section 8.2 took FREE_CELLS at the decision,  The check's cycle is the moment of a PD       none needed
                while the queue manager checks PD space, the  decision (specification, section 4.1). No
                enables and md_admit one cycle after it.      register read can tell the two cycles apart.

R20   Minor     A PD_RESERVE write while an MD or bound       Section 11 gives the first, which md_admit    not covered by a directed test
                frame takes cells had two readings: the new   carries out. Only MD frames are bound since
                value for every further cell, or the value    run 035.
                of its decision.

R21   Minor     A port enabled again while a frame bound by   No frame is bound since run 035.              none needed
                its disabled copy is still taking cells had
                no stated outcome.

R22   Minor     A port is disabled after the scheduler has    The boundary is the scheduler's start: a      +test=admission (ports disabled with a frame
                started a copy but before its preamble        copy started for sending is sent to its end   on the pins); no directed test of the cycles
                reaches the pins. If that copy were           and counted in TX_FRAMES (section 8.3). Only  between start and preamble
                discarded, the reader would switch to core    copies not yet started are discarded.
                speed under a running transmitter and a
                stomped fragment would leave.

R23   Serious   An RMII soft reset hits a start that is       The reader ends a copy cut while pending      +test=resets (RMII soft reset with a frame
                still pending. If the cut copy released its   without a release, and the resend reads it    queued, and at the first preamble dibits)
                cells, they could be taken by a new frame     again from its head (specification, section
                and the resend would read and release that    3.3).
                frame's cells.

R24   Minor     Discards go in queue order, so a copy of a    None. The wait is bounded by one frame's      not covered by a directed test
                frame still being received holds the          reception and is stated in section 8.3.
                discards behind it until its last byte, up
                to about 117 us for a 1,522-byte frame.

R25   Minor     An MD frame whose only egress ports are       None. The loss lasts one frame's reception.   not covered by a directed test
                disabled is checked at its last byte, so it   Removing disabled ports from the mask at the
                takes cells above the reserve while it is     MD decision would end it.
                received, and an MD frame decided meanwhile
                near the reserve can be dropped.

R26   Minor     A port enabled again during a discard had no  The discard finishes and the copies behind    not covered by a directed test
                stated outcome, and a PD frame for it then    it are sent (section 11). The cut-through
                waits for the discard's end beyond the cut-   bound applies from the end of the discard.
                through bound.

R27   Minor     A discard that waits for shaper eligibility   Discards ignore the shapers and do not        +test=admission (MD backlog held by shapers
                could hold 192 cells for about 12 ms at 1     charge them (section 8.3).                    at rate 0)
                Mb/s.

R28   Minor     A refused PD copy, a refused MD copy and a    DROPS adds the number of events of the        not covered by a directed test
                discard start can reach one port's DROPS in   cycle, up to four.
                one cycle, with the ingress drop a fourth
                event.

R29   Minor     The resend covered a reset in about the       The transmitter acknowledges a start with     +test=resets (RMII soft reset 4 to 1
                first three preamble dibits only. A later     the SFD dibit (commit b304933), so a reset    clk_rmii cycles before a queued frame's
                reset left a preamble without SFD on the      before the SFD always finds the start         first dibit)
                wire and the frame was counted in TX_FRAMES   pending (section 9.2).
                without being sent.

R30   Minor     A resend after a preamble cut short could     The transmitter leaves reset in its gap       +test=resets (gap after a cut frame)
                follow the fragment with less than 48         state and counts the whole gap before the
                clk_rmii cycles of gap.                       next preamble (section 3.2).

R31   Serious   A frame that is not queued held its           The assembler moves the chain into a          +test=admission (seven and eight ports
                assembler until the queue manager took its    pending free register and takes the next      ending long frames unqueued at once, each
                chain, and frees wait behind two job slots.   frame at once. An MD frame that no port       followed at the minimum gap)
                With six or more long frames ending           accepts is granted with no readers and
                unqueued at once, the next frame at the       freed by its assembler (specification,
                minimum gap on the last ports was dropped     section 4.4).
                at ingress.

R32   Serious   The pending free register held one chain,     A chain that closes while the register holds  +test=admission and +test=runt_close (all
                and a close waited while it was full. A       one is linked onto the held chain's tail by   eight ports: a full-size frame, the same with
                bad frame shorter than about 37 bytes after   one link write, so every unqueued close ends  a bad FCS, a runt of 1, 4, 8, 12 or 16 bytes
                an unqueued full-size frame closed while      in one cycle (specification, section 4.4).    and a 64-byte MD or PD frame, each after the
                the register still waited for the queue                                                     minimum gap)
                manager, and the next frame at the minimum
                gap was dropped at ingress.

====  ========  ============================================  ============================================  ============================================

2. Coverage
===========

Testbench runs are selected with ``+test=NAME``. ``make model`` runs the
Murphi models under ``model/murphi``. The density and congestion figures
are kept in the run records under ``runs/``. The region densities of
finding 7 were read at the first legalized placement (run 007) and lie
between 40% and 60%. The congestion maps of finding 8 are in the records
of runs 009 to 012 (``scripts/congestion_map.py`` on the global router's
report). The spine was widened to 430 um after run 009. Once every unit
was held to its region, 1,278 nets crossed the spine beside banks 1 and 5
against about 1,390 tracks, so it was widened to 630 um (run 014). The
congestion map of that run and of run 015 is in their records. The map
of run 016, whose channel T is 210 um high and whose spine logic is
placed at a lower density, is in its record: after the clock tree the
spine holds no overflow, and 151 is left at the channel mouths. The
power ratios of finding 9 were measured on the routed database of run
016b by ``scripts/power_ratios.py``: idle 7.9% and partial load 17.5% of
full load, with activity from the RTL bench (estimate); run 013 gave
6.2% and 16.4%, and run 017's layout after the ECO stage again 7.9% and
17.5%.
