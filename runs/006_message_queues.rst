=======================================
006 Trial synthesis and message queues
=======================================

1. Run
======

The RTL was synthesized three times with ``MSG_QUEUES`` set to 1, 2 and 3
(Yosys with read_slang, generic synthesis, flops mapped with dfflibmap and
logic with ABC onto the typical library, no clock gating pass and no
buffering). The flow's own synthesis of the same RTL at 2 queues (run 005)
gave 64,322 logic cells without the ABC buffers, pads and SRAMs, so the
trial counts below are within 12% of the flow's.

2. Figures
==========

The cell counts of the core are given in the following table.

============  ========  =======  ============
MSG_QUEUES    Cells     Flops    Area um2
============  ========  =======  ============
1             62,785    14,238   1,217,382
2             71,884    16,241   1,390,606
3             80,438    18,226   1,560,448
============  ========  =======  ============

3. Decision
===========

Each message queue adds one descriptor FIFO of eight 23-bit entries and
one shaper to every port, about 8,500 cells in all. The specification sets
the parameter to come nearest 32,000 instances, so ``MSG_QUEUES`` is 1.
Even then the logic is about twice the planned 32,000 instances. Most of
it is in the eight port slices (descriptor FIFOs, counters, the receive
and transmit paths) and in the 14,238 flops, nearly all behind clock gates.
The planned figure was an estimate before trial synthesis. The limits'
cell bound of 64,000 holds the synthesized netlist to 96,000 logic cells.

With one message queue, queue fields 1 to 3 of a table entry map to queue
0. The testbench passed all twelve runs at ``MSG_QUEUES`` = 1 except
``+test=shaping``, whose check that an MD frame of queue 0 passes a held
queue needs two queues and was made conditional on the parameter.

The core was shrunk from 2,400 x 1,870 um to 2,300 x 1,790 um (die 3,000
x 2,490 um) so that standard cells still fill about 52% of the area free of
SRAMs and halos. Run 007 places the design at this size.
