==========================================
026 The ECO stage as an incremental repair
==========================================

1. Cause
========

Run 017's ECO stage removed every wire and routed the design anew, since
the router rejected kept wires (DRT-1010). The rejected wires were
traced to two faults of the router's wire reader, which hit only wires
that ``extract_parasitics`` had rewritten. The extraction writes every
wire of its session again as long multi-segment paths and drops the
router's patches (149,002 to none on the route stage's database that
run 017 took over), and run 017 wrote its database after extracting.

* Where a path turns into a point with an end extension, mostly at SRAM
  pins, the reader takes the turn as one diagonal segment and stops
  (1,509 nets).
* After a via, the reader takes the layer from the path's first layer,
  so a path that comes back down through a via layer is read on the
  wrong layer (63,670 nets). In a 160 x 120 um box at bank 3 the router's
  own check found 2,427 shorts on the untouched database.

The M2.a and M2.b markers at (1,262.6, 1,912.0) um of run 017 come from
the same rewrite: the extracted wire of ``net112`` turns into pin
``A_BIST_BM[53]`` of bank 0 with a 70 nm leg and no end extension, and
the GDS writer draws the corner as a mitre that leaves a 5 x 30 nm notch
beside the pin. Drawn as separate segments, as the router writes them,
the shapes are clean. Run 017 had 21 such short legs.

2. Fix
======

``flow/eco.tcl`` now extracts in a session of its own and reads the SPEF
into each corner, repairs design rules, setup (worst fifth) and hold,
legalizes with every unchanged cell locked, removes the wires of each
net whose pins changed or moved, and routes those nets again with
``global_route -start_incremental`` and ``-end_incremental`` and the
detailed router. Kept wires that the reader would misread are rewritten
as separate segments before and after the route, with the same shapes.
Setup repair leaves out buffer removal, which crashed the router's net
callback (signal 11 in ``removeNet``). The stage writes its database
before the final extraction.

3. Trial on run 017's database
==============================

The stage ran on run 017's final database with its own constraints
(``6_final.sdc``), 5 detailed-route passes on 4 threads, in 56 minutes.
The figures before and after, from the stage's own timing with extracted
parasitics, are given in the following table. Slew counts against the
flow's 1.0 ns limit.

================================  ====================  ====================
Figure                            Before                After
================================  ====================  ====================
Setup WNS / TNS                   -8.00 / -1,480.54 ns  -8.04 / -1,362.64 ns
Hold WNS / TNS                    -0.37 / -1.88 ns      -0.00 / -0.00 ns
Slew / capacitance / fanout       4,011 / 225 / 227     2,255 / 63 / 7
Nets whose pins changed                                 3,083
Kept wires rewritten                                    61,953
Detailed-route violations                               3,606 after pass 5
Nets over the antenna ratio                             434
================================  ====================  ====================

The route started from 135,840 violations, most of them minimum-area
markers on wires that the ECO never touched, because run 017's database
holds none of the router's patches. A trial with 20 passes still had
3,136 violations after pass 10, 2,580 of them Metal4 shorts, and was
stopped. The worst setup endpoint is the chain-head scan input fed by
``rmii_rxd`` under run 017's constraints, which repair cannot reach.

4. Not run
==========

* The stage on a database of the present flow, which keeps its patches.
* GDS, sign-off and LVS of the stage's output, and antenna repair in the
  stage.
