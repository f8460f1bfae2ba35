===================================
Tile run 06: full sign-off, passed
===================================

The layout of run 05 was signed off in full again with ``signoff run
signoff/tfe_tile.toml -j 8 --record``, after the block testbench's pipe model
was changed to judge result valid bits only once the power-up reset has
reached them (commit 4a81c43), as section 1.1 of the interface now states.
The layout, the netlists and the constraints are those of run 05. The run took
35 minutes and ended with the verdict below.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1673 s
   PASS  slack        30 of 30 items passed, 221 s
   PASS  clocks       10 of 10 items passed, 1669 s
   PASS  drc          3 of 3 items passed, 1398 s
           note: the deck ran on 36 of the die's 110 windows; --seed draws others
           note: 17016 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2064 s
   SIGNOFF PASS tfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are those of run 05, since the layout did not change: setup +4.9
ps at SS, hold +9.5 ps at FF, 20.9 mW on the workload, 0.36% of static drop,
5,979.8 um2 of cells at 64.9% utilization. The following table compares the
verdicts of the two runs.

====================  ===============  ===============
Check                 Run 05           Run 06
====================  ===============  ===============
gatesim               0 of 22          22 of 22
Other checks          25 passed        25 passed
Verdict               SIGNOFF OPEN     SIGNOFF PASS
====================  ===============  ===============

What the sign-off leaves out, by its own notes: the DRC deck judged 36 of 110
windows and not the 11 rules that stock blocks break too; LVS traced metal and
vias to the cells' pins, since the kit has no LVS deck; equivalence held
``scan_en`` at 0 and rested 975 of 22,137 compare points on 20,000 random
cycles; the bench reached the tile through the block testbench. Flat timing of
the tile inside the block was not run. The picture ``tile-06.png`` is that of
run 05.

row: stage=full sign-off (PASS), wns_ps=4.9, tns_ps=0.0, hold_ps=9.5, overflow=0, drc=0, area_um2=5979.8
