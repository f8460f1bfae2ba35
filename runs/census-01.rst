==================================================
Census 01: hold padding and clock arrivals
==================================================

The census was taken on the layouts from before the closure work: the tile of
run tile-14 and the block layout of block-13, which block-15 signed off. Their
final databases, netlists and the SPEFs extracted for flat timing were read
from a read-only copy of ``build/tfe_tile``, ``build/sculptor_tfe`` and
``build/flat`` (manifest hashes of ``6_final.odb``: tile ``cd1ec881``, block
``e9e3138e``). One session a corner read both netlists, the block SPEF and the
tile SPEF once per tile copy, the block's functional constraints and the
corner's Liberty list with the SRAM view, with propagated clocks, as flat
timing does. The SS session took 70 s and the FF session 52 s on 4 threads.

.. code-block:: text

   make census-clock CENSUS=build/census \
       CENSUS_TILE_FINAL=$BEFORE/tfe_tile/6_final CENSUS_BLOCK_FINAL=$BEFORE/sculptor_tfe/6_final \
       CENSUS_TILE_SPEF=$BEFORE/flat/tfe_tile.spef CENSUS_TILE_NETLIST=$BEFORE/flat/tfe_tile.v \
       CENSUS_BLOCK_SPEF=$BEFORE/flat/sculptor_tfe.spef CENSUS_BLOCK_NETLIST=$BEFORE/flat/sculptor_tfe.v

   census: SS tile clock pins 345.5 to 402.1 ps, 38980 register pairs
   census: FF tile clock pins 228.5 to 282.6 ps, 38980 register pairs

``$BEFORE`` stands for the copy, ``/var/cache/sculptor-tfe/before``. The raw
outputs are ``build/census/SS.raw`` and ``FF.raw``, and the tables below are
``build/census/clock.rst`` as ``scripts/census_clock.py`` wrote them.

1. Method
=========

Interface registers were found by tracing the flat netlist through
combinational cells only. For every bit of a tile's input groups, the walk
back from the tile pin gave the launching registers (or a block port) and the
walk forward gave the capturing registers inside that tile. For every bit of
its output groups, the walk back gave the launching registers inside the tile
and the walk forward the capturing registers or ports outside all tiles. A
pair of registers is one that such a walk joins through the tile pin, so a
pair is counted only where a timing path crosses the boundary.

The classes follow the tile tree of ``flow/block/cts.tcl``, and each pair was
classed by the rows and columns of its two tiles and by the port group it
crosses. A ``vmate_in`` pair of one column on one side of the strip (rows 0
and 1, or 2 and 3) is vertical, and its clock paths part at the column half's
strip buffer ``clk_half_<n|s>c<col>``. An ``hmate`` or ``pt_in`` pair of one
row and neighbouring columns 0 and 1, or 2 and 3, is horizontal, and its paths
part at ``clk_tile_west`` or ``clk_tile_east``. A pair between columns 1 and 2
crosses the centre split and parts at ``clk_tile_centre``. The pass-through
hops are also listed one by one, so the c1 to c2 hop stands in the centre row
and in its own. Strip launches part from the tiles at the ``clk`` port, since
the strip tree and the tile trunk each start there. The divergence pin that
the tables name for the worst pair of each class was found from the clock
paths themselves, and it agrees with this placement of the classes in every
class.

Arrivals are those of the rising ``clk`` edge at the register's clock pin.
Early and late are the derated (0.95 and 1.05) values, midway is their mean
as the sign-off takes it, and nominal is the arrival with the derates set to
1.0. A tile's pin arrival is taken at the input of its first clock buffer
(``clkbuf_0_clk/A``), since the hierarchical pin has no timing point of its
own. Insertion is a register's midway arrival less its tile's. The hold
columns come from the worst hold path through each group's tile pins to each
capturing register. Clock-to-output is the arrival at the launching
register's QN pin on that path less its early clock arrival.

2. Results
==========

