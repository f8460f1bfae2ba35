===================================================
Census 03: the layouts of release 1.2 and census 02
===================================================

Census 03 was taken on the layouts of release 1.2: the tile of run tile-26 and
the block of block-40, built in the working tree at commit 93f2edf with the
flat inputs that ``make flat-timing`` extracted from them. It ran the same
scripts as census 02 (``make census-clock CENSUS=build/census40`` and
``make census-cells CENSUS=build/census40``), and sections 2 and 3 below are
their output as written, in ``build/census40``. ``make census-goals`` read the
same layouts against the goals of release 1.2 and met all three.

1. Before and after
===================

The following table sets the main figures of the two censuses side by side.
Hold cells include the HB cells that carry other names, and their area is the
sum of the hold and delay rows. Insertion is the midway clock arrival at SS.

=======================================  ==============  ==============
Figure                                   Census 02       Census 03
=======================================  ==============  ==============
Layouts                                  tile-19,        tile-26,
                                         block-24        block-40
Tile die, um2                            8,911.3         8,911.3
Block die, um2                           192,540         192,540
Registers, tile / strip                  6,986 / 6,664   4,630 / 9,048
Clock gates, tile / strip                27 / 74         204 / 416
Placed cells, tile                       37,934          29,848
Placed cells, strip                      39,837          45,397
Placed cells, flat                       646,781         522,965
Hold cells, tile                         5,691           2,616
Hold cells, strip                        3,916           3,867
Hold cells, flat                         94,972          45,723
Hold-cell area flat, um2                 6,345.5         3,008.5
Tile registers behind the pin, SS / FF   191.4 / 109.1   144.6 / 84.8
Strip registers' mean, SS / FF           555.9 / 326.7   478.4 / 284.2
Flat mean, SS / FF                       527.6 / 323.9   460.1 / 286.2
Neighbor pins apart, SS / FF             13.8 / 15.3 ps  16.8 / 7.8 ps
Flat skew, SS / FF                       81.7 / 32.1 ps  60.7 / 38.0 ps
Least boundary hold slack, FF            65.5 ps         77.5 ps
=======================================  ==============  ==============

The goals of release 1.2 were 580,000 placed cells flat, 48,000 hold cells
and half of census 02's hold-cell area, 3,172.7 um2. The tile's own register
paths fell from 3,394 hold cells to 436: the delay lines of the late fields
are gone, and the copied stage gates let registers of nearby stages share
their clock down to a gate copy. In the strip the new delay line took 170
more hold cells on register paths than census 02's strip had, the leaf-ordered
chains 1,088 fewer on scan paths, and the result paths to the block ports 914
more.

The neighbor-pin and skew lines come from ``make flat-timing`` on block-40
(``runs/block-40-late-fields.rst``), the rest from the tables below.

2. Clock arrivals
=================

Clock arrival at each tile's clock pin, in ps, taken at the tile's first clock buffer input.

===========  ==========  ========  =======  ==========  ========  =======
Tile         SS nominal  SS early  SS late  FF nominal  FF early  FF late
===========  ==========  ========  =======  ==========  ========  =======
u_tile_r0c0  301.6       282.4     321.4    200.3       187.5     213.4
u_tile_r0c1  304.0       284.6     323.9    202.3       189.4     215.5
u_tile_r0c2  311.7       291.9     331.9    207.8       194.6     221.3
u_tile_r0c3  314.7       294.6     335.2    210.7       197.3     224.5
u_tile_r1c0  313.0       293.0     333.4    193.4       181.1     205.9
u_tile_r1c1  314.4       294.4     334.9    194.6       182.2     207.2
u_tile_r1c2  323.5       303.0     344.4    201.4       188.7     214.3
u_tile_r1c3  327.6       306.8     348.9    205.3       192.3     218.6
u_tile_r2c0  313.9       293.9     334.4    193.6       181.3     206.2
u_tile_r2c1  314.4       294.4     334.9    194.6       182.2     207.2
u_tile_r2c2  324.5       303.9     345.5    202.4       189.6     215.5
u_tile_r2c3  328.5       307.6     349.9    205.9       192.9     219.3
u_tile_r3c0  302.5       283.2     322.2    200.7       187.9     213.8
u_tile_r3c1  301.9       282.7     321.7    200.5       187.7     213.6
u_tile_r3c2  307.8       288.2     327.9    204.6       191.6     218.0
u_tile_r3c3  311.7       291.8     332.0    208.1       194.8     221.7
===========  ==========  ========  =======  ==========  ========  =======

