=====================================================
Run block-12: feed buffers locked, whole sign-off
=====================================================

The build machine was replaced before block-11's sign-off had ended, and
the next one started with an empty build folder. ``make gds-block`` built
both levels again from the committed files: the tile came out as in run 11
(42,738 cells, 6,028.9 um2, flow setup -20.6 ps, the same report line for
line), and the block was built with its 32 reset and scan-enable feed
buffers locked before the clock tree's legalization (commit 0f1af9a).

=============================  ==================  ==================
Figure                         block-11            block-12
=============================  ==================  ==================
Setup, flow (SS)               +13.0 ps            +2.8 ps
Hold, flow (FF)                +5.8 ps             +6.3 ps
Router violations              0                   0
Standard cells                 43,434              46,730
Cell area                      5,530.0 um2         5,821.2 um2
=============================  ==================  ==================

The global-route stage put in 5,866 hold buffers, which accounts for most
of the growth; no stage-by-stage figures of block-11 were kept to compare.

The project's own checks all passed on this layout:

* ``make net-length-block``: 27,984 nets on tile pins, the longest 16.5 um.
* ``make flat-timing``: every group passes; register skew 65.9 ps at SS and
  40.2 ps at FF; hold 9.4 ps at FF and setup 6.9 ps at SS between registers.
* ``make scan-shift-block SCAN_BLOCK_LAYOUT=final``: 32,648 of 32,648
  captured bits unloaded as captured.
* ``make vt-share``: SLVT 11.7% in the tile, 12.5% in the strip and 11.7%
  flat over 730,746 cells.

The whole sign-off (``signoff run signoff/sculptor_tfe.toml -j 12
--record``) took 39 minutes and failed two checks of 29:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 538 s
   PASS  electrical   13 of 13 items passed, 535 s
   PASS  lvs          7 of 7 items passed, 839 s
   PASS  clocks       16 of 16 items passed, 957 s
   PASS  ir           2 of 2 items passed, 967 s
   FAIL  drc          3 of 7 items passed, 2352 s
         fail rule/M4.S.2: 570 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M6.W.2: 172 of 'Max. vertical width of M6 : 640nm'
         fail rule/M7.W.2: 711 of 'Max. horizontal width of M7 : 640nm'
         fail rule/V6.S.1-2-3: 7330 of 'Min. spacing between V6 : 45nm'
   FAIL  levels       0 of 1 items passed, 0 s
         fail tfe_tile: no run of its own has judged this GDS
   figures: setup_slack_ns=0.010929 hold_slack_ns=0.006873 power_mw=82.684
   SIGNOFF FAIL sculptor_tfe (not signed off): 27 passed; failed: drc, levels

This was the first run in which the deck finished on the block. Every
V6.S.1-2-3 and M7.W.2 marker stood in the tile rows, at the stacked vias
from each tile's M6 pins up to the M9 mesh, whose M7 pads were 1.46 um
wide; every M6.W.2 marker stood at the SRAMs' stacks from M5 to M8. The 570
markers of M4.S.2 lay inside the SRAMs, between each macro's own pins and the
ends of its own M4 supply straps, 24 nm apart in the kit's LEF, which the
GDS merge had drawn into the SRAM cell. ``levels`` failed because the new
build folder held no sign-off run of the tile's GDS.

Run block-13 joins the grids layer by layer through straps of their own,
leaves the SRAM cell empty in the GDS as a black box, and follows a new
sign-off run of the tile.

row: stage=full sign-off (FAIL: drc, levels), wns_ps=+2.8, tns_ps=0, hold_ps=+6.3, overflow=9, drc=0, area_um2=5821.2
