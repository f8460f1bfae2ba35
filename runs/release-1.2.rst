===========
Release 1.2
===========

Release 1.2 of Sculptor-TFE recovers power and area without changing the
function. The broadcast's late fields (u and v terms, derivative mode,
anisotropy limit, LOD bias and clamps) are delayed once in the strip instead
of in each of the 16 tiles, the stage clock gates of both levels are copied
by region so that registers of neighboring stages share their clock path,
the strip's chains are ordered by clock leaf, and the tile takes the core
reset late in the cycle. Both levels keep the outlines, floorplans, pins and
grids of release 1.1. The layouts are the tile of run tile-26 and the block
of block-40 (``tile-26-late-fields.rst``, ``block-40-late-fields.rst``,
census 03). The RTL is frozen at 993c59b (``rtl-freeze.rst``).

1. What was run
===============

The runs and their times (UTC) are given in the following table.

===================================================  =====================  =====================
Run                                                  Start                  End
===================================================  =====================  =====================
``make signoff``, commit 4a9223f                     2026-12-21T20:01:39Z   2026-12-21T21:17:21Z
``make release-tile``, commit 4a9223f                2026-12-21T21:17:21Z   2026-12-21T21:31:20Z
``make signoff``, commit 93f2edf                     2026-12-21T21:52:41Z   2026-12-21T22:51:12Z
``make release-block``, commit 93f2edf               2026-12-21T22:51:12Z   2026-12-21T23:27:35Z
``make handoff``, commit 93f2edf                     2026-12-21T23:27:35Z   2026-12-21T23:30:26Z
``make handoff``, commit cda0eab                     2026-12-21T23:32:21Z   2026-12-21T23:32:24Z
===================================================  =====================  =====================

Each ``make signoff`` ran in a clean checkout with an empty build folder. It
built both levels from the RTL, ran the sign-off command on each with
``--record``, and then ran every own check. The first, at 4a9223f, gave
SIGNOFF PASS on both levels, but its check of the nets on tile pins failed
(``u_tile_r2c3/bcast_a_in[493]`` at 24.3 um against 20 um, block-39), so the
block's release run that followed it was stopped. The tile's release run had
passed by then. Commit 93f2edf changes only the block's ECO (a broadcast
driver far from its pin is moved under it, block-40). Its ``make signoff``
gave SIGNOFF PASS on both levels and every own check passed, and the block's
release run followed in the same checkout. The tile is the same in both
checkouts: its ``6_final.def`` and ``6_final.gds`` have the same sha256
(2c18ddd4... and b03b0721...), so the tile's release run of 4a9223f stands
for it and was not repeated.

2. Sign-off
===========

The tile's run in ``make signoff`` at 93f2edf ended as follows (the same
figures as at 4a9223f).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1224 s
   PASS  gatesim      22 of 22 items passed, 1288 s
   PASS  power        3 of 3 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1410 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=25026 die_area_um2=8911.3 core_area_um2=8506.6 cell_area_um2=4450.4 wire_length_um=2.1992e+05 power_mw=16.883 period_ns=1 setup_slack_ns=0.011015 hold_slack_ns=0.010341 timed_endpoints=21260 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The block's run in ``make signoff`` at 93f2edf ended as follows.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=23691 die_area_um2=1.9254e+05 core_area_um2=1.9254e+05 cell_area_um2=6343.5 wire_length_um=7.3504e+05 power_mw=358.8 period_ns=1 setup_slack_ns=0.055451 hold_slack_ns=0.000956 timed_endpoints=66842 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals of both levels include the power goals of release 1.2 (tile at most
18.5 mW, block at most 380 mW), which their configurations now hold. The
tile's release run (4a9223f) ended as follows.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=25026 die_area_um2=8911.3 core_area_um2=8506.6 cell_area_um2=4450.4 wire_length_um=2.1992e+05 power_mw=16.883 period_ns=1 setup_slack_ns=0.011015 hold_slack_ns=0.010341 timed_endpoints=21260 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The block's release run (93f2edf) ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2169 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=23691 die_area_um2=1.9254e+05 core_area_um2=1.9254e+05 cell_area_um2=6343.5 wire_length_um=7.3504e+05 power_mw=358.8 period_ns=1 setup_slack_ns=0.055451 hold_slack_ns=0.000956 timed_endpoints=66842 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's sign-off measured 1.27% of static drop in its grid (VSS, 8.91 mV
at an SRAM) and 1.21% on VDD, with each tile at its own run's 16.88 mW; the
tile 0.34% (VSS) and 0.33% (VDD). The block's worst hold, +0.96 ps at FF in
both modes, is a shift from ``u_launch.g_copy[4].launch_valid`` to
``u_launch.g_copy[4].late_limit[2]``, two registers of one launch copy on
different clock gates. DRC ran on 396 of the block's 1,980 windows and 36 of
the tile's 99; 263,357 markers on the block in 17 rules and 17,560 on the
tile in 11 rules lie in the rules that stock blocks break too, which the deck
does not judge.

