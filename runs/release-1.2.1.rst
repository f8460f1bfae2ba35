=============
Release 1.2.1
=============

Release 1.2.1 of Sculptor-TFE gives the block's hold at FF margin at its
cause. Release 1.2 had left it at +0.96 ps in sign-off, on a scan shift that
the block's ECO had passed at its 2 ps margin and that sign-off's extraction
read 1.6 ps lower. The ECO now keeps 5 ps, and the tile tree's channel wires
take twice the spacing on M6 and M7, so that a signal that the ECO routes
again cannot take the track beside them; the strip's tree is stepped only
where a step narrows its gap to the tiles at both corners. Only the block's
layout flow changes: the RTL (frozen at 993c59b), the constraints, the tile
and the floorplans are release 1.2's. The layouts are the tile of run tile-26
and the block of block-42 (``block-41-42-hold-margin.rst``, census 04).

1. What was run
===============

The runs and their times (UTC) are given in the following table.

===================================================  =====================  =====================
Run                                                  Start                  End
===================================================  =====================  =====================
``make signoff``, commit f95a784                     2026-12-22T00:36:24Z   2026-12-22T01:43:41Z
``make release-block``, commit f95a784               2026-12-22T01:43:41Z   2026-12-22T02:21:13Z
``make handoff``, commit f95a784                     2026-12-22T02:21:13Z   2026-12-22T02:24:13Z
``make handoff``, commit c1d99c6                     2026-12-22T02:30:49Z   2026-12-22T02:33:56Z
``make handoff-bad``, commit c1d99c6                 2026-12-22T02:33:56Z   2026-12-22T02:34:02Z
``make checks-bad``, commit c1d99c6                  2026-12-22T02:34:02Z   2026-12-22T02:43:12Z
===================================================  =====================  =====================

