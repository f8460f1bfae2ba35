=======================================================
Block run 52: the strip's clock step by the tiles' lead
=======================================================

Block-51 (``block-51-strip-grid.rst``) put the strip's M5 straps at 2.7 um
after the release run of 13fcdf8 had failed the block's static drop. This
record gives the release run that followed on block-51, the miss that it
found in flat timing, and run block-52, which is block-51 with the ECO's
strip step judged anew. The RTL, the tile and the floorplan are those of
block-51; block-52 is the block of release 1.3.

1. The run of commit 8b8c4bc
============================

``make signoff`` ran in a clean checkout of 8b8c4bc with an empty build
folder from 2026-12-22T17:28:55Z to 18:27:32Z. The tile rebuilt as tile-29
(same sign-off figures) and the block as block-51 (flow setup +73.7 ps, hold
+4.7 ps, no routing violations). Sign-off passed at both levels:

.. code-block:: text

   SIGNOFF PASS tfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 675 s          (block; VDD 1.22 %)
   figures: synth_cells=23682 die_area_um2=1.608e+05 cell_area_um2=6288.3 wire_length_um=7.2207e+05
            power_mw=360.06 setup_slack_ns=0.069579 hold_slack_ns=0.003213 timed_endpoints=66932
   SIGNOFF PASS sculptor_tfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the project's own checks, net length, tile cover, scan shift of block
and tile, four-state, SLVT share and the census goals passed, and flat
timing failed:

.. code-block:: text

   flat: SS strip-pair launch 26.1 ps over 16 tiles, worst u_tile_r1c0 453.9 ps, its strip registers 427.8 to 451.3 ps
   flat: FF strip-pair launch 27.2 ps over 16 tiles, worst u_tile_r3c3 285.6 ps, its strip registers 258.4 to 267.2 ps
   miss: SS strip-pair launch 26.1 ps over the 25 ps limit
   miss: FF strip-pair launch 27.2 ps over the 25 ps limit
   CHECK FAIL: flat timing, 2 misses

The tile's release run (``make release-tile``, 18:27:32Z to 18:40:59Z)
passed with its record (``SIGNOFF PASS tfe_tile: 28 passed``, record 16 of
16). The block's release run was stopped at its start, since the block
had to change.

2. Cause
========

A tile times its strip inputs with no hold budget, so flat timing bounds
how far the earliest strip register that launches into a tile leads that
tile's mean, 25 ps at each corner (specification, section 7.2). The ECO's
log of block-51 reads:

.. code-block:: text

   eco: neighbor pins at most 32.1 ps apart before the steps
   eco: a step adds 27.3 ps at SS and 15.3 ps at FF
   eco: a buffer ahead of clk_half_nc0, neighbor pins now at most 21.8 ps apart
   eco: a buffer ahead of u_tile_r3c0, u_tile_r3c1, u_tile_r3c2, u_tile_r3c3, neighbor pins now at most 20.3 ps apart
   eco: the strip leads the tiles by 1.4 ps at SS and 9.8 ps at FF, 25.9 ps apart at most after a step
   eco: 0 buffers ahead of the strip tree, whose registers lead the tiles' by 9.8 ps at most

The tiles' pins had come out of routing up to 32.1 ps apart, against at
most 7.2 ps on the clock-tree stage's estimates at SS. The ECO's steps
closed the neighbor pairs, and in doing so moved column 0's north half
(u_tile_r1c0 among it) and tile row 3 (u_tile_r3c3 among it) later. The
strip's step was then judged on the two trees' means alone, which stood
9.8 ps apart at most, under the 8 ps lead on which it steps only where the
gap narrows, so no step went in; the per-tile lead that flat timing bounds
was not read.

Why the pins spread so far in routing was not found. A probe of
block-51's routed database read the tile tree's column-half nets at 256.8
to 259.9 um each, but ``clk_half_nc1_net`` at 306.9 um; the nets of
block-50 were lost with its build, so no comparison was made.

3. Change
=========

