===========
Release 1.3
===========

Release 1.3 of Sculptor-TFE gives the tile the outline that the specified
58% starting utilization asks for, floorplans the block around the smaller
tile, designs spare cells into both levels and makes the CI floorplan check
whole. The RTL (frozen at 993c59b), the ports and the locked bench are release
1.2.1's. The layouts are the tile of run tile-29 (``tile-27-29-outline.rst``)
and the block of block-52 (``block-43-50-outline.rst``,
``block-51-strip-grid.rst``, ``block-52-strip-lead.rst``, census 05).

1. What was run
===============

The runs and their times (UTC) are given in the following table. Each ran in
a clean checkout with an empty build folder.

===================================================  =====================  =====================
Run                                                  Start                  End
===================================================  =====================  =====================
``make signoff``, commit 13fcdf8                     2026-12-22T09:13:12Z   2026-12-22T10:05:13Z
``make signoff``, commit 8b8c4bc                     2026-12-22T17:28:55Z   2026-12-22T18:27:32Z
``make release-tile``, commit 8b8c4bc                2026-12-22T18:27:32Z   2026-12-22T18:40:59Z
``make signoff``, commit 13e0d0b                     2026-12-22T19:06:24Z   2026-12-22T20:03:20Z
``make release-block``, commit 13e0d0b               2026-12-22T20:03:20Z   2026-12-22T20:35:18Z
``make handoff``, commit 13e0d0b                     2026-12-22T20:35:18Z   2026-12-22T20:38:32Z
``make handoff-bad``, commit 13e0d0b                 2026-12-22T20:38:32Z   2026-12-22T20:38:38Z
``make checks-bad``, commit 13e0d0b                  2026-12-22T20:38:38Z   2026-12-22T20:48:56Z
``make handoff``, commit 6c3b084                     2026-12-22T20:51:28Z   2026-12-22T20:51:30Z
===================================================  =====================  =====================

The run of 13fcdf8 failed the block's static drop (VDD 1.513% against 1.5%)
and led to block-51 (``block-51-strip-grid.rst``). The run of 8b8c4bc gave
SIGNOFF PASS at both levels and the tile's release run passed, but flat
timing failed the strip's launch lead (26.1 ps at SS and 27.2 ps at FF
against 25 ps), and the block's release run was stopped at its start; this
led to block-52 (``block-52-strip-lead.rst``). The run of 13e0d0b built both
levels from the RTL, ran the sign-off command on each with ``--record``, and
then ran every own check; all passed. The block's release run followed in
the same checkout.

The tile is the same in all three runs: its ``6_final.def`` has the same
sha256 (88c8d1b5...) in each, and between 8b8c4bc and 13e0d0b only the
block's ECO script, the records and the specification's text changed, so the
tile's release run of 8b8c4bc stands for it and was not repeated. The block
of 13e0d0b is block-52 of the main build, byte for byte (``6_final.def``
sha256 2d0ba6f1...).

2. Sign-off
===========

The tile's run in ``make signoff`` of 13e0d0b ended as follows.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 840 s
   PASS  power        3 of 3 items passed, 875 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=25026 die_area_um2=7247.5 core_area_um2=6882.9 cell_area_um2=4473.1 wire_length_um=2.1276e+05 power_mw=16.955 period_ns=1 setup_slack_ns=0.008143 hold_slack_ns=0.010982 timed_endpoints=21320 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's release run of 8b8c4bc ended as follows.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's setup at SS, +8.1 ps, is thinner than release 1.2.1's +11.0 ps;
its worst path is the output ``hmate_e_out[56]``, and ``tile-27-29-outline.rst``
gives the cause. The tile's static drop is 0.455% (VSS) and 0.416% (VDD);
DRC ran on 36 of its 80 windows, and 17,285 markers in 11 rules that stock
blocks break too were not judged. Equivalence rested 974 of 15,076 compare
points on random cycles.

