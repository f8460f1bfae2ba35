===========
Release 1.1
===========

Release 1.1 of Sculptor-TFE was built from commit 8e0eaaa in a clean checkout
with an empty build folder. Its layouts are the tile of run tile-19 and the
block of run block-30, byte for byte: the release's ``6_final.def`` and
``6_final.gds`` of both levels have the same sha256 as those runs'. The tile
is release 1.0's; the block keeps release 1.0's floorplan, pins and grid and
was laid out again by the flow of commit d7fd60f, which reads the outputs'
setup delays as sign-off does (``block-26-flow-reading.rst``). The RTL is the
frozen one of 613ee99.

1. What was run
===============

The runs and their times (UTC) are given in the following table.

==============================================  =====================  =====================
Run                                             Start                  End
==============================================  =====================  =====================
``make signoff``, commit 8e0eaaa                2026-12-21T13:52:12Z   2026-12-21T15:36:24Z
``make release-tile``                           2026-12-21T15:35:52Z   2026-12-21T16:01:58Z
``make release-block``                          2026-12-21T16:01:58Z   2026-12-21T16:52:14Z
``make handoff``, commit 8e0eaaa                2026-12-21T16:52:14Z   2026-12-21T16:56:51Z
``make handoff``, commit e589440                2026-12-21T16:57:28Z   2026-12-21T16:57:32Z
==============================================  =====================  =====================

``make signoff`` built both levels from the RTL, ran the sign-off command on
each with ``--record``, which renewed the record of figures
(``signoff.csv``), and then ran every own check; every part passed. The
tile's release run was started 32 s before ``make signoff`` ended, while the
last of the own checks were still running, since none of them reads the
sign-off's folders; the block's release run waited for
both. Each release run compared its figures with the record that
``make signoff`` had written in the same checkout. That record and the
release's figures in the README and the datasheet were committed as e589440,
which changes no file that the layouts or views are built from; the checkout
was moved to it and ``make handoff`` run again, which found every view and
check current and wrote the manifest anew with the committed documents.

2. Sign-off
===========

The tile's run in ``make signoff`` ended as follows.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1540 s
   PASS  power        3 of 3 items passed, 1767 s
   PASS  ir           2 of 2 items passed, 1856 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=29695 die_area_um2=8911.3 core_area_um2=8506.6 cell_area_um2=5636.1 wire_length_um=2.4486e+05 power_mw=21.261 period_ns=1 setup_slack_ns=0.010628 hold_slack_ns=0.009775 timed_endpoints=30346 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The block's run in ``make signoff`` ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 692 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  lvs          7 of 7 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1259 s
   PASS  clocks       16 of 16 items passed, 1302 s
   PASS  routing      6 of 6 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 3452 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=18879 die_area_um2=1.9254e+05 core_area_um2=1.9254e+05 cell_area_um2=5265.3 wire_length_um=6.5041e+05 power_mw=421.78 period_ns=1 setup_slack_ns=0.042777 hold_slack_ns=0.001675 timed_endpoints=56510 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's release run ended as follows.

.. code-block:: text

   PASS  power        3 of 3 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=29695 die_area_um2=8911.3 core_area_um2=8506.6 cell_area_um2=5636.1 wire_length_um=2.4486e+05 power_mw=21.261 period_ns=1 setup_slack_ns=0.010628 hold_slack_ns=0.009775 timed_endpoints=30346 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The block's release run ended as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 2995 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25 synth_cells=18879 die_area_um2=1.9254e+05 core_area_um2=1.9254e+05 cell_area_um2=5265.3 wire_length_um=6.5041e+05 power_mw=421.78 period_ns=1 setup_slack_ns=0.042777 hold_slack_ns=0.001675 timed_endpoints=56510 exceptions=16 excepted_endpoints=144 max_delays_ns=11
   SIGNOFF PASS sculptor_tfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's sign-off measured 1.27% of static drop in its grid (VSS, 8.92 mV
at an SRAM) and 1.25% on VDD, with each tile at its own run's 21.26 mW; the
tile 0.36% (VSS) and 0.32% (VDD). DRC ran on 396 of the block's 1,980
windows and 36 of the tile's 99; 254,154 markers on the block in 17 rules and
16,293 on the tile in 11 rules lie in the rules that stock blocks break too,
which the deck does not judge.

