=================================================
Run block-06: split pass-through and even clocks
=================================================

The block was rebuilt on tile run 11, whose pass-through holds 70 ps in the
sending tile and takes data 50 ps early in the receiving one (review R12).
The inner tiles' clock leaves got buffers until their pins came within 5.5
ps of the outer tiles', every tile-to-tile net was held against repair, each
reset and scan-enable feed net was meant to be held too, the broadcast
drivers stood at most 6 um deep, and the ECO repaired hold with a margin just
under 0 and setup once more after it.

================================  ==================  ==================
Figure                            block-05            block-06
================================  ==================  ==================
Setup, flow (SS)                  -49.8 ps            +4.9 ps
Hold, flow (FF)                   +4.0 ps             +5.5 ps
Router violations                 0                   0
Nets on tile pins over 20 um      10 (31.6 um)        0 (16.2 um)
Register clock skew, flat (SS)    107.6 ps            60.9 ps
Register clock skew, flat (FF)    81.5 ps             75.5 ps
Pass-through port to column 0     -24.8 ps (flat)     +8.3 ps (flat)
================================  ==================  ==================

Flat timing (``make flat-timing``) passed every tile-to-tile group, with at
least 85 ps of setup and 34 ps of hold to spare. Sign-off's slack check
passed every item but a pending row that no longer failed. Its electrical
check failed on slew:

.. code-block:: text

   FAIL  electrical   7 of 15 items passed, 544 s
         fail slew/func/SS: 219 pins over; worst
              u_origin.s3_b_high[2][10]$_DFF_P_/SE 0.5458 ns (at most 0.32)

Both modes hold ``scan_en`` by case analysis, so the flow's timer gave the
scan-enable tree no slew and no repair saw it. One buffer at the strip's east
end drove 32 SE pins over 266 um of wire. Run block-07 follows.

Not run on this layout: the clocks check (stopped), and the rest of sign-off.

row: stage=final (sign-off slack and electrical), wns_ps=+4.9, tns_ps=0, hold_ps=+5.5, overflow=0, drc=0, area_um2=5412.6
