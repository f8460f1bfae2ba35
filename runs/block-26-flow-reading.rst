=====================================================
Block runs 26 to 30: the flow reads ports as sign-off
=====================================================

Runs block-26 to block-30 laid the block out again from the floorplan on the
tile of tile-19, to bring the block flow's final timing within about 5 ps of
sign-off's. Each ran with 4 threads (8 in detailed and ECO routing) and took
5 to 8 minutes. Sign-off was run on each with ``--only slack,electrical`` into
a folder of its own. Block-30 is built by commit d7fd60f.

1. The cause
============

On the released block (block-25) the flow's final stage read +24.6 ps of
setup at SS where sign-off read +56.8 ps. The two were compared path by path
on block-25's final database, with both corners loaded, and two causes were
found.

Port delays
   Sign-off times the block with the tiles' Liberty views and reads an
   output's ``-max`` delay from the late clock arrival at its reference
   register, with no credit for a shared clock path. The router's timer takes
   the early arrival and credits the path shared with the launching register.
   In the block the tiles' clock leaves the strip's tree at the clock port, so
   the whole of the reference's clock path counts: its late less early spread
   was about 81.5 ps at SS. ``pt_out[63]`` read +24.4 ps of setup in the flow
   and +105.7 ps in sign-off. For ``-min`` delays the router takes the late
   arrival and sign-off the early one: ``pt_out[42]`` read +33.3 ps of hold at
   SS in the flow and +114.1 ps in sign-off.

Extraction
   On the strip's worst register path, ``u_origin.s2_x[2][8]`` to
   ``u_origin.s3_a_high[2][37]``, the flow's data arrival was 1,479.2 ps and
   sign-off's 1,463.7 ps, with the clock arrivals within 1.3 ps. Net
   ``_35872_`` on it had 6.97 fF in the flow's extraction, all to ground, and
   6.50 fF in sign-off's, couplings included. This is left as it is: the flow
   reads register paths a little worse than sign-off.

2. What each run showed
=======================

block-26
   Every block stage reads the constraints through
   ``read_block_constraints``, which moves each output ``-max`` delay by the
   reference's late less early spread at SS, less the credit on that port's
   own worst path. On block-25's database this reading gave ``pt_out[63]``
   +106.1 ps (sign-off +105.7 ps), ``grp_ready`` +321.8 ps (+321.0 ps),
   ``cred_open`` +191.1 ps (+196.2 ps) and ``ring_out_valid`` +5,486.8 ps
   (+5,495.3 ps). The block then laid out gave +38.5 ps and +1.3 ps in the
   flow and +42.5 ps and +1.8 ps in sign-off, with 363 fewer cells than block-25,
   but sign-off's electrical check failed: ``feed_r3c2_scan_en15645/A`` had
   333.4 ps of slew against the 320 ps limit in the ``scan_shift`` mode at SS.
   The ECO's repair had put a BUFx2 on a 234 um wire of the ``scan_en`` tree
   and read 285 ps there; the two extractions gave the wire 36.5 fF and
   3.10 kohm (flow) and 37.6 fF and 3.11 kohm (sign-off).

block-27
   The ECO's slew repair keeps 10% of each limit in hand. Flow +38.6 ps and
   +2.4 ps, sign-off +42.6 ps and +1.7 ps; the same pin failed in both modes.

block-28
   A fifth of each limit in hand: 1,836 buffers inserted, the pin at 334.7 ps
   in sign-off (286 ps in the flow), sign-off +41.3 ps and +1.8 ps. The margin
   did not reach that net, since the flow read it inside the limit.

block-29
   A second ECO round of repair and routing after the first. Setup fell to
   -7.6 ps in the flow and detailed routing left 201 violations; the change
   was not kept.

block-30
   Margin 10% as in block-27, and the ECO's slew repair may not use BUFx2.
   Sign-off's slack and electrical checks passed; the pin read 273.6 ps.

The table gives each run's final figures. Setup is the worst slack at SS and
hold the worst at FF; electrical is sign-off's check.

==========  =========  =========  =========  =========  ==========  ===========
Run         Flow       Sign-off   Flow       Sign-off   Cells       Electrical
            setup ps   setup ps   hold ps    hold ps
==========  =========  =========  =========  =========  ==========  ===========
block-25    +24.6      +56.8      +3.6       +2.3       42,025      pass
block-26    +38.5      +42.5      +1.3       +1.8       41,662      fail, 333.4
block-27    +38.6      +42.6      +2.4       +1.7       41,658      fail, 333.4
block-28    +36.0      +41.3      +2.3       +1.8       42,052      fail, 334.7
block-29    -7.6       not run    n/a        not run    n/a         not run
block-30    +39.5      +42.8      +2.2       +1.7       41,381      pass
==========  =========  =========  =========  =========  ==========  ===========

On block-30 the flow's worst setup path, ``grp_cov[0]`` to
``u_credits.g_pipe[0].count[3]``, is sign-off's too. Sign-off's worst hold at
FF, ``u_coef_store.bypass_data[94]`` to ``u_coef_store.s2_set[281]``, read
+2.9 ps in the flow. The outputs read alike within 6 ps for setup
(``pt_out[225]`` +78.8 ps in the flow, +72.8 ps in sign-off) and stricter in
the flow for hold, as the specification's section 7.1 says
(``scan_out[16]`` at FF +31.3 ps in the flow, +52.9 ps in sign-off).

The flow's reports give setup at SS and hold at FF. The other two readings
were taken on block-30's final database with both corners loaded, as the
final stage loads them. Hold at SS read +4.2 ps in the flow and +3.9 ps in
sign-off, on the same endpoint (``u_origin.s4_origin[0][40]``). Setup at FF
read +225.6 ps in the flow and +186.4 ps in sign-off, both on
``scan_out[2]``: the output delays are moved by the references' spread at
SS, and one set of constraints serves both corners, so at FF, where the
spread is smaller, the flow reads output setup about 40 ps more loosely than
sign-off. Setup at FF does not bind, and this is left as it is.

3. Own checks on block-30
=========================

These ran on the build of block-30 with the tile of tile-19. The four-state
reset check was not run on this build; ``make signoff`` of release 1.1 runs
every own check on the same layout.

.. code-block:: text

   CHECK PASS: flat timing
   CHECK PASS: every net on a tile pin within 20.0 um
   CHECK PASS: tile cover, 1498736 shapes of 60125 nets clear of 16 tiles
   vt_share: PASS, every share is at most 35.0%
   scan: unload: 32648 of 32648 captured bits at scan_out as captured
   CHECK PASS: scan shift block

Flat timing read 1.8 ps of hold on register paths at FF, 327.5 ps of setup
from the scan lockup of ``u_tile_r3c2`` into ``u_tile_r3c3`` at FF, and
34.3 ps of clock skew over 118,271 register clock pins at FF.

4. Sign-off excerpt
===================

The slack and electrical run on block-30 ended as follows.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 376 s
   PASS  slack        36 of 36 items passed, 377 s
   figures: period_ns=1 setup_slack_ns=0.042777 hold_slack_ns=0.001675
   SIGNOFF PARTIAL sculptor_tfe (not signed off): 2 passed; not run: lock, design, bench, ...

The full sign-off of this layout is in the record of release 1.1.