3. Own checks
=============

These are the lines of ``make signoff`` at 93f2edf for the project's own
checks.

.. code-block:: text

   signoff: flat-timing
   CHECK PASS: flat timing
   signoff: net-length-block
   net length: 27984 nets on tile pins, 25428 routed, 2556 estimated, longest 11.0 um
   CHECK PASS: every net on a tile pin within 20.0 um
   signoff: tile-cover-block
   CHECK PASS: tile cover, 1782995 shapes of 64132 nets clear of 16 tiles
   signoff: scan-shift-block SCAN_BLOCK_LAYOUT=final
   scan: unload: 44568 of 44568 captured bits at scan_out as captured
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
   census goal: flat_cells 522965, at most 580000, met
   census goal: flat_hold_cells 45723, at most 48000, met
   census goal: flat_hold_um2 3008.5, at most 3172.7, met
   signoff: every part passed

Flat timing of the release layouts gave, among others, the following lines.

.. code-block:: text

   flat: SS pin-pair vertical 16.8 ps over 8 pairs, worst u_tile_r2c3 328.7 ps, u_tile_r3c3 311.9 ps
   flat: SS pin-pair horizontal 4.1 ps over 8 pairs, worst u_tile_r1c2 323.7 ps, u_tile_r1c3 327.8 ps
   flat: SS pin-pair centre 10.0 ps over 4 pairs, worst u_tile_r2c1 314.7 ps, u_tile_r2c2 324.7 ps
   flat: SS setup ports-out:pt_* 156.4 ps 0 endpoints, of 256 timed, worst from u_tile_r2c3/pt_out[57]$_DFF_P_/QN to pt_out[185]
   flat: SS setup registers 22.9 ps 0 endpoints, worst from u_tile_r1c0/u_recip.seed_q4[1]$_DFF_P_/QN to u_tile_r1c0/u_recip.correction_q5[16]$_DFF_P_/D
   flat: SS skew clk 60.7 ps over 82895 pins, earliest u_tile_r0c0/valid[22]$_SDFF_PP0_/CLK 435.9 ps, latest u_late_delay.g_stage[10].g_terms.held[80]$_DFF_P_/CLK 496.6 ps
   flat: FF pin-pair vertical 7.7 ps over 8 pairs, worst u_tile_r1c1 194.7 ps, u_tile_r0c1 202.4 ps
   flat: FF pin-pair centre 7.8 ps over 4 pairs, worst u_tile_r2c1 194.7 ps, u_tile_r2c2 202.5 ps
   flat: FF strip-pair launch 21.3 ps over 16 tiles, worst u_tile_r3c0 285.7 ps, its strip registers 264.4 to 283.6 ps
   flat: FF hold registers 2.4 ps 0 endpoints, worst from u_launch.g_copy[4].launch_valid$_SDFF_PP0_/QN to u_launch.g_copy[4].late_limit[2]$_DFF_P_/SI
   flat: FF skew clk 38.0 ps over 82895 pins, earliest u_launch.g_copy[0].launch_valid$_SDFF_PP0_/CLK 264.0 ps, latest u_tile_r0c3/capture[30]$_DFF_P_/CLK 302.0 ps
   CHECK PASS: flat timing

4. Hand-off
===========

The first ``make handoff`` built 31 files, and its five checks passed.

.. code-block:: text

   CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   CHECK PASS: handoff smoke test SS
   CHECK PASS: handoff smoke test FF

The README's status, the datasheet's figures and the sign-off record that
``make signoff`` had written were committed as cda0eab, which changes no file
that the layouts or views are built from. The checkout was moved to it and
``make handoff`` run again, which found every view and check current and
wrote the manifest anew with the committed documents, and
``make handoff-bad`` showed each of its first three checks failing on a
faulty input. The manifest holds these lines among its notes.