Strip registers that launch to or capture from tile pins, midway arrival in ps.

=====================  ========  =====  =====  =====  ========  =====  =====  =====
Strip registers        SS count  min    mean   max    FF count  min    mean   max
=====================  ========  =====  =====  =====  ========  =====  =====  =====
launch to u_tile_r1c0  494       453.3  459.2  484.1  494       264.0  270.0  288.9
launch to u_tile_r1c1  494       474.3  482.5  489.2  494       278.6  286.4  291.8
launch to u_tile_r1c2  494       472.6  480.2  493.9  494       280.6  284.9  295.5
launch to u_tile_r1c3  494       470.6  476.7  486.7  494       282.7  286.5  293.3
launch to u_tile_r2c0  494       453.7  463.5  477.4  494       264.4  272.2  283.6
launch to u_tile_r2c1  494       464.1  477.9  489.2  494       270.1  284.3  291.4
launch to u_tile_r2c2  494       475.3  485.6  494.4  494       283.2  289.5  293.2
launch to u_tile_r2c3  494       474.0  481.0  489.6  494       285.2  289.2  292.6
launch to inner tiles  3952      453.3  475.8  494.4  3952      264.0  282.9  295.5
launch to outer tiles  3952      453.3  475.8  494.4  3952      264.0  282.9  295.5
capture from tiles     0         -      -      -      0         -      -      -
=====================  ========  =====  =====  =====  ========  =====  =====  =====

SS: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  301.9  1009       134.3  145.6  152.9  18.6    4626           144.6
u_tile_r0c1  304.2  1105       134.4  145.5  153.0  18.6    4626           144.6
u_tile_r0c2  311.9  1105       134.3  145.5  153.0  18.6    4626           144.6
u_tile_r0c3  314.9  1009       134.3  145.3  152.9  18.6    4626           144.6
u_tile_r1c0  313.2  1009       133.5  144.7  152.1  18.6    4626           143.7
u_tile_r1c1  314.6  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r1c2  323.7  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r1c3  327.8  1009       133.5  144.5  152.1  18.6    4626           143.7
u_tile_r2c0  314.2  1009       133.5  144.7  152.1  18.6    4626           143.7
u_tile_r2c1  314.7  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r2c2  324.7  1105       133.5  144.6  152.1  18.6    4626           143.7
u_tile_r2c3  328.7  1009       133.5  144.5  152.1  18.6    4626           143.7
u_tile_r3c0  302.7  1009       134.3  145.6  153.0  18.6    4626           144.6
u_tile_r3c1  302.2  1105       134.3  145.5  153.0  18.6    4626           144.6
u_tile_r3c2  308.0  1105       134.2  145.4  152.9  18.6    4626           144.5
u_tile_r3c3  311.9  1009       134.2  145.2  152.9  18.6    4626           144.5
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
res_a_out    111        135.0  143.0       143.2          145.3  launch
res_b_out    111        134.3  142.2       143.1          145.3  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         143.9  147.1       148.0          150.0  launch
hmate_w_out  48         142.7  144.3       145.2          150.0  launch
hmate_e_out  96         144.3  146.3       147.2          149.4  launch
pt_out       64         133.5  135.2       136.1          137.4  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

