=====================================================
Census 04: the layouts of release 1.2.1 and census 03
=====================================================

Census 04 was taken on the layouts of release 1.2.1: the tile of run tile-26,
unchanged, and the block of block-42, built in the working tree at commit
f95a784 with the flat inputs that ``make flat-timing`` extracted from them.
It ran the scripts of commit a2d2fb6 (``make census-clock
CENSUS=build/census42b`` and ``make census-cells CENSUS=build/census42b``),
which are census 03's with the link of block and tiles in one script and the
clock tables' pairs taken in sorted order, and sections 2 and 3 below are
their output as written, in ``build/census42b``.
``make census-goals`` read the same layouts against the goals of release 1.2
and met all three.

1. Before and after
===================

The following table sets the main figures of the two censuses side by side.
Hold cells include the HB cells that carry other names, and their area is the
sum of the hold and delay rows. Insertion is the midway clock arrival at SS.

=======================================  ==============  ==============
Figure                                   Census 03       Census 04
=======================================  ==============  ==============
Layouts                                  tile-26,        tile-26,
                                         block-40        block-42
Placed cells, tile                       29,848          29,848
Placed cells, strip                      45,397          45,369
Placed cells, flat                       522,965         522,937
Hold cells, tile                         2,616           2,616
Hold cells, strip                        3,867           3,830
Hold cells, flat                         45,723          45,686
Hold-cell area flat, um2                 3,008.5         3,005.4
Tile registers behind the pin, SS / FF   144.6 / 84.8    144.6 / 84.8
Strip registers' mean, SS / FF           478.4 / 284.2   473.3 / 280.1
Flat mean, SS / FF                       460.1 / 286.2   455.9 / 283.2
Neighbor pins apart, SS / FF             16.8 / 7.8 ps   16.7 / 10.3 ps
Flat skew, SS / FF                       60.7 / 38.0 ps  57.8 / 33.7 ps
Least boundary hold slack, FF            77.5 ps         75.8 ps
Strip launch to inner tile, hold, FF     27.3 ps         21.3 ps
=======================================  ==============  ==============

The tile is the same, so its rows are. The strip holds 37 fewer hold cells:
34 fewer on the result paths to the ports, 3 on its register paths and 2 on
its scan paths, and 2 more on port inputs. The strip's mean arrival came
5.1 ps earlier at SS and 4.1 ps at FF, and the strip's launch to the inner
tiles keeps 21.3 ps of hold slack at FF in place of 27.3 ps.

The neighbor-pin and skew lines come from ``make flat-timing`` on block-42
(``runs/block-41-42-hold-margin.rst``), the rest from the tables below.

2. Clock arrivals
=================

Clock arrival at each tile's clock pin, in ps, taken at the tile's first clock buffer input.

===========  ==========  ========  =======  ==========  ========  =======
Tile         SS nominal  SS early  SS late  FF nominal  FF early  FF late
===========  ==========  ========  =======  ==========  ========  =======
u_tile_r0c0  297.6       278.6     317.1    197.9       185.2     210.9
u_tile_r0c1  299.3       280.2     318.9    199.3       186.6     212.4
u_tile_r0c2  306.7       287.2     326.7    203.6       190.7     216.8
u_tile_r0c3  306.1       286.6     326.0    203.2       190.3     216.4
u_tile_r1c0  308.9       289.2     329.1    191.0       178.8     203.5
u_tile_r1c1  310.5       290.7     330.7    192.3       180.0     204.8
u_tile_r1c2  319.0       298.8     339.7    197.5       185.1     210.3
u_tile_r1c3  318.8       298.6     339.5    197.6       185.1     210.3
u_tile_r2c0  309.2       289.4     329.4    191.1       178.9     203.6
u_tile_r2c1  310.5       290.7     330.8    192.3       180.1     204.9
u_tile_r2c2  324.4       303.7     345.5    202.7       189.8     215.8
u_tile_r2c3  327.3       306.4     348.7    205.5       192.4     218.8
u_tile_r3c0  297.2       278.2     316.7    197.5       184.8     210.5
u_tile_r3c1  296.6       277.6     316.1    197.0       184.4     210.0
u_tile_r3c2  307.7       288.0     327.8    204.9       191.8     218.3
u_tile_r3c3  310.6       290.7     331.1    207.7       194.3     221.3
===========  ==========  ========  =======  ==========  ========  =======

