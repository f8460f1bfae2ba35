=========================================================
Block runs 31 to 40: the strip's delay line and the trees
=========================================================

Runs block-31 to block-40 laid the block out again on the floorplan, pins and
grid of release 1.1, with the strip's new delay line for the broadcast's late
fields and the tiles of runs tile-21 to tile-26. Each ran from synthesis with
4 threads (8 in detailed routing) and took about 6.5 minutes. Block-40 is the
block of release 1.2.

1. What each run showed
=======================

block-31 (993c59b, release 1.1's tile views)
   The strip with the delay line: 9,048 registers (6,664 before), 1,416 late
   launch copies kept by synthesis in the eight driver regions, 8,636 hold
   cells. Setup -4.0 ps on ``cred_s0`` to ``u_credits.grp_ready``.

block-32 (cd13771, tile-22's views)
   Setup +35.0 ps and hold +1.6 ps in the flow.

block-33 (bfd17ac, tile-23's views)
   The tile's registers now sit 45 ps nearer its pin. Flat timing failed three
   bounds: skew 108.6 ps at SS, where the strip's registers came about 40 ps
   after the tiles', neighbor pins 22.3 ps apart at FF, and ``cred_*`` setup
   -3.9 ps. The ECO had aligned the strip with the tiles at FF, but the
   tiles' new gates (ICGx2 LVT) and the strip's (ICGx1 RVT) do not scale alike
   from SS to FF, so no number of step buffers could align both corners.

block-34 (f64d93b)
   The strip's 74 clock gates take the tiles' gate cell. Flat skew at SS fell
   to 52.1 ps and flat timing passed, with the strip's launch registers at
   most 19.9 ps ahead of a tile's mean at FF. Setup +0.6 ps in the flow, on
   the core reset from the synchronizer to ``u_tile_r3c3``: the tile's reset
   register now saw its clock 45 ps earlier, and the tile had placed it up to
   170 ps from the pin.

block-35 (not kept)
   The tile of tile-24 (strip inputs 10 ps after its mean) and an ECO that
   holds the strip's mean after the latest tile's. The ECO took 4,331 hold
   buffers on 811 result-port endpoints, one HB1 left driving 84 fF of wire,
   and setup fell to -544.7 ps.

block-36 (tile-25's views, not committed)
   The reset path met (+31.6 ps), but flat timing failed two neighbor-pin
   bounds (23.3 ps horizontal at SS, 21.6 ps vertical at FF). The ECO had
   stepped every pin that was 8 ps early at SS by a buffer of about 24 ps, and
   five pins ended 9 to 16 ps after the latest. Stepping only pins that a
   step kept under the latest at both corners left the SS spread at 30 ps
   (a step is 30.5 ps at SS and 16.4 ps at FF, and the pins that were early at
   SS were not early at FF).

block-37 (8f3cca6, tile-26's views)
   The ECO steps a pin only where the step narrows the widest neighbor pair
   over both corners. The pins were 17.6 ps apart at most on the ECO's own
   extraction and no step narrowed that, so none was added. Flat timing
   passed: neighbor pins at most 16.7 ps apart at SS and 10.0 ps at FF, strip
   launch registers at most 9.1 ps ahead of a tile's mean at FF, skew 65.8 ps
   at SS and 39.4 ps at FF. Setup +30.1 ps and hold +1.5 ps in the flow. The
   census gave 50,597 hold cells flat and 3,390.1 um2, over the goals of
   48,000 and 3,172.7 um2: 3,129 on the strip's register paths (its new delay
   line, whose 24 stages hang on separate gates), 3,129 on the result paths to
   the ports and 1,991 on the strip's scan paths.

block-38 (not kept)
   The strip's 74 gates copied by region as the tile's are (342 copies). The
   strip's own tree fell from 376 to 325 ps at SS, its register paths from
   3,129 hold cells to 1,983, but its scan paths rose from 1,991 to 3,061,
   since the chains, stitched by place before the tree, now crossed more
   leaves. 50,003 hold cells flat, and setup +8.8 ps in the flow.

block-39 (4a9223f)
   The gate copies, and the strip's four ``clk`` chains ordered by clock leaf
   once the tree stands, as the tile's are (``flow/block/scan_order.tcl``;
   each chain keeps its flops, its head and its last flop, which must not be
   a synchronizer's first stage). Shifts between two leaves fell from 4,158
   to 628. Setup +47.0 ps and hold +2.7 ps in the flow, flat timing and the
   block's scan shift (``make scan-shift-block SCAN_BLOCK_LAYOUT=final``)
   passed, and the census met every goal: 522,965 cells, 45,723 hold cells
   and 3,008.5 um2 flat. The run in a worktree of its own and the one in the
   main build wrote the same ``6_final.def``. ``make signoff`` on a clean
   checkout of this commit gave SIGNOFF PASS on both levels, but its own
   check of the nets on tile pins failed: ``u_tile_r2c3/bcast_a_in[493]`` was
   routed at 24.3 um against the 20 um bound. The net's inverter stood in the
   driver region under the tile, 24.3 um along it from the pin, pulled by its
   register (``u_launch.g_copy[7].late_mode``), which the floorplan leaves
   in the strip. The late_mode inverters of five other tiles stood 15.7 to
   18.0 um away.

block-40 (93f2edf)
   The ECO moves a broadcast driver that stands more than 12 um from its
   tile pin under the pin before the touched nets are routed again: seven
   drivers moved, the longest net on a tile pin is 11.0 um, and setup +45.7
   ps and hold +2.6 ps in the flow. Two floorplans that held the launch
   registers in the driver regions as well were tried first and not kept: with
   all 494 registers of each tile the regions overfilled and 48 nets ran over
   20 um (up to 54.0 um), and with only the 177 late fields' registers 56.6
   um. Flat timing, the block's scan shift, tile cover and the census goals
   pass on block-40, whose cells and hold cells are block-39's.

2. Results
==========

The figures come from each run's final report, ``make flat-timing`` and the
census script on its layout.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         block-30    block-33    block-34    block-37    block-38    block-39
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Strip registers                6,664       9,048       9,048       9,048       9,048       9,048
Strip clock gates              74          74          74          74          416         416
Strip cells                    41,589      49,666      n/a         48,891      48,618      45,397
Setup, flow's end              +39.5 ps    -7.6 ps     +0.6 ps     +30.1 ps    +8.8 ps     +47.0 ps
Hold, flow's end               +2.2 ps     +2.7 ps     +2.5 ps     +1.5 ps     +6.2 ps     +2.7 ps
Flat skew, SS / FF             80.9/34.3   108.6/49.3  52.1/29.4   65.8/39.4   n/a         61.1/37.3
Neighbor pins, SS / FF         19.7/17.3   18.6/22.3   11.9/13.0   16.7/10.0   n/a         16.8/7.7
Hold cells flat                96,800      51,190      48,988      50,597      50,003      45,723
Hold-cell area flat, um2       n/a         n/a         n/a         3,390.1     3,280.8     3,008.5
=============================  ==========  ==========  ==========  ==========  ==========  ==========

Block-30's figures are release 1.1's (its flat timing and census). The hold
cells of block-34 and block-37 differ mostly on the result ports (1,153 and
3,129 in the strip): in block-37 the strip's registers sit 5 ps later against
the tiles, and the flow reads those outputs' hold stricter than sign-off by
the reference's clock path (specification section 7.1). Block-39 keeps 1,914
there.

3. The block's tile tree
========================

The tree to the 16 clock pins was worked through in a worktree of its own on
block-32. The path to an outer tile passes five LVT buffers over about 650 um
and ends in 235 um of channel wire, and about 105 ps of its 325 ps at SS is
wire, which takes as long at FF. The channels hold no cells and no route may
cross a tile, so that wire stays. For the strip to need no padding, the pins
would have to come by 209 ps at SS and 132 ps at FF, which the wire alone
rules out at FF. The trials gave:

- A tile tree in SLVT brought the pins 47 ps earlier at SS but only 15 ps at
  FF. With the strip aligned at FF it came about 30 ps after the tiles at SS,
  the core reset into ``u_tile_r3c1`` missed setup by 49.8 ps, and flat timing
  found five misses.
- Balancing pins to 14 ps in place of 8 left neighbor pins 27 ps apart.
- A double-spacing rule on the tile tree gained 5 ps or less once routed.
- One driver in place of the pair level put 600 um of wire behind it and
  made the pins later, by 8 ps at SS and 15 ps at FF.
- SLVT step buffers for the strip's alignment (six of them add 120 ps at SS
  and 77 ps at FF, which matches the gap) aligned the strip at both corners
  there, with 194 ECO hold buffers, and passed flat timing with one neighbor
  pair at exactly 20.0 ps. It was not taken over once the strip's clock gates
  took the tiles' cell (block-34), which aligns the two trees at both
  corners by itself.

The tile tree of release 1.2 therefore keeps its levels and buffers, and the
block's insertion fell with the tile's own: the registers of tiles and strip
meet at 444.3 ps flat at SS (census 02: 527.6 ps).

row: stage=final (release 1.2 block), wns_ps=+45.7, tns_ps=0, hold_ps=+2.6, overflow=n/a, drc=0, area_um2=6343.5
