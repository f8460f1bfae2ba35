======================================
Run block-11: delay cells out of slew
======================================

The block was built again with the ECO of commit b2d20b5, which keeps the
delay cells out of its slew repair. The channel net of block-10's two slew
misses is now driven by a ``BUFx2``.

=============================  ==================  ==================
Figure                         block-09            block-11
=============================  ==================  ==================
Setup, flow (SS)               -2.2 ps             +13.0 ps
Hold, flow (FF)                +0.8 ps             +5.8 ps
Router violations              0                   0
Standard cells                 43,442              43,434
Cell area                      5,524.1 um2         5,530.0 um2
=============================  ==================  ==================

Its whole sign-off was started and died unfinished when the session's
machine was shut down; no figure of it is kept. The next session's machine
started with an empty build folder, and the block was built again from the
committed files as run block-12, with the feed buffers locked.

row: stage=final, wns_ps=+13.0, tns_ps=n/a, hold_ps=+5.8, overflow=0, drc=0, area_um2=5530.0
