==================================================
Block runs 43 to 50: the block on the 1.3 outline
==================================================

Runs block-43 to block-50 laid the block out around the tile of release 1.3
(core 91.044 x 75.6 um, die 93.204 x 77.76 um; ``tile-27-29-outline.rst``)
on the outline that the specification's size section derives from it: die
400.788 x 401.22 um, tile columns at x = 3.456 + 100.224 k um with channels
of 7.02 um, the strip band and its seven SRAMs across the middle. Each ran
from synthesis with 4 threads (8 in detailed routing). The RTL is frozen at
993c59b, as in release 1.2.1. Block-50 is the layout that the release run of
13fcdf8 signed off but for the static drop, and block-51
(``block-51-strip-grid.rst``) is block-50 with the strip's M5 straps at
2.7 um, the block of release 1.3.

The build folders of these runs were lost when the machine was replaced. The
figures below are those that were read from each run's final report and
flat timing while they stood; no other figure of them survives, and none is
given here from memory of a path. Runs 43 to 49 ran on working trees whose
changes landed in the commits named, so their commit field in ``runs.csv``
is n/a.

1. What each run showed
=======================

block-43
   The first block on the new outline. Setup +41.2 ps and hold +1.7 ps after
   the ECO, and 7 routing violations, all spacing on M7: north and south
   signal pins had been placed beside the M7 supply stubs of the edge bands.
   The pin placement now leaves out the tracks beside those stubs (640bc65).

block-44
   The tiles' reset feeds had been buffered by the repair as one net each:
   the north-east tile's ``rst_n`` (``u_tile_r0c3``) stood behind a chain of
   20 buffers with one load each and missed setup by 34.1 ps. The tiles'
   reset now hangs on a tree of its own, a root, a buffer for each pair of
   rows and one for each column half (640bc65).

block-45 to block-47
   With the reset tree, the strip chains ordered gated leaves first (at most
   one shift per chain from an ungated into a gated leaf, 4 such shifts in
   all where there had been 35) and the strip's clock nets on the tile
   tree's spacing rule (640bc65). Block-45 had setup +46.8 ps and hold
   +5.9 ps, but the widest pair of neighbor tile clock pins was 23.1 ps at
   SS, against the specification's 20 ps bound. The ECO's clock steps then
   judged one buffer ahead of one tile by the widest pair alone, and took no
   step: six column halves had their inner tile 20 to 23 ps after the outer
   one at SS, and a step closes one pair while the next stays as wide (the
   comment of ``flow/block/eco.tcl``). A step of a single outer tile, tried
   next, widened the pair with its row neighbor. Block-46 and block-47 read
   22.1 and 19.7 ps with such changes to the steps, which did not land;
   block-50's rule replaced them.

block-48
   The credit inputs' channel wires had been repaired with 14 buffers in a
   row, and ``cred_n1`` to ``grp_ready`` missed setup by 6.1 ps in the ECO.
   Each credit port's channel wire now ends in a buffer of its own, placed and
   held at the centre channel's mouth (088f467).

block-49
   Setup +61.1 ps and hold +3.1 ps at the flow's end; the widest neighbor
   pair was 22.7 ps at SS.

block-50 (088f467)
   The ECO judges a clock step by the sum of the squares of the neighbor
   gaps above 10 ps over both corners, and may step a tile row, a column
   half or a column pair as well as one tile. The widest neighbor pair fell from 23.0 to 16.2 ps in the ECO. Setup
   +61.0 ps and hold +3.1 ps at the flow's end, no routing violations, 43,572
   strip cells. Flat timing, net length, tile cover, scan shift and the
   census passed on it in the release run of 13fcdf8; sign-off failed only
   the static drop (``block-51-strip-grid.rst``).

2. Results
==========

"n/r" marks a figure that was not read while the run stood.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         block-43    block-45    block-46    block-47    block-49    block-50
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, flow's end              +41.2 ps    +46.8 ps    n/r         n/r         +61.1 ps    +61.0 ps
Hold, flow's end               +1.7 ps     +5.9 ps     n/r         n/r         +3.1 ps     +3.1 ps
Widest neighbor pair, SS       n/r         23.1 ps     22.1 ps     19.7 ps     22.7 ps     16.2 ps
Routing violations             7           n/r         n/r         n/r         n/r         0
=============================  ==========  ==========  ==========  ==========  ==========  ==========

Block-44 and block-48 stopped at the misses named above. The figures of
block-50 in sign-off and flat timing, and those of block-51, are in the
record of release 1.3.