The block's run in ``make signoff`` ended as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1895 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=23682 die_area_um2=1.608e+05 core_area_um2=1.608e+05 cell_area_um2=6304.4 wire_length_um=7.2262e+05 power_mw=360.08 period_ns=1 setup_slack_ns=0.069183 hold_slack_ns=0.002931 timed_endpoints=66932 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The block's release run ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1906 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=23682 die_area_um2=1.608e+05 core_area_um2=1.608e+05 cell_area_um2=6304.4 wire_length_um=7.2262e+05 power_mw=360.08 period_ns=1 setup_slack_ns=0.069183 hold_slack_ns=0.002931 timed_endpoints=66932 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals item holds both die-area goals, the locked one (at most
195,000 um2) and release 1.3's (at most 166,000 um2), and the power goal
(at most 380 mW).

The block's worst hold, +2.93 ps at FF in both modes (+3.2 ps in release
1.2.1), is ``u_coef_store.beat_data[24]`` into the write data of SRAM 6
through an inverter and a slew buffer, against the 50 ps hold time of the
SRAM's typical-only view. The flow's final report reads the same path at
+4.8 ps, 1.9 ps above sign-off; release 1.2.1 found that gap at 1.5 ps on
another path (``block-52-strip-lead.rst``). Hold at SS is +18.5 ps and at TT +10.3 ps; output
hold is +51.8 ps at FF. The shift of release 1.2.1's thinnest path, from an
ungated leaf into a clock gate's leaf, no longer stands first: the strip's
chains now visit the gated leaves first, and at most one shift per chain
runs from an ungated leaf into a gated one.

The block grid's static drop is 1.22% on VDD (8.56 mV, at ``u_tile_r1c3``)
and 1.20% on VSS. DRC ran on 337 of the block's 1,681 windows; 271,952
markers in 18 rules lie in the rules that stock blocks break too, which the
deck does not judge. Equivalence rested 525 of 53,623 compare points on
random cycles.

3. Own checks
=============

These are the lines of ``make signoff`` of 13e0d0b for the project's own
checks.

.. code-block:: text

   signoff: flat-timing
   CHECK PASS: flat timing
   signoff: net-length-block
   net length: 27984 nets on tile pins, 25428 routed, 2556 estimated, longest 11.7 um
   CHECK PASS: every net on a tile pin within 20.0 um
   signoff: tile-cover-block
   CHECK PASS: tile cover, 1767978 shapes of 62295 nets clear of 16 tiles
   signoff: scan-shift-block SCAN_BLOCK_LAYOUT=final
   scan: unload: 83141 of 83141 captured bits at scan_out as captured
   CHECK PASS: scan shift block
   signoff: scan-shift-tile
   CHECK PASS: scan shift placed tile
   signoff: fourstate
   CHECK PASS: fourstate block with the shortest resets
   CHECK PASS: fourstate block with the core reset past the ring reset
   CHECK PASS: fourstate placed tile
   signoff: vt-share
   vt_share: PASS, every share is at most 35.0%
   signoff: census-goals
   census goal: flat_cells 525840, at most 580000, met
   census goal: flat_hold_cells 43544, at most 48000, met
   census goal: flat_hold_um2 2800, at most 3172.7, met
   signoff: every part passed

The SLVT shares are 15.0% in the tile, 7.8% in the strip and 14.4% flat.
Flat timing gave, among others, the following lines.

