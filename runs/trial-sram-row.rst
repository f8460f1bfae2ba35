=====================================================
Trial: the seven SRAMs in one row, the strip 48.6 um
=====================================================

The specification's section 6.2 says that routing sets the strip band's
height: some 2,000 nets cross the middle third of the strip, where the seven
SRAMs, standing side by side with their long side north to south, leave only
M6 running east to west over them. This trial asked at global route whether
another arrangement of the SRAMs frees that routing and lets the band shrink.
It was run on the tile of tile-19 and the block flow's stages through
detailed routing as they stand in commit d7fd60f, with the changes of ``trial-sram-row.patch`` in this folder (``git apply`` on that
commit), and ``TRIAL_STRIP_ROWS=180``. It was not adopted.

1. What was changed
===================

* Each SRAM is turned R90, 33.6 um wide and 8.36 um high, with its pins on
  its south edge. The seven stand in one row, 2 um apart, centred in x, just
  below the strip's middle row, which the tile clock trunk takes.
* The SRAMs' own grid takes M6 straps across the macros' M4 supply pins,
  which now run north to south, in place of M5 straps.
* The core reset synchronizer, which stood above the SRAMs, moves up to the
  next row of R0 orientation.
* The strip is 180 rows (48.6 um) high in place of 260 (70.2 um), and the die
  441.83 x 414.18 um, 182,996 um2, in place of 441.83 x 435.78 um,
  192,540 um2.

2. What it showed
=================

Global route
   The first pass overflowed on 111,412 tracks, against 48,838 on block-25.
   After the router's rip-up the overflow was 1 track on 1 edge, against 4
   tracks on 4 edges on block-25. Global route read +2.9 ps of setup and
   -22.0 ps of hold; block-25 read -5.7 ps and -92.9 ps there, but with the
   old reading of the port delays (block runs 26 to 30), so the two figures
   are not alike. On this measure the row frees the routing and the band
   could shrink by about 22 um.

Detailed route
   Detailed routing stopped on pins that it could not reach (no access
   point): 1,102 SRAM pins with the macros placed as in the first try. With
   each macro's x set so that its pins stand under M5 tracks, 742 remained;
   with its y also on the M4 track grid, 364. Where the remaining pins stand
   against the block grid's M5 straps was not examined, and the trial was
   stopped there.

3. What stays
=============

The released arrangement stays: the SRAMs in the middle third with their long
side north to south, and a strip band of 260 rows. The row of turned SRAMs
needs its pins made reachable under the block's own grid before a shorter
band can be judged past global route; that is left open, and the block meets
its outline goal (195,000 um2) without it.
