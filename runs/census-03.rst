===================================================
Census 03: the layouts of release 1.2 and census 02
===================================================

Census 03 was taken on the layouts of release 1.2: the tile of run tile-26 and
the block of block-37, built in the working tree at commit 8f3cca6 with the
flat inputs that ``make flat-timing`` extracted from them. It ran the same
scripts as census 02 (``make census-clock CENSUS=build/census37`` in 97 s on
4 threads, and ``make census-cells CENSUS=build/census37``), and sections 2 and
3 below are their output as written, in ``build/census37``.

1. Before and after
===================

The following table sets the main figures of the two censuses side by side.
Hold cells include the HB cells that carry other names. Insertion is the
midway clock arrival at SS.

=======================================  ==============  ==============
Figure                                   Census 02       Census 03
=======================================  ==============  ==============
Layouts                                  tile-19,        tile-26,
                                         block-24        block-37
Tile die, um2                            8,911.3         8,911.3
Block die, um2                           192,540         192,540
Registers, tile / strip                  6,986 / 6,664   4,630 / 9,048
Placed cells, tile                       37,934          29,848
Placed cells, strip                      39,837          48,891
Placed cells, flat                       646,781         526,459
Hold cells, tile                         5,691           2,616
Hold cells, strip                        3,916           8,741
Hold cells, flat                         94,972          50,597
Hold-cell area flat, um2                 6,345.5         3,390.1
Tile registers behind the pin, SS / FF   191.4 / 109.1   144.6 / 84.8
Strip registers' mean, SS / FF           555.9 / 326.7   465.6 / 285.0
Flat mean, SS / FF                       527.6 / 323.9   444.3 / 280.6
Neighbor pins apart, SS / FF             13.8 / 15.3 ps  16.7 / 10.0 ps
Flat skew, SS / FF                       81.7 / 32.1 ps  65.8 / 39.4 ps
Least boundary hold slack, FF            65.5 ps         75.6 ps
=======================================  ==============  ==============

Census 02's hold-cell area is the sum of its hold and delay rows. Half of it,
3,172.7 um2, is the goal of release 1.2, which census 03 misses by 217 um2,
as it misses the goal of 48,000 hold cells by 2,597. The tile's
own register paths fell from 3,394 hold cells to 436: the delay lines of the
late fields are gone, and the copied stage gates let registers of nearby
stages share their clock down to a gate copy. The strip gained 2,132 cells on
its own register paths (its 2,360-bit delay line, whose stages hang on
separate gates), 2,129 on the result paths to the block ports, and 606 on
its scan paths.

The flat figures of section 1 come from the neighbor-pin and skew lines of
``make flat-timing`` on block-37 (``runs/block-37-late-fields.rst``) and from
the tables below.

2. Clock arrivals
=================

Clock arrival at each tile's clock pin, in ps, taken at the tile's first clock buffer input.

===========  ==========  ========  =======  ==========  ========  =======
Tile         SS nominal  SS early  SS late  FF nominal  FF early  FF late
===========  ==========  ========  =======  ==========  ========  =======
u_tile_r0c0  290.8       272.1     309.9    198.1       185.4     211.2
u_tile_r0c1  288.4       269.9     307.4    196.4       183.8     209.3
u_tile_r0c2  295.1       276.2     314.5    201.4       188.5     214.6
u_tile_r0c3  293.7       274.9     313.1    200.3       187.4     213.5
u_tile_r1c0  299.0       279.8     318.7    188.2       176.1     200.5
u_tile_r1c1  299.0       279.8     318.6    188.8       176.7     201.2
u_tile_r1c2  308.1       288.4     328.2    196.0       183.5     208.7
u_tile_r1c3  307.8       288.1     328.0    195.9       183.4     208.7
u_tile_r2c0  299.0       279.8     318.7    188.2       176.1     200.5
u_tile_r2c1  299.1       279.9     318.8    189.0       176.9     201.4
u_tile_r2c2  309.2       289.4     329.5    197.1       184.5     210.0
u_tile_r2c3  309.1       289.4     329.4    196.8       184.2     209.6
u_tile_r3c0  288.6       270.1     307.7    196.3       183.7     209.2
u_tile_r3c1  285.7       267.2     304.5    194.1       181.6     206.8
u_tile_r3c2  292.7       273.9     312.0    199.5       186.6     212.6
u_tile_r3c3  292.4       273.6     311.6    199.0       186.2     212.1
===========  ==========  ========  =======  ==========  ========  =======

Strip registers that launch to or capture from tile pins, midway arrival in ps.

