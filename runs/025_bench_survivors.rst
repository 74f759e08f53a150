==========================================
025 Bench runs for the surviving mutants
==========================================

1. Run
======

The bench gained two runs and wider reset sweeps, written from the
interface specification, to kill the mutants that had survived run 021.
The RTL is that of commit ce93f7c. The check ran as
``signoff run --only lock,design,bench,mutants,coverage`` (42.5 minutes
wall clock on a loaded machine).

* ``bank_contention`` makes eight readers ask for one bank in eight
  consecutive cycles while ports 0 to 5 write the last word of a cell
  into it, so that port 5's last word waits 12 to 13 cycles after its
  next cell is granted, in eight tries an eighth of a core period apart.
* ``bist_jabber`` holds ``rmii_crs_dv`` high on four ports, so that BIST
  waits its full limit of 16,384 core cycles, with three starts that put
  the hold in every core cycle of a receive FIFO byte.
* ``reset_crossing`` starts a second cut-through copy inside its sweep,
  so that each reset falls in every cycle of the transmit start
  handshake, and ``resets`` starts from a random power-up state and puts
  frame starts in each ``clk_rmii`` cycle around the end of a core soft
  reset.

A random start state first failed ``resets``: ``spi_miso`` was high in
the first write and the write was lost. The SPI frame reset is already
low at time zero while ``spi_cs_n`` is high, and the simulator applies
an asynchronous reset only on its falling edge. The bench's SPI host now
raises ``spi_cs_n`` once at power-up, as a board does.

2. Results
==========

The results are given in the following table.

=========  ========  ===================================================
Check      Result    Figure
=========  ========  ===================================================
bench      pass      17 of 17 runs, 51 s of run time on a loaded machine
coverage   pass      lines 97.39% (1,639 of 1,683), branches 96.89%
                     (904 of 933)
mutants    pass      26 of 30 (one proved equivalent), control 19 of 20
=========  ========  ===================================================

Control mutant 106 (``write_cell`` of a receive assembler updated on the
grant) is killed by ``multicast``, seed 6. Its kill has no spare cycle:
it depends on the core clock phase, and a timing change of the RTL can
lose it. The survivors, numbered as the check prints them at this RTL,
are given in the following table with the reason that none of them can
be seen at the pins.

========  ==========================================  ==========================================
Mutant    Change                                      Reason it survives
========  ==========================================  ==========================================
7         ``u_mbist`` decode of ``bist_running``      Differs only in state FLUSH with
                                                      ``init_done`` high. ``bist_hold`` holds the
                                                      datapath reset from HOLD to EXIT, so
                                                      ``init_done`` is low there unless
                                                      ``test_mode`` is high, and BIST runs with
                                                      ``test_mode`` low.
9         the classifier's clamp of the queue to      Equivalent at the pins: ``u_qm`` clamps the
          ``MSG_QUEUES``                              queue again before any use.
18        round-robin start mask of port 6 in the     Changes only the write bus order. The
          write arbiter                               longest write wait in the bench was 12
                                                      cycles against 73.6 cycles of slack, and
                                                      the interface gives no bound on the cycle
                                                      in which an MD frame is queued.
26        test enable of port 7's transmit-reader     Power only. The reader's flops load only on
          root gate stuck at 1                        a start, while busy or on answers to its
                                                      own requests, and no pin or register shows
                                                      gate activity.
105       ``~overflow`` in a receive assembler's      ``overflow`` is unreachable: it needs a
          byte store                                  word left unwritten for about 80 core
                                                      cycles, and the worst write wait is about
                                                      15 (8 reads and 7 writes).
========  ==========================================  ==========================================

3. Not run
==========

* The gate-level bench of the sign-off command (``gatesim``), and the
  four-state and scan shift scripts, whose benches did not change.

4. Check at the landed bench
============================

The same checks ran again on the committed bench and RTL
(``signoff run --only lock,design,bench,coverage,mutants``): lock,
design, bench (17 of 17, cut-through 21 cycles, line rate 100%),
coverage and mutants passed, with the same survivors 7, 9, 18, 26 and
105.
