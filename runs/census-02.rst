==================================================
Census 02: the closed layouts against census 01
==================================================

Census 02 was taken on the layouts that closed: the tile of run tile-19 and the
block of block-24, with the flat inputs that ``make flat-timing`` extracted from
them. It ran the same scripts as census 01 (``make census-clock`` in 65 s at SS
and about 60 s at FF on 4 threads, and ``make census-cells`` in 14 s), and the
tables below are their output as written, in ``build/census24``.

.. code-block:: text

   make census-clock CENSUS=build/census24
   python3 scripts/census_cells.py --tile-netlist build/tfe_tile/6_final.v \
       --tile-def build/tfe_tile/6_final.def --block-netlist build/sculptor_tfe/6_final.v \
       --block-def build/sculptor_tfe/6_final.def --out build/census24/cells

1. Before and after
===================

The following table sets the main figures of the two censuses side by side.
Hold cells include the HB cells that carry other names.

================================  ==============  ==============
Figure                            Census 01       Census 02
================================  ==============  ==============
Layouts                           tile-14,        tile-19,
                                  block-13        block-24
Tile die, um2                     9,700.5         8,911.3
Block die, um2                    206,671         192,540
Placed cells, tile                42,751          37,934
Placed cells, strip               42,166          39,837
Placed cells, flat                726,182         646,781
Hold cells, tile                  10,388          5,691
Hold cells, strip                 8,377           3,916
Hold cells, flat                  174,585         94,972
Tile clock pins apart, SS         56.6 ps         19.4 ps
Neighbor pins apart, SS / FF      33.8 / 30.7 ps  13.8 / 15.3 ps
Flat skew, SS / FF                72.0 / 77.5 ps  81.7 / 32.1 ps
Least boundary hold slack, FF     103.4 ps        65.5 ps
================================  ==============  ==============

The boundary hold slack fell with the budget, as it should: the tiles no
longer pad their neighbor inputs for 105 ps. The flat skew at SS rose with the
buffers that the ECO put ahead of the tiles and the strip, and stays under the
100 ps target.

2. Clock arrivals
=================

Clock arrival at each tile's clock pin, in ps, taken at the tile's first clock buffer input.

===========  ==========  ========  =======  ==========  ========  =======
Tile         SS nominal  SS early  SS late  FF nominal  FF early  FF late
===========  ==========  ========  =======  ==========  ========  =======
u_tile_r0c0  337.0       316.1     358.3    219.3       205.7     233.1
u_tile_r0c1  338.6       317.7     359.9    220.7       207.1     234.6
u_tile_r0c2  326.9       306.5     347.8    227.8       213.5     242.4
u_tile_r0c3  326.8       306.4     347.7    216.7       203.2     230.6
u_tile_r1c0  342.4       321.1     364.1    210.2       197.0     223.6
u_tile_r1c1  343.2       321.9     365.0    211.1       197.9     224.5
u_tile_r1c2  329.4       308.8     350.4    212.5       199.2     226.1
u_tile_r1c3  334.1       313.1     355.5    209.7       196.5     223.3
u_tile_r2c0  341.8       320.5     363.5    209.9       196.7     223.3
u_tile_r2c1  342.6       321.3     364.4    210.9       197.7     224.3
u_tile_r2c2  334.9       314.0     356.3    209.7       196.5     223.1
u_tile_r2c3  334.1       313.1     355.5    209.8       196.5     223.3
u_tile_r3c0  333.8       313.1     354.9    216.8       203.3     230.6
u_tile_r3c1  333.5       312.9     354.6    216.7       203.3     230.4
u_tile_r3c2  326.2       305.9     346.9    215.8       202.3     229.5
u_tile_r3c3  323.8       303.5     344.5    214.3       200.9     228.0
===========  ==========  ========  =======  ==========  ========  =======

Strip registers that launch to or capture from tile pins, midway arrival in ps.

