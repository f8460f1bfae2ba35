===========================================
Tile run 14: the rebuilt tile signed off
===========================================

The build machine was replaced, and ``make`` built the tile again from the
committed files (commit b2d20b5, whose tile files are those of run 11). The
rebuilt layout matched run 11 in every figure of its final report (42,738
cells, 6,028.9 um2, flow setup -20.6 ps and hold +0.6 ps), and its GDS was
signed off in full with ``signoff run signoff/tfe_tile.toml -j 8 --record``,
which the block's ``levels`` check needs on the GDS that the block reads.
The run took 21 minutes and wrote the same figures as run 13:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 133 s
   PASS  slack        30 of 30 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  drc          3 of 3 items passed, 870 s
           note: the deck ran on 36 of the die's 110 windows; --seed draws others
           note: 17521 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1277 s
   figures: cell_area_um2=6029.4 power_mw=21.528 setup_slack_ns=0.00938 hold_slack_ns=0.009511
   SIGNOFF PASS tfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The picture ``tile-11.png`` is that of this layout.

row: stage=full sign-off (PASS), wns_ps=+9.4, tns_ps=0, hold_ps=+9.5, overflow=0, drc=0, area_um2=6029.4
