==============================================
Run block-13: grids joined layer by layer
==============================================

Block-12's deck markers came from two grid connections and from the SRAM's
drawn abstract. Each tile grid joined its M6 pins straight to the M9 mesh,
so every stack left M7 pads 1.46 um wide, and the SRAM grid joined its M5
straps straight to M8, which left M6 pads 1.54 um tall. Each tile grid now
draws M7 straps of 0.544 um and M8 straps of 1.6 um of its own and joins
M6 to M7, M7 to M8 and M8 to M9 with the strip's cut pitches (0.078 and
0.114 um); the SRAM grid joins the strip's M6 straps only. The SRAM cell is
written empty in the GDS, a black box for the macro's own layout, as the
stock flow does (commit 647915e). The block was built again from the
floorplan on.

=============================  ==================  ==================
Figure                         block-12            block-13
=============================  ==================  ==================
Setup, flow (SS)               +2.8 ps             -0.8 ps
Setup, sign-off (SS)           +10.9 ps            +6.0 ps
Hold, sign-off (FF)            +6.9 ps             +5.3 ps
Standard cells                 46,730              42,166
Cell area                      5,821.2 um2         5,443.9 um2
Static IR drop, sign-off       passed              1.43% (limit 1.5%)
Deck markers judged            8,783               0
=============================  ==================  ==================

The flow read its last setup miss on ``pt_in[217]`` into ``u_tile_r3c0``
at -0.8 ps; sign-off read the block's worst path at +6.0 ps.

The whole sign-off (``-j 11 --record``) passed 28 checks and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 554 s
   PASS  electrical   13 of 13 items passed, 551 s
   PASS  lvs          7 of 7 items passed, 871 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   PASS  ir           2 of 2 items passed, 946 s
   PASS  clocks       16 of 16 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 2399 s
           note: the deck ran on 424 of the die's 2116 windows; --seed draws others
           note: 276699 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail tfe_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sculptor_tfe (not signed off): 28 passed; failed: levels

The tile's GDS had been written twice, because the rebuild was started as
one parallel ``make`` of both levels' targets and the block's rule built the
tile a second time. The GDS carries its write time, so the block's copy
(sha256 8737b07f) differed from the file that tile run 14 judged (3109bd23)
by that alone. ``make tile-views-block`` renewed the copy, ``make gds-block``
merged the block's GDS again, and run block-14 signs the same layout off.

The project's own checks on this layout:

* ``make flat-timing`` passed: register skew 72.0 ps at SS and 77.5 ps at
  FF; between registers, setup 8.7 ps at SS and hold 7.1 ps at FF.
* ``make net-length-block`` passed: the longest of 27,984 nets on tile pins
  is 16.3 um.
* ``make scan-shift-block SCAN_BLOCK_LAYOUT=final`` passed: 32,648 of
  32,648 captured bits unloaded as captured.
* ``make vt-share`` passed: SLVT 11.7% in the tile, 10.9% in the strip and
  11.6% flat over 726,182 cells.

.. image:: block-13.png

row: stage=full sign-off (FAIL: levels), wns_ps=-0.8, tns_ps=-2.0, hold_ps=+5.9, overflow=2, drc=0, area_um2=5443.9
