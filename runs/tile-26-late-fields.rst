==========================================================
Tile runs 20 to 26: late fields, gate copies, reset budget
==========================================================

Runs tile-20 to tile-26 laid the tile out on the RTL of release 1.2, in which
the broadcast's late fields (u and v terms, derivative mode, anisotropy limit,
LOD bias and clamps) are delayed once in the strip and no longer carried along
each tile's own pipeline (specification section 4). Each run rebuilt the tile
from synthesis with 4 threads (8 in detailed routing), in about two minutes.
Tile-26 is the tile of release 1.2.

1. What each run showed
=======================

tile-20 (993c59b)
   The RTL change alone: 4,626 registers where tile-19 had 6,986, and 25,017
   cells from synthesis. The floorplan still sized the core from the cells at
   58%, which gave a core of 6,850 um2. Not kept, since the block's floorplan
   stands on the outline of release 1.1.

tile-21 (539a72f)
   The outline of release 1.1 kept (core 100.98 x 84.24 um), 46.6% full at
   the floorplan. Setup at the flow's end -2.0 ps, on the feed-through from
   ``res_b_in`` to ``res_a_fwd``, where an HB1 cell carries 143 ps of slew and
   the reference registers of the input and output delays sit 38.7 ps apart.
   3,802 hold cells.

tile-22 (cd13771)
   ``bcast_b_in`` takes the strip inputs' hold budget (0 ps) in place of the
   neighbor inputs' 34 ps, since its data comes from the strip's launch
   registers and flat timing bounds their lead against every tile's mean
   (specification section 7.2). 3,252 hold cells.

tile-23 (bfd17ac)
   The stage clock gates are copied per group of at most 24 nearby registers
   before the tree is built (``flow/tile/clock_gates.tcl``, 177 copies, ICGx2
   LVT), with a slew aim of 45 ps. Each of the 27 gates had clocked registers
   spread over the whole core, so two registers of neighboring stages shared
   only the root, and about 180 ps of their clock paths lay open to the
   derates. The tree's insertion at SS fell from 218.7-228.6 to
   171.5-184.7 ps. Sign-off's rtl, equiv, structure, clocks, slack,
   electrical, sdc, constrained, exceptions and corners checks passed on it
   (setup +14.5 ps, hold +10.7 ps). 2,540 hold cells.

tile-24 (not kept)
   Strip inputs taken 10 ps after the tile's mean, with flat timing's bound on
   the strip's lead cut from 25 to 15 ps. The tile fell to 2,236 hold cells,
   but the block could not hold the strip's launch registers within 15 ps of
   every tile at FF (19.9 ps in block-34), and holding the strip's mean after
   the latest tile's (block-35) cost 4,331 hold buffers on the result ports.

tile-25 (not committed)
   The tile takes ``rst_n`` 850 ps into the cycle, so that its reset register
   stands near the pin and the block keeps the path from the synchronizer at
   the strip's centre to the corner tiles. The block's setup rose from +0.6
   to +31.6 ps, but the tile's reset register, clocked 32 ps ahead of the
   tile's mean, kept 0.9 ps of hold, short of the flow's 10 ps margin.

tile-26 (142544c)
   ``rst_n`` at 800 ps. Hold +9.7 ps and setup +5.3 ps at the flow's end.

2. Results
==========

The figures come from each run's final report and the tree stage's log;
tile-19 is the tile of release 1.1. Hold cells are those of the final
netlist on HB masters.

=======================  ===========  ===========  ===========  ===========  ===========
Figure                   tile-19      tile-21      tile-22      tile-23      tile-26
=======================  ===========  ===========  ===========  ===========  ===========
Registers                6,986        4,626        4,626        4,626        4,626
Clock gates              27           27           27           204          204
Cells                    37,921       30,981       30,548       30,002       29,835
Cell area, um2           5,635.5      4,484.5      4,440.5      4,472.7      4,449.9
Insertion at SS, tree    225.9-236.1  218.7-228.6  218.7-228.6  171.5-184.7  168.3-187.7
Derated spread, tree     49.1 ps      46.7 ps      46.7 ps      44.3 ps      49.2 ps
HB cells, final          5,626        3,802        3,252        2,540        2,554
Setup, flow's end        +5.1 ps      -2.0 ps      -2.3 ps      +11.0 ps     +5.3 ps
Hold, flow's end         +9.5 ps      +6.5 ps      +9.8 ps      +9.9 ps      +9.7 ps
=======================  ===========  ===========  ===========  ===========  ===========

Census 03 (``runs/census-03.rst``) measures tile-26 in the block: the tile's
registers sit 144.6 ps behind its pin at SS on average (census 02: 191.4 ps)
and 84.8 ps at FF (109.1 ps), and its 2,616 hold cells, HB cells under other
names included, split into 1,111 behind the broadcast inputs, 691 behind the
neighbor inputs and the pass-through, 64 on ``pt_out``, 436 on the tile's
own register paths and 283 on scan paths.

3. Trials of the tree
=====================

The tree was derived in a worktree of its own on tile-19 and on the tile of
tile-21, judged at the tree stage and at global route. The trials that were
not kept:

- A gate that drives its registers itself (ICGx8DC) saved 50 ps of
  insertion but left 19 ps of skew that the tree builder could not even out,
  and the outputs missed setup by 27 ps.
- Groups cut at 30 or 40 um made more copies and a deeper trunk. Groups of
  48 registers broke the 60 ps clock-slew bar at TT.
- A slew aim of 55 ps served tile-19, but on the tile without the late
  fields it clocked the result registers late and the outputs missed setup by
  10.4 ps at global route. 45 ps met it.
- Moving each gate to the centroid of its registers was not run: the gates
  already stood 1 to 18 um from it, and their registers spanned most of the
  core.

Routing adds 15 to 20 ps of skew to the tree builder's own estimate in every
trial, and the wire-layer estimate of the tree was not reworked.

row: stage=final (release 1.2 tile), wns_ps=+5.3, tns_ps=0, hold_ps=+9.7, overflow=n/a, drc=0, area_um2=4449.9