.. code-block:: text

   flat: SS pin-pair vertical 19.4 ps over 8 pairs, worst u_tile_r1c2 291.4 ps, u_tile_r0c2 272.0 ps
   flat: SS pin-pair centre 18.9 ps over 4 pairs, worst u_tile_r0c1 290.9 ps, u_tile_r0c2 272.0 ps
   flat: SS strip-pair launch 1.9 ps over 16 tiles, worst u_tile_r1c0 453.8 ps, its strip registers 451.8 to 475.4 ps
   flat: SS setup ports-out:pt_* 142.3 ps 0 endpoints, of 256 timed, worst from u_tile_r0c3/pt_out[55]$_DFF_P_/QN to pt_out[55]
   flat: SS skew clk 80.8 ps over 83420 pins, earliest u_tile_r0c2/valid[23]$_SDFF_PP0_/CLK 411.6 ps, latest u_origin.s3_c[1][28]$_DFF_P_/CLK 492.3 ps
   flat: FF pin-pair vertical 18.2 ps over 8 pairs, worst u_tile_r2c0 169.8 ps, u_tile_r3c0 188.0 ps
   flat: FF strip-pair launch 13.2 ps over 16 tiles, worst u_tile_r3c3 285.5 ps, its strip registers 272.3 to 281.2 ps
   flat: FF hold registers 5.6 ps 0 endpoints, worst from u_group_input.s0_y[10]$_DFF_P_/QN to u_coef_store.bypass_data[126]$_DFF_P_/SI
   flat: FF skew clk 49.1 ps over 83420 pins, earliest u_tile_r2c0/valid[23]$_SDFF_PP0_/CLK 248.9 ps, latest u_origin.s3_c[1][28]$_DFF_P_/CLK 298.0 ps
   CHECK PASS: flat timing

The floorplan checks of CI (``make floorplan-check-tile`` and
``floorplan-check-block``) are not part of ``make signoff``; they ran in CI
on the release's commit (16 of 16 in 754 s on a clean checkout of b59c1a7
with an empty ``HOME``) and, on their faulty inputs, in
``make checks-bad``.

4. Hand-off
===========

The first ``make handoff``, at 13e0d0b, built 31 files, and its five checks
passed.

.. code-block:: text

   CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   CHECK PASS: handoff smoke test SS
   CHECK PASS: handoff smoke test FF

``make handoff-bad`` then showed each of its first three checks failing on a
faulty view, DEF and LEF (``CHECK PASS: every bad input fails its hand-off
check``), and ``make checks-bad`` showed every own check failing on its
faulty inputs, the new floorplan checks among them (``checks-bad: every part
passed``).

The README's status, the datasheet's figures, the specification's section
7.2 and the sign-off record that ``make signoff`` had written were committed
as 6c3b084; no file that the layouts or views are built from changed. The
checkout was moved to 6c3b084 and ``make handoff`` run again. It found every
view and check current and wrote the manifest anew with the committed
documents, on a clean tree. The manifest holds these lines among its notes.

.. code-block:: text

   commit  6c3b0840d76989469538e6782ce9fb9fbc2c8ea8
   tree    clean
   note: port budgets of clk count from u_coef_store.s2_set[292]$_DFF_P_/CLK, 453.2 ps after the clk pin at SS
   note: port budgets of ring_clk count from u_ring.last_data[21]$_DFF_P_/CLK, 83.2 ps after the ring_clk pin at SS
   note: port budgets of clk count from u_coef_store.s2_set[292]$_DFF_P_/CLK, 285.5 ps after the clk pin at FF
   note: port budgets of ring_clk count from u_ring.last_data[21]$_DFF_P_/CLK, 52.7 ps after the ring_clk pin at FF
   note: the SRAM has a typical view only, read at every corner with a 10% derate, so a figure that rests on it is an estimate; 0 of the 188 port paths compared start or end at an SRAM
   note: the block was laid out on the tile views handed off

Its files and their sha256 follow. Against release 1.2.1 every file of both
levels is new, as are the pass-through pin order and the datasheet; the views
check's list and the interface document are the same.

