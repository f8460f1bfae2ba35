=============================================
Run block-14: sign-off on the renewed tile copy
=============================================

The layout of block-13 was signed off again in full, with the block's GDS
merged from the tile GDS that tile run 14 judged. The run was made from a
clean checkout of commit 99dd1ae, sharing the build folder, so that a bench
under edit in the working tree could not reach it. Every item of every check
passed, with ``levels`` now finding the tile's own run. The verdict failed
on the pending list alone: the committed ``signoff/pending`` still held the
five rows of block-04, and the command fails a row under which nothing
fails any more.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 498 s
         fail pending/slew/*: nothing fails under the pending row sculptor_tfe:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 500 s
   FAIL  ir           2 of 3 items passed, 819 s
   FAIL  clocks       16 of 17 items passed, 862 s
   FAIL  drc          3 of 4 items passed, 2166 s
   FAIL  levels       1 of 2 items passed, 0 s
   figures: power_mw=426.3 setup_slack_ns=0.006039 hold_slack_ns=0.005303
   SIGNOFF FAIL sculptor_tfe (not signed off): 24 passed; failed: ir, drc, clocks, electrical, levels

With the tile's own run found, the block's power counts each tile copy at
that run's workload power, and rose from 81.9 mW to 426.3 mW. The pending
list was emptied (commit 5aa5a23), and block-15 signs the same layout off
again.

row: stage=full sign-off (FAIL: stale pending rows), wns_ps=-0.8, tns_ps=-2.0, hold_ps=+5.9, overflow=2, drc=0, area_um2=5443.9
