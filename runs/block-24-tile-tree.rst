====================================================
Block runs 16 to 24: the smaller outline and its tree
====================================================

Runs block-16 to block-24 laid the block out again on the 58% tile (tile-17
views up to block-17, tile-19 views from block-18 on) and reworked the tile
tree until flat timing held the pin bound of the specification's section 7.2.
Each ran from the floorplan or a later stage with 4 threads (8 in detailed
routing) and took 5 to 10 minutes. Block-25, the released layout, differs from
block-24 only in the ECO's hold margin; its sign-off is in the release record.

1. What each run showed
=======================

block-16
   The half buffers of columns 0 and 1 stood in the channel between them, and
   those of columns 2 and 3 in theirs. The block's floorplan still took the
   old tile outline (107.57 x 90.18 um): the block keeps its own copy of the
   tile views until ``make tile-views-block`` renews it. After the copy, the
   router sent column 0's and column 2's half nets up other channels, the
   global-route estimate put a tile pin 120 ps late, and hold repair on that
   estimate added 9,176 buffers, which took ``pt_in`` into column 0 to
   -154 ps of setup once routed.

block-17
   Each column's half buffers at the mouth of the channel west of it, column
   0's in the west band, the centre buffer between the two pair buffers. Flat
   timing on the routed block: pin pairs 16.1 ps (vertical), 8.4 ps
   (horizontal) and 14.9 ps (centre) at SS.

block-18
   Tile-19's views. The core reset synchronizer's path to u_tile_r0c3 ran
   765 ps through repair buffers (-17.5 ps at the clock tree), and the setup
   repair at global route then sized and buffered 11,092 cells for 15
   endpoints.

block-19
   The synchronizer stands at the strip's centre. Global route read
   u_tile_r3c0's pin 140 ps after its neighbors, which detailed routing did
   not confirm.

block-20
   No repair on global-route estimates. The ECO's repair_design put 1,415
   buffers on long routed wires after setup repair and took cred_s1 to -86 ps.

block-21
   The ECO repairs setup and hold again behind repair_design: +40.6 ps and
   +0.9 ps in the flow. Flat timing failed the pin bound: the north half net
   of column 2 took the channel east of it, and u_tile_r0c2 came 41 ps after
   u_tile_r0c1 at SS.

block-22, block-23
   The ECO balances the 16 pins on the extracted wires. In block-22 the
   buffers ahead of the outer tiles' leaves joined the strip region and were
   legalized 257 um away; block-23 keeps them in the edge band. Its only flat
   miss: strip registers led u_tile_r0c2's mean by 27.3 ps at FF.

block-24
   The ECO also aligns the strip's tree with the tiles' at both corners (two
   buffers ahead of it). Flat timing passes. The first release run's sign-off
   of this layout failed hold by 0.1 ps on one strip scan path at FF
   (``u_coef_store.bypass_data[94]`` to ``s2_set[281]``, SI), where the
   ECO's own extraction read +1.1 ps.

block-25
   The ECO keeps 2 ps of hold margin. It padded 2,189 endpoints that met hold
   narrowly, setup in the flow fell from +40.1 to +24.6 ps, and sign-off's
   slack check (``--only slack,electrical``) read +56.8 ps of setup and
   +2.3 ps of hold. Flat timing passes.

2. Block-24
===========

The following figures come from the flow's final report, ``make flat-timing``
and census 02.

.. code-block:: text

   eco: 2 buffers ahead of the strip tree, whose registers lead the tiles' by 4.0 ps at most
   worst slack max 40.1 tns max 0.0 worst slack min 1.1
   flat: SS pin-pair centre 13.8 ps over 4 pairs, worst u_tile_r1c1 343.5 ps, u_tile_r1c2 329.6 ps
   flat: FF pin-pair vertical 15.3 ps over 8 pairs, worst u_tile_r1c2 212.6 ps, u_tile_r0c2 228.0 ps
   flat: FF strip-pair launch 15.1 ps over 16 tiles, worst u_tile_r0c2 337.7 ps, its strip registers 322.6 to 341.9 ps
   flat: FF hold quad-mate 65.5 ps 0 endpoints, of 2944 timed
   flat: FF hold registers 1.5 ps 0 endpoints
   CHECK PASS: flat timing

==========================  ===========  ===========
Figure                      block-15     block-24
==========================  ===========  ===========
Die, um                     458.35 x     441.83 x
                            450.90       435.78
Die, um2                    206,671      192,540
Strip placed cells          42,166       39,837
Strip hold cells            8,377        3,916
Strip cell area, um2        5,443.9      5,107.9
Flow setup, SS              -0.8 ps      +40.1 ps
Flow hold, FF               +5.9 ps      +1.1 ps
Neighbor pins apart, SS     33.8 ps      13.8 ps
==========================  ===========  ===========

3. Not checked or left
======================

- The global router's detours on the long tile-tree nets are not prevented,
  only measured and made up for by the ECO. A run whose detour costs more than
  six buffers' delay would fail the flat bound.
- Another SRAM arrangement that might free the strip's routing and shrink its
  band was not tried.
- The block flow reads output delays as before; ``flow/ports.tcl`` serves the
  tile only. On block-25 the flow read +24.6 ps of setup where sign-off read
  +56.8 ps, and +3.6 ps of hold against +2.3 ps.
- The flat hold of register paths inside the block is +1.5 ps at FF, which
  leaves little for extraction differences.
