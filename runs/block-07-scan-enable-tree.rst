=====================================
Run block-07: the scan-enable tree
=====================================

The ECO's slew repair was run with the case analysis on ``scan_en`` lifted,
so that the timer gave the scan-enable tree its slew, and its second setup
repair no longer takes buffers out. The ECO then found 129 slew violations,
where it had found 67, and the layout kept +0.4 ps of setup and +6.3 ps of
hold in the flow's timing. Sign-off's slack check passed (+6.7 ps setup,
+5.7 ps hold), but 98 pins stayed over the slew limit, the worst the same SE
pin at 545 ps.

The tree's buffers stood at the four corners of the strip. A repair makes a
buffer at its driver, and the drivers of the tree's first levels stood in
the edge bands; the strip's region then pulled the new buffer in, and
legalization left it at the strip's nearest corner. Its loads lay 190 um
away, round the SRAMs.

Run block-08 moved every free buffer whose loads' centre lay more than 50 um
off to that centre, 2,835 of them, in the placement stage. Setup then read
+15.2 ps after routing, but the ECO's slew repair strung 12 buffers on the
``cred_n1`` channel net and setup fell to -164.2 ps, so that change was taken
back. Run block-09 moves only the new cells that join the strip from an edge
band, to the centre of their pins in the strip, at the moment they join it.

=============================  ==================  ==================
Figure                         block-07            block-08
=============================  ==================  ==================
Setup, flow (SS)               +0.4 ps             -164.2 ps
Hold, flow (FF)                +6.3 ps             -1.8 ps
Slew pins over, sign-off (SS)  98                  not run
=============================  ==================  ==================

row: stage=final (sign-off slack and electrical), wns_ps=+0.4, tns_ps=0, hold_ps=+6.3, overflow=0, drc=0, area_um2=n/a
