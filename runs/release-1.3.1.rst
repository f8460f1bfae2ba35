=============
Release 1.3.1
=============

Release 1.3.1 changes the ring's settings registers so that they change only
at an edge where their update toggle flips. In release 1.3 a ring reset
loaded the reset values with no toggle edge, at edge 2 of its count with the
toggle low or one edge after clearing a high toggle, and a core released in
the 1 ns in which that change crossed kept a torn snapshot until the ring
reset ended. The settings now keep their values through the ring reset and
take the reset values at the first edge after it, together with the toggle's
flip (commit 1f77d67, interface section 5.3). The new check ``make
settings-race`` failed on the ring of release 1.3 and passes on this one
(``mutant-survivors.rst``, section 2.4).

The block was laid out anew from the changed RTL as run block-53, on release
1.3's floorplan, scripts and tile. The tile is tile-29, byte for byte
(``6_final.def`` sha256 88c8d1b5..., the same views and GDS as in release
1.3's hand-off). No ECO script or patch was written for the change.

1. What was run
===============

The runs and their times (UTC) are given in the following table. The layout
runs ran in a clean checkout of 1f77d67 with an empty build folder, one after
the other; the census ran beside the block's release run, on the same
layouts. CI ran beside ``make signoff`` in a clean checkout of 16b1c46, the
documents' commit that followed, with an empty ``HOME``.

===================================================  =====================  =====================
Run                                                  Start                  End
===================================================  =====================  =====================
``make signoff``, commit 1f77d67                     2026-12-23T04:01:37Z   2026-12-23T04:54:41Z
``.ci/run``, commit 16b1c46                          2026-12-23T04:02:31Z   2026-12-23T04:14:49Z
``make census-clock census-cells``, commit 1f77d67   2026-12-23T05:06:46Z   2026-12-23T05:07:57Z
``make release-block``, commit 1f77d67               2026-12-23T04:59:50Z   2026-12-23T05:30:47Z
``make handoff``, commit 1f77d67                     2026-12-23T05:30:47Z   2026-12-23T05:32:56Z
``make handoff-bad``, commit 1f77d67                 2026-12-23T05:37:16Z   2026-12-23T05:37:20Z
``make checks-bad``, commit 1f77d67                  2026-12-23T05:37:20Z   2026-12-23T05:45:24Z
===================================================  =====================  =====================

CI passed all 17 checks in 738 s, the new ``settings-race`` among them
(24 s). After the tag it ran again on clean checkouts of 1d7fdc0 and of the
tagged commit 40af1b2 (``v1.3.1``), each with an empty ``HOME``, and passed
all 17 checks in 635 s each time.

2. Sign-off
===========

The tile's run in ``make signoff`` gave the figures of release 1.3 again.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 729 s
   PASS  ir           2 of 2 items passed, 785 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=25026 die_area_um2=7247.5 core_area_um2=6882.9 cell_area_um2=4473.1 wire_length_um=2.1276e+05 power_mw=16.955 period_ns=1 setup_slack_ns=0.008143 hold_slack_ns=0.010982 timed_endpoints=21320 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The block's run in ``make signoff`` and its release run ended alike; the
release run's last lines follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1847 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=23907 die_area_um2=1.608e+05 core_area_um2=1.608e+05 cell_area_um2=6400.9 wire_length_um=7.1858e+05 power_mw=360.15 period_ns=1 setup_slack_ns=0.048293 hold_slack_ns=0.004904 timed_endpoints=66932 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The crossings check passed with the settings' waiver reason narrowed to what
the RTL now does. The block's worst setup, +48.3 ps at SS, is
``u_origin.s3_a_low[2][1]`` to ``u_origin.s4_origin[2][46]``; the flow's
final report reads its worst at +22.4 ps on the stage before,
``u_origin.s2_x[2][3]`` to ``u_origin.s3_a_low[2][36]``, whose launch
register is clocked 71.4 ps after its capture register. The strip's
registers stand 42.3 ps apart at SS in flat timing (``census-06.rst``).
The worst hold, +4.9 ps at FF in both modes, is the shift path
``u_origin.s3_a[1][5]`` to the scan input of ``u_origin.s3_b_low[2][3]``;
hold at SS is +13.5 ps and at TT +9.8 ps, and output hold at FF +50.9 ps.

The block grid's static drop is 1.22% on VDD (8.56 mV, at ``u_tile_r1c3``)
and 1.20% on VSS. DRC ran on 337 of the block's 1,681 windows; 272,181
markers in 18 rules lie in the rules that stock blocks break too, which the
deck does not judge. Equivalence rested 527 of 53,631 compare points on
random cycles. The mutant draw leaves survivors 21, 27, 93, 100 and 106
(``mutant-survivors.rst``, section 8).

3. Own checks
=============

These are lines of ``make signoff`` of 1f77d67 for the project's own checks.

.. code-block:: text

   flat: SS pin-pair vertical 11.8 ps over 8 pairs, worst u_tile_r1c3 292.8 ps, u_tile_r0c3 304.7 ps
   flat: SS strip-pair launch -9.4 ps over 16 tiles, worst u_tile_r0c3 451.7 ps, its strip registers 461.1 to 481.0 ps
   flat: SS skew clk 74.5 ps over 83420 pins, earliest u_tile_r1c0/valid[23]$_SDFF_PP0_/CLK 417.8 ps, latest u_launch.g_copy[1].late_lod[21]$_DFF_P_/CLK 492.3 ps
   flat: FF pin-pair vertical 17.0 ps over 8 pairs, worst u_tile_r1c3 183.9 ps, u_tile_r0c3 200.9 ps
   flat: FF strip-pair launch 18.0 ps over 16 tiles, worst u_tile_r0c3 287.4 ps, its strip registers 269.4 to 279.0 ps
   flat: FF hold registers 6.2 ps 0 endpoints, worst from u_coef_store.beat_data[48]$_DFF_P_/QN to u_origin.s3_vertex[138]$_DFF_P_/SI
   flat: FF skew clk 41.9 ps over 83420 pins, earliest u_tile_r1c0/valid[23]$_SDFF_PP0_/CLK 251.5 ps, latest u_tile_r0c3/u_mate.west_derivative_q16[46]$_DFF_P_/CLK 293.4 ps
   CHECK PASS: flat timing
   CHECK PASS: every net on a tile pin within 20.0 um
   CHECK PASS: tile cover, 1786445 shapes of 64228 nets clear of 16 tiles
   CHECK PASS: scan shift block
   CHECK PASS: scan shift placed tile
   CHECK PASS: fourstate block with the shortest resets
   CHECK PASS: fourstate block with the core reset past the ring reset
   CHECK PASS: fourstate placed tile
   race: toggle low, core released -10 to 130 ns after ring_rst_n fell: 0 groups on a torn copy, 1 trials with an unknown copy
   race: toggle high, core released -10 to 130 ns after ring_rst_n fell: 0 groups on a torn copy, 1 trials with an unknown copy
   race: 30774 groups accepted after the settle time, 0 of them without the reset values
   CHECK PASS: settings copy against a ring reset, toggle 0.0 ns late
   CHECK PASS: settings copy against a ring reset, toggle 0.9 ns late
   vt_share: PASS, every share is at most 35.0%
   census goal: flat_cells 527782, at most 580000, met
   census goal: flat_hold_cells 43544, at most 48000, met
   census goal: flat_hold_um2 2792.4, at most 3172.7, met
   signoff: every part passed

The SLVT shares are 15.0% in the tile, 6.5% in the strip and 14.2% flat.
In the block's ECO the tiles' clock pins stood at most 22.6 ps apart before
its steps, against 32.1 ps on block-51's routes, and a step ahead of tile
row 3 and one ahead of tile row 0 closed them. One step ahead of the strip's
tree took its worst launch lead from 42.3 to 28.4 ps at FF in the ECO's
extraction, which reads 10.4 ps above flat timing's 18.0 ps here.

``make checks-bad`` showed every own check failing on its faulty inputs,
the new ``ring_reset_untoggled`` copy among them:

.. code-block:: text

   ring_reset_untoggled fails:
       race: 30774 groups accepted after the settle time, 0 of them without the reset values
       race: 76 groups accepted on a torn copy, the first with the core released 33 ns after ring_rst_n fell
   checks-bad: every part passed

4. Hand-off
===========

``make handoff`` at 1f77d67 built 31 files, and its five checks passed.

.. code-block:: text

   CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   CHECK PASS: handoff smoke test SS
   CHECK PASS: handoff smoke test FF

``make handoff-bad`` showed each of its first three checks failing on a
faulty view, DEF and LEF (``CHECK PASS: every bad input fails its hand-off
check``).

The README's status, the datasheet's figures, the specification's section
7.2, the census and the sign-off record that ``make signoff`` had written
were committed as c242f55, and a rewording of the interface document's
sections 1.2 and 5.3 as 1eda4ee; no file that the layouts or views are built
from changed. The checkout was moved to c242f55 and ``make handoff`` run
again (2026-12-23T05:50:03Z to 05:50:07Z), and once more at 1eda4ee. Each
found every view and check current and wrote the manifest anew with the
committed documents, on a clean tree. The manifest of 1eda4ee holds these
lines among its notes.

.. code-block:: text

   commit  1eda4ee4dbd5b66610db27cb824472143e2ad950
   tree    clean
   note: port budgets of clk count from u_origin.s3_a_low[1][18]$_DFF_P_/CLK, 458.5 ps after the clk pin at SS
   note: port budgets of ring_clk count from u_ring.middle_data[27]$_DFF_P_/CLK, 170.3 ps after the ring_clk pin at SS
   note: port budgets of clk count from u_origin.s3_a_low[1][18]$_DFF_P_/CLK, 272.5 ps after the clk pin at FF
   note: port budgets of ring_clk count from u_ring.middle_data[27]$_DFF_P_/CLK, 113.0 ps after the ring_clk pin at FF
   note: the SRAM has a typical view only, read at every corner with a 10% derate, so a figure that rests on it is an estimate; 0 of the 188 port paths compared start or end at an SRAM
   note: the block was laid out on the tile views handed off

Its files and their sha256 follow. Against release 1.3 every file of the
tile, the views check's list and the pass-through pin order are the same;
every file of the block, the other checks' reports and the documents are
new.

.. code-block:: text

   3d7c1c03bade75b11132145587d7efa4b5a67f7b1df5a053a1da2f77d58fe4f8  checks/compare.txt
   33aa2436f1584b216bd20f47216330d07f42b4420d133f001783fb1b9a6e7c8b  checks/pins.txt
   9f044f6cd5f4de50c598480c22fc203d6859a2b9c33dc86006df892d5736737c  checks/smoke_ff.txt
   3bf7cb8f427979c0fa0bd72be925efa9841fe38b1b2fc6975906f8156bcbb52a  checks/smoke_ss.txt
   72f38976ec0fa0d39381460793f310a859004ce80eb2f14d39571f48387ea8f4  checks/views.txt
   5e14970db7be4b0441b98ce4dcca6b16626cd256f29e10241855ffad9d087701  doc/integration.rst
   c20490a5e688a0216da30cdbe3b13c6a24be305914263e47e8c8f7694ced9910  doc/interface.rst
   7b2b93ed44423a8fee858c74ebb90ece73d3dd783c0b85b54ec7781ca0587d1d  doc/signoff.csv
   96f403bfee9782ecfccc42e3d89a621ae0e98e28347c11a2fb66ab7536053e79  sculptor_tfe/sculptor_tfe.def
   85862b72f97de6a71ea0b4de6266d70ac0bf211d195bc94fa30e4b1c807b99bf  sculptor_tfe/sculptor_tfe.func.sdc
   9fafd9ee8bd335fbbd4f9c91be8ab6ec4c94e6413b1639bc8da561660775b951  sculptor_tfe/sculptor_tfe.gds
   5fa99add4dd7f1860f079063f28bafffe5a63269acc608658b7cbf102c482eb3  sculptor_tfe/sculptor_tfe.lef
   e151387c0f8d3cfe0f5de6ccce3512d980909c3f5da65d49b1cc6c213a37598a  sculptor_tfe/sculptor_tfe.pass_through.csv
   8359320c3a1fe1f2c0815d6ecd36a5c0dd15487d6fa03ba92eeb2d687c69c5f9  sculptor_tfe/sculptor_tfe.pg.v
   428c267d5cca12e690da07f42268432f0ea27f7a4835b1179ec7f9b062007301  sculptor_tfe/sculptor_tfe.scan_shift.sdc
   4bc8bd56723a4e02480a76bd483df319ad382010e3b4b62ee7e6af8f60ce0c89  sculptor_tfe/sculptor_tfe.spef
   ca39b216977c84a16e5e877f7584b513994174e429c3ec783fffb4cba155b847  sculptor_tfe/sculptor_tfe.v
   26f4bfbc1fdcd76b06fe1450c1e162af204552d45d041e644cd4c0d8d3386d97  sculptor_tfe/sculptor_tfe_ff.lib
   79277765990087c0dab28a1b7106c68eb97910df8d185ec528337be9fa577aea  sculptor_tfe/sculptor_tfe_ss.lib
   89786b3e5a9808ec27e7e1cdee3caff574ede277b4984caa7bd0b7256bc00a9e  sculptor_tfe/sculptor_tfe_tt.lib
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

5. Against release 1.3
======================

The following table sets the release's figures against release 1.3's. The
tile's are the same.

=================================  ====================  ====================
Figure                             Release 1.3           Release 1.3.1
=================================  ====================  ====================
Block setup, SS (sign-off)         +69.2 ps              +48.3 ps
Block hold, FF (sign-off)          +2.9 ps               +4.9 ps
Block hold, SS / TT (sign-off)     +18.5 / +10.3 ps      +13.5 / +9.8 ps
Block cell area                    6,304.4 um2           6,400.9 um2
Power, block                       360.1 mW              360.2 mW
Static drop, block grid            1.22%                 1.22%
Placed cells flat                  525,840               527,782
Hold cells flat                    43,544                43,544
Hold-cell area flat                2,800.0 um2           2,792.4 um2
Flat skew, SS / FF                 80.8 / 49.1 ps        74.5 / 41.9 ps
Neighbor pins apart, SS / FF       19.4 / 18.2 ps        11.8 / 17.0 ps
Strip launch lead, flat SS / FF    1.9 / 13.2 ps         -9.4 / 18.0 ps
Flat hold of registers, FF         +5.6 ps               +6.2 ps
Flat ``pt_out`` setup, SS          +142.3 ps             +162.3 ps
Longest net on a tile pin          11.7 um               11.2 um
Wire length, block                 7.2262e5              7.1858e5
Neighbor hold budget spare, SS     1.5 ps (census 05)    10.6 ps (census 06)
=================================  ====================  ====================

6. Thinner than release 1.3
===========================

- Block setup at SS, +48.3 ps against +69.2 ps: the new netlist placed
  differently and the strip came out of its tree with more spread (42.3 ps
  at SS in flat timing), so setup repair took 2,903 more cells in the strip
  (``census-06.rst``).
- Strip launch lead at FF, 18.0 ps against 13.2 ps, under the 25 ps bound:
  a BUFx4 ahead of the strip's tree adds 29.8 ps at SS and 15.9 ps at FF,
  and the ECO's one step leaves the FF lead there.
- Block hold at SS and TT fell by 5.0 and 0.5 ps; the worst path at FF is
  2.0 ps better.

7. What stays open
==================

- Why the tiles' clock pins spread in the block's routing (22.6 ps before
  the ECO's steps here, 32.1 ps on block-51) was not found, and a finer ECO
  step than a BUFx4 was not tried.
- The strip's own tree spread (42.3 ps at SS flat, with one launch register
  clocked 71.4 ps after its capture register in the flow's final report) was
  not taken up; setup passes with +48.3 ps.
- ``duplicates`` pairs the new four-state check's port list and clock lines
  with those of ``tb/checks/tfe_fourstate_tb.sv``; they were not folded.
  The pairs listed at release 1.3 (the tile and block scan benches'
  spare-flop checks, two parts of the block's floorplan check) stay.
- Open from release 1.2.1 and not taken up: the block's tile tree keeps its
  levels, output setup at FF reads about 40 ps more loosely in the flow than
  in sign-off, and the SRAM row trial.

row: stage=release (make signoff PASS at both levels with every own check; block --release PASS), wns_ps=+48.3, tns_ps=0, hold_ps=+4.9, overflow=n/a, drc=0, area_um2=6400.9
