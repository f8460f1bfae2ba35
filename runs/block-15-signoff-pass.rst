==========================================
Run block-15: full sign-off, passed
==========================================

The layout of block-13 (commit 647915e), with the GDS merged from the tile
GDS that tile run 14 signed off, was judged in full once more after the
pending list was emptied, from a clean checkout of commit 5aa5a23 that
shares the build folder. This checkout also holds the ``formats`` run's new
ratio boundary pass (commit 06e5697). The run took 40 minutes with ``-j 12
--record``.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  electrical   13 of 13 items passed, 636 s
   PASS  slack        36 of 36 items passed, 639 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  lvs          7 of 7 items passed, 889 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   PASS  clocks       16 of 16 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 2377 s
           note: the deck ran on 424 of the die's 2116 windows; --seed draws others
           note: 276699 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   figures: cell_area_um2=5443.9 power_mw=426.3 setup_slack_ns=0.006039 hold_slack_ns=0.005303
   SIGNOFF PASS sculptor_tfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================
Figure                         block-15
=============================  ==================
Setup (SS)                     +6.0 ps
Hold (FF)                      +5.3 ps
Static IR drop, block grid     1.43% (limit 1.5%)
Clock skew, strip registers    49.1 ps
Port skew                      22.1 ps
Power, workload                426.3 mW
Logic cells, both levels       482,396 at synthesis
Lines and branches covered     99.7% and 99.8%
=============================  ==================

What the sign-off leaves out, by its own notes: the deck judged 424 of the
die's 2,116 windows and not the 16 rules that stock blocks break too; LVS
traced the GDS's metal and vias to the cells' pins, took the SRAMs as their
LEF pins and did not look inside the tile; slack timed the tiles by their
Liberty views, not flat; power counts each tile at its own run's 21.53 mW
and the SRAMs at what their Liberty states; equivalence held ``scan_en`` at 0
and rested 526 of 46,462 compare points on random cycles. Flat timing, scan
shift, net length and the SLVT share were run on this layout by the
project's own checks (block-13). Four mutants survive
(``mutant-survivors.rst``).

The picture is ``block-13.png``.

row: stage=full sign-off (PASS), wns_ps=+6.0, tns_ps=0, hold_ps=+5.3, overflow=2, drc=0, area_um2=5443.9
