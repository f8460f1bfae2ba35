===============================
Run block-02: first clock trees
===============================

The block was rebuilt on the tile's routed views and GDS of 17:54 (run
tile-01's flow to GDS, copied into ``build/sculptor_tfe/tile_views`` with
their hashes in ``manifest.txt``), with the scan chains stitched after the
first global placement and the clock tree stage added (``make cts-block``).
Synthesis and placement were repeated on the new views. With ideal clocks the
placement now reads a setup slack of -38.4 ps, against +58.6 ps in block-01,
because the routed tile's view asks for 244.8 ps of setup at ``pt_in``.

The stitch stage traced chains 0 to 15 through all 16 tiles as the RTL wires
them and found no broken link. It cut the strip's 6,495 ``clk`` flip-flops
into four chains of 1,623 or 1,624 in horizontal bands, each snaking from the
west edge to the east edge, and put the 169 ``ring_clk`` flip-flops on chain
20. No chain ends on a synchronizer's first stage. No lockup latch was added,
because each strip chain stays in one clock domain and each tile chain already
ends in the tile's own latch.

Three trees were tried. In the first, the last strip buffer of each column
half and a band buffer for each outer tile were placed by hand and the tree
builder balanced the rest against the tiles' insertion delays. It took the
channel wire to each outer tile as about 260 ps (slews of 615 ps on the
column-half nets), delayed the strip's registers to match, and ended with a
tree 18 levels deep:

.. code-block:: text

   [INFO CTS-0901]  Latency 214.7 - 560.0 ps, skew 345.4 ps, largest slew at a register 56.7 ps
   [WARNING CTS-0928] By the timer the registers of clk lie 421.0 ps apart, over all ways and edges
   [INFO RSZ-0032] Inserted 10068 hold buffers.

The tiles and SRAMs are now taken off ``clk`` while the tree is built for the
strip's registers and gates alone (latency 362.8 to 376.7 ps, skew 13.9 ps).
The tiles get a tree of their own: a buffer at the clock pin, a trunk to the
strip's centre, one buffer for each pair of columns, and one last strip buffer
for each column half at the mouth of its channel, which drives the inner
tile's pin and the outer tile's band buffer (review case R10). The stage then
compares the mean arrival at the strip's registers with that at the tiles'
registers (pin arrival plus about 205 ps from the tile's view) and puts a
chain of buffers ahead of whichever tree is early. Seven buffers went ahead
of the strip tree and one ahead of the tile tree, which left 530.0 ps at the
strip against 537.4 ps at the tiles. The inner tiles' pins arrive at 299 to
300 ps and the outer tiles' at 367 to 368 ps, so 68 ps of the estimate lies
between the two tiles of a column half.

In the second tree the SRAM clock pins hung straight on the nearest leaf net,
four SRAMs to a net, and arrived 150 to 240 ps after their registers. Hold
repair then padded the read address, and one HB4xp67 drove 46.5 fF with a
slew of 912 ps, which cost 311.8 ps of setup. Each SRAM now has a buffer of
its own at its clock pins.

The figures below are the stage's own, at the slow corner for setup and the
fast corner for hold, with parasitics estimated from the placement.

==================  ===============  =================  =================
Figure              Tree by builder  Own tile tree      SRAM buffers
==================  ===============  =================  =================
Setup WNS (ps)      -754.8           -311.8             -130.1
Setup TNS (ps)      -49,784.0        -23,954.3          -11,922.6
Hold WNS (ps)       -70.3            +14.3              +14.3
Standard cells      42,104           35,258             34,790
Cell area (um2)     5,380.9          4,785.8            4,738.3
==================  ===============  =================  =================

The worst paths of the last tree all run from ``pt_in`` into the tiles of
column 0, for example ``pt_in[77]`` to ``u_tile_r1c0``, which arrives at
1,136.5 ps against 1,006.4 ps. The port's budget of 550 ps and the tile's
244.8 ps of setup at ``pt_in`` leave no room in one cycle, because the tile
constrains ``pt_in`` as coming from a west neighbour 170 ps after the clock.
The inner tiles of column 0 miss by 130 ps and the outer ones by about 62 ps.
No layout change in the block can mend this, and it is listed as a miss.
Hold in the scan mode was repaired in the same stage (95 buffers), and shift
timing was not otherwise checked. The outer tiles' channel wires are only
estimated here.

row: stage=clock tree, wns_ps=-130.1, tns_ps=-11922.6, hold_ps=+14.3, overflow=n/a, drc=n/a, area_um2=4738.3