.. code-block:: text

   commit  cda0eab2e55f29897d578739b5ed1fcd2f5058d7
   tree    clean
   note: port budgets of clk count from u_launch.g_copy[5].launch_data[249]$_DFF_P_/CLK, 474.2 ps after the clk pin at SS
   note: port budgets of ring_clk count from u_ring.capture_data[3]$_DFF_P_/CLK, 179.1 ps after the ring_clk pin at SS
   note: port budgets of clk count from u_launch.g_copy[5].launch_data[249]$_DFF_P_/CLK, 292.5 ps after the clk pin at FF
   note: port budgets of ring_clk count from u_ring.capture_data[3]$_DFF_P_/CLK, 119.3 ps after the ring_clk pin at FF
   note: the block was laid out on the tile views handed off

Its files and their sha256 follow. Against release 1.1 every file is new but
the pass-through pin order (``sculptor_tfe.pass_through.csv``) and the
views check's list; the tile's LEF and timing views change with the late
fields' and ``rst_n``'s port timing.

.. code-block:: text

   4f078f4dd28472fefea2aa2ec29561ab518e2c865aa70413c91c246567826e3e  checks/compare.txt
   c89849211e19c58efa5d2dce004337f53590360977da3801d418423a91fab172  checks/pins.txt
   09440400ecc8da067372a8ce03cd0585af3becae82b270c6a78378aa674d54b2  checks/smoke_ff.txt
   57b12e142622140c41dcea60e81c99cd2d1f554e7cd23f81f9e301d1b7a15b21  checks/smoke_ss.txt
   72f38976ec0fa0d39381460793f310a859004ce80eb2f14d39571f48387ea8f4  checks/views.txt
   127ee6930f4e21d5b322047cf365901166b8c5d5611a1459fcc12d16706d0a26  doc/integration.rst
   1bf65d2bea73e79392ff321d3cdad0b1017f8ef3338c62c4897efb9d6d447b45  doc/interface.rst
   c6ea236dc4ba364fa5ef45e750cfbe237a6c39f92d6bd9d322754ffdb3260b10  doc/signoff.csv
   bc9385b8b1e088dfe2057ef1c86818122e2f06802350217c144a2e2d649e2802  sculptor_tfe/sculptor_tfe.def
   63472a20cd0454f331d4dcafcc483e68fb5dfbce49d28302424d4e0dd99c6d18  sculptor_tfe/sculptor_tfe.func.sdc
   7ed9086efe4e3ed5f68e7310d692ba10e50e1a17d674d1d0517a01fdad4cef31  sculptor_tfe/sculptor_tfe.gds
   206926c6766a19cffaacbed3629633e41104558f50ef560046fe88546ab31fdb  sculptor_tfe/sculptor_tfe.lef
   516fe5441fb0b986d24e615ac2d664d7791279a61139ef3e53fc681eb7fcbf1a  sculptor_tfe/sculptor_tfe.pass_through.csv
   1a183ceee3dfc27c4204d7beb48b4254b36597fc92f9fbc70ae83588adafd5d3  sculptor_tfe/sculptor_tfe.pg.v
   b4059ef4ec8b075154a146e5546188e22313ab8bd8f77ee651277dcdd32aceb0  sculptor_tfe/sculptor_tfe.scan_shift.sdc
   5c692efd84c63e8bf44a5ca50683d0b79b859c2279b1f4caef94f401cec02442  sculptor_tfe/sculptor_tfe.spef
   35ecb15c0aee31d3216fc04857b8a53f37000ff462f59b080928d69a9992575d  sculptor_tfe/sculptor_tfe.v
   f76f59926435ef9e185b0e31326d0d656a09bb16f740c335d98e48edbd46c52e  sculptor_tfe/sculptor_tfe_ff.lib
   11553138c488fdb21acbc71ed243b3ea8a89cf98e69fe398eab9ce4f60e6808c  sculptor_tfe/sculptor_tfe_ss.lib
   b506fef9db620a1bf2db3230e4ed2358bc13e5f7703c480c52f334180284a8e4  sculptor_tfe/sculptor_tfe_tt.lib
   2c18ddd4f20c42740e90287df73cd80ea126942a2cbd74f08aeab90ed1a68c33  tfe_tile/tfe_tile.def
   10946669717fec7b1804c2ecfe3be88634ec513deab4166560cb73642249a4ef  tfe_tile/tfe_tile.func.sdc
   b03b0721c9b684de68e014c6ddc00e4ef5d51b3d334dd0d53198e87aad354894  tfe_tile/tfe_tile.gds
   919e6258a8af73ba5a52d83dfd66d313d71be156eeb4d3ae39dae3a89dece0b5  tfe_tile/tfe_tile.lef
   45c2b85bec87570b16ee1e971316ecc9ec95a5f577c351ff917d038fc2aaf8c6  tfe_tile/tfe_tile.pg.v
   b762e1be961843569027aa6cc081eb9ee32ddb1ced46469080c8dfc2a9195ed6  tfe_tile/tfe_tile.scan_shift.sdc
   93ca37e6d667cd608aaf150b2cf2ad42df65863f7945a8702d8a2085d7ce279a  tfe_tile/tfe_tile.spef
   62a04a70a33aaae6fb9fb327462ac7b64e4d4ad38d0f7afab7741cd895d10c29  tfe_tile/tfe_tile.v
   abbffc6cced4e496b95e3a61c7fc71452cf278a40ab656e4cff522b85baa32a5  tfe_tile/tfe_tile_ff.lib
   7735a7bdaf1546fd791135ae99b3a5e97ad0fa32cd4bc56ac48ed8bc5c031d50  tfe_tile/tfe_tile_ss.lib
   c9b2ee0bd72fce7dff7f77a8b7d12033af5e67c62900c4cf006acc5745716dee  tfe_tile/tfe_tile_tt.lib