Strip registers that launch to or capture from tile pins, midway arrival in ps.

=====================  ========  =====  =====  =====  ========  =====  =====  =====
Strip registers        SS count  min    mean   max    FF count  min    mean   max
=====================  ========  =====  =====  =====  ========  =====  =====  =====
launch to u_tile_r1c0  494       454.8  460.5  477.3  494       265.2  271.2  284.0
launch to u_tile_r1c1  494       474.7  478.5  483.0  494       280.1  283.7  287.1
launch to u_tile_r1c2  494       467.2  473.2  487.6  494       276.8  279.3  291.0
launch to u_tile_r1c3  494       462.8  468.9  478.4  494       276.0  279.8  286.3
launch to u_tile_r2c0  494       455.2  464.6  477.0  494       265.6  273.2  280.6
launch to u_tile_r2c1  494       465.6  474.2  483.0  494       271.4  281.7  287.1
launch to u_tile_r2c2  494       470.1  477.8  487.7  494       279.8  283.1  285.9
launch to u_tile_r2c3  494       465.8  472.9  481.9  494       278.2  282.2  285.8
launch to inner tiles  3952      454.8  471.3  487.7  3952      265.2  279.3  291.0
launch to outer tiles  3952      454.8  471.3  487.7  3952      265.2  279.3  291.0
capture from tiles     0         -      -      -      0         -      -      -
=====================  ========  =====  =====  =====  ========  =====  =====  =====

SS: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  297.9  1009       134.3  145.6  152.9  18.6    4626           144.6
u_tile_r0c1  299.5  1105       134.3  145.5  153.0  18.6    4626           144.6
u_tile_r0c2  307.0  1105       134.3  145.5  152.9  18.6    4626           144.6
u_tile_r0c3  306.3  1009       134.3  145.3  152.9  18.6    4626           144.6
u_tile_r1c0  309.2  1009       133.5  144.7  152.1  18.6    4626           143.7
u_tile_r1c1  310.7  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r1c2  319.2  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r1c3  319.0  1009       133.5  144.5  152.1  18.6    4626           143.7
u_tile_r2c0  309.4  1009       133.5  144.7  152.1  18.6    4626           143.7
u_tile_r2c1  310.8  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r2c2  324.6  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r2c3  327.6  1009       133.5  144.5  152.1  18.6    4626           143.7
u_tile_r3c0  297.4  1009       134.4  145.6  153.0  18.6    4626           144.6
u_tile_r3c1  296.9  1105       134.3  145.5  152.9  18.6    4626           144.6
u_tile_r3c2  307.9  1105       134.2  145.4  152.9  18.6    4626           144.5
u_tile_r3c3  310.9  1009       134.2  145.2  152.9  18.6    4626           144.5
===========  =====  =========  =====  =====  =====  ======  =============  =====

SS: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        134.1  145.6       145.6          152.1  capture
bcast_b_in   494        134.9  146.3       146.5          153.0  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         140.3  145.1       146.0          149.6  capture
hmate_w_in   98         140.7  144.3       145.2          149.2  capture
hmate_e_in   50         140.7  145.7       146.6          149.2  capture
pt_in        64         133.5  135.2       136.1          137.4  capture
res_a_out    111        135.1  143.0       143.2          145.3  launch
res_b_out    111        134.3  142.2       143.1          145.3  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         143.9  147.1       148.0          150.0  launch
hmate_w_out  48         142.7  144.3       145.1          150.0  launch
hmate_e_out  96         144.3  146.3       147.2          149.4  launch
pt_out       64         133.5  135.2       136.1          137.4  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

