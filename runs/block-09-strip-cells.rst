==============================================
Run block-09: new strip cells moved to their pins
==============================================

Run block-08 had moved every free buffer whose loads lay more than 50 um
away to its loads' centre, and lost 164 ps of setup in the ECO; that was
taken back. Block-09 moves only a new cell that a repair makes in an edge
band and that then joins the strip: it goes to the centre of its pins in the
strip at the moment it joins (commit 9987217). The scan-enable tree's slew is
repaired in the ECO with the case analysis on ``scan_en`` lifted (commit
01145de).

=============================  ==================  ==================
Figure                         block-07            block-09
=============================  ==================  ==================
Setup, flow (SS)               +0.4 ps             -2.2 ps
Hold, flow (FF)                +6.3 ps             +0.8 ps
Router violations              0                   0
Standard cells                 n/a                 43,442
Cell area                      n/a                 5,524.1 um2
=============================  ==================  ==================

The project's own checks on this layout:

* ``make flat-timing`` failed on one endpoint: hold -1.1 ps at FF from
  ``u_group_input.s0_prim[1]`` to the read address of SRAM 5, a strip path
  that the block's own timing gave +0.8 ps. Every tile-to-tile group passed,
  and the registers' clock arrivals spread by 64.1 ps at SS and 80.2 ps at FF.
* ``make net-length-block`` failed on one net: the reset feed of
  ``u_tile_r3c1`` at 57.0 um. The clock tree stage's legalization had moved
  its buffer 55 um along the edge band to make room for the tile's clock
  leaf buffer; the feed buffers were not locked, and the statement meant to
  hold the feed net named a net that ``insert_buffer`` had renamed.
* ``make scan-shift-block SCAN_BLOCK_LAYOUT=final`` passed: 21 chains,
  118,440 flops, 32,648 bits captured and unloaded.
* ``make vt-share`` passed: 11.6% SLVT flat over 727,458 cells.

Run block-10 is the whole sign-off of this layout.

row: stage=final, wns_ps=-2.2, tns_ps=n/a, hold_ps=+0.8, overflow=0, drc=0, area_um2=5524.1