``make signoff`` ran in a clean checkout with an empty build folder. It built
both levels from the RTL, ran the sign-off command on each with
``--record``, and then ran every own check; all passed. The block's release
run followed in the same checkout. The tile is release 1.2's: its
``6_final.def`` and ``6_final.gds`` have the same sha256 as in release 1.2
(2c18ddd4... and b03b0721...), and the tile's release run of 4a9223f stands
for it and was not repeated. A first ``make signoff`` of commit 45ed843 (the
ECO's margin alone) was stopped in the tile's sign-off once flat timing of the
same block in the working tree had failed (block-41).

2. Sign-off
===========

The tile's run in ``make signoff`` ended as follows, with release 1.2's
figures.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 719 s
   PASS  gatesim      22 of 22 items passed, 748 s
   PASS  power        3 of 3 items passed, 926 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=25026 die_area_um2=8911.3 core_area_um2=8506.6 cell_area_um2=4450.4 wire_length_um=2.1992e+05 power_mw=16.883 period_ns=1 setup_slack_ns=0.011015 hold_slack_ns=0.010341 timed_endpoints=21260 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The block's run in ``make signoff`` ended as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 980 s
   PASS  routing      6 of 6 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=23691 die_area_um2=1.9254e+05 core_area_um2=1.9254e+05 cell_area_um2=6342.4 wire_length_um=7.3516e+05 power_mw=358.81 period_ns=1 setup_slack_ns=0.059866 hold_slack_ns=0.003216 timed_endpoints=66842 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The block's release run ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2238 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=23691 die_area_um2=1.9254e+05 core_area_um2=1.9254e+05 cell_area_um2=6342.4 wire_length_um=7.3516e+05 power_mw=358.81 period_ns=1 setup_slack_ns=0.059866 hold_slack_ns=0.003216 timed_endpoints=66842 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's worst hold, +3.2 ps at FF in both modes (+0.96 ps in release
1.2), is the same shift as before, from ``u_launch.g_copy[4].launch_valid``
into ``u_launch.g_copy[4].late_limit[2]``, still joined by a wire alone: on
block-42's routes the ECO's hold repair found it at its 5 ps margin or above
and left it, the ECO's report after its own routing read +4.7 ps, flat timing
+4.6 ps, and sign-off 1.5 ps below the ECO. The next endpoints at FF are
+3.9 ps (``u_group_input.s0_y[3]`` to ``s1_y[3]``) and +5.5 ps. Hold at SS is
+17.6 ps and at TT +12.8 ps. The block measured 1.27% of static drop in its
grid (VSS, 8.91 mV at an SRAM) and 1.21% on VDD, as in release 1.2. DRC ran
on 396 of the block's 1,980 windows; 263,002 markers in 17 rules lie in the
rules that stock blocks break too, which the deck does not judge.
Equivalence rested 526 of 53,614 compare points on random cycles.

3. Own checks
=============

These are the lines of ``make signoff`` for the project's own checks.

.. code-block:: text

   signoff: flat-timing
   CHECK PASS: flat timing
   signoff: net-length-block
   net length: 27984 nets on tile pins, 25428 routed, 2556 estimated, longest 11.0 um
   CHECK PASS: every net on a tile pin within 20.0 um
   signoff: tile-cover-block
   CHECK PASS: tile cover, 1780263 shapes of 64104 nets clear of 16 tiles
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
   census goal: flat_cells 522937, at most 580000, met
   census goal: flat_hold_cells 45686, at most 48000, met
   census goal: flat_hold_um2 3005.4, at most 3172.7, met
   signoff: every part passed

Flat timing of the release layouts gave, among others, the following lines.

.. code-block:: text

   flat: SS pin-pair vertical 16.7 ps over 8 pairs, worst u_tile_r2c2 324.6 ps, u_tile_r3c2 307.9 ps
   flat: SS pin-pair centre 13.9 ps over 4 pairs, worst u_tile_r2c1 310.7 ps, u_tile_r2c2 324.6 ps
   flat: SS setup ports-out:pt_* 152.9 ps 0 endpoints, of 256 timed, worst from u_tile_r2c3/pt_out[57]$_DFF_P_/QN to pt_out[185]
   flat: SS skew clk 57.8 ps over 82895 pins, earliest u_tile_r3c1/valid[22]$_SDFF_PP0_/CLK 430.9 ps, latest u_late_delay.g_stage[10].g_terms.held[80]$_DFF_P_/CLK 488.6 ps
   flat: FF pin-pair centre 10.3 ps over 4 pairs, worst u_tile_r2c1 192.5 ps, u_tile_r2c2 202.8 ps
   flat: FF strip-pair launch 17.7 ps over 16 tiles, worst u_tile_r0c0 282.9 ps, its strip registers 265.2 to 284.0 ps
   flat: FF hold registers 4.6 ps 0 endpoints, worst from u_launch.g_copy[4].launch_valid$_SDFF_PP0_/QN to u_launch.g_copy[4].late_limit[2]$_DFF_P_/SI
   flat: FF skew clk 33.7 ps over 82895 pins, earliest u_launch.g_copy[0].launch_valid$_SDFF_PP0_/CLK 265.2 ps, latest u_tile_r3c3/capture[30]$_DFF_P_/CLK 298.9 ps
   CHECK PASS: flat timing

4. Hand-off
===========

The first ``make handoff``, at f95a784, built 31 files, and its five checks
passed.

.. code-block:: text

   CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   CHECK PASS: handoff smoke test SS
   CHECK PASS: handoff smoke test FF

The README's status, the datasheet's figures, the sign-off record that
``make signoff`` had written and census 04 were committed as c1d99c6. Between
f95a784 and c1d99c6 the hand-off's flat link moved into one script shared
with flat timing and the census (54a91fb), and the census's clock tables take
their pairs in sorted order (a2d2fb6); no file that the layouts are built from
changed. The checkout was moved to c1d99c6 and ``make handoff`` run again. It
wrote the block's three timing views again through the new link, with the
same sha256 as at f95a784, found the layout views current, ran its five
checks again with the same results, and wrote the manifest anew with the
committed documents. ``make handoff-bad`` then showed each of its first three
checks failing on a faulty input, and ``make checks-bad`` showed every own
check failing on its faulty inputs (``checks-bad: every part passed``). The manifest holds these lines
among its notes.

.. code-block:: text

   commit  c1d99c602c95f9e5b22a18afe2791a80bc7ff779
   tree    clean
   note: port budgets of clk count from u_launch.g_copy[7].launch_data[150]$_DFF_P_/CLK, 468.0 ps after the clk pin at SS
   note: port budgets of ring_clk count from u_ring.capture_data[3]$_DFF_P_/CLK, 179.2 ps after the ring_clk pin at SS
   note: port budgets of clk count from u_launch.g_copy[7].launch_data[150]$_DFF_P_/CLK, 288.3 ps after the clk pin at FF
   note: port budgets of ring_clk count from u_ring.capture_data[3]$_DFF_P_/CLK, 119.5 ps after the ring_clk pin at FF
   note: the block was laid out on the tile views handed off

Its files and their sha256 follow. Against release 1.2 the tile's files, the
block's LEF, the pass-through pin order, the views check's list and the
interface document are the same; the block's layout, netlists, parasitics,
constraints, timing views and the other checks' results are new.

.. code-block:: text

   12cccd2dbd724c3a9a31f8948dba863830c067c9d3725223905d97a22f7fc2d2  checks/compare.txt
   8560d88c6135330b41c68ed285e3dc23a03ff0e914c8fa6360361972f7d56210  checks/pins.txt
   9201bb8264438be48af889b18316ac9d1064c636a020ccc1e64cbf3eb46d7a51  checks/smoke_ff.txt
   6c32a46d31ea3423ae6a839939d58b9cf97b0477ef212283bab6a6be42975ff6  checks/smoke_ss.txt
   72f38976ec0fa0d39381460793f310a859004ce80eb2f14d39571f48387ea8f4  checks/views.txt
   1e461bc446e34b9e69c16786d38c7ed21abba94c491c935fc72c1c5af6af21b2  doc/integration.rst
   1bf65d2bea73e79392ff321d3cdad0b1017f8ef3338c62c4897efb9d6d447b45  doc/interface.rst
   7b24f38947b25092a69e28195ca0c41a76ee6122108793aae4c71d441037de0c  doc/signoff.csv
   9fd39e3e4fd45bd404e07ad5fbb7bc283762a0975332f18dec8546e01d066311  sculptor_tfe/sculptor_tfe.def
   1a269c91aef3f2c28c5db38ef2265dc48cba8ff655e9dfabbace0ea40318eaef  sculptor_tfe/sculptor_tfe.func.sdc
   0db7970b2a5989ee2587d3464dc27c39a80498789e2cf7e2cb5be56016052991  sculptor_tfe/sculptor_tfe.gds
   206926c6766a19cffaacbed3629633e41104558f50ef560046fe88546ab31fdb  sculptor_tfe/sculptor_tfe.lef
   516fe5441fb0b986d24e615ac2d664d7791279a61139ef3e53fc681eb7fcbf1a  sculptor_tfe/sculptor_tfe.pass_through.csv
   033a9ebc852a50618362f09d0f133d36237ebc1c32ebb57a4c87a70c35a2cc14  sculptor_tfe/sculptor_tfe.pg.v
   f1b3c2c717f249af34894e74186e4ea5c86b7600303efd4ab3e5f113bf97a018  sculptor_tfe/sculptor_tfe.scan_shift.sdc
   aa999184e0bc097333b3e5f9185daff89b60b4e1196a1dba052919986684bc78  sculptor_tfe/sculptor_tfe.spef
   197f965f385c7564c774eda2f43515cbb0045225854b82ddbdbc0737c02b17bf  sculptor_tfe/sculptor_tfe.v
   aade996dd07db75bf94d838f0006861fbf0e024f9e041f1904173aa437da7f9c  sculptor_tfe/sculptor_tfe_ff.lib
   576e9667f656d2bdc00e20ea8202af12375c7f807ce2a2834799c85f0d42fec7  sculptor_tfe/sculptor_tfe_ss.lib
   8593fe9b84c3bfbb61873f5fb7ed600d200ba91aa9d313a2e8f0c98faa61ac12  sculptor_tfe/sculptor_tfe_tt.lib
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

5. Against release 1.2
======================

The following table sets the release's figures against release 1.2's.

=================================  ==================  ==================
Figure                             Release 1.2         Release 1.2.1
=================================  ==================  ==================
Block setup, SS (sign-off)         +55.5 ps            +59.9 ps
Block hold, FF (sign-off)          +0.96 ps            +3.2 ps
Block hold, SS / TT (sign-off)     +17.4 / +10.1 ps    +17.6 / +12.8 ps
Tile setup / hold (sign-off)       +11.0 / +10.3 ps    +11.0 / +10.3 ps
Power, block / tile                358.8 / 16.88 mW    358.8 / 16.88 mW
Placed cells flat                  522,965             522,937
Hold cells flat                    45,723              45,686
Hold-cell area flat                3,008.5 um2         3,005.4 um2
Flat skew, SS / FF                 60.7 / 38.0 ps      57.8 / 33.7 ps
Neighbor pins apart, SS / FF       16.8 / 7.8 ps       16.7 / 10.3 ps
Strip launch lead, flat FF         21.3 ps             17.7 ps
Flat hold of registers, FF         +2.4 ps             +4.6 ps
Flat ``pt_out`` setup, SS          +156.4 ps           +152.9 ps
Longest net on a tile pin          11.0 um             11.0 um
Static drop, block grid            1.27%               1.27%
=================================  ==================  ==================

6. What stays open
==================

- The thinnest hold at FF is still the shift of section 2, from an ungated
  leaf into a clock gate's leaf with no cell between. The chains' order by
  leaf was not changed, and sign-off reads the block's hold about 1.5 ps
  below the ECO's extraction, which the ECO's 5 ps margin now covers.
- The strip's own clock nets take no spacing rule. Between block-41 and
  block-42 the strip's mean arrival moved by 5 to 6 ps on the same tree, from
  the routes around it alone.
- The strip's delay line (``rtl/strip/tfe_late_delay.sv``) writes its four
  fields in four generate blocks of one shape, and the strip's leaf ordering
  (``flow/block/scan_order.tcl``) repeats the tile's ordering logic; neither
  was folded after the freeze.
- Open from release 1.2 and not taken up: the block's tile tree keeps its
  levels, output setup at FF reads about 40 ps more loosely in the flow than
  in sign-off, the extraction gap on the strip's worst path, and the SRAM row
  trial.

7. After the release
====================

Commits fc30191 and ca1b039 moved the stage helpers that the tile's and the
block's flows each held (extraction to both corners, the stage database, an
ECO's pins of each net, its locking of unchanged cells around legalization
and its unrouting of the touched nets) into one script, ``flow/stage.tcl``.
After each, both levels were run again from the floorplan in the working
tree, and their final DEF, GDS and netlists and the tile's LEF and Liberty
views came out byte for byte as in the release (``sha256sum -c`` against the
files of block-42 and tile-26). No sign-off was run on them, since the
layouts are the release's.