.. code-block:: text

   2e568d0527dffc159778e05c7ee4574207a48bb2953a1343715e8e91ff590505  checks/compare.txt
   2214e3cdf265c615988236e11aab91ae83644d80f2b53a1874f4c2574f0eec4a  checks/pins.txt
   c8044b710ad2a9af605e4afa12de12ab303064c82171ecfb6e161bce09efb66d  checks/smoke_ff.txt
   d984bdae2df80e5cc435dfa08f0f4c9532a154e5f54b2634d572f0cf268b3f43  checks/smoke_ss.txt
   72f38976ec0fa0d39381460793f310a859004ce80eb2f14d39571f48387ea8f4  checks/views.txt
   a074c3a90b63e4260b1ab297c5a78a75fc7883673c280d8ff3af230a2aa5ad37  doc/integration.rst
   1bf65d2bea73e79392ff321d3cdad0b1017f8ef3338c62c4897efb9d6d447b45  doc/interface.rst
   6fa8a82fb80b1758acc99d2460148cd541bbee0c935a083f4b12578659bd5f7b  doc/signoff.csv
   2d0ba6f1bdf2e949ba17677f3e83247829dff85e8221ce97ec840ffe46b11996  sculptor_tfe/sculptor_tfe.def
   5a532c7f8d73e481f8b5f9a87bfeeded29c6392ee93e0e363b934bcb745946d4  sculptor_tfe/sculptor_tfe.func.sdc
   eb9187417ddeb99b8842defe872dee3103921206ebcd941825e0f4ae416a7ea1  sculptor_tfe/sculptor_tfe.gds
   77767d3eeafbf943eb29e8478e39c3ef993a66ffce33b270930b22b4f204261f  sculptor_tfe/sculptor_tfe.lef
   e151387c0f8d3cfe0f5de6ccce3512d980909c3f5da65d49b1cc6c213a37598a  sculptor_tfe/sculptor_tfe.pass_through.csv
   87df1a8a2d36e12c8b5732d80de0d3edb4a0161ac59d7b60268596b35412a914  sculptor_tfe/sculptor_tfe.pg.v
   891dd54f97a9cc7a092c1b59a6cdab9abfaaf1b8d4aadb3ce282077fb617febc  sculptor_tfe/sculptor_tfe.scan_shift.sdc
   376d0d9adfa1e3dfb4d4bb48ec057932604d5273998bf06ac6f9b7cee4621deb  sculptor_tfe/sculptor_tfe.spef
   3a6b606d82139036577b7eaed5773ab94cc3184ed47b49ca42b74996747b1724  sculptor_tfe/sculptor_tfe.v
   15db2133ca64ac774a5f78038c63524c01a00c34dd853f4ea1e6911ef20e1dfd  sculptor_tfe/sculptor_tfe_ff.lib
   e8cf814ff32b4e5137f141b8118182d3de224ed5d9defd6f8fefcc1b0748be3c  sculptor_tfe/sculptor_tfe_ss.lib
   28eb0f22b43f0a69f450a697ec8e495b1f55860c4872fbf7f3db9363a4df1690  sculptor_tfe/sculptor_tfe_tt.lib
   88c8d1b5c45160835b0225880a8673dc39236db9b9958d06f9646e7dea52c5c7  tfe_tile/tfe_tile.def
   07770751806880cab3a5ae2e08b736b9df2ff462f466b2dc2a0f6fa86d62a6e4  tfe_tile/tfe_tile.func.sdc
   cae12068983c40c190a67769aa8d2933b11909c55a11089900c147b7e158d681  tfe_tile/tfe_tile.gds
   6c7632aa33971ac19f62f572577e73885d9caa0d05cec56cb37dd78e842a7d1c  tfe_tile/tfe_tile.lef
   a62847a477043569f83dbe1d8889de5c4eafde9390571362c7d499ccdac66474  tfe_tile/tfe_tile.pg.v
   81ee94170c47bbf30f64ca5ecbd297999be35d0905a35b08bb2f2693e53a398b  tfe_tile/tfe_tile.scan_shift.sdc
   6598b9bc0396d100a66c3ce5a6359228b61ee3724a4fb33febeabba74f34fdad  tfe_tile/tfe_tile.spef
   d62af5cd612e9a33b923245bd29215771eead735f949a162c83b2a37da9efa52  tfe_tile/tfe_tile.v
   91a3c084fd9b3d417621ec931b31236a321ee82efaed0c6d45c757bf94e56c7c  tfe_tile/tfe_tile_ff.lib
   b4f7887a9f561068724a906ee00f5a19f1490d44a0046c354674fdb3b66ee8bf  tfe_tile/tfe_tile_ss.lib
   bfee13564b3dc71c6d2654fae1cf83a669145a82fbe0c20d7e725dc2f3843555  tfe_tile/tfe_tile_tt.lib

