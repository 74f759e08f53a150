=====================================
012 Control row and first full route
=====================================

1. Run
======

Run 011 was repeated with the free slot of the east column blocked outside
the control row beside the link SRAM. The clock tree stage inserted 518
hold buffers, and 7 setup endpoints failed after repair, all on shift
paths from the scan-in pins that functional mode never selects.

2. Global route
===============

The overflow halved against run 011 but the route still did not converge
after 10 iterations, as given in the following table.

=========  ==========  ==========  ==========
Iteration  Vertical    Horizontal  Total
=========  ==========  ==========  ==========
5          n/a         n/a         51,411
10         32,713      14,140      46,853
=========  ==========  ==========  ==========

::

     1950       0      0      0      0      6     59     90    678     73    160      0      2     88     57     36     26      0      0
     1800       2     21      2      0   3523    303    669   3645    794    234     11     12    237    310    223    105      0      0
     1650       4     42      4      4    541     69    462   1182   1462    373      0      2   2329    238    546    938     79     33
     1500       2     21      2      0     63    174    634   3276    841    183      0     13   3145    567   3414   3138     66      1
     1350       0      0      0      0    105    175    393    499    417     93      0      1     10      2      0      0      0      0
     1200       0      0      0      2    404    360    407    268    292     40     55     57    261    126      0      0      0      0
     1050       0      0      0      0    152    175    460    482    352     80     63     75   2317     36      0      0      0      0
      900       0      0      0      0      0      8    205    136     74      9      0      1     86    151    146    138     38      0
      750       0      0      0      0      0      0    130    111    175     78      0      0    222    246    253    203     98     88
      600       0      0      0      0      0      0     77     68     77     34      0      0     83      0     71     11     49     86
      450       8     84      8      0      0      0     70     58     13      0      0      0      3      0     75      9      0      0

The remaining overflow lies over bank 0 and 1 near the spine and over
bank 5, where logic in the pin channels is wired to logic on the far side
of a strip. The placer sees the strips as obstacles for cells only, so it
takes such a wire for a short one.

3. Decision
===========

The first full pass keeps this overflow (``-allow_congestion``) and goes on
to detailed routing with at most 12 passes (``flow/route.mk``), so that
every later stage and check runs once on a real layout. This breaks the
rule of starting detailed routing only without overflow, and the routing
violations it leaves are expected.

4. Global route with overflow
=============================

With ``-allow_congestion`` the router still did not return. After each
round of 10 iterations it dropped the non-default rule of a few congested
clock nets (``GRT-0273``: 29, 25, 21 and 19 nets) and started the round
again, about 6 minutes a round, with several thousand clock nets that have
the rule. The run was stopped in its fifth round, and the tree is now
built with ``-apply_ndr none``.