The ECO (``flow/block/eco.tcl``, 7a30f37) finds, for each tile, the strip
registers behind its input pins (every tile pin but ``clk`` and
``scan_en``, as flat timing takes them), and steps the strip's tree while
the earliest of them leads the tile's mean by 20 ps or more at a corner,
and only where the step narrows the worst of those leads and of the strip
mean's trail behind the tiles' mean over both corners. On block-51's routes
the ECO's extraction reads the leads 5.7 and 7.5 ps above flat timing's.

.. code-block:: text

   eco: the strip's launch leads a tile by 31.8 ps at SS and 34.7 ps at FF at most, its mean trails the tiles' by -1.4 and -9.8 ps
   eco: a step ahead of the strip tree would leave 22.7 ps at most, against 34.7 ps now
   eco: the strip's launch leads a tile by 7.8 ps at SS and 20.7 ps at FF at most, its mean trails the tiles' by 22.6 and 4.1 ps
   eco: a step ahead of the strip tree would leave 42.6 ps at most, against 22.6 ps now
   eco: 1 buffers ahead of the strip tree, whose launch leads a tile by 20.7 ps at most

3.1 Block-52
------------

Block-52 ran the ECO and final stages again on block-51's routed database
in the main build (8 threads in the ECO): setup +70.8 ps and hold +4.5 ps at
the flow's end, no routing violations after the ECO's routing. Flat timing
passes:

.. code-block:: text

   flat: SS pin-pair vertical 19.4 ps over 8 pairs, worst u_tile_r1c2 291.4 ps, u_tile_r0c2 272.0 ps
   flat: SS strip-pair launch 1.9 ps over 16 tiles, worst u_tile_r1c0 453.8 ps, its strip registers 451.8 to 475.4 ps
   flat: SS skew clk 80.8 ps over 83420 pins, earliest u_tile_r0c2/valid[23]$_SDFF_PP0_/CLK 411.6 ps, latest u_origin.s3_c[1][28]$_DFF_P_/CLK 492.3 ps
   flat: SS hold ports-out:res_* 15.0 ps 0 endpoints, of 1764 timed
   flat: FF pin-pair vertical 18.2 ps over 8 pairs, worst u_tile_r2c0 169.8 ps, u_tile_r3c0 188.0 ps
   flat: FF strip-pair launch 13.2 ps over 16 tiles, worst u_tile_r3c3 285.5 ps, its strip registers 272.3 to 281.2 ps
   flat: FF hold registers 5.6 ps 0 endpoints
   flat: FF skew clk 49.1 ps over 83420 pins
   CHECK PASS: flat timing

Sign-off's slack and electrical groups alone (``make slack-block``) passed
with setup +69.2 ps and hold +2.93 ps at FF. The census of block-52 is
census 05, and its sign-off figures are in the record of release 1.3.

4. Thinner than release 1.2.1
=============================

- Neighbor pins: 19.4 ps at SS (16.7 ps in release 1.2.1), 0.6 ps under the
  20 ps bound. The ECO steps by a BUFx4, which added 27.3 ps at SS ahead of a
  column half, so it cannot close the pairs that routing left 32.1 ps apart
  more finely than that; a finer step and the cause of the spread are left
  open.
- Flat skew: 80.8 ps at SS (57.8 ps), under the 100 ps bound. The strip's
  step puts its latest registers 80.8 ps after the earliest tile register.
- Block hold at FF in sign-off: +2.93 ps (+3.2 ps). The worst path at FF is
  ``u_coef_store.beat_data[24]`` into the write data of SRAM 6
  (``wdata_in[24]``) through an inverter and a slew buffer, against the
  SRAM's 50 ps hold time from its typical-only view; the flow's final report
  reads the same path at +4.8 ps, 1.9 ps above sign-off, the gap between the
  flow's extraction and sign-off's that release 1.2.1 found at 1.5 ps.
- The output hold of ``res_*`` in flat timing fell from 29.2 to 15.0 ps at SS
  with the strip's step, since the ports count from the strip's registers.

row: stage=final (ECO steps the strip by each tile's launch lead), wns_ps=+70.8, tns_ps=0, hold_ps=+4.5, overflow=n/a, drc=0, area_um2=6304.4