Three results decide the budget. Within a column half, the outer tile's pin
arrives from 13.1 ps before to 0.7 ps after the inner tile's at SS, where the
inner leaves were evened, and 5.1 to 18.5 ps after it at FF. Across the
columns the pins differ more: at SS the pins of columns 0 and 1 arrive at 345
to 361 ps, those of column 2 at 367 to 378 ps and those of column 3 at 400 to
402 ps (FF: 228 to 242, 243 to 252 and 263 to 283 ps), so the east branch of
the trunk and its leaves set the horizontal differences, not the tiles.
Every boundary between tiles has 530 to 810 ps of non-common
clock path at SS (318 to 516 ps at FF), because each tile's own tree of about
193 ps (111 ps at FF) lies outside the common part. Strip launches share
nothing with a tile register but the ``clk`` port.

No strip register captures a tile output in the functional mode: the
results leave through the outer tiles to the ``res_*`` ports, and
``res_b_in``, ``res_a_fwd`` and ``bcast_b_out`` hold no register inside the
tile. The ``hmate`` pairs across the centre split (columns 1 and 2) join
tiles of different quads, whose inputs the tile ignores by its position
straps, but they are timed paths and are counted.

2.1 Clock pins
--------------

The clock arrival at each tile's clock pin is given below, in ps.

===========  ==========  ========  =======  ==========  ========  =======
Tile         SS nominal  SS early  SS late  FF nominal  FF early  FF late
===========  ==========  ========  =======  ==========  ========  =======
u_tile_r0c0  355.9       333.6     378.6    242.0       226.8     257.6
u_tile_r0c1  348.8       326.9     371.1    236.4       221.4     251.6
u_tile_r0c2  367.3       344.4     390.6    251.7       236.0     267.8
u_tile_r0c3  401.1       376.3     426.4    282.4       265.0     300.2
u_tile_r1c0  360.5       338.0     383.5    229.0       214.7     243.8
u_tile_r1c1  359.2       336.7     382.1    228.9       214.5     243.6
u_tile_r1c2  377.8       354.2     401.8    244.0       228.8     259.5
u_tile_r1c3  401.9       377.0     427.2    265.0       248.7     281.7
u_tile_r2c0  359.9       337.4     382.9    228.7       214.3     243.4
u_tile_r2c1  358.4       336.0     381.3    228.3       213.9     243.0
u_tile_r2c2  377.4       353.9     401.4    243.6       228.5     259.1
u_tile_r2c3  400.0       375.2     425.3    263.7       247.4     280.2
u_tile_r3c0  353.1       331.0     375.6    239.7       224.6     255.1
u_tile_r3c1  345.3       323.6     367.4    233.4       218.6     248.5
u_tile_r3c2  367.4       344.5     390.8    251.9       236.2     267.9
u_tile_r3c3  400.7       375.9     426.0    282.2       264.8     299.9
===========  ==========  ========  =======  ==========  ========  =======

2.2 Strip registers
-------------------

The strip registers that launch to tile inputs are given below with their midway arrival in ps, by the inner tile that they feed. The same registers feed the outer tiles through the inner tiles' ``bcast_b_out``.

=====================  ========  =====  =====  =====  ========  =====  =====  =====
Strip registers        SS count  min    mean   max    FF count  min    mean   max
=====================  ========  =====  =====  =====  ========  =====  =====  =====
launch to u_tile_r1c0  494       564.0  565.9  579.2  494       328.5  329.5  333.2
launch to u_tile_r1c1  494       568.8  570.6  581.1  494       324.2  326.1  344.9
launch to u_tile_r1c2  494       587.8  604.8  606.2  494       338.5  345.5  347.2
launch to u_tile_r1c3  494       567.7  569.7  594.0  494       332.0  333.5  346.2
launch to u_tile_r2c0  494       563.3  564.9  595.2  494       326.4  327.8  336.0
launch to u_tile_r2c1  494       567.6  569.3  583.6  494       329.2  330.5  347.2
launch to u_tile_r2c2  494       571.2  572.5  585.3  494       333.2  334.7  337.4
launch to u_tile_r2c3  494       567.2  568.7  594.5  494       332.6  334.4  346.7
launch to inner tiles  3952      563.3  573.3  606.2  3952      324.2  332.7  347.2
launch to outer tiles  3952      563.3  573.3  606.2  3952      324.2  332.7  347.2
capture from tiles     0         -      -      -      0         -      -      -
=====================  ========  =====  =====  =====  ========  =====  =====  =====

2.3 Tile interface registers
----------------------------

The interface registers of each tile are given below with their midway insertion from the tile's pin, beside the mean over all 6,986 registers of the tile, which is the tile sign-off's reference. The second table of each corner gives each port group's registers, worst over the 16 tiles.

