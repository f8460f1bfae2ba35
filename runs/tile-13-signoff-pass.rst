=====================================
Tile run 13: full sign-off, passed
=====================================

The layout of run 11, with the pass-through's hold budget split between the
tiles, was signed off in full with ``signoff run signoff/tfe_tile.toml -j 6
--record`` after the configuration's ``pt_in`` and ``pt_out`` entries were
brought to the split budgets (commit fd97360). Run 12, on the same layout with
the old entries, had failed only its ``sdc`` check. The run took 39 minutes.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 511 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  clocks       10 of 10 items passed, 2009 s
   PASS  sdc          20 of 20 items passed, 2016 s
   PASS  ir           2 of 2 items passed, 2262 s
   PASS  drc          3 of 3 items passed, 2290 s
           note: the deck ran on 36 of the die's 110 windows; --seed draws others
           note: 17521 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 2313 s
   SIGNOFF PASS tfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ================  ================
Figure                     Run 06            Run 13
=========================  ================  ================
Setup (SS)                 +4.9 ps           +9.4 ps
Hold (FF)                  +9.5 ps           +9.5 ps
Cell area                  5,979.8 um2       6,029.4 um2
Power, workload            20.9 mW           21.5 mW
Static IR drop             0.36%             0.35%
Verdict                    SIGNOFF PASS      SIGNOFF PASS
=========================  ================  ================

What the sign-off leaves out, by its own notes: the DRC deck judged 36 of the
110 windows and not the 11 rules that stock blocks break too; LVS traced the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck;
equivalence held ``scan_en`` at 0 and rested 976 of 22,137 compare points on
20,000 random cycles; the bench reached the tile through the block's
testbench. The tile inside the block was timed flat by ``make flat-timing``
(block runs 06 and 09). The picture ``tile-11.png`` is that of this layout.

row: stage=full sign-off (PASS), wns_ps=+9.4, tns_ps=0, hold_ps=+9.5, overflow=0, drc=0, area_um2=6029.4