3. Own checks
=============

These are the lines of ``make signoff`` for the project's own checks.

.. code-block:: text

   signoff: flat-timing
   CHECK PASS: flat timing
   signoff: net-length-block
   net length: 27984 nets on tile pins, 25428 routed, 2556 estimated, longest 15.6 um
   CHECK PASS: every net on a tile pin within 20.0 um
   signoff: tile-cover-block
   CHECK PASS: tile cover, 1498736 shapes of 60125 nets clear of 16 tiles
   signoff: scan-shift-block SCAN_BLOCK_LAYOUT=final
   scan: unload: 32648 of 32648 captured bits at scan_out as captured
   CHECK PASS: scan shift block
   signoff: scan-shift-tile
   CHECK PASS: scan shift placed tile
   signoff: fourstate
   CHECK PASS: fourstate block with the shortest resets
   CHECK PASS: fourstate block with the core reset past the ring reset
   CHECK PASS: fourstate placed tile
   signoff: vt-share
   vt_share: PASS, every share is at most 35.0%
   signoff: every part passed

Flat timing of the release layouts gave, among others, the following lines.

.. code-block:: text

   flat: SS pin-pair vertical 10.3 ps over 8 pairs, worst u_tile_r2c3 337.3 ps, u_tile_r3c3 327.0 ps
   flat: SS pin-pair horizontal 19.7 ps over 8 pairs, worst u_tile_r3c2 346.7 ps, u_tile_r3c3 327.0 ps
   flat: SS pin-pair centre 15.4 ps over 4 pairs, worst u_tile_r3c1 331.4 ps, u_tile_r3c2 346.7 ps
   flat: SS setup ports-in:pt_* 75.7 ps 0 endpoints, of 256 timed, worst from pt_in[226] to u_tile_r3c0/pt_out[34]$_DFF_P_/D
   flat: SS setup ports-out:pt_* 9.6 ps 0 endpoints, of 256 timed, worst from u_tile_r0c3/pt_out[55]$_DFF_P_/QN to pt_out[55]
   flat: SS hold ports-out:pt_* 24.4 ps 0 endpoints, of 256 timed, worst from u_tile_r0c3/pt_out[63]$_DFF_P_/QN to pt_out[63]
   flat: SS setup registers 27.3 ps 0 endpoints, worst from u_tile_r0c0/u_recip.seed_q4[1]$_DFF_P_/QN to u_tile_r0c0/u_recip.correction_q5[16]$_DFF_P_/D
   flat: SS hold registers 4.9 ps 0 endpoints, worst from u_group_input.s1_x[11]$_DFF_P_/QN to u_origin.s4_origin[0][40]$_DFF_P_/SI
   flat: SS skew clk 80.9 ps over 118271 pins, earliest u_tile_r3c3/u_i_bary.bary[10]$_DFF_P_/CLK 513.6 ps, latest u_launch.g_copy[4].launch_valid$_SDFF_PP0_/CLK 594.5 ps
   flat: FF pin-pair vertical 17.3 ps over 8 pairs, worst u_tile_r2c2 214.1 ps, u_tile_r3c2 231.4 ps
   flat: FF pin-pair horizontal 13.6 ps over 8 pairs, worst u_tile_r3c2 231.4 ps, u_tile_r3c3 217.7 ps
   flat: FF pin-pair centre 16.7 ps over 4 pairs, worst u_tile_r3c1 214.7 ps, u_tile_r3c2 231.4 ps
   flat: FF setup ports-out:pt_* 180.9 ps 0 endpoints, of 256 timed, worst from u_tile_r3c3/pt_out[53]$_DFF_P_/QN to pt_out[245]
   flat: FF hold ports-out:pt_* 25.0 ps 0 endpoints, of 256 timed, worst from u_tile_r0c3/pt_out[18]$_DFF_P_/QN to pt_out[18]
   flat: FF hold registers 1.8 ps 0 endpoints, worst from u_group_input.s1_x[11]$_DFF_P_/QN to u_origin.s4_origin[0][40]$_DFF_P_/SI
   flat: FF skew clk 34.3 ps over 118271 pins, earliest u_tile_r2c0/u_terms_delay.g_stage[10].held[95]$_DFF_P_/CLK 312.2 ps, latest u_settings_sync.guard_count[4]$_SDFFE_PP0P_/CLK 346.5 ps
   CHECK PASS: flat timing

