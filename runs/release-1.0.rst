===========
Release 1.0
===========

Release 1.0 of Sculptor-TFE was built from commit 503eb8b in a clean checkout
(``/work/rel``) with an empty build folder. Its layouts are the tile of run
tile-19 and the block of run block-25, byte for byte: the release's
``6_final.def`` and ``6_final.gds`` of both levels have the same sha256 as
those runs'. The RTL is the frozen one of 613ee99.

1. What was run
===============

The runs and their times (UTC) are given in the following table.

==============================================  =====================  =====================
Run                                             Start                  End
==============================================  =====================  =====================
``make signoff``, commit 503eb8b                2026-12-21T09:33:04Z   2026-12-21T09:47:21Z
``make handoff``                                2026-12-21T09:47:21Z   2026-12-21T09:52:59Z
block sign-off ``--record`` (FAIL: levels)      2026-12-21T09:44:53Z   2026-12-21T10:42:55Z
tile sign-off ``--release``                     2026-12-21T10:45:03Z   2026-12-21T11:15:04Z
block sign-off ``--record``                     2026-12-21T11:15:16Z   2026-12-21T11:55:49Z
==============================================  =====================  =====================

``make signoff`` built both levels from the RTL and ran every own check, and
all passed. Its two sign-off runs stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
because they had been started as release runs together with ``--record``. The
sign-off command was therefore run on its own in the same checkout and build
folder. The block's first run renewed the record of its figures but failed its
``levels`` check, since that build held no run of the tile
(``tfe_tile: no run of its own has judged this GDS``), so its power counted the
tiles at nothing. The tile's release run then compared its figures with the
record of tile-19, which the release rebuilt byte for byte, and passed. The
block was signed off again after it, with ``--record``. The checkout was moved
to commit af4efa9 for the last two runs, which adds the two records to 503eb8b
and changes no file that the layouts are built from. The block's own
``--release`` run was not made, for lack of time.

2. Sign-off
===========

The tile's release run ended as follows.

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 160 s
   PASS  slack        30 of 30 items passed, 163 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  power        3 of 3 items passed, 1729 s
   PASS  ir           2 of 2 items passed, 1793 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=29695 die_area_um2=8911.3 core_area_um2=8506.6 cell_area_um2=5636.1 wire_length_um=2.4486e+05 power_mw=21.261 period_ns=1 setup_slack_ns=0.010628 hold_slack_ns=0.009775 timed_endpoints=30346 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The block's run ended as follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 167 s
   PASS  slack        36 of 36 items passed, 618 s
   PASS  power        4 of 4 items passed, 634 s
   PASS  lvs          7 of 7 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  clocks       16 of 16 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 2414 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=18879 die_area_um2=1.9254e+05 core_area_um2=1.9254e+05 cell_area_um2=5294.3 wire_length_um=6.5168e+05 power_mw=421.77 period_ns=1 setup_slack_ns=0.056786 hold_slack_ns=0.002322 timed_endpoints=56510 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3. Own checks
=============

These are the lines of ``make signoff`` for the project's own checks.

.. code-block:: text

   signoff: signoff-tile
   signoff: signoff-block
   signoff: flat-timing
   CHECK PASS: flat timing
   signoff: net-length-block
   net length: 27984 nets on tile pins, 25428 routed, 2556 estimated, longest 15.6 um
   CHECK PASS: every net on a tile pin within 20.0 um
   signoff: tile-cover-block
   CHECK PASS: tile cover, 1506146 shapes of 60769 nets clear of 16 tiles
   signoff: scan-shift-block SCAN_BLOCK_LAYOUT=final
   CHECK PASS: scan shift block
   signoff: scan-shift-tile
   CHECK PASS: scan shift placed tile
   signoff: fourstate
   CHECK PASS: fourstate block with the shortest resets
   CHECK PASS: fourstate block with the core reset past the ring reset
   CHECK PASS: fourstate placed tile
   signoff: vt-share
   vt_share: PASS, every share is at most 35.0%
   signoff: failed: signoff-tile signoff-block

Flat timing of the release layouts gave, among others, the following lines.