SS: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  356.1  1009       188.8  194.0  202.4  13.7    6986           193.7
u_tile_r0c1  349.0  1105       188.7  193.7  202.3  13.7    6986           193.6
u_tile_r0c2  367.5  1105       188.7  193.7  202.4  13.7    6986           193.7
u_tile_r0c3  401.4  1009       189.4  194.5  203.0  13.7    6986           194.3
u_tile_r1c0  360.8  1009       187.8  193.0  201.5  13.7    6986           192.8
u_tile_r1c1  359.4  1105       187.9  192.9  201.5  13.7    6986           192.8
u_tile_r1c2  378.0  1105       187.9  192.9  201.5  13.7    6986           192.8
u_tile_r1c3  402.1  1009       187.8  193.0  201.5  13.7    6986           192.8
u_tile_r2c0  360.1  1009       187.9  193.1  201.5  13.7    6986           192.8
u_tile_r2c1  358.6  1105       187.9  192.9  201.5  13.7    6986           192.8
u_tile_r2c2  377.6  1105       187.9  192.9  201.5  13.7    6986           192.8
u_tile_r2c3  400.2  1009       187.9  193.0  201.5  13.7    6986           192.8
u_tile_r3c0  353.3  1009       188.7  193.9  202.4  13.7    6986           193.7
u_tile_r3c1  345.5  1105       188.6  193.6  202.3  13.7    6986           193.6
u_tile_r3c2  367.7  1105       188.8  193.8  202.4  13.7    6986           193.7
u_tile_r3c3  400.9  1009       189.3  194.5  203.0  13.7    6986           194.3
===========  =====  =========  =====  =====  =====  ======  =============  =====

SS: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        190.0  192.0       192.1          198.3  capture
bcast_b_in   494        190.8  192.8       193.6          199.8  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         188.5  190.9       192.4          194.6  capture
hmate_w_in   98         189.3  192.1       193.6          195.4  capture
hmate_e_in   50         192.0  193.1       194.1          194.8  capture
pt_in        64         195.5  200.3       201.8          203.0  capture
res_a_out    111        196.0  198.0       198.7          200.3  launch
res_b_out    111        195.2  197.2       198.7          200.3  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         187.8  192.4       193.9          197.5  launch
hmate_w_out  48         189.8  190.9       192.5          194.9  launch
hmate_e_out  96         187.9  191.4       192.3          195.3  launch
pt_out       64         195.5  200.3       201.8          203.0  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

2.4 Boundaries
--------------

The capture minus launch arrival of each boundary class is given below. The late-early column is the late capture less the early launch, and the next column takes from it the derate on the common path (the CRPR credit). Hold min and max are the capturing registers' hold times, and the hold slack is the least of the class at that corner.