5. Against release 1.1
======================

The following table sets the release's figures against release 1.1's. Cell
figures are from census 02 and census 03 (release 1.1's own census counted
648,325 cells and 96,800 hold cells on block-30).

=================================  =======================  ==========================
Figure                             Release 1.1              Release 1.2
=================================  =======================  ==========================
Block setup, SS (sign-off)         +42.8 ps                 +55.5 ps
Block hold, FF (sign-off)          +1.7 ps                  +1.0 ps
Tile setup / hold (sign-off)       +10.6 / +9.8 ps          +11.0 / +10.3 ps
Power, bench workload, block       421.8 mW                 358.8 mW (goal 380)
Power, tile                        21.26 mW                 16.88 mW (goal 18.5)
Registers, tile / strip            6,986 / 6,664            4,630 / 9,048
Placed cells flat                  648,325                  522,965 (goal 580,000)
Hold cells flat                    96,800                   45,723 (goal 48,000)
Hold-cell area flat                6,345.5 um2 (census 02)  3,008.5 um2 (goal 3,172.7)
Tile registers behind the pin, SS  191.4 ps (census 02)     144.6 ps
Flat skew, SS / FF                 80.9 / 34.3 ps           60.7 / 38.0 ps
Neighbor pins apart, SS / FF       19.7 / 17.3 ps           16.8 / 7.8 ps
Flat ``pt_out`` setup, SS          +9.6 ps                  +156.4 ps
Longest net on a tile pin          15.6 um                  11.0 um
=================================  =======================  ==========================

6. What stays open
==================

- Block hold at FF reads +0.96 ps at sign-off (release 1.1: +1.7 ps), against
  +2.6 ps in the flow and +2.4 ps in flat timing, on the ECO's 2 ps margin.
  The path is a scan shift inside one launch copy, from ``launch_valid`` to
  ``late_limit[2]``, whose registers hang on different clock gates. The job
  asked for margin at the cause, and this release does not give it: the ECO
  margin was not raised, and why this hop crosses two leaves after the
  strip's leaf ordering was not examined.
- The strip's delay line (``rtl/strip/tfe_late_delay.sv``) writes its four
  fields in four generate blocks of one shape. It was not folded into one
  after the freeze.
- The strip's leaf ordering (``flow/block/scan_order.tcl``) repeats the
  tile's ordering logic in a form of its own.
- The block's tile tree keeps its levels: its channel wire takes about 105 ps
  at both corners, so no tree that was tried came earlier at FF
  (``block-40-late-fields.rst``, section 3).
- Open items of release 1.1 that this release did not take up: output setup
  at FF read about 40 ps more loosely in the flow than in sign-off, the
  extraction gap on the strip's worst path, and the SRAM row trial.