=====================  ========  =====  =====  =====  ========  =====  =====  =====
Strip registers        SS count  min    mean   max    FF count  min    mean   max
=====================  ========  =====  =====  =====  ========  =====  =====  =====
launch to u_tile_r1c0  494       452.1  460.2  477.0  494       274.9  279.5  289.2
launch to u_tile_r1c1  494       458.5  466.1  472.1  494       277.0  282.4  292.8
launch to u_tile_r1c2  494       456.5  467.0  473.5  494       281.2  285.4  289.9
launch to u_tile_r1c3  494       451.1  455.8  462.0  494       276.2  279.4  284.2
launch to u_tile_r2c0  494       459.9  469.1  484.3  494       278.7  282.6  292.8
launch to u_tile_r2c1  494       461.1  464.8  480.0  494       279.9  282.3  292.8
launch to u_tile_r2c2  494       460.2  479.5  485.7  494       282.3  297.8  304.6
launch to u_tile_r2c3  494       454.1  458.9  469.5  494       278.5  281.8  288.9
launch to inner tiles  3952      451.1  465.2  485.7  3952      274.9  283.9  304.6
launch to outer tiles  3952      451.1  465.2  485.7  3952      274.9  283.9  304.6
capture from tiles     0         -      -      -      0         -      -      -
=====================  ========  =====  =====  =====  ========  =====  =====  =====

SS: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  291.0  1009       134.4  145.7  153.0  18.6    4626           144.6
u_tile_r0c1  288.6  1105       134.4  145.5  153.0  18.6    4626           144.6
u_tile_r0c2  295.3  1105       134.3  145.5  152.9  18.6    4626           144.6
u_tile_r0c3  294.0  1009       134.3  145.3  152.9  18.6    4626           144.5
u_tile_r1c0  299.2  1009       133.4  144.7  152.1  18.6    4626           143.7
u_tile_r1c1  299.2  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r1c2  308.3  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r1c3  308.1  1009       133.5  144.5  152.1  18.6    4626           143.7
u_tile_r2c0  299.3  1009       133.5  144.7  152.1  18.6    4626           143.7
u_tile_r2c1  299.4  1105       133.5  144.7  152.1  18.6    4626           143.7
u_tile_r2c2  309.5  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r2c3  309.4  1009       133.5  144.5  152.1  18.6    4626           143.7
u_tile_r3c0  288.9  1009       134.4  145.6  153.0  18.6    4626           144.6
u_tile_r3c1  285.9  1105       134.3  145.5  152.9  18.6    4626           144.6
u_tile_r3c2  292.9  1105       134.2  145.4  152.9  18.6    4626           144.5
u_tile_r3c3  292.6  1009       134.3  145.2  152.9  18.6    4626           144.5
===========  =====  =========  =====  =====  =====  ======  =============  =====

SS: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        134.1  145.5       145.6          152.1  capture
bcast_b_in   494        134.9  146.3       146.5          153.0  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         140.3  145.1       146.1          149.6  capture
hmate_w_in   98         140.7  144.3       145.2          149.2  capture
hmate_e_in   50         140.7  145.7       146.6          149.3  capture
pt_in        64         133.4  135.2       136.1          137.5  capture
res_a_out    111        135.0  143.0       143.2          145.3  launch
res_b_out    111        134.2  142.2       143.1          145.3  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         143.9  147.1       148.1          150.1  launch
hmate_w_out  48         142.7  144.3       145.2          150.0  launch
hmate_e_out  96         144.3  146.3       147.3          149.5  launch
pt_out       64         133.4  135.2       136.1          137.5  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

