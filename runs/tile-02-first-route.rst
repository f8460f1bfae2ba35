=====================================
Tile run 02: first route to sign-off
=====================================

The tile was taken through global route, detailed route, the ECO round and
the final stage with the tree of run 01, and the final DEF was timed by
``signoff run signoff/tfe_tile.toml --only slack,electrical,clocks --out
build/signoff/tile_slack -j 8``.

Routing
=======

Global routing on M2 to M6, with a quarter of each layer's tracks held back,
cleared its overflow in two extra rounds, from 828 tracks on 574 gcell edges
after the first routes to none. The routes use 35.3% of the tracks (M3 41%,
M5 48%), and the fullest spot, at 103% of what detailed routing can fill, is
a 2.3 um square at (3.4, 37.6) um by the west pin edge. No part of the die is
over its capacity, so the congestion needed no change.

Detailed routing with 8 threads went from 2,689 violations in its first pass
to none in its sixth, and ``check_antennas`` found nothing, as expected
without antenna rules in the kit.

The first reports of the routed stages timed the design without wires
(setup +0.4 ps, hold -21.4 ps), because the extraction was not handed to the
timer. The stages now extract with ``-for_timing``. The ECO round then added
698 hold buffers, and its setup repair was taken back as a whole.

Sign-off
========

Sign-off passed every electrical item and every hold item, and missed setup
at SS in the functional mode on two endpoints:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 198 s
   FAIL  slack        29 of 30 items passed, 199 s
           fail setup/func/SS: -0.007568 ns (at least 0), vmate_in[0] to u_mate.dudy_q15[23]$_DFF_P_/D;
           2 of 13990 endpoints miss, by 0.009054 ns in all

The failing path is the quad-mate subtraction, which ends in four hold buffers
(84 ps) in front of the register. Hold repair put the delay that the
neighbor input needs at the capture register, and no setup repair ran after
it, because every setup repair of the tile was taken back.

The router's timer read the register-to-output paths 15 to 25 ps short,
while an OpenROAD session on sign-off's SPEF and constraints gave them
+15.0 ps (``res_a_out[66]``), +18.5 ps (``hmate_e_out[50]``) and +30.0 ps for
the feed-through ``bcast_a_in`` to ``bcast_b_out``. The router's timer takes
the reference register's early clock arrival for an output delay, sign-off
its late one, about 40 ps apart. Those paths, which the router cannot mend,
made it take back every setup repair, the mate paths' included. Setup repair
now runs with the output paths set aside and their cells held as placed
(``repair_setup`` in ``flow/tile/load.tcl``).

Results
=======

The table below gives the router's figures for each stage (setup at SS, hold
at FF, extracted wires from the detailed route on) and sign-off's for the
final DEF.

================  =========  =========  =========  ==========  =========
Figure            5_1_grt    5_2_route  5_3_eco    6_final     Sign-off
================  =========  =========  =========  ==========  =========
Setup WNS (ps)    -25.4      -15.6      -15.6      -15.6       -7.6
Setup TNS (ps)    -6,778.6   -2,973.8   -2,994.9   -2,997.0    -9.1
Hold WNS (ps)     1.1        -6.0       3.4        3.3         8.1
Cells             42,874     42,874     43,573     43,573
Cell area (um2)   6,003.6    6,003.6    6,043.3    6,043.3
================  =========  =========  =========  ==========  =========

The clocks check passed all 10 items (in 1,375 s): a mean clock arrival of
217 ps at SS, 14.6 ps of skew, port registers within 8.4 ps of the mean and
a clock-pin slew of 30.9 ps at TT. Hold at FF came to +8.1 ps in sign-off,
against the 10 ps margin that the router aimed at. The other groups (layout,
decks, function, logic) were not run. The picture ``tile-02.png`` shows the
final DEF of this run.

row: stage=6_final, wns_ps=-7.6, tns_ps=-9.1, hold_ps=8.1, overflow=0, drc=0, area_um2=6043.3
