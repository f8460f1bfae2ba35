====================================
Run block-01: first block placement
====================================

The block RTL was synthesized with the tile as a macro, from the tile's own LEF
abstract and SS timing view of its placed database (17:04 views of run
tile-00), and placed at 1.0 ns at the SS corner with ``make place-block``. The
die came out at 458.35 x 425.79 um, derived from the tile's outline of 107.6 x
90.2 um, against the planned 423 x 397 um. Setup slack at placement was +58.6
ps with ideal clocks.

Two attempts came first. Without a setup repair after detailed placement, the
origin adder from ``u_origin.s3_b_low[1][1]`` to ``u_origin.s4_origin[1][46]``
(24 cells, 13 of them adder cells) arrived at 1,027.3 ps against 940.7 ps. With
the repair alone, the credit inputs kept chains of up to 20 small buffers left by
earlier repairs, about 300 ps on ``cred_*`` to ``u_credits.g_pipe[*].count``.
The placement step now removes the repair buffers after detailed placement,
repairs the design again and then repairs setup.

The figures of the three attempts are given below.

==================  ================  ================  ================
Figure              No setup repair   Repair only       Buffers removed
==================  ================  ================  ================
Setup WNS (ps)      -86.7             -58.9             +58.6
Setup TNS (ps)      not recorded      not recorded      0
Hold WNS (ps)       not recorded      not recorded      -7.9
==================  ================  ================  ================

The worst path of the last attempt runs from ``u_origin.s2_x[1][1]`` to
``u_origin.s3_a_low[1][37]``, arriving at 878.3 ps against 936.9 ps. The strip
holds 31,460 cells (4,599.0 um2) at 19.8% of its rows, because the tiles set the
outline. The core reset synchronizer drives all 16 tiles' ``rst_n`` directly,
and it missed by 44.0 ps in one attempt, so a registered copy per half is a
candidate if it misses again after the clock tree.

The trial route of the north row channel with the tile abstracts alone (review
case R3) gave 7,168 tile-to-tile nets, no overflow, no DRC violation and a
longest net of 7.21 um. A first attempt found 5,360 shorts where row power rails
touched the tiles, which a gap of one site and one row around each tile cleared.
The netlist query found no undriven tile input. The clock tree, scan stitching
of the strip, routing and IR drop were not run.

.. image:: block-01.png