=====================  ========  =====  =====  =====  ========  =====  =====  =====
Strip registers        SS count  min    mean   max    FF count  min    mean   max
=====================  ========  =====  =====  =====  ========  =====  =====  =====
launch to u_tile_r1c0  494       548.7  550.7  560.7  494       319.9  321.4  325.4
launch to u_tile_r1c1  494       555.7  557.0  580.8  494       326.8  328.0  340.9
launch to u_tile_r1c2  494       551.4  558.1  559.8  494       322.6  326.5  328.6
launch to u_tile_r1c3  494       549.9  551.9  554.0  494       323.0  325.2  327.2
launch to u_tile_r2c0  494       553.9  555.4  592.3  494       322.5  323.5  336.7
launch to u_tile_r2c1  494       553.9  555.4  584.2  494       320.9  322.4  334.1
launch to u_tile_r2c2  494       557.0  558.1  585.9  494       327.2  328.4  343.8
launch to u_tile_r2c3  494       550.9  552.7  553.9  494       321.7  328.0  329.1
launch to inner tiles  3952      548.7  554.9  592.3  3952      319.9  325.4  343.8
launch to outer tiles  3952      548.7  554.9  592.3  3952      319.9  325.4  343.8
capture from tiles     0         -      -      -      0         -      -      -
=====================  ========  =====  =====  =====  ========  =====  =====  =====

SS: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  337.2  1009       187.4  191.9  195.2  7.8     6986           191.4
u_tile_r0c1  338.8  1105       187.4  191.8  195.2  7.8     6986           191.3
u_tile_r0c2  327.1  1105       188.7  193.2  196.6  7.8     6986           192.7
u_tile_r0c3  327.0  1009       187.4  191.8  195.2  7.8     6986           191.4
u_tile_r1c0  342.6  1009       187.3  191.8  195.2  7.8     6986           191.3
u_tile_r1c1  343.4  1105       187.3  191.8  195.2  7.8     6986           191.3
u_tile_r1c2  329.6  1105       187.3  191.8  195.2  7.8     6986           191.3
u_tile_r1c3  334.3  1009       187.3  191.8  195.2  7.8     6986           191.3
u_tile_r2c0  342.0  1009       187.3  191.8  195.2  7.8     6986           191.3
u_tile_r2c1  342.9  1105       187.3  191.8  195.2  7.8     6986           191.3
u_tile_r2c2  335.2  1105       187.4  191.8  195.2  7.8     6986           191.3
u_tile_r2c3  334.3  1009       187.3  191.8  195.2  7.8     6986           191.3
u_tile_r3c0  334.0  1009       187.4  191.9  195.2  7.8     6986           191.4
u_tile_r3c1  333.7  1105       187.4  191.8  195.2  7.8     6986           191.4
u_tile_r3c2  326.4  1105       187.4  191.8  195.2  7.8     6986           191.4
u_tile_r3c3  324.0  1009       187.4  191.8  195.2  7.8     6986           191.4
===========  =====  =========  =====  =====  =====  ======  =============  =====

SS: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        191.0  191.9       192.0          194.2  capture
bcast_b_in   494        191.0  192.0       193.3          195.5  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         187.3  189.0       190.4          191.5  capture
hmate_w_in   98         188.2  189.8       191.2          193.3  capture
hmate_e_in   50         188.2  189.6       191.0          193.3  capture
pt_in        64         188.2  191.4       192.8          196.0  capture
res_a_out    111        192.8  193.9       195.2          196.6  launch
res_b_out    111        192.8  193.8       195.2          196.6  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         190.0  193.1       194.5          196.4  launch
hmate_w_out  48         190.7  192.7       194.1          195.8  launch
hmate_e_out  96         189.5  191.9       193.3          195.8  launch
pt_out       64         188.2  191.4       192.8          196.0  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

