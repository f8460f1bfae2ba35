==================================================
Run block-05: SRAM pins, edge pins and band rails
==================================================

The block was rebuilt from synthesis on the tile of run 08, with the fixes
that block-04's misses called for. Every stage ran in about 8 minutes, and
sign-off's slack and electrical checks were run on the result with ``--only
slack,electrical`` into a folder of their own.

Of the 1,163 router violations of block-03, 981 stood round the SRAMs' M4
pins and 182 at the die edge. The SRAM pins are 24 nm squares at the macro
edge, 24 nm from the ends of the macro's M4 supply straps. The macros whose
pins a track of M3 or M5 crossed drew a via into the pin whose M4 enclosure
reached the strap ends, so each pin edge now stands where neither grid
crosses it, 0.123 um past a multiple of 0.144 um. The edge violations were
pins placed on the grid's straps before the grid existed; the pins are now
placed after it, and the pin placer leaves out the 231 slots on straps.

The floorplan's warnings of rails with no via (``PDN-0257``) came from the
halo of the mirrored tiles' macro grids, which cleared the side opposite to
the one given (the north edge band and the strip's first rows, where the port
buffers stood on floating rails). Mirrored tiles now take no halo in y. The
port buffers of the strip's own ports are held through ``remove_buffers``,
and every tile's ``rst_n``, ``scan_en`` and clock pin gets a buffer of its
own beside it. The ECO reads the extracted wires into both corners through a
SPEF, since ``extract_parasitics`` had left the fast corner without wires.

=============================  ==================  ==================
Figure                         block-04            block-05
=============================  ==================  ==================
Router violations, final       1,163               0
LVS shorts                     84                  not run
Setup, sign-off (SS)           -142.7 ps, 256 ep   -50.0 ps, 128 ep
Hold, sign-off (FF)            +12.2 ps            +4.4 ps
Slew over the limit            1 pin               5 pins
Ports without a buffer         8                   0
Nets on tile pins over 20 um   80 (query)          10 (make net-length-block)
=============================  ==================  ==================

.. code-block:: text

   FAIL  electrical   11 of 15 items passed, 582 s
         fail slew/func/SS: 5 pins over; worst load_slew2626/A 0.4042 ns
              (at most 0.32), max_length41725/Y 0.3929 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 584 s
         fail setup/func/SS: -0.050046 ns (at least 0), pt_in[234] to
              u_tile_r3c0/pt_in[42]; 128 of 26178 endpoints miss

Every setup miss is still a ``pt_in`` port into column 0. The tile no longer
pads ``pt_in``, but the block now needs about 60 ps of hold delay at FF there,
and the global-route stage and the ECO put in 6 hold cells where flat timing
found 56 ps of hold to spare. The ECO's hold repair, given any margin at or
above 0, also padded 979 endpoints that met hold narrowly, with 1,066
buffers. Flat timing (``make flat-timing``) showed the other end of the
change: ``pt_out`` of column 3, now padded in the sending tile, missed the
port budget by 35 ps, and the registers' clock arrivals spread by 107.6 ps
at SS, since the outer tiles' clock pins arrived 59 ps after the inner ones'.

The next run splits the pass-through's hold budget between the two tiles,
balances the inner tiles' clock pins against the outer ones, gives the ECO
a hold margin just under 0 and a setup repair after its hold repair, and
holds every tile-to-tile net against repair. Not run on this layout: the
rest of sign-off.

.. image:: block-05.png

row: stage=final (sign-off slack -50.0 ps), wns_ps=-49.8, tns_ps=-4725.9, hold_ps=+4.0, overflow=0, drc=0, area_um2=5543.5
