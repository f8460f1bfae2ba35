====================================================
Block runs 41 and 42: hold margin at FF at its cause
====================================================

Release 1.2 left the block's hold at FF at +0.96 ps in sign-off (block-40).
Runs block-41 and block-42 read that path through every stage, gave the
ECO a hold margin that covers the gap to sign-off's extraction, and kept the
tile tree's channel wires clear of the signals that the ECO routes again.
Both ran from synthesis with 4 threads (8 in detailed routing) on the tile of
tile-26, which is unchanged. Block-42 is the block of release 1.2.1.

1. The thin path of block-40
============================

Block-40's worst hold at FF, in both modes, is a scan shift inside launch
copy 4: ``u_launch.g_copy[4].launch_valid`` (QN) into the SI pin of
``u_launch.g_copy[4].late_limit[2]``, joined by a wire alone. The launching
register hangs on an ungated leaf (``clkbuf_leaf_37_clk``), the capturing one
on the leaf of a clock gate (``g_late[2].u_gate.u_icg``) behind
``clkbuf_leaf_7_clk`` and ``clkbuf_leaf_42_clk``. The two paths part at
``clkbuf_2_0_0_clk``, and the capture clock comes about 55 ps later at FF,
30 ps once reconvergence is credited. The chains are ordered by leaf once
the tree stands (``flow/block/scan_order.tcl``), so this is one of the 628
shifts between two leaves; of the 218 shifts between leaves that no cell
joins, it was the only one under 5 ps in the ECO.

The path read as follows at FF, each stage on its own parasitics (a probe
on block-40's databases, and sign-off's report):

=========================================  ==============  =============
Stage                                      Parasitics      Hold slack
=========================================  ==============  =============
Clock tree (repaired to 15 ps)             placement       +16.7 ps
Global route                               global routes   +0.5 ps
Detailed route                             extracted       +2.7 ps
ECO (repaired to 2 ps)                     extracted       +2.6 ps
Sign-off                                   sign-off's      +0.96 ps
=========================================  ==============  =============

The tree stage's estimate read the capture leaf's wire short and passed the
path by, the global-route stage repairs nothing (``flow/block/groute.tcl``),
and the ECO found it above its 2 ps margin. Sign-off read it 1.6 ps below the
ECO. The next endpoints in the ECO's report stood at 3.0 to 5.5 ps: strip
register paths in ``u_origin`` and the ``cw_data`` inputs.

2. What each run showed
=======================

block-41 (45ed843)
   The ECO keeps 5 ps of hold in hand (``eco_hold_margin``). Its first hold
   repair found 204 endpoints (186 at 2 ps) and put in 1,322 buffers (1,306);
   the shift above took an HB1xp67 and reads +18.4 ps in the ECO. Setup
   +46.1 ps and hold +5.2 ps at the flow's end, 16 cells and 3.5 um2 more
   than block-40. The ECO alone, run on block-40's routed database, wrote the
   same ``5_3_eco.def`` as the full run. Flat timing failed: the strip's
   launch registers led ``u_tile_r0c0``'s mean by 28.4 ps at FF, against the
   25 ps bound. That tile's pin came 7.1 ps later at FF (207.5 ps) and 8.2 ps
   later at SS than in block-40, the other 15 within 0.7 ps. The wires of its
   half net (``clk_half_nc0_net``, 182 um up M7 in the west band and 52 um
   along M6 in the north band) were the same, but the net took 34.6 fF for
   31.4 fF: the ECO's router, which rewired 7,184 nets, had put the scan
   enable feed of that tile (``feed_r0c0_scan_en15083``) on the M6 track
   beside the clock wire for 50 um, where block-40 had it five tracks away.

block-42 with the old strip rule (not kept)
   The tile tree's nets take a non-default rule of twice the spacing on M6
   and M7 (``clock_tile_spacing``). The pins came 4 to 5 ps earlier at SS,
   and the strip's registers now led the tiles' mean by 9.9 ps at FF and
   trailed by 14.9 ps at SS, so the ECO's rule (a buffer ahead of the strip's
   tree while it leads by 8 ps or more) put one in. The strip then trailed by
   34.9 ps at SS: flat timing passed, but the flat skew at SS rose to
   82.2 ps, the ``res_*`` output hold in flat timing fell to 4.1 ps and the
   ``pt_out`` setup at SS to 30.5 ps, and the ECO put in 2,318 hold buffers
   (46,719 hold cells flat, 3,091.8 um2).

block-42 (f95a784)
   The same rule of spacing, and a buffer goes ahead of the strip's tree
   only where it narrows the two means' widest gap over both corners (the
   ECO logs the gap before and after: 14.9 ps and 34.9 ps, so none went in).
   Setup +49.6 ps and hold +4.7 ps at the flow's end; flat timing passes with
   the strip's launch registers at most 17.7 ps ahead of a tile's mean at
   FF, flat hold at FF +4.6 ps (the same shift, now with its hold cell), and
   the census meets its goals. The run in a worktree of its own and the one
   in the main build wrote the same ``6_final.def``. The nets on tile pins
   (longest 11.0 um) and tile cover pass.

3. Results
==========

The figures come from each run's final report, ``make flat-timing`` and the
census on its layout.

=================================  ============  ============  ==================  ============
Figure                             block-40      block-41      block-42, old rule  block-42
=================================  ============  ============  ==================  ============
Setup, flow's end                  +45.7 ps      +46.1 ps      +43.6 ps            +49.6 ps
Hold, flow's end                   +2.6 ps       +5.2 ps       +4.7 ps             +4.7 ps
Hold registers, flat FF            +2.4 ps       +4.3 ps       +4.6 ps             +4.6 ps
Strip launch lead, flat FF         21.3 ps       28.4 ps       3.7 ps              17.7 ps
Flat skew, SS / FF                 60.7 / 38.0   60.6 / 37.4   82.2 / 37.5         57.8 / 33.7
Neighbor pins, SS / FF             16.8 / 7.8    16.8 / 14.1   16.7 / 10.3         16.7 / 10.3
``pt_out`` setup, flat SS          +156.4 ps     +157.3 ps     +30.5 ps            +152.9 ps
``res_*`` output hold, flat SS     +15.4 ps      +14.9 ps      +4.1 ps             +16.2 ps
Placed cells flat                  522,965       522,981       523,969             522,937
Hold cells flat                    45,723        45,740        46,719              45,686
Hold-cell area flat                3,008.5 um2   3,012.0 um2   3,091.8 um2         3,005.4 um2
Flat timing                        pass          fail          pass                pass
=================================  ============  ============  ==================  ============

Block-40's figures are release 1.2's. The bound on the strip's lead is
25 ps, on neighbor pins 20 ps, and on the flat skew 100 ps (specification,
section 7). The sign-off figures of block-42 are in the record of release
1.2.1.

4. Left as it is
================

- The shift of section 1 still crosses from an ungated leaf into a gated
  one; the ordering of the chains by leaf was not changed, and the ECO's hold
  cell now carries it.
- The tree stage's estimate and the routed wires still disagree by about
  14 ps on that path; the global-route stage repairs no hold, as before.
- The strip's own clock nets take no spacing rule; the ECO's router may
  still move signals beside them. The strip's mean moved by 6 ps between
  block-41 and block-42, with the same tree.
