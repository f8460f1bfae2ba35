=====================================================
Block run 51: the strip grid after release run of 1.3
=====================================================

The release run of commit 13fcdf8 (``make signoff`` in a clean checkout with
an empty build folder, 2026-12-22T09:13:12Z to 10:05:13Z, then the release
runs, the hand-off and ``make checks-bad``) ended as follows. The layouts are
those of tile-29 and block-50; both rebuilt byte for byte alike in the main
build (``6_final.def`` sha256 88c8d1b5... and a6b63db0...).

.. code-block:: text

   SIGNOFF PASS tfe_tile: 27 passed (release run: 28 passed, record included)
   tile figures: die_area_um2=7247.5 cell_area_um2=4473.1 power_mw=16.955
                 setup_slack_ns=0.008143 hold_slack_ns=0.010982
   FAIL  ir           1 of 2 items passed, 851 s
           fail drop/VDD: 1.5131 % (at most 1.5), 10.6 mV at clkbuf_leaf_0_clk (161.676, 203.31)
   block figures: die_area_um2=1.608e+05 cell_area_um2=6265.4 power_mw=359.47
                  setup_slack_ns=0.067449 hold_slack_ns=0.002842
   SIGNOFF FAIL sculptor_tfe (not signed off): 28 passed; failed: ir

Every own check of ``make signoff`` passed (flat timing, net length, tile
cover, scan shift of block and tile, four-state, SLVT share, census goals),
as did ``make handoff``, ``make handoff-bad`` and ``make checks-bad``. The
block's hold at FF (+2.84 ps) is thinner than release 1.2.1's (+3.2 ps) and
is not yet explained.

1. Cause of the drop
====================

The worst point lies on the rows between SRAMs 0 and 1 (x = 153.63 to
162.27 um), which end 1 um from each SRAM. The strip's M5 straps stood
5.4 um apart, and in that gap the VDD strap at 162.43 um missed the rows'
end, so the rails there were fed from one strap at 157.03 um only, 5.1 um
from the clock leaf buffer at the rows' east end. A bin map of sign-off's
voltages put every other gap between SRAMs at 1.05 to 1.33%, and the tiles'
areas at about 1.2%. No offset of the 5.4 um pitch feeds every gap from
both ends (the SRAMs stand 19.0 to 19.15 um apart).

2. Change
=========

The block grid's M5 straps now stand 2.7 um apart (``flow/block/pdn.tcl``),
so that every row segment between SRAMs is fed within 1.4 um of each end.
Block-51 (this change, main build, 4 threads, 8 in detailed routing): setup
+73.7 ps and hold +4.7 ps at the flow's end, global-route overflow 1, no
routing violations. ``signoff run --only ir`` on it: VDD 1.11%, VSS 1.15%,
PASS. The full sign-off, the own checks and the release run have not been
run on block-51.

row: stage=final (strip M5 straps at 2.7 um), wns_ps=+73.7, tns_ps=0, hold_ps=+4.7, overflow=1 at global route, drc=0, area_um2=n/a