.. code-block:: text

   flat: SS pin-pair vertical 10.1 ps over 8 pairs, worst u_tile_r2c3 333.0 ps, u_tile_r3c3 322.9 ps
   flat: SS pin-pair horizontal 5.1 ps over 8 pairs, worst u_tile_r1c2 327.9 ps, u_tile_r1c3 333.0 ps
   flat: SS pin-pair centre 15.3 ps over 4 pairs, worst u_tile_r1c1 343.2 ps, u_tile_r1c2 327.9 ps
   flat: SS strip-pair launch -15.1 ps over 16 tiles, worst u_tile_r1c0 533.7 ps, its strip registers 548.8 to 584.4 ps
   flat: SS setup ports-in:pt_* 76.8 ps 0 endpoints, of 256 timed, worst from pt_in[226] to u_tile_r3c0/pt_out[34]$_DFF_P_/D
   flat: SS hold ports-out:pt_* 28.3 ps 0 endpoints, of 256 timed, worst from u_tile_r0c3/pt_out[42]$_DFF_P_/QN to pt_out[42]
   flat: SS setup registers 27.3 ps 0 endpoints, worst from u_tile_r3c3/u_recip.seed_q4[1]$_DFF_P_/QN to u_tile_r3c3/u_recip.correction_q5[16]$_DFF_P_/D
   flat: SS hold registers 24.6 ps 0 endpoints, worst from u_group_input.s1_x[7]$_DFF_P_/QN to u_origin.s2_x[0][7]$_DFF_P_/D
   flat: SS skew clk 82.8 ps over 118271 pins, earliest u_tile_r3c3/u_i_bary.bary[10]$_DFF_P_/CLK 509.5 ps, latest u_launch.g_copy[4].launch_valid$_SDFF_PP0_/CLK 592.3 ps
   flat: FF pin-pair vertical 15.3 ps over 8 pairs, worst u_tile_r1c2 211.4 ps, u_tile_r0c2 226.8 ps
   flat: FF pin-pair horizontal 10.7 ps over 8 pairs, worst u_tile_r0c2 226.8 ps, u_tile_r0c3 216.1 ps
   flat: FF pin-pair centre 5.8 ps over 4 pairs, worst u_tile_r0c1 221.0 ps, u_tile_r0c2 226.8 ps
   flat: FF strip-pair launch 13.5 ps over 16 tiles, worst u_tile_r0c2 336.5 ps, its strip registers 323.0 to 342.2 ps
   flat: FF hold quad-mate 66.5 ps 0 endpoints, of 2944 timed, worst from u_tile_r0c3/u_mate.west_coord_q14[29]$_DFF_P_/QN to u_tile_r0c2/u_mate.dvdx_q15[5]$_DFF_P_/D
   flat: FF hold pass-through 75.8 ps 0 endpoints, of 768 timed, worst from u_tile_r0c1/pt_out[59]$_DFF_P_/QN to u_tile_r0c2/pt_out[59]$_DFF_P_/D
   flat: FF setup ports-in:pt_* 252.1 ps 0 endpoints, of 256 timed, worst from pt_in[166] to u_tile_r2c0/pt_out[38]$_DFF_P_/D
   flat: FF hold ports-out:pt_* 26.4 ps 0 endpoints, of 256 timed, worst from u_tile_r0c3/pt_out[42]$_DFF_P_/QN to pt_out[42]
   flat: FF setup registers 326.1 ps 0 endpoints, worst from u_tile_r0c2/scan_lockup_0/Q to u_tile_r0c3/pt_out[6]$_DFF_P_/SI
   flat: FF hold registers 8.1 ps 0 endpoints, worst from u_origin.s3_a[1][14]$_DFF_P_/QN to u_coef_store.s2_set[239]$_DFF_P_/SI
   flat: FF skew clk 33.6 ps over 118271 pins, earliest u_tile_r2c2/u_terms_delay.g_stage[10].held[95]$_DFF_P_/CLK 312.8 ps, latest u_settings_sync.guard_count[4]$_SDFFE_PP0P_/CLK 346.4 ps
   CHECK PASS: flat timing

4. Hand-off
===========

``make handoff`` built 31 files with these checks and notes.

.. code-block:: text

   CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   CHECK PASS: handoff smoke test SS
   CHECK PASS: handoff smoke test FF
   handoff: 31 files in build/handoff/MANIFEST, tree clean
   commit  503eb8bc12eda49f9c71c562f2d89405966b2573
   tree    clean
   note: the SRAMs (7 fakeregfile_128x64) stand in sculptor_tfe.gds as empty black boxes, since the kit gives them no layout
   note: extraction has one rules file of one corner, so each level's one SPEF serves SS, TT and FF
   note: the timing views are of functional mode, one session a corner; the block's is written flat from the tiles' netlists and SPEFs, without set_driving_cell
   note: the SRAM has a typical view only, read at every corner with a 10% derate, so a figure that rests on it is an estimate; 0 of the 188 port paths compared start or end at an SRAM
   note: the block was laid out on the tile views handed off
   check: CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   check: CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   check: CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   check: CHECK PASS: handoff smoke test SS
   check: CHECK PASS: handoff smoke test FF

The MANIFEST lists every file with its sha256.

