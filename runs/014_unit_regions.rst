=================================
014 Unit regions and wider spine
=================================

1. Cause of run 013's overflow
==============================

The global-route guides of run 013 were read against the SRAM outlines
(each shrunk by 15 um). 439 nets had guides inside an SRAM body, 1,383
guide boxes in all. Most of that route's overflow, 10,248 of 16,570, lay
vertically on cells without capacity, that is over the SRAMs. The pins of
those nets lay in regions that only a strip crossing joins, for example channel C and channel D (36 nets),
channel C and the link row (35), the north band and channel C (33).

The registers of each unit were then counted by the region of the plan in
which run 013 had placed them. The global placer had spread the units
over the whole core, as given in the following table (registers only).

==============  ======  ===========  ==========  =========  ========
Unit            Spine   North band   South band  East band  Link row
==============  ======  ===========  ==========  =========  ========
port slices     2,694   1,016        2,217       526        14
``u_tx_rd``     10      0            0           1,532      157
``u_rx_asm``    747     708          0           16         553
==============  ======  ===========  ==========  =========  ========

Port-slice logic sat in the spine, transmit readers in the east band and
receive assemblers in the north band, and every net between two such
cells crossed a strip.

2. Placement by region
======================

The global placer's own regions could not hold the units. With one
inclusive region for each band, channel and the spine, every region
counted the fixed area of the whole core against its own (fixed area
1.97 mm2 in a region of 0.39 mm2), its target density came out below
zero (``GPL-0302``), and a region of two boxes took their bounding box as
its area.

Global placement is therefore a stage of the project's own,
``flow/global_place_units.tcl`` with ``flow/unit_regions.tcl``:

* Each cell gets the region of its unit (registers by name, other cells
  by the majority of their neighbours). 26,083 cells were named and
  42,795 took a region from their neighbours; 68 were left to the core
  region.
* A wirelength-only initial placement of the whole design is moved into
  the regions, and each region is then placed in turn with the rows and
  the core area cut down to it and every other cell locked: the east and
  west bands, the core region (spine and link row), the north and south
  bands, the five channels, then the core region and the four bands
  again. The fifteen passes took about 2 minutes.
* The free slot beside the link SRAM, blocked but for a control row since
  run 012, is open again and belongs to the core region.

Four limits of the placer were met on the way and are handled in the
script: it stops on any macro taller or wider than its core (``GPL-0119``,
so a narrow region's extent is widened to the largest SRAM), it ignores
cells outside its core quietly (``GPL-0136``), locked cells in a widened
extent counted twice (so they wait outside it during the pass), and a
diverged pass (``GPL-0305``) crashed the next one until the placer was
reset. The passes are not timing driven: with ``-timing_driven``, even
with virtual buffers only, the placer stopped in its own buffering
(``RSZ-2008``, wire step options empty).

3. Global route at placement
============================

The global router was run on the placed databases, without the clock
tree, for 15 congestion iterations, to judge the placements before the
tree stage. The results are given in the following table.

==================================  ========  ========  =========
Placement                           Spine um  Overflow  Spine
                                              at 15     vertical
==================================  ========  ========  =========
Units in regions                    430       5,562     298
Same, spine Metal2 0.15, Metal4     430       12,637    1,930
0.02 by region adjustment
Units in regions                    630       590       6
==================================  ========  ========  =========

Of the 5,562, about 2,100 lay in the pad ring on 41 nets that the router
led round the core, and about 2,100 over the SRAM ends beside the spine.
The guides crossing the spine at y = 1,600 um (beside banks 1 and 5)
belonged to 1,278 nets, against about 1,380 derated vertical tracks
there; 838 of them joined cells of the core region above and below that
line.

A region adjustment that lowers the spine's reserve made the route worse,
and an adjustment of exactly zero gave Metal4 nine times its real
capacity in the router's resource table, so no region adjustment is used.
The spine is widened instead, from 430 to 630 um, with the core
2,700 x 1,790 um and the die 3,400 x 2,490 um. Of the 590 left after 15
iterations, 484 lay at the mouth of channel T, through which the ways'
read data went to the classifier's compare stage in the spine. With the
compare stage and the staging of table writes placed in channel T as
well, as the plan has it, the channel filled to 68% and the route ended
with 2,597, nearly all of it over the two ways. The compare stage
therefore stays in the spine, and Metal3 keeps a reserve of 0.20 in place
of 0.30, for the channels' mouths.

4. Repair
=========

The platform sets ``MATCH_CELL_FOOTPRINT = 1``, which holds every resize
to the cell's own footprint. The tree stage's repair of the first
placement of this run made 1,750 moves in 18 minutes, with the worst
paths left on ``sg13g2_buf_1`` and ``sg13g2_inv_1`` driving 0.2 pF, and
was stopped. The Makefile now passes ``MATCH_CELL_FOOTPRINT=0``.
