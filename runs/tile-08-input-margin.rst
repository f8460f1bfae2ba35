=========================================
Tile run 08: input paths with more margin
=========================================

The setup repair of every stage from the clock tree on now takes the paths
from the tile's inputs once more on their own, with 40 ps more margin than
the others, since the router reads them about 40 ps better than sign-off
(run 07). The tile was built again from the floorplan (commit c809b5c) and
sign-off's slack check was run on it.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 381 s

=========================  ================  ================
Figure                     Run 07            Run 08
=========================  ================  ================
Cells                      42,037            42,303
Cell area                  5,945.4 um2       5,971.7 um2
SLVT share                 12.5%             11.4%
Setup, sign-off (SS)       -4.4 ps           met
=========================  ================  ================

The same commit also reads the extracted wires into both corners through a
SPEF; a build with it gave the same DEF, so the tile's hold repair had not
been misled by the fast corner. The full sign-off run that was started on
this layout was stopped after 16 of its checks had passed, when flat timing
of the block (block-05) showed that ``pt_out`` of tile column 3 missed the
block's port budget with all of the pass-through's hold padding in the
sending tile. Run 11 splits that padding between the two tiles.

row: stage=final (sign-off slack passed), wns_ps=-19.1, tns_ps=-4580.3, hold_ps=+0.7, overflow=0, drc=0, area_um2=5971.7