SS: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 572.3 ps (flat mean 564.9 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  13.9   -16.9  91.8            57.2       40.2          -9.7      8.0       261.9
horizontal neighbours in one column pair (hmate, pt)  11264  38.8   -34.7  120.7           90.5       40.1          -10.5     9.5       224.3
column 1/2 across the centre split (hmate, pt)        5632   26.6   -22.5  105.3           84.9       40.1          -10.5     9.5       230.0
pass-through c0 to c1                                 256    -1.3   -7.9   73.8            45.0       43.2          -9.0      7.7       282.3
pass-through c1 to c2                                 256    22.3   18.5   97.1            76.6       43.3          -9.0      7.7       250.7
pass-through c2 to c3                                 256    34.5   22.6   112.4           82.2       43.3          -9.0      7.7       245.0
strip launch to inner tile (bcast_a_in)               3952   27.6   -37.8  110.6           110.6      53.6          -11.5     -4.5      184.9
strip launch to outer tile (bcast_b_in, fed through)  3952   29.0   -47.4  111.8           111.8      53.6          -11.5     9.0       282.6
pt_in port to column 0                                256    -10.1  -22.6  26.7            -          -             -9.0      7.3       116.4
column 3 to pt_out port                               256    -23.5  -32.0  15.4            -          43.2          -         -         112.6
tile result to res ports                              1764   30.9   -29.3  69.8            -          38.4          -         -         31.8
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

SS: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[6].launch_data[365]$_DFF_P_/CLK.

====================================================  ======  ========  ================  =================  ========
Boundary                                              Least   Greatest  Launch + capture  Divergence at      CRPR max
====================================================  ======  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          530.7   617.2     310.6 + 306.6     clk_half_nc3/Y     36.4
horizontal neighbours in one column pair (hmate, pt)  614.3   693.3     334.6 + 358.7     clk_tile_east/Y    30.2
column 1/2 across the centre split (hmate, pt)        760.1   807.8     394.6 + 413.2     clk_tile_centre/Y  20.4
pass-through c0 to c1                                 627.5   659.1     330.2 + 328.9     clk_tile_west/Y    28.7
pass-through c1 to c2                                 773.3   807.8     394.6 + 413.2     clk_tile_centre/Y  20.4
pass-through c2 to c3                                 672.3   693.3     334.6 + 358.7     clk_tile_east/Y    30.2
strip launch to inner tile (bcast_a_in)               1113.7  1194.3    594.0 + 600.4     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  1104.6  1195.2    594.5 + 600.7     clk                0.0
pt_in port to column 0                                1122.1  1134.6    562.3 + 572.3     clk                0.0
column 3 to pt_out port                               1168.1  1176.7    604.4 + 572.3     clk                0.0
tile result to res ports                              1113.8  1173.9    601.6 + 572.3     clk                0.0
====================================================  ======  ========  ================  =================  ========

FF: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  242.2  1009       105.5  111.7  118.8  13.3    6986           111.6
u_tile_r0c1  236.5  1105       105.5  111.4  118.8  13.3    6986           111.5
u_tile_r0c2  251.9  1105       105.5  111.4  118.8  13.3    6986           111.6
u_tile_r0c3  282.6  1009       105.8  111.9  119.1  13.3    6986           111.8
u_tile_r1c0  229.2  1009       105.1  111.3  118.4  13.3    6986           111.1
u_tile_r1c1  229.1  1105       105.1  111.0  118.4  13.3    6986           111.2
u_tile_r1c2  244.1  1105       105.1  111.0  118.4  13.3    6986           111.2
u_tile_r1c3  265.2  1009       105.1  111.2  118.4  13.3    6986           111.1
u_tile_r2c0  228.8  1009       105.1  111.3  118.4  13.3    6986           111.2
u_tile_r2c1  228.5  1105       105.1  111.1  118.4  13.3    6986           111.2
u_tile_r2c2  243.8  1105       105.1  111.1  118.4  13.3    6986           111.2
u_tile_r2c3  263.8  1009       105.1  111.2  118.4  13.3    6986           111.2
u_tile_r3c0  239.9  1009       105.5  111.7  118.8  13.3    6986           111.6
u_tile_r3c1  233.6  1105       105.5  111.4  118.8  13.3    6986           111.5
u_tile_r3c2  252.1  1105       105.5  111.5  118.8  13.3    6986           111.6
u_tile_r3c3  282.4  1009       105.8  111.9  119.1  13.3    6986           111.8
===========  =====  =========  =====  =====  =====  ======  =============  =====

FF: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        109.1  110.9       111.0          117.6  capture
bcast_b_in   494        109.5  111.3       111.6          118.3  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         106.9  109.1       109.8          111.6  capture
hmate_w_in   98         106.9  109.5       110.2          112.1  capture
hmate_e_in   50         108.5  110.2       110.7          111.9  capture
pt_in        64         115.2  117.4       118.1          119.1  capture
res_a_out    111        113.6  115.0       115.4          118.0  launch
res_b_out    111        113.2  114.7       115.4          118.2  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         105.1  109.9       110.6          113.0  launch
hmate_w_out  48         107.0  108.3       109.0          110.2  launch
hmate_e_out  96         105.1  109.0       109.4          111.6  launch
pt_out       64         115.2  117.4       118.1          119.1  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

FF: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 333.2 ps (flat mean 357.1 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  22.2   -21.8  73.1            49.2       22.9          -5.6      6.6       123.1
horizontal neighbours in one column pair (hmate, pt)  11264  35.7   -31.8  86.2            66.5       22.8          -5.5      7.0       108.5
column 1/2 across the centre split (hmate, pt)        5632   23.3   -19.4  71.2            58.4       22.8          -5.5      7.0       116.7
pass-through c0 to c1                                 256    -0.1   -6.4   45.1            26.4       23.7          -4.8      6.9       146.6
pass-through c1 to c2                                 256    18.6   15.1   65.5            52.7       23.7          -4.8      6.9       120.4
pass-through c2 to c3                                 256    31.0   20.0   80.6            60.8       23.7          -4.8      6.9       112.2
strip launch to inner tile (bcast_a_in)               3952   45.1   -1.1   92.7            92.7       27.2          -5.2      7.0       63.9
strip launch to outer tile (bcast_b_in, fed through)  3952   63.2   4.4    111.9           111.9      27.2          -5.2      7.0       103.4
pt_in port to column 0                                256    27.8   10.8   50.8            -          -             -4.8      7.0       62.6
column 3 to pt_out port                               256    -45.8  -68.5  -21.7           -          23.7          -         -         69.0
tile result to res ports                              1764   -8.5   -66.5  14.9            -          22.1          -         -         29.3
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

FF: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[3].launch_data[63]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          318.3  392.1     187.8 + 204.4     clk_half_nc3/Y     24.1
horizontal neighbours in one column pair (hmate, pt)  371.0  450.9     209.9 + 240.9     clk_tile_east/Y    19.8
column 1/2 across the centre split (hmate, pt)        475.6  516.4     250.5 + 265.9     clk_tile_centre/Y  12.8
pass-through c0 to c1                                 388.4  417.0     211.4 + 205.7     clk_tile_west/Y    18.6
pass-through c1 to c2                                 493.1  516.4     250.5 + 265.9     clk_tile_centre/Y  12.8
pass-through c2 to c3                                 416.5  450.9     209.9 + 240.9     clk_tile_east/Y    19.8
strip launch to inner tile (bcast_a_in)               663.7  729.0     346.2 + 382.8     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  671.5  747.3     346.7 + 400.6     clk                0.0
pt_in port to column 0                                677.2  694.2     361.0 + 333.2     clk                0.0
column 3 to pt_out port                               712.2  734.9     401.7 + 333.2     clk                12.8
tile result to res ports                              674.9  732.9     399.7 + 333.2     clk                36.2
====================================================  =====  ========  ================  =================  ========


3. Hold and delay cells
=======================

The tables below were written by ``scripts/census_cells.py`` (``make census-cells``) from the same
layouts, in 14 s.

The census reads the final layouts ``$BEFORE/tfe_tile/6_final.def`` and ``$BEFORE/sculptor_tfe/6_final.def`` with their netlists. Cell areas are the kit's LEF sizes, a tile counts at its die area and an SRAM at its macro size.

Registers, clock gates, ties and physical-only cells are known by their masters, the clock tree by a trace from the clock ports through buffers, inverters and clock gates, hold cells by the name hold<n> that hold repair gives and by the HB1xp67 to HB4xp67 masters, and repair and port buffers by the names that repair gives them. The rest is logic from synthesis.

In the tile the trace and the tree builders' names (clk*) agree on all 418 clock-tree cells.

In the strip the trace and the tree builders' names (clk*) agree on all 473 clock-tree cells.

Placed cells by kind, per level and flat (the strip with 16 tiles), are given below.

========================================================  =======  ========  =========  =========  =========  =========
Kind                                                         Tile  Tile um2      Strip  Strip um2       Flat   Flat um2
========================================================  =======  ========  =========  =========  =========  =========
registers (scan flops and latches)                          6,990   2,575.4      6,664    2,448.0    118,504   43,654.8
clock gates                                                    27       7.1         18        4.7        450      118.1
clock-tree buffers and inverters                              418      89.7        473       98.5      7,161    1,533.5
hold repair cells (hold*)                                   9,956     700.5      8,367      603.1    167,663   11,811.8
HB delay cells under other names                              432      28.5         10        0.7      6,922      456.3
setup repair (rebuffer, split, clone, remap)                  993      81.1         87        9.4     15,975    1,306.4
electrical repair (load_slew, max_cap, max_length, wire)      188      39.8      6,623      682.4      9,631    1,318.8
port and feed buffers                                       2,054     208.0      2,509      227.4     35,373    3,555.8
tie cells                                                      13       0.6      5,232      228.8      5,440      237.9
logic                                                      21,680   2,298.8     12,183    1,140.8    359,063   37,921.4
tap and edge cells                                          1,308      38.1      9,836      286.8     30,764      897.1
filler and decap cells                                    115,154   3,210.4    985,371   28,528.7  2,827,835   79,895.8
SRAM macros                                                     0       0.0          7    1,966.3          7    1,966.3
tile instances                                                  0       0.0         16  155,207.7          0        0.0
placed, as COMPONENTS                                     159,213   9,278.0  1,037,396  191,433.4  3,584,788  184,673.9
without physical-only cells                                42,751   6,029.4     42,166    5,443.9    726,182  101,914.8
without physical-only and tie cells                        42,738   6,028.9     36,934    5,215.1    720,742  101,676.8
========================================================  =======  ========  =========  =========  =========  =========

The strip's figures leave out its 16 tiles, and macros are not counted among the cells without physical-only cells. Flat is the strip plus 16 times the tile.

3.1 Hold cells of the tile by path class
----------------------------------------

A hold cell is classed by the start points behind it and the end points ahead of it, traced through all logic. It is counted once, under the first class that its paths reach in this order: scan paths (only scan-in pins, lockup latches or scan_out ahead), inputs from a neighbor tile (the pass-through included), padded outputs, inputs from the strip, and internal register paths. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

=======================  ======  ========  ===========  =======
Class                     Cells  Area um2  Also others  Touched
=======================  ======  ========  ===========  =======
bcast_b_in                2,352     208.6        2,039    2,352
vmate_in                    496      42.9          399      496
hmate_w_in                  221      19.2          169      221
hmate_e_in                    2       0.1            0        2
pt_in                       213      18.6            0      213
hmate_w_in + hmate_e_in     250      21.8          250      250
pt_out                      224      17.6            0      224
bcast_a_in                   41       3.6            0    2,080
rst_n                         2       0.1            0        2
pos_x                         4       0.3            0        4
pos_y                         4       0.3            0        4
internal                  3,553     209.7          772    6,410
scan                      3,026     186.2            0    3,798
total                    10,388     729.0
=======================  ======  ========  ===========  =======

3.2 Hold cells of the strip by path class
-----------------------------------------

A hold cell of the strip is classed alike, in this order: scan paths, then by its start point and next by its end point, each taken first at a block port, then at a tile pin, an SRAM pin and a strip register. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

==============  =====  ========  ===========  =======
Class           Cells  Area um2  Also others  Touched
==============  =====  ========  ===========  =======
strip to strip  2,729     185.3            0    2,828
port to strip     471      38.5            9      471
port to tile      100       7.1            0      100
tile to port    1,972     171.4            0    1,972
strip to sram     110       7.0           69      110
sram to strip      21       1.2           21       21
scan            2,974     193.3            0    2,974
total           8,377     603.8
==============  =====  ========  ===========  =======

4. Reading
==========

The neighbor inputs of the tile (``bcast_b_in``, the mates and ``pt_in``)
carry 3,758 of its 10,388 hold cells, about a third, and ``pt_out`` another
224. The other 6,579 pad paths inside the tile: 3,553 on register-to-register
paths and 3,026 on the shift from one scan flop to the next. Those two classes
do not depend on the partition budget. They come from the tile's own tree,
whose registers lay up to 54 ps apart by the timer with derates when it was
built again in run tile-15 (235 to 249 ps of insertion at SS, seven levels and
27 clock gates), and from the scan
chains, which were stitched by location before the tree was built and so
change leaf at most steps. The kit's scan flop has only QN, so a register
that takes another's value directly sees one inverter of path.

No tile boundary comes near the 105 ps that the budget assumed. The worst
capture-minus-launch difference is 38.8 ps at SS and 35.7 ps at FF, and most
of it is the column: the pins of column 3 arrive 40 to 55 ps after those of
columns 0 and 1, and column 2 about 15 ps after them.

In the strip, the shift paths (2,974), strip-internal paths (2,729) and the
tile results to the block's result ports (1,972) take most of the 8,377 hold
cells. The strip-to-tile classes take none.

5. Not checked
==============

The port classes count from the strip's mean arrival, which is the block
sign-off's reference, since the sign-off times the tiles as macros. Flat
timing's own reference is the register nearest the mean of all registers,
a tile register at FF. The non-common path of a port class is measured to the
traced strip register nearest the strip's mean. The tile pin's arrival
includes the wire inside the tile up to its first buffer. The scan paths
between tiles and the lockup latches were not part of this census.