SS: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 473.3 ps (flat mean 455.9 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  20.8   -24.7  89.5            57.8       38.6          -9.8      7.7       169.9
horizontal neighbours in one column pair (hmate, pt)  11264  7.0    -9.6   76.3            51.2       40.0          -9.3      8.3       159.0
column 1/2 across the centre split (hmate, pt)        5632   17.9   -20.5  86.1            68.9       40.0          -9.3      8.3       153.4
pass-through c0 to c1                                 256    1.7    -0.6   67.2            43.7       55.7          1.6       8.3       198.9
pass-through c1 to c2                                 256    13.9   7.4    80.5            63.3       55.7          1.6       8.3       179.2
pass-through c2 to c3                                 256    3.0    -0.7   70.7            45.6       55.7          1.6       8.3       196.7
strip launch to inner tile (bcast_a_in)               3952   8.5    -34.3  76.2            76.2       51.6          3.2       8.4       66.7
strip launch to outer tile (bcast_b_in, fed through)  3952   -7.4   -45.7  59.4            59.4       51.6          3.3       8.4       169.6
pt_in port to column 0                                256    -27.3  -41.5  5.4             -          -             -8.5      8.3       71.3
column 3 to pt_out port                               256    32.7   9.2    64.2            -          55.7          -         -         69.7
tile result to res ports                              1764   40.7   1.3    72.2            -          38.3          -         -         50.9
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

SS: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[6].launch_data[20]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          432.8  452.2     221.2 + 231.0     clk_half_nc1/Y     31.7
horizontal neighbours in one column pair (hmate, pt)  489.8  557.3     280.7 + 276.6     clk_tile_east/Y    25.1
column 1/2 across the centre split (hmate, pt)        604.4  663.6     339.3 + 324.3     clk_tile_centre/Y  17.1
pass-through c0 to c1                                 494.2  524.5     261.6 + 262.9     clk_tile_west/Y    23.6
pass-through c1 to c2                                 604.4  639.5     312.8 + 326.7     clk_tile_centre/Y  17.1
pass-through c2 to c3                                 489.8  533.2     265.1 + 268.1     clk_tile_east/Y    25.1
strip launch to inner tile (bcast_a_in)               898.1  961.3     481.7 + 479.6     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  887.6  945.4     481.7 + 463.7     clk                0.0
pt_in port to column 0                                905.1  919.3     446.0 + 473.3     clk                0.0
column 3 to pt_out port                               913.9  937.4     464.1 + 473.3     clk                17.1
tile result to res ports                              905.9  945.3     472.0 + 473.3     clk                44.0
====================================================  =====  ========  ================  =================  ========

FF: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  ====  ====  ====  ======  =============  ====
Tile         Pin    Interface  Min   Mean  Max   Spread  All registers  Mean
===========  =====  =========  ====  ====  ====  ======  =============  ====
u_tile_r0c0  198.1  1009       77.3  86.1  91.1  13.8    4626           84.8
u_tile_r0c1  199.5  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r0c2  203.8  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r0c3  203.3  1009       77.3  85.8  91.1  13.8    4626           84.8
u_tile_r1c0  191.2  1009       76.9  85.7  90.7  13.8    4626           84.4
u_tile_r1c1  192.4  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r1c2  197.7  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r1c3  197.7  1009       76.9  85.4  90.7  13.8    4626           84.4
u_tile_r2c0  191.2  1009       76.9  85.7  90.7  13.8    4626           84.4
u_tile_r2c1  192.5  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r2c2  202.8  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r2c3  205.6  1009       76.9  85.5  90.7  13.8    4626           84.4
u_tile_r3c0  197.6  1009       77.3  86.1  91.1  13.8    4626           84.8
u_tile_r3c1  197.2  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r3c2  205.0  1105       77.3  85.9  91.1  13.8    4626           84.8
u_tile_r3c3  207.8  1009       77.3  85.8  91.0  13.8    4626           84.8
===========  =====  =========  ====  ====  ====  ======  =============  ====

FF: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  ====  ==========  =============  ====  ======================================
Group        Registers  Min   Least mean  Greatest mean  Max   Registers are
===========  =========  ====  ==========  =============  ====  ======================================
bcast_a_in   494        78.6  86.4        86.4           90.7  capture
bcast_b_in   494        79.0  86.8        86.9           91.1  capture
res_b_in     -          -     -           -              -     no register in the tile (feed-through)
vmate_in     98         82.4  86.1        86.5           89.6  capture
hmate_w_in   98         82.0  84.8        85.2           89.3  capture
hmate_e_in   50         82.0  86.0        86.4           89.3  capture
pt_in        64         76.9  78.4        78.9           79.4  capture
res_a_out    111        78.3  83.9        84.0           85.5  launch
res_b_out    111        77.9  83.5        83.9           85.5  launch
res_a_fwd    -          -     -           -              -     no register in the tile (feed-through)
vmate_out    96         84.4  87.7        88.1           89.6  launch
hmate_w_out  48         83.4  84.6        85.0           89.5  launch
hmate_e_out  96         84.7  87.1        87.5           89.7  launch
pt_out       64         76.9  78.4        78.9           79.4  launch
bcast_b_out  -          -     -           -              -     no register in the tile (feed-through)
===========  =========  ====  ==========  =============  ====  ======================================

FF: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 280.1 ps (flat mean 283.2 ps).

====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max   Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  10.5  -14.2  50.4            31.8       22.3          -4.9      6.0       89.1
horizontal neighbours in one column pair (hmate, pt)  11264  6.9   -7.6   48.5            32.9       22.2          -8.2      6.2       77.5
column 1/2 across the centre split (hmate, pt)        5632   14.4  -15.2  54.6            44.2       22.2          -8.2      6.2       75.8
pass-through c0 to c1                                 256    1.4   -0.5   40.6            26.1       29.7          0.7       6.2       94.0
pass-through c1 to c2                                 256    10.3  4.3    49.1            38.7       29.7          0.7       6.2       81.4
pass-through c2 to c3                                 256    2.8   -0.5   43.0            27.3       29.7          0.7       6.2       92.6
strip launch to inner tile (bcast_a_in)               3952   15.4  -14.7  54.8            54.8       27.9          -3.0      6.5       21.3
strip launch to outer tile (bcast_b_in, fed through)  3952   19.0  -8.2   57.6            57.6       27.9          2.5       6.5       61.5
pt_in port to column 0                                256    -2.6  -12.0  16.9            -          -             0.7       6.2       36.4
column 3 to pt_out port                               256    5.4   -7.1   24.3            -          27.8          -         -         29.6
tile result to res ports                              1764   6.6   -13.2  25.9            -          22.0          -         -         30.9
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========

FF: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[2].launch_data[223]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          267.7  283.5     137.7 + 145.7     clk_half_nc1/Y     20.3
horizontal neighbours in one column pair (hmate, pt)  303.0  348.3     173.7 + 174.6     clk_tile_west/Y    15.7
column 1/2 across the centre split (hmate, pt)        379.2  417.2     206.7 + 210.5     clk_tile_centre/Y  10.4
pass-through c0 to c1                                 309.4  328.3     163.5 + 164.9     clk_tile_west/Y    14.5
pass-through c1 to c2                                 379.2  397.2     196.5 + 200.7     clk_tile_centre/Y  10.4
pass-through c2 to c3                                 303.0  325.4     161.3 + 164.1     clk_tile_east/Y    15.7
strip launch to inner tile (bcast_a_in)               534.9  581.8     285.5 + 296.2     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  542.3  584.4     285.5 + 298.8     clk                0.0
pt_in port to column 0                                548.2  557.6     277.5 + 280.1     clk                0.0
column 3 to pt_out port                               554.7  567.3     287.2 + 280.1     clk                10.4
tile result to res ports                              553.6  573.4     293.3 + 280.1     clk                27.9
====================================================  =====  ========  ================  =================  ========


3. Hold and delay cells
=======================

Placed cells by kind, per level and flat (the strip with 16 tiles), are given below.

========================================================  =======  ========  =======  =========  =========  =========
Kind                                                         Tile  Tile um2    Strip  Strip um2       Flat   Flat um2
========================================================  =======  ========  =======  =========  =========  =========
registers (scan flops and latches)                          4,630   1,707.0    9,048    3,316.2     83,128   30,628.1
clock gates                                                   204      56.5      416      115.2      3,680    1,019.4
clock-tree buffers and inverters                              250      74.5      593      165.1      4,593    1,356.7
hold repair cells (hold*)                                   1,940     127.1    3,826      275.5     34,866    2,309.7
HB delay cells under other names                              676      43.5        4        0.3     10,820      695.7
setup repair (rebuffer, split, clone, remap)                  751      56.5    2,157      201.4     14,173    1,105.8
electrical repair (load_slew, max_cap, max_length, wire)      171      29.7    6,998      586.6      9,734    1,061.4
port and feed buffers                                       1,807     152.7    2,579      223.0     31,491    2,666.1
tie cells                                                      13       0.6    5,232      228.8      5,440      237.9
logic                                                      19,406   2,202.4   14,516    1,230.2    325,012   36,468.6
tap and edge cells                                          1,252      36.5    9,535      278.0     29,567      862.2
filler and decap cells                                    142,062   4,019.6  911,163   26,304.7  3,184,155   90,618.4
SRAM macros                                                     0       0.0        7    1,966.3          7    1,966.3
tile instances                                                  0       0.0       16  142,580.7          0        0.0
placed, as COMPONENTS                                     173,162   8,506.6  966,090  177,472.2  3,736,666  170,996.4
without physical-only cells                                29,848   4,450.4   45,369    6,342.4    522,937   77,549.5
without physical-only and tie cells                        29,835   4,449.9   40,137    6,113.6    517,497   77,311.6
========================================================  =======  ========  =======  =========  =========  =========

The strip's figures leave out its 16 tiles, and macros are not counted among the cells without physical-only cells. Flat is the strip plus 16 times the tile.

3.1 Hold cells of the tile by path class
----------------------------------------

A hold cell is classed by the start points behind it and the end points ahead of it, traced through all logic. It is counted once, under the first class that its paths reach in this order: scan paths (only scan-in pins, lockup latches or scan_out ahead), inputs from a neighbor tile (the pass-through included), padded outputs, inputs from the strip, and internal register paths. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

=======================  =====  ========  ===========  =======
Class                    Cells  Area um2  Also others  Touched
=======================  =====  ========  ===========  =======
bcast_b_in               1,111      71.6          618    1,111
res_b_in                    23       1.4           23       23
vmate_in                   297      22.1          232      297
hmate_w_in                 110       8.0           63      110
hmate_e_in                   8       0.5            0        8
pt_in                      145      10.6            0      145
hmate_w_in + hmate_e_in    131       9.9          131      131
pt_out                      64       3.7            0       64
res_a_fwd                    0       0.0            0       23
bcast_a_in                   0       0.0            0      618
rst_n                        2       0.1            0        2
pos_x                        3       0.2            0        3
pos_y                        3       0.2            0        3
internal                   436      25.4            1    1,480
scan                       283      16.8            0      284
total                    2,616     170.6
=======================  =====  ========  ===========  =======

3.2 Hold cells of the strip by path class
-----------------------------------------

A hold cell of the strip is classed alike, in this order: scan paths, then by its start point and next by its end point, each taken first at a block port, then at a tile pin, an SRAM pin and a strip register. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

==============  =====  ========  ===========  =======
Class           Cells  Area um2  Also others  Touched
==============  =====  ========  ===========  =======
strip to strip  1,164      69.9            0    1,164
port to strip     381      31.0            0      381
port to tile      110       6.9            0      110
tile to port    1,880     148.8            0    1,880
scan              295      19.1            0      295
total           3,830     275.8
==============  =====  ========  ===========  =======