The census of the release layouts (``make census-cells``, run on the build of
block-30, whose layouts are these byte for byte) counts 648,325 cells placed
flat, of which 478,686 are registers, clock gates and logic, 96,800 hold
cells (5,691 in each tile and 5,744 in the strip, against 6,123 in the strip
of release 1.0) and 34,459 port and feed buffers.

4. Hand-off
===========

The first ``make handoff`` built 31 files, and its five checks passed.

.. code-block:: text

   CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   CHECK PASS: handoff smoke test SS
   CHECK PASS: handoff smoke test FF

The manifest of the second run, at commit e589440, holds these lines among its
notes.

.. code-block:: text

   commit  e589440f24c86f601da79c6c722508f66c4b6a4e
   tree    clean
   note: port budgets of clk count from u_origin.s3_bias[1]$_DFF_P_/CLK, 544.5 ps after the clk pin at SS
   note: port budgets of ring_clk count from u_ring.capture_data[28]$_DFF_P_/CLK, 179.0 ps after the ring_clk pin at SS
   note: port budgets of clk count from u_origin.s3_bias[1]$_DFF_P_/CLK, 334.6 ps after the clk pin at FF
   note: port budgets of ring_clk count from u_ring.capture_data[28]$_DFF_P_/CLK, 116.8 ps after the ring_clk pin at FF
   note: the block was laid out on the tile views handed off
   check: CHECK PASS: handoff compare, every port path of the view within 5.0 ps of flat timing
   check: CHECK PASS: pass-through pin order, bit 64r+k in and out at one height within tile row r
   check: CHECK PASS: handoff views, every port in the LEF, the netlist and each Liberty view, with its arcs
   check: CHECK PASS: handoff smoke test SS
   check: CHECK PASS: handoff smoke test FF

Its files and their sha256 follow. They differ from the first run's only in
``doc/integration.rst``. The tile's files are release 1.0's byte for byte,
and so are the block's LEF and pass-through pin order; the block's GDS, DEF,
netlists, SPEF, SDC and Liberty views are new.

.. code-block:: text

   138f239e6f548ac04c195163cb6553372d5aa8f5eb25b3943d33452c5927a334  checks/compare.txt
   b74c9f3e987ac2df71bff849cc3c0f0d494ed56798ca527f1f9c59086dd7def6  checks/pins.txt
   3d77c7f9e66eef6b3f5a45317f0450d0a61aa52111cfabab7663e1f59fc0120a  checks/smoke_ff.txt
   f3ee535aaada2849bf410b1fe3708d45e14402d927244e0435e3ab4f9f743e8f  checks/smoke_ss.txt
   72f38976ec0fa0d39381460793f310a859004ce80eb2f14d39571f48387ea8f4  checks/views.txt
   15ac1c8e1adf905fab0a281b2189aba544ae2292c997a4b79b0efa5f92682fdf  doc/integration.rst
   847ffaf39eca918d420af853a837035c6441cde451831d3661567d67d2ee0d64  doc/interface.rst
   51bbc6f699a4bedad77b8cfc12fcc71adc27562674f7e65841cdd09dafee64e4  doc/signoff.csv
   00f327e6cf0c2d51c3d8d967211e16de67d99805910954b4d5313e34f476551f  sculptor_tfe/sculptor_tfe.def
   75046087b61ceaf8a0666c6ebabda177de89b8ff4a71e92350b7bbdc2afaaa74  sculptor_tfe/sculptor_tfe.func.sdc
   e28d7e11b7c12d385c3b85f0aafa1337dc12fbbbdc68715774e7af95d16d5ed6  sculptor_tfe/sculptor_tfe.gds
   307cdec6ba4f3fa224ef77cfda9e67ea32fe94cf6a5d91c7a3e923baef9b1b1a  sculptor_tfe/sculptor_tfe.lef
   516fe5441fb0b986d24e615ac2d664d7791279a61139ef3e53fc681eb7fcbf1a  sculptor_tfe/sculptor_tfe.pass_through.csv
   20a351f0d3c4cd6701b14518d83ee0773d9e7c64bff790b63bb8f8a26fcae592  sculptor_tfe/sculptor_tfe.pg.v
   ec31525de03f1f83ec3b86411cb44272007b6c787c60fb73bb92c8b6640b010c  sculptor_tfe/sculptor_tfe.scan_shift.sdc
   027e1a27b69d9f4477df957480cac735b2eed7dcdb0e82a0ff4938c149ee5a06  sculptor_tfe/sculptor_tfe.spef
   3646531983a44863919a841507f9462821736b49c354273e9c99e631a1c17202  sculptor_tfe/sculptor_tfe.v
   155ab82423402f48ba114c5f14b085fce8c0a8ea9023d2777b0c5e10877d387d  sculptor_tfe/sculptor_tfe_ff.lib
   3e120d85084a5d80829d8624d2ec3fb38277c18550594a3f95561b9c80e0c600  sculptor_tfe/sculptor_tfe_ss.lib
   5cb3e9ff660bce05f76c064dbc48ab46b843d85e5e8359577f5c98428630e2a7  sculptor_tfe/sculptor_tfe_tt.lib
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