SS: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 465.6 ps (flat mean 444.3 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  20.8   -24.8  87.2            57.8       38.6          -9.8      7.7       170.5
horizontal neighbours in one column pair (hmate, pt)  11264  8.4    -9.2   73.0            50.7       40.0          -9.3      8.3       157.0
column 1/2 across the centre split (hmate, pt)        5632   14.1   -16.7  80.9            65.1       40.0          -9.3      8.3       157.3
pass-through c0 to c1                                 256    0.1    -3.0   64.7            42.3       55.7          1.6       8.3       200.2
pass-through c1 to c2                                 256    10.1   6.6    75.3            59.5       55.7          1.6       8.3       183.1
pass-through c2 to c3                                 256    -0.1   -1.4   65.6            42.9       55.7          1.6       8.3       199.5
strip launch to inner tile (bcast_a_in)               3952   4.4    -43.9  70.1            70.1       52.2          3.2       8.4       79.6
strip launch to outer tile (bcast_b_in, fed through)  3952   -8.9   -53.5  56.0            56.0       52.2          3.3       8.4       182.5
pt_in port to column 0                                256    -29.8  -42.4  2.3             -          -             -8.5      8.3       71.4
column 3 to pt_out port                               256    38.8   19.7   69.6            -          54.6          -         -         79.0
tile result to res ports                              1764   41.6   11.8   72.6            -          38.3          -         -         64.2
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

SS: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[2].launch_data[242]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          432.7  454.2     223.7 + 230.5     clk_half_nc0/Y     29.5
horizontal neighbours in one column pair (hmate, pt)  498.2  562.8     281.9 + 280.9     clk_tile_east/Y    22.8
column 1/2 across the centre split (hmate, pt)        604.2  662.8     337.0 + 325.8     clk_tile_centre/Y  15.8
pass-through c0 to c1                                 498.2  526.6     263.2 + 263.3     clk_tile_west/Y    22.3
pass-through c1 to c2                                 604.2  638.7     314.3 + 324.4     clk_tile_centre/Y  15.8
pass-through c2 to c3                                 500.9  538.8     269.4 + 269.3     clk_tile_east/Y    22.8
strip launch to inner tile (bcast_a_in)               891.2  947.0     485.5 + 461.5     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  881.9  931.2     485.5 + 445.8     clk                0.0
pt_in port to column 0                                888.9  901.5     435.8 + 465.6     clk                0.0
column 3 to pt_out port                               892.5  911.6     445.9 + 465.6     clk                15.8
tile result to res ports                              889.7  919.5     453.9 + 465.6     clk                42.9
====================================================  =====  ========  ================  =================  ========

FF: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  ====  ====  ====  ======  =============  ====
Tile         Pin    Interface  Min   Mean  Max   Spread  All registers  Mean
===========  =====  =========  ====  ====  ====  ======  =============  ====
u_tile_r0c0  198.3  1009       77.3  86.2  91.1  13.8    4626           84.8
u_tile_r0c1  196.6  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r0c2  201.6  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r0c3  200.4  1009       77.3  85.8  91.1  13.8    4626           84.8
u_tile_r1c0  188.3  1009       76.9  85.7  90.7  13.8    4626           84.4
u_tile_r1c1  189.0  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r1c2  196.1  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r1c3  196.1  1009       76.9  85.4  90.7  13.8    4626           84.4
u_tile_r2c0  188.3  1009       76.9  85.7  90.7  13.8    4626           84.4
u_tile_r2c1  189.1  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r2c2  197.3  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r2c3  196.9  1009       76.9  85.4  90.7  13.8    4626           84.4
u_tile_r3c0  196.4  1009       77.3  86.1  91.1  13.8    4626           84.8
u_tile_r3c1  194.2  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r3c2  199.6  1105       77.3  85.9  91.0  13.8    4626           84.8
u_tile_r3c3  199.1  1009       77.3  85.8  91.0  13.8    4626           84.8
===========  =====  =========  ====  ====  ====  ======  =============  ====

FF: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  ====  ==========  =============  ====  ======================================
Group        Registers  Min   Least mean  Greatest mean  Max   Registers are
===========  =========  ====  ==========  =============  ====  ======================================
bcast_a_in   494        78.6  86.4        86.5           90.7  capture
bcast_b_in   494        79.0  86.8        86.9           91.1  capture
res_b_in     -          -     -           -              -     no register in the tile (feed-through)
vmate_in     98         82.3  86.0        86.5           89.7  capture
hmate_w_in   98         82.0  84.8        85.2           89.3  capture
hmate_e_in   50         82.0  85.9        86.4           89.3  capture
pt_in        64         76.9  78.4        78.9           79.4  capture
res_a_out    111        78.2  83.9        84.0           85.5  launch
res_b_out    111        77.9  83.5        83.9           85.5  launch
res_a_fwd    -          -     -           -              -     no register in the tile (feed-through)
vmate_out    96         84.4  87.7        88.1           89.6  launch
hmate_w_out  48         83.4  84.6        85.0           89.5  launch
hmate_e_out  96         84.7  87.1        87.5           89.7  launch
pt_out       64         76.9  78.4        78.9           79.4  launch
bcast_b_out  -          -     -           -              -     no register in the tile (feed-through)
===========  =========  ====  ==========  =============  ====  ======================================

FF: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 285.0 ps (flat mean 280.6 ps).

====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max   Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  13.4  -17.2  53.2            34.9       22.3          -4.9      6.0       85.9
horizontal neighbours in one column pair (hmate, pt)  11264  7.0   -8.1   47.3            33.1       22.2          -8.2      6.2       75.6
column 1/2 across the centre split (hmate, pt)        5632   12.3  -13.0  52.1            42.1       22.2          -8.2      6.2       77.9
pass-through c0 to c1                                 256    0.8   -2.2   38.6            24.5       29.7          0.7       6.2       95.6
pass-through c1 to c2                                 256    8.2   5.0    46.5            36.5       29.7          0.7       6.2       83.6
pass-through c2 to c3                                 256    -0.0  -1.1   38.9            24.5       29.7          0.7       6.2       95.5
strip launch to inner tile (bcast_a_in)               3952   8.6   -21.4  47.6            47.6       28.1          -3.0      6.5       33.4
strip launch to outer tile (bcast_b_in, fed through)  3952   13.3  -18.8  52.7            52.7       28.1          2.5       6.5       70.7
pt_in port to column 0                                256    -7.3  -19.8  12.3            -          -             0.7       6.2       35.2
column 3 to pt_out port                               256    12.1  5.2    30.9            -          27.8          -         -         45.2
tile result to res ports                              1764   14.4  -2.0   33.6            -          22.0          -         -         40.6
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========

FF: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[1].launch_data[242]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          267.7  284.6     136.8 + 147.8     clk_half_nc0/Y     19.3
horizontal neighbours in one column pair (hmate, pt)  310.3  354.1     177.9 + 176.2     clk_tile_east/Y    14.4
column 1/2 across the centre split (hmate, pt)        382.9  420.9     208.2 + 212.6     clk_tile_centre/Y  10.0
pass-through c0 to c1                                 310.3  332.9     167.3 + 165.5     clk_tile_west/Y    14.2
pass-through c1 to c2                                 382.9  400.9     197.9 + 202.9     clk_tile_centre/Y  10.0
pass-through c2 to c3                                 319.4  334.2     167.6 + 166.5     clk_tile_east/Y    14.4
strip launch to inner tile (bcast_a_in)               544.8  592.5     304.6 + 287.9     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  553.9  595.2     304.6 + 290.6     clk                0.0
pt_in port to column 0                                550.2  562.8     277.7 + 285.0     clk                0.0
column 3 to pt_out port                               558.0  564.8     279.8 + 285.0     clk                14.4
tile result to res ports                              555.7  572.1     287.0 + 285.0     clk                27.7
====================================================  =====  ========  ================  =================  ========


3. Hold and delay cells
=======================

Placed cells by kind, per level and flat (the strip with 16 tiles), are given below.

========================================================  =======  ========  =======  =========  =========  =========
Kind                                                         Tile  Tile um2    Strip  Strip um2       Flat   Flat um2
========================================================  =======  ========  =======  =========  =========  =========
registers (scan flops and latches)                          4,630   1,707.0    9,048    3,306.1     83,128   30,618.0
clock gates                                                   204      56.5       74       20.5      3,338      924.7
clock-tree buffers and inverters                              250      74.5      697      142.9      4,697    1,334.5
hold repair cells (hold*)                                   1,940     127.1    8,728      659.7     39,768    2,693.9
HB delay cells under other names                              676      43.5       13        0.8     10,829      696.3
setup repair (rebuffer, split, clone, remap)                  751      56.5    1,551      127.0     13,567    1,031.4
electrical repair (load_slew, max_cap, max_length, wire)      171      29.7    6,438      537.3      9,174    1,012.0
port and feed buffers                                       1,807     152.7    2,581      223.1     31,493    2,666.3
tie cells                                                      13       0.6    5,232      228.8      5,440      237.9
logic                                                      19,406   2,202.4   14,529    1,237.3    325,025   36,475.6
tap and edge cells                                          1,252      36.5    9,535      278.0     29,567      862.2
filler and decap cells                                    142,062   4,019.6  906,363   26,163.7  3,179,355   90,477.3
SRAM macros                                                     0       0.0        7    1,966.3          7    1,966.3
tile instances                                                  0       0.0       16  142,580.7          0        0.0
placed, as COMPONENTS                                     173,162   8,506.6  964,812  177,472.2  3,735,388  170,996.4
without physical-only cells                                29,848   4,450.4   48,891    6,483.5    526,459   77,690.6
without physical-only and tie cells                        29,835   4,449.9   43,659    6,254.6    521,019   77,452.6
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
strip to strip  3,129     225.9            0    3,145
port to strip     399      34.7            0      399
port to tile       66       3.8            0       66
tile to port    3,129     257.7            0    3,129
strip to sram      27       2.0           16       27
scan            1,991     136.4            0    1,991
total           8,741     660.5
==============  =====  ========  ===========  =======


4. Not checked
==============

The census reads one layout of each level. Hold cells are classed by the
first class their paths reach, so a cell that serves two classes counts once.
The clock arrivals are the flat timing session's, on the router's extraction
of each level.