5. Against release 1.2.1
========================

The following table sets the release's figures against release 1.2.1's.

=================================  ====================  ====================
Figure                             Release 1.2.1         Release 1.3
=================================  ====================  ====================
Tile die                           8,911 um2             7,247.5 um2
Tile starting utilization          46.6%                 58.08%
Block die                          192,540 um2           160,804 um2
Block setup, SS (sign-off)         +59.9 ps              +69.2 ps
Block hold, FF (sign-off)          +3.2 ps               +2.9 ps
Block hold, SS / TT (sign-off)     +17.6 / +12.8 ps      +18.5 / +10.3 ps
Tile setup / hold (sign-off)       +11.0 / +10.3 ps      +8.1 / +11.0 ps
Power, block / tile                358.8 / 16.88 mW      360.1 / 16.96 mW
Static drop, block grid / tile     1.27% / 0.34%         1.22% / 0.455%
Placed cells flat                  522,937               525,840
Spare cells flat                   none                  5,250
Hold cells flat                    45,686                43,544
Hold-cell area flat                3,005.4 um2           2,800.0 um2
Flat skew, SS / FF                 57.8 / 33.7 ps        80.8 / 49.1 ps
Neighbor pins apart, SS / FF       16.7 / 10.3 ps        19.4 / 18.2 ps
Strip launch lead, flat FF         17.7 ps               13.2 ps
Flat hold of registers, FF         +4.6 ps               +5.6 ps
Flat ``pt_out`` setup, SS          +152.9 ps             +142.3 ps
Longest net on a tile pin          11.0 um               11.7 um
Wire length, block / tile          7.3516e5 / 2.1992e5   7.2262e5 / 2.1276e5
=================================  ====================  ====================

6. Thinner than release 1.2.1
=============================

The issue of this release asked that a thin spot that ends thinner than in
release 1.2.1 be explained in its run record. Four do:

- Tile setup at SS, +8.1 ps against +11.0 ps: ``tile-27-29-outline.rst``,
  section 3.
- Block hold at FF, +2.9 ps against +3.2 ps: section 2 above and
  ``block-52-strip-lead.rst``, section 4.
- Neighbor pins, 19.4 ps at SS against 16.7 ps, 0.6 ps under the 20 ps
  bound: the tiles' pins came out of the block's routing up to 32.1 ps
  apart, and the ECO's steps, a BUFx4 each, close the pairs no finer
  (``block-52-strip-lead.rst``, sections 2 and 4). The neighbor inputs'
  34 ps hold budget then covers the centre split at SS with 1.5 ps to spare
  (specification, section 7.2, census 05).
- Flat skew, 80.8 ps at SS against 57.8 ps, under the 100 ps bound: the
  strip's tree takes one step so that no strip register leads a tile's mean
  by more than the 25 ps bound.

7. What stays open
==================

- Why the tiles' clock pins spread up to 32.1 ps in the block's routing,
  against 7.2 ps on the clock-tree stage's estimates, was not found; one
  column-half net (``clk_half_nc1_net``) read 306.9 um where the others read
  257 to 260 um. A finer ECO step than a BUFx4 was not tried.
- ``duplicates`` on the change since release 1.2.1 lists seven pairs of
  places with runs of six or more alike lines: two neighbor-gap procedures
  of the block's ECO (``widest_pair`` and ``pair_excess``), the spare-flop
  checks of the tile and block scan benches, and two parts of the block's
  floorplan check. None was folded before the release. After the tag,
  03b9eaf took the ECO's two procedures' pair walk into one; the ECO run
  again on block-52's routed database wrote the same database, byte for
  byte. The benches' and the floorplan check's pairs stay as they are.
- Open from release 1.2.1 and not taken up: the block's tile tree keeps its
  levels, output setup at FF reads about 40 ps more loosely in the flow than
  in sign-off, and the SRAM row trial.
