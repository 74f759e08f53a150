=========================================
011 Blocked strips between SRAM pairs
=========================================

1. Run
======

Run 010 was repeated with the 10 um strips between back-to-back halos
blocked for placement, and with the free-clock roots of run 010's trial.
The clock tree stage added 115 balancing delay cells and 782 hold
buffers.

2. Global route
===============

The overflow fell from 113,290 to about 50,000 vertical units at the same
iteration but still did not converge. It grew again in later iterations,
as given in the following table (``scripts/congestion_map.py``).

=========  ==========  ==========  ==========
Iteration  Vertical    Horizontal  Total
=========  ==========  ==========  ==========
10         50,249      27,486      77,945
25         62,559      30,459      93,333
=========  ==========  ==========  ==========

The overflow per 150 um bin after 25 iterations is given below (north up,
columns from x = 450 um, rows labelled by their lower edge in um). The
worst bin, 19,906 at x = 1,950 um and y = 1,500 um, lies over bank 5.

::

     1950       0     50    119    110    694     60     17      0      0     13     74    114    107      7
     1800       0    245    500    681   3052   2310   1820      0      0    117    401    554    578     39
     1650       9    272    301   1258   3689   2476    992      0      0    374   6931   1436    332     97
     1500       0    463    644    684   5430   2974    696      1      2    194  19906   3675    936    244
     1350       0    554    764    792    709    646    147      0      0      1      0      0      0      0
     1200       3    657    429    887   1177   1176    278     82     36   1286     18      0      0      0
     1050       0    345    509    774    675    558    286     31     27   1346      0      0      0      0
      900       0    109    243    481    461    371     56      0      0     57    336   1591    323    199
      750       0     48    177    264    468    378     95      0      0     88    607   3176    605    342
      600       0      0     80     65    285    364     95      0      0     10    108    279    399    131
      450       0      0     79     61     70     29      0      0      0     18     97    264    399    154

The instances of the placement were counted by place. About 12,000 of them
sat in the free slot of the east column around the link SRAM: receive
assemblers, transmit readers, port slices and ``u_qm``. Their nets to the
bank logic in channels C and D (for example a buffered net from y = 771
to y = 1,719 um at x = 2,076 um) had to cross bank 5 or bank 6.

3. Fix
======

The free slot keeps only a control row of the link SRAM's height plus
55 um above and below, and the rest of the slot is a placement blockage.
The run was stopped after 25 iterations.