.. code-block:: text

   75ed72f3ea22f390f75328b049f4e7a057f966a516ccf0f081b2bd7b211bd750  checks/compare.txt
   99d88b3d2982b78753a09d67969ab76d4336f4fabfc4253ecbc5b582a7355d80  checks/pins.txt
   e2d2702e80df26f45a0d542985d6bd707372e79816d038e80568e71e56990dc6  checks/smoke_ff.txt
   8f0ca8dbeb3fc3253a1706ca49e22742db095ddf4619fd15663f908c5809adc9  checks/smoke_ss.txt
   72f38976ec0fa0d39381460793f310a859004ce80eb2f14d39571f48387ea8f4  checks/views.txt
   2972dc523716df5e72620e33712ad343a1ef0f11ba3dbb8d025b98f664bd330f  doc/integration.rst
   847ffaf39eca918d420af853a837035c6441cde451831d3661567d67d2ee0d64  doc/interface.rst
   4f3d8502544941e862bce298ab2f75e76ba23f336a92c79df4d2a2912dc2a5f7  doc/signoff.csv
   81e7cf429cdc321fbf573b1e33ef9a8ee945b7027818d3b4609b97cd6515dd6b  sculptor_tfe/sculptor_tfe.def
   9fa49ff1143f0de34380ab8eac755998e648fca2299b3090b314104734e32770  sculptor_tfe/sculptor_tfe.func.sdc
   2b9298314f4103a6e738b12c61289fda27b8154788a907377a5a8543abe0c9d2  sculptor_tfe/sculptor_tfe.gds
   307cdec6ba4f3fa224ef77cfda9e67ea32fe94cf6a5d91c7a3e923baef9b1b1a  sculptor_tfe/sculptor_tfe.lef
   516fe5441fb0b986d24e615ac2d664d7791279a61139ef3e53fc681eb7fcbf1a  sculptor_tfe/sculptor_tfe.pass_through.csv
   2808cfcb61be16d21e4897cf0357f5e3444a76641a5aab21519d1fd142a7de9d  sculptor_tfe/sculptor_tfe.pg.v
   021eb235f40dd68af2db6cd592a319e9b5543f72b1bbda7b4784559b677b1c03  sculptor_tfe/sculptor_tfe.scan_shift.sdc
   44ce7c5bf518524a2ed603ea2d907ed3de223846eb86e75b47e89d7295cc2a96  sculptor_tfe/sculptor_tfe.spef
   4892fefa8851e261238f3da002c4d507fb6d1d791d0738e7aa7649d39eb0db37  sculptor_tfe/sculptor_tfe.v
   b21ee31e26e4feb05b9aa73ee379d288815de2725bf0e63b870c70a011a7ba14  sculptor_tfe/sculptor_tfe_ff.lib
   94c3eb594e7288cea981825d8856cf21bbaab3fa6920f1e92e17b5fa3ac372a9  sculptor_tfe/sculptor_tfe_ss.lib
   3ffedadf6180d8e2ed721d2cc6787a772f50ae47b3fd423aeb23ccee235495d0  sculptor_tfe/sculptor_tfe_tt.lib
   5fc87f1909b3bfd1a1b3fbbf7818dfe11e96edab8662419190a043bf2d0ba663  tfe_tile/tfe_tile.def
   002d898a328fc94cde290f6e8f25a0ab9b422354b0ce0d4b41776f1dbc4a18a7  tfe_tile/tfe_tile.func.sdc
   06988090d7da394e63df3216cceef8b452da21762d2d8312e944872eecd7a87d  tfe_tile/tfe_tile.gds
   cd735cfeb6598acce17fe94ce4549e8678450446b4beefc628b99922190374ca  tfe_tile/tfe_tile.lef
   502b7c22de0ee67716df6dfc78d2fd7bb0e035d93f9d0dfcff719eaa74e6886e  tfe_tile/tfe_tile.pg.v
   3a7853588f3e3fd9dcc625a70c9553fc9f3db137866ade18d630187d598aa5dd  tfe_tile/tfe_tile.scan_shift.sdc
   45dedae42c82985d79b10cc965617ea4a047c4765179c1c5cb8aa5ab377698f0  tfe_tile/tfe_tile.spef
   98eef2950b70d963add0b4c457943cbd7dc226458f7624425644f1a3be487072  tfe_tile/tfe_tile.v
   164c3566fb6b9fe00709cd619982c59c945018ab0b09cd0788cc63b735dbb856  tfe_tile/tfe_tile_ff.lib
   e180591e537fd40d626b66dc213f4babcaa0ca75265a922270bcdb11d60decb6  tfe_tile/tfe_tile_ss.lib
   df48d2b0018ec2fb15e36e8b6b46012dc3e8b7280dfb63a92ef962ed2b152a06  tfe_tile/tfe_tile_tt.lib

5. Open
=======

- The block's release run (``--release``) was not made.
- The block flow reads setup worse than sign-off: +24.6 ps in its final report
  against +56.8 ps in sign-off's slack check, since only the tile's flow reads
  output delays as sign-off does. Its hold reading (+3.6 ps against +2.3 ps)
  agrees within 1.3 ps. The tile's final stage reads +5.1 ps of setup and
  +9.5 ps of hold against sign-off's +10.6 and +9.8 ps.
- The tile's register paths keep 3,394 hold cells, and bcast_b_in 1,363 at its
  34 ps budget (census 02).
- The global router's detours on the tile tree's long nets are made up for by
  the block's ECO, not prevented.
- Another SRAM arrangement to shrink the strip band was not tried.
- The SRAMs are empty black boxes in the GDS; their layout must be merged at
  integration.