5. Release 1.0 and 1.1
======================

================================  =================  =================
Figure                            Release 1.0        Release 1.1
================================  =================  =================
Block setup, SS (sign-off)        +56.8 ps           +42.8 ps
Block hold, FF (sign-off)         +2.3 ps            +1.7 ps
Block flow's final setup, SS      +24.6 ps           +39.5 ps
Block flow's final hold, FF       +3.6 ps            +2.2 ps
Strip cells, placed               42,025             41,381
Strip hold cells                  6,123              5,744
Block cell area                   5,294.3 um2        5,265.3 um2
Block wire length                 651,682 um         650,414 um
Block power, bench workload       421.8 mW           421.8 mW
Flat skew, SS and FF              82.8 and 33.6 ps   80.9 and 34.3 ps
Neighbor tile pins, worst         15.3 ps            19.7 ps (SS)
================================  =================  =================

Release 1.0's strip counts come from its record's flat census and block-25's
final report.

6. Open
=======

- The block flow reads the output delays' setup as sign-off does at SS,
  within 6 ps on the outputs compared and 3.3 ps at the worst endpoint. At
  FF one set of constraints serves both corners, so it reads output setup about 40 ps
  more loosely than sign-off (``scan_out[2]``: +225.6 ps against +186.4 ps);
  setup at FF does not bind. Output hold is read about 80 ps more strictly
  at SS, as the specification's section 7.1 says, and that margin costs the
  strip's hold cells on tile-to-port paths (2,794 in the census above). The
  tile's final stage read +5.1 ps of setup at SS and +9.5 ps of hold at FF
  against sign-off's +10.6 ps and +9.8 ps; read on its final database it
  gave +68.0 ps of setup at FF (sign-off +50.7 ps) and +14.1 ps of hold at
  SS (sign-off +25.4 ps).
- The flat check and the block's Liberty view read a port delay from the
  reference's early arrival, as the router does, and the block flow now
  repairs against sign-off's reading, not that stricter one. ``pt_out`` keeps
  +9.6 ps of setup at SS in flat timing and so in the view that the chip
  times with, where sign-off reads +72.8 ps (``pt_out[225]``).
- ``u_tile_r3c2``'s clock pin comes 19.7 ps after ``u_tile_r3c3``'s at SS,
  against the 20 ps bound. The ECO measured it at 358.1 ps on the extracted
  wires, against 335.9 to 353.7 ps for the other tiles, and since it can only
  delay early tiles, it left it; why that pin is late on the routed tree was
  not examined.
- The tile's register paths keep 3,394 hold cells, and ``bcast_b_in`` 1,363
  at its 34 ps budget.
- A row of turned SRAMs shrank the strip band to 48.6 um at global route but
  left 364 SRAM pins unreachable in detailed routing
  (``trial-sram-row.rst``); the band stays at 70.2 um.
- The SRAMs are empty black boxes in the GDS; their layout must be merged at
  integration.