SS: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 478.4 ps (flat mean 460.1 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  20.9   -24.9  89.5            57.9       38.6          -9.8      7.7       169.7
horizontal neighbours in one column pair (hmate, pt)  11264  8.2    -10.8  77.3            52.9       40.0          -9.3      8.3       159.1
column 1/2 across the centre split (hmate, pt)        5632   14.1   -16.7  82.4            65.1       40.0          -9.3      8.3       157.2
pass-through c0 to c1                                 256    2.4    -0.5   67.6            43.7       55.7          1.6       8.3       198.9
pass-through c1 to c2                                 256    10.0   5.7    76.8            59.5       55.7          1.6       8.3       183.1
pass-through c2 to c3                                 256    4.1    2.9    71.7            47.3       55.7          1.6       8.3       195.1
strip launch to inner tile (bcast_a_in)               3952   7.5    -36.1  74.1            74.1       51.2          -8.9      8.4       73.2
strip launch to outer tile (bcast_b_in, fed through)  3952   -3.1   -47.0  62.8            62.8       51.6          3.3       8.4       175.6
pt_in port to column 0                                256    -27.7  -42.2  5.2             -          -             -8.5      8.3       70.5
column 3 to pt_out port                               256    32.3   13.1   64.2            -          55.7          -         -         77.7
tile result to res ports                              1764   41.4   5.2    73.1            -          38.3          -         -         54.5
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

SS: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[5].launch_data[274]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          432.5  453.0     231.5 + 221.5     clk_half_nc1/Y     31.6
horizontal neighbours in one column pair (hmate, pt)  498.3  564.8     285.0 + 279.8     clk_tile_east/Y    24.4
column 1/2 across the centre split (hmate, pt)        607.2  665.0     338.1 + 326.9     clk_tile_centre/Y  17.3
pass-through c0 to c1                                 498.3  526.7     263.1 + 263.6     clk_tile_west/Y    23.9
pass-through c1 to c2                                 607.2  641.0     315.5 + 325.5     clk_tile_centre/Y  17.3
pass-through c2 to c3                                 502.6  540.7     268.3 + 272.4     clk_tile_east/Y    24.4
strip launch to inner tile (bcast_a_in)               900.7  970.3     489.5 + 480.8     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  890.2  954.2     489.5 + 464.7     clk                0.0
pt_in port to column 0                                914.6  929.1     450.7 + 478.4     clk                0.0
column 3 to pt_out port                               924.6  943.7     465.3 + 478.4     clk                44.6
tile result to res ports                              915.4  951.6     473.2 + 478.4     clk                44.6
====================================================  =====  ========  ================  =================  ========

FF: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  ====  ====  ====  ======  =============  ====
Tile         Pin    Interface  Min   Mean  Max   Spread  All registers  Mean
===========  =====  =========  ====  ====  ====  ======  =============  ====
u_tile_r0c0  200.4  1009       77.3  86.1  91.1  13.8    4626           84.8
u_tile_r0c1  202.4  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r0c2  208.0  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r0c3  210.9  1009       77.3  85.8  91.1  13.8    4626           84.8
u_tile_r1c0  193.5  1009       76.9  85.7  90.7  13.8    4626           84.4
u_tile_r1c1  194.7  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r1c2  201.5  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r1c3  205.5  1009       76.9  85.4  90.7  13.8    4626           84.4
u_tile_r2c0  193.8  1009       76.9  85.7  90.7  13.8    4626           84.4
u_tile_r2c1  194.7  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r2c2  202.5  1105       76.9  85.6  90.7  13.8    4626           84.4
u_tile_r2c3  206.1  1009       76.9  85.5  90.7  13.8    4626           84.4
u_tile_r3c0  200.9  1009       77.3  86.1  91.1  13.8    4626           84.8
u_tile_r3c1  200.6  1105       77.3  86.0  91.1  13.8    4626           84.8
u_tile_r3c2  204.8  1105       77.3  85.9  91.0  13.8    4626           84.8
u_tile_r3c3  208.2  1009       77.3  85.8  91.0  13.8    4626           84.8
===========  =====  =========  ====  ====  ====  ======  =============  ====

FF: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  ====  ==========  =============  ====  ======================================
Group        Registers  Min   Least mean  Greatest mean  Max   Registers are
===========  =========  ====  ==========  =============  ====  ======================================
bcast_a_in   494        78.6  86.4        86.4           90.7  capture
bcast_b_in   494        79.0  86.8        86.8           91.1  capture
res_b_in     -          -     -           -              -     no register in the tile (feed-through)
vmate_in     98         82.4  86.1        86.5           89.6  capture
hmate_w_in   98         82.0  84.8        85.2           89.3  capture
hmate_e_in   50         82.0  86.0        86.4           89.3  capture
pt_in        64         76.9  78.4        78.8           79.4  capture
res_a_out    111        78.2  83.9        84.0           85.5  launch
res_b_out    111        77.9  83.5        83.9           85.5  launch
res_a_fwd    -          -     -           -              -     no register in the tile (feed-through)
vmate_out    96         84.4  87.7        88.1           89.5  launch
hmate_w_out  48         83.4  84.6        85.0           89.5  launch
hmate_e_out  96         84.7  87.1        87.5           89.7  launch
pt_out       64         76.9  78.4        78.8           79.4  launch
bcast_b_out  -          -     -           -              -     no register in the tile (feed-through)
===========  =========  ====  ==========  =============  ====  ======================================

FF: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 284.2 ps (flat mean 286.2 ps).

====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max   Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  11.1  -14.9  51.3            32.5       22.3          -4.9      6.0       88.5
horizontal neighbours in one column pair (hmate, pt)  11264  8.1   -8.8   49.1            34.0       22.2          -8.2      6.2       77.7
column 1/2 across the centre split (hmate, pt)        5632   11.9  -12.7  52.2            41.7       22.2          -8.2      6.2       77.5
pass-through c0 to c1                                 256    2.0   -0.2   41.4            26.8       29.7          0.7       6.2       93.3
pass-through c1 to c2                                 256    7.8   4.1    46.6            36.2       29.7          0.7       6.2       83.9
pass-through c2 to c3                                 256    4.0   2.9    43.6            28.5       29.7          0.7       6.2       91.5
strip launch to inner tile (bcast_a_in)               3952   15.8  -15.5  53.9            53.9       27.8          -3.0      6.5       27.3
strip launch to outer tile (bcast_b_in, fed through)  3952   23.2  -8.8   61.9            61.9       27.8          2.5       6.5       60.9
pt_in port to column 0                                256    -4.0  -13.8  15.7            -          -             0.7       6.2       36.7
column 3 to pt_out port                               256    1.9   -6.0   21.2            -          27.8          -         -         33.8
tile result to res ports                              1764   8.4   -12.1  27.8            -          22.0          -         -         29.1
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========

FF: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[3].late_terms[25]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          267.4  284.1     137.7 + 146.4     clk_half_nc1/Y     20.2
horizontal neighbours in one column pair (hmate, pt)  310.3  358.1     177.8 + 180.2     clk_tile_east/Y    15.1
column 1/2 across the centre split (hmate, pt)        384.1  423.3     209.1 + 214.1     clk_tile_centre/Y  10.4
pass-through c0 to c1                                 310.3  329.9     164.0 + 166.0     clk_tile_west/Y    14.7
pass-through c1 to c2                                 384.1  403.3     198.9 + 204.4     clk_tile_centre/Y  10.4
pass-through c2 to c3                                 321.2  338.1     167.6 + 170.5     clk_tile_east/Y    15.1
strip launch to inner tile (bcast_a_in)               536.1  589.0     292.3 + 296.7     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  543.4  591.5     292.3 + 299.2     clk                0.0
pt_in port to column 0                                554.7  564.5     280.3 + 284.2     clk                0.0
column 3 to pt_out port                               566.6  574.5     290.3 + 284.2     clk                10.4
tile result to res ports                              560.1  580.6     296.4 + 284.2     clk                28.3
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
hold repair cells (hold*)                                   1,940     127.1    3,865      278.7     34,905    2,312.9
HB delay cells under other names                              676      43.5        2        0.1     10,818      695.5
setup repair (rebuffer, split, clone, remap)                  751      56.5    2,157      199.8     14,173    1,104.2
electrical repair (load_slew, max_cap, max_length, wire)      171      29.7    6,987      586.2      9,723    1,060.9
port and feed buffers                                       1,807     152.7    2,581      223.1     31,493    2,666.3
tie cells                                                      13       0.6    5,232      228.8      5,440      237.9
logic                                                      19,406   2,202.4   14,516    1,230.1    325,012   36,468.5
tap and edge cells                                          1,252      36.5    9,535      278.0     29,567      862.2
filler and decap cells                                    142,062   4,019.6  911,122   26,303.6  3,184,114   90,617.3
SRAM macros                                                     0       0.0        7    1,966.3          7    1,966.3
tile instances                                                  0       0.0       16  142,580.7          0        0.0
placed, as COMPONENTS                                     173,162   8,506.6  966,077  177,472.2  3,736,653  170,996.4
without physical-only cells                                29,848   4,450.4   45,397    6,343.5    522,965   77,550.6
without physical-only and tie cells                        29,835   4,449.9   40,165    6,114.7    517,525   77,312.7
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
strip to strip  1,167      70.1            0    1,167
port to strip     379      30.9            0      379
port to tile      110       6.9            0      110
tile to port    1,914     151.8            0    1,914
scan              297      19.2            0      297
total           3,867     278.9
==============  =====  ========  ===========  =======


4. Not checked
==============

The census reads one layout of each level. Hold cells are classed by the
first class their paths reach, so a cell that serves two classes counts once.
The clock arrivals are the flat timing session's, on the router's extraction
of each level.