SS: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 555.9 ps (flat mean 527.6 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  10.4   -16.9  85.1            57.8       41.0          -9.7      8.5       150.4
horizontal neighbours in one column pair (hmate, pt)  11264  5.2    -10.8  80.4            58.7       41.6          -9.8      7.8       146.9
column 1/2 across the centre split (hmate, pt)        5632   14.2   -19.9  89.2            74.7       41.6          -9.8      7.8       137.6
pass-through c0 to c1                                 256    1.6    -0.3   71.6            50.6       44.5          -7.2      7.8       172.4
pass-through c1 to c2                                 256    -7.3   -13.8  62.6            48.1       44.5          -7.2      7.8       174.9
pass-through c2 to c3                                 256    4.7    -2.4   74.3            52.6       44.5          -7.2      7.8       170.2
strip launch to inner tile (bcast_a_in)               3952   -14.0  -56.6  63.5            63.5       52.5          -9.5      8.3       106.2
strip launch to outer tile (bcast_b_in, fed through)  3952   -19.3  -65.3  57.8            57.8       52.5          -9.5      8.3       231.6
pt_in port to column 0                                256    -18.8  -33.7  16.4            -          -             -7.7      7.8       47.6
column 3 to pt_out port                               256    43.7   27.0   77.7            -          44.7          -         -         50.9
tile result to res ports                              1764   39.1   17.3   76.8            -          38.6          -         -         48.5
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

SS: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[4].launch_data[300]$_DFF_P_/CLK.

====================================================  ======  ========  ================  =================  ========
Boundary                                              Least   Greatest  Launch + capture  Divergence at      CRPR max
====================================================  ======  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          581.8   644.0     322.3 + 321.7     clk_half_nc1/Y     29.0
horizontal neighbours in one column pair (hmate, pt)  679.1   740.5     369.8 + 370.7     clk_tile_west/Y    21.7
column 1/2 across the centre split (hmate, pt)        803.4   834.1     420.9 + 413.2     clk_tile_centre/Y  14.5
pass-through c0 to c1                                 709.5   740.5     369.8 + 370.7     clk_tile_west/Y    21.0
pass-through c1 to c2                                 803.4   834.1     420.9 + 413.2     clk_tile_centre/Y  14.5
pass-through c2 to c3                                 679.1   710.9     355.9 + 355.0     clk_tile_east/Y    21.7
strip launch to inner tile (bcast_a_in)               1075.1  1128.4    592.3 + 536.1     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  1066.7  1120.5    592.3 + 528.2     clk                0.0
pt_in port to column 0                                1078.1  1093.1    537.2 + 555.9     clk                0.0
column 3 to pt_out port                               1068.2  1084.8    528.9 + 555.9     clk                14.5
tile result to res ports                              1072.8  1094.5    538.6 + 555.9     clk                52.0
====================================================  ======  ========  ================  =================  ========

FF: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  219.4  1009       105.8  109.5  112.9  7.2     6986           109.1
u_tile_r0c1  220.9  1105       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r0c2  228.0  1105       106.4  110.1  113.6  7.2     6986           109.7
u_tile_r0c3  216.9  1009       105.8  109.4  112.9  7.2     6986           109.1
u_tile_r1c0  210.3  1009       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r1c1  211.2  1105       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r1c2  212.6  1105       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r1c3  209.9  1009       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r2c0  210.0  1009       105.7  109.5  112.9  7.2     6986           109.1
u_tile_r2c1  211.0  1105       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r2c2  209.8  1105       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r2c3  209.9  1009       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r3c0  216.9  1009       105.8  109.5  112.9  7.2     6986           109.1
u_tile_r3c1  216.9  1105       105.8  109.4  112.9  7.2     6986           109.1
u_tile_r3c2  215.9  1105       105.7  109.4  112.9  7.2     6986           109.1
u_tile_r3c3  214.5  1009       105.8  109.4  112.9  7.2     6986           109.1
===========  =====  =========  =====  =====  =====  ======  =============  =====

FF: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        108.5  109.6       109.6          111.6  capture
bcast_b_in   494        108.5  109.7       110.3          112.3  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         105.7  107.7       108.4          109.5  capture
hmate_w_in   98         106.6  108.3       108.9          110.4  capture
hmate_e_in   50         106.6  108.0       108.7          109.9  capture
pt_in        64         105.7  108.0       108.6          110.7  capture
res_a_out    111        109.8  111.5       112.2          113.6  launch
res_b_out    111        109.8  111.5       112.2          113.6  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         107.9  109.9       110.6          112.1  launch
hmate_w_out  48         106.6  108.8       109.5          111.0  launch
hmate_e_out  96         108.0  109.3       110.0          111.9  launch
pt_out       64         105.7  108.0       108.6          110.7  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

FF: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 326.7 ps (flat mean 323.9 ps).

====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max   Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  16.0  -21.7  60.9            42.5       22.9          -5.2      5.4       68.0
horizontal neighbours in one column pair (hmate, pt)  11264  13.0  -14.6  57.9            44.1       23.3          -5.0      6.5       66.1
column 1/2 across the centre split (hmate, pt)        5632   9.0   -10.7  54.2            45.2       23.3          -5.0      6.5       65.5
pass-through c0 to c1                                 256    1.5   -0.1   43.6            30.4       26.8          3.8       6.5       85.6
pass-through c1 to c2                                 256    7.7   -1.2   50.7            41.6       26.8          3.8       6.5       74.4
pass-through c2 to c3                                 256    0.1   -11.7  41.5            27.8       26.8          3.8       6.5       88.2
strip launch to inner tile (bcast_a_in)               3952   0.8   -24.1  44.2            44.2       26.8          -5.1      6.7       38.0
strip launch to outer tile (bcast_b_in, fed through)  3952   15.9  -17.9  60.1            60.1       28.7          -4.4      6.8       95.5
pt_in port to column 0                                256    2.8   -10.9  23.8            -          -             3.8       6.5       26.0
column 3 to pt_out port                               256    11.1  -0.2   31.6            -          24.6          -         -         19.2
tile result to res ports                              1764   6.8   -14.8  29.1            -          22.2          -         -         21.5
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========

FF: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[2].launch_data[490]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          345.9  385.2     189.1 + 196.1     clk_half_nc1/Y     19.1
horizontal neighbours in one column pair (hmate, pt)  413.2  453.0     226.7 + 226.4     clk_tile_west/Y    13.8
column 1/2 across the centre split (hmate, pt)        488.6  526.6     260.3 + 266.3     clk_tile_centre/Y  9.1
pass-through c0 to c1                                 424.4  452.3     225.4 + 226.9     clk_tile_west/Y    13.2
pass-through c1 to c2                                 488.6  525.9     259.1 + 266.8     clk_tile_centre/Y  9.1
pass-through c2 to c3                                 413.2  447.6     229.6 + 217.9     clk_tile_east/Y    13.8
strip launch to inner tile (bcast_a_in)               639.0  663.5     343.8 + 319.7     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  646.1  671.7     340.9 + 330.8     clk                0.0
pt_in port to column 0                                642.4  656.1     329.5 + 326.7     clk                0.0
column 3 to pt_out port                               642.3  653.6     326.9 + 326.7     clk                0.0
tile result to res ports                              646.6  668.2     341.5 + 326.7     clk                0.0
====================================================  =====  ========  ================  =================  ========

3. Hold and delay cells
=======================

The census reads the final layouts build/tfe_tile/6_final.def and build/sculptor_tfe/6_final.def with their netlists. Cell areas are the kit's LEF sizes, a tile counts at its die area and an SRAM at its macro size.

Registers, clock gates, ties and physical-only cells are known by their masters, the clock tree by a trace from the clock ports through buffers, inverters and clock gates, hold cells by the name hold<n> that hold repair gives and by the HB1xp67 to HB4xp67 masters, and repair and port buffers by the names that repair gives them. The rest is logic from synthesis.

In the tile the trace and the tree builders' names (clk*) agree on all 420 clock-tree cells.

In the strip the trace and the tree builders' names (clk*) agree on all 496 clock-tree cells.

Placed cells by kind, per level and flat (the strip with 16 tiles), are given below.

========================================================  =======  ========  =========  =========  =========  =========
Kind                                                         Tile  Tile um2      Strip  Strip um2       Flat   Flat um2
========================================================  =======  ========  =========  =========  =========  =========
registers (scan flops and latches)                          6,990   2,569.2      6,664    2,436.9    118,504   43,544.1
clock gates                                                    27       7.1         18        4.7        450      118.1
clock-tree buffers and inverters                              420      92.5        496      100.8      7,216    1,580.3
hold repair cells (hold*)                                   5,202     345.8      3,908      287.3     87,140    5,820.0
HB delay cells under other names                              489      32.8          8        0.6      7,832      525.5
setup repair (rebuffer, split, clone, remap)                  856      61.3      1,907      149.4     15,603    1,130.6
electrical repair (load_slew, max_cap, max_length, wire)      214      42.7      6,935      550.2     10,359    1,233.0
port and feed buffers                                       1,995     179.2      2,559      222.6     34,479    3,089.6
tie cells                                                      13       0.6      5,232      228.8      5,440      237.9
logic                                                      21,728   2,305.0     12,110    1,126.5    359,758   38,005.7
tap and edge cells                                          1,252      36.5      9,535      278.0     29,567      862.2
filler and decap cells                                    102,386   2,834.0    952,556   27,539.3  2,590,732   72,883.1
SRAM macros                                                     0       0.0          7    1,966.3          7    1,966.3
tile instances                                                  0       0.0         16  142,580.7          0        0.0
placed, as COMPONENTS                                     141,572   8,506.6  1,001,951  177,472.2  3,267,087  170,996.4
without physical-only cells                                37,934   5,636.1     39,837    5,107.9    646,781   95,284.8
without physical-only and tie cells                        37,921   5,635.5     34,605    4,879.0    641,341   95,046.9
========================================================  =======  ========  =========  =========  =========  =========

The strip's figures leave out its 16 tiles, and macros are not counted among the cells without physical-only cells. Flat is the strip plus 16 times the tile.

3.1 Hold cells of the tile by path class
----------------------------------------

A hold cell is classed by the start points behind it and the end points ahead of it, traced through all logic. It is counted once, under the first class that its paths reach in this order: scan paths (only scan-in pins, lockup latches or scan_out ahead), inputs from a neighbor tile (the pass-through included), padded outputs, inputs from the strip, and internal register paths. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

=======================  =====  ========  ===========  =======
Class                    Cells  Area um2  Also others  Touched
=======================  =====  ========  ===========  =======
bcast_b_in               1,363     111.5          977    1,363
res_b_in                    13       0.8           13       13
vmate_in                   263      20.4          209      263
hmate_w_in                 137      11.2          105      137
hmate_e_in                   3       0.2            0        3
pt_in                      133      11.4            0      133
hmate_w_in + hmate_e_in     90       7.4           90       90
pt_out                      29       1.8            0       29
res_a_fwd                    0       0.0            0       13
bcast_a_in                   6       0.5            0      983
rst_n                        1       0.1            0        1
pos_x                        2       0.2            0        2
pos_y                        2       0.2            0        2
internal                 3,394     198.2            0    4,775
scan                       255      15.0            0      255
total                    5,691     378.6
=======================  =====  ========  ===========  =======

3.2 Hold cells of the strip by path class
-----------------------------------------

A hold cell of the strip is classed alike, in this order: scan paths, then by its start point and next by its end point, each taken first at a block port, then at a tile pin, an SRAM pin and a strip register. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

==============  =====  ========  ===========  =======
Class           Cells  Area um2  Also others  Touched
==============  =====  ========  ===========  =======
strip to strip    997      71.4            0    1,013
port to strip     390      33.6            6      390
port to tile      124       7.5            0      124
tile to port    1,000      76.3            0    1,000
strip to sram      10       0.7            0       10
sram to strip      10       0.6           10       10
scan            1,385      97.8            0    1,385
total           3,916     287.9
==============  =====  ========  ===========  =======

4. Not checked
==============

The flat skew figures come from flat timing (``build/flat/check.txt`` of the
same layouts), and the least boundary hold slack of census 01 from its
``FF hold feed-through-bcast`` line. The port classes count from the strip's
mean, as sign-off does. The scan paths between tiles and the lockup latches
were not part of the census.
