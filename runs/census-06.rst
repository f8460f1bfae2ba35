=====================================================
Census 06: the layouts of release 1.3.1 and census 05
=====================================================

Census 06 was taken on the layouts of release 1.3.1: the tile of run tile-29
and the block of block-53, built in a clean checkout of commit 1f77d67 by
``make signoff`` with the flat inputs that ``make flat-timing`` extracted from
them. It ran the scripts of that commit (``make census-clock census-cells``),
which are census 05's, and sections 2 and 3 below are their output as
written, with the subsection titles of section 3 numbered. ``make
census-goals``, a part of ``make signoff``, read the same layouts against the
goals of release 1.2 and met all three:

.. code-block:: text

   census goal: flat_cells 527782, at most 580000, met
   census goal: flat_hold_cells 43544, at most 48000, met
   census goal: flat_hold_um2 2792.4, at most 3172.7, met

1. Before and after
===================

The following table sets the main figures of the two censuses side by side.
Hold cells include the HB cells that carry other names, and their area is the
sum of the hold and delay rows. Insertion is the midway clock arrival.

=======================================  ==============  ==============
Figure                                   Census 05       Census 06
=======================================  ==============  ==============
Layouts                                  tile-29,        tile-29,
                                         block-52        block-53
Placed cells, tile                       30,120          30,120
Placed cells, strip                      43,920          45,862
Placed cells, flat                       525,840         527,782
Spare cells, flat                        5,250           5,250
Hold cells, tile                         2,539           2,539
Hold cells, strip                        2,920           2,920
Hold cells, flat                         43,544          43,544
Hold-cell area flat, um2                 2,800.0         2,792.4
Setup repair cells, strip                328             3,231
Electrical repair cells, strip           7,711           6,498
Clock-tree cells, strip                  683             731
Strip registers' mean, SS / FF           467.3 / 281.1   470.8 / 273.7
Flat mean, SS / FF                       441.6 / 272.4   439.3 / 270.6
Neighbor pins apart, SS / FF             19.4 / 18.2 ps  11.8 / 17.0 ps
Strip launch lead, flat SS / FF          1.9 / 13.2 ps   -9.4 / 18.0 ps
Flat skew, SS / FF                       80.8 / 49.1 ps  74.5 / 41.9 ps
Least neighbor boundary hold slack, FF   61.6 ps         65.2 ps
Strip launch to inner tile, hold, FF     34.8 ps         33.4 ps
=======================================  ==============  ==============

The tile is tile-29 in both, byte for byte. The block's RTL changed only in
the ring's settings registers, whose load now goes with the update toggle,
but the new netlist placed differently and the strip came out of its tree
with more spread: the flat timing puts the strip's registers 42.3 ps apart
at SS, and the block flow's worst setup path (``u_origin.s2_x[2][3]`` to
``u_origin.s3_a_low[2][36]``, +22.4 ps at the flow's end) has its launch
register clocked 71.4 ps after its capture register. Setup repair therefore took 2,903 more cells in the strip
and electrical repair 1,213 fewer, for 1,942 more placed cells and 96.5 um2
more cell area. The hold cells of both levels are the same in number.

The tiles' pins came out of the block's routing at most 22.6 ps apart in
the ECO's reading, against 32.1 ps in block-52, and two row steps closed
them to 11.8 ps at SS and 17.0 ps at FF in flat timing. The strip's tree took
one step; its launch then leads a tile's mean by 18.0 ps at FF in flat
timing, under the 25 ps bound, and trails it at SS.

The neighbor-pin, strip-lead, strip-spread and skew lines come from ``make
flat-timing`` on the same layouts, the repair and clock-tree lines from
section 3, and the rest from the tables below.

2. Clock arrivals
=================

Clock arrival at each tile's clock pin, in ps, taken at the tile's first clock buffer input.

===========  ==========  ========  =======  ==========  ========  =======
Tile         SS nominal  SS early  SS late  FF nominal  FF early  FF late
===========  ==========  ========  =======  ==========  ========  =======
u_tile_r0c0  288.7       270.4     307.3    187.4       175.6     199.4
u_tile_r0c1  288.1       269.8     306.7    187.1       175.4     199.1
u_tile_r0c2  292.9       274.6     311.7    190.6       178.8     202.7
u_tile_r0c3  304.5       285.3     324.1    200.8       188.2     213.6
u_tile_r1c0  278.9       261.1     297.1    172.2       161.2     183.5
u_tile_r1c1  279.5       261.7     297.8    173.1       162.1     184.4
u_tile_r1c2  282.4       264.5     300.7    174.7       163.7     186.0
u_tile_r1c3  292.6       273.9     311.7    183.8       172.1     195.7
u_tile_r2c0  279.7       261.8     297.9    172.9       161.8     184.2
u_tile_r2c1  279.8       262.0     298.1    173.3       162.2     184.6
u_tile_r2c2  283.7       265.7     302.1    176.1       165.0     187.5
u_tile_r2c3  292.8       274.1     311.9    183.8       172.1     195.8
u_tile_r3c0  287.9       269.7     306.6    186.9       175.2     198.9
u_tile_r3c1  287.3       269.1     305.9    186.5       174.8     198.5
u_tile_r3c2  291.5       273.1     310.3    189.7       177.8     201.7
u_tile_r3c3  302.9       283.8     322.4    199.4       186.9     212.2
===========  ==========  ========  =======  ==========  ========  =======

Strip registers that launch to or capture from tile pins, midway arrival in ps.

=====================  ========  =====  =====  =====  ========  =====  =====  =====
Strip registers        SS count  min    mean   max    FF count  min    mean   max
=====================  ========  =====  =====  =====  ========  =====  =====  =====
launch to u_tile_r1c0  494       454.8  460.1  474.7  494       263.9  267.2  274.4
launch to u_tile_r1c1  494       467.0  470.5  492.3  494       268.4  271.6  287.7
launch to u_tile_r1c2  494       471.3  478.2  485.5  494       275.1  278.2  283.3
launch to u_tile_r1c3  494       461.1  466.2  470.8  494       269.4  272.9  275.0
launch to u_tile_r2c0  494       450.1  461.2  476.8  494       260.5  266.7  278.4
launch to u_tile_r2c1  494       459.9  479.5  485.6  494       263.5  280.2  283.5
launch to u_tile_r2c2  494       465.0  476.1  485.0  494       270.9  276.3  281.4
launch to u_tile_r2c3  494       461.6  465.9  468.7  494       270.2  272.6  274.2
launch to inner tiles  3952      450.1  469.7  492.3  3952      260.5  273.2  287.7
launch to outer tiles  3952      450.1  469.7  492.3  3952      260.5  273.2  287.7
capture from tiles     0         -      -      -      0         -      -      -
=====================  ========  =====  =====  =====  ========  =====  =====  =====

SS: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  288.9  1009       140.1  147.3  153.0  12.9    4656           147.0
u_tile_r0c1  288.3  1105       140.1  147.4  153.6  13.5    4656           147.0
u_tile_r0c2  293.1  1105       140.1  147.4  153.6  13.5    4656           147.1
u_tile_r0c3  304.7  1009       140.1  147.3  153.6  13.5    4656           147.0
u_tile_r1c0  279.1  1009       140.0  147.2  152.9  12.9    4656           147.0
u_tile_r1c1  279.7  1105       140.0  147.3  153.5  13.5    4656           147.0
u_tile_r1c2  282.6  1105       140.0  147.3  153.5  13.5    4656           147.0
u_tile_r1c3  292.8  1009       140.0  147.2  153.5  13.5    4656           147.0
u_tile_r2c0  279.9  1009       140.1  147.2  153.0  12.9    4656           147.0
u_tile_r2c1  280.0  1105       140.0  147.3  153.5  13.5    4656           147.0
u_tile_r2c2  283.9  1105       140.1  147.4  153.5  13.5    4656           147.0
u_tile_r2c3  293.0  1009       140.0  147.3  153.5  13.5    4656           147.0
u_tile_r3c0  288.1  1009       140.1  147.3  153.0  12.9    4656           147.0
u_tile_r3c1  287.5  1105       140.1  147.4  153.6  13.5    4656           147.0
u_tile_r3c2  291.7  1105       140.1  147.4  153.6  13.5    4656           147.1
u_tile_r3c3  303.1  1009       140.1  147.3  153.6  13.5    4656           147.1
===========  =====  =========  =====  =====  =====  ======  =============  =====

SS: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        143.8  147.1       147.2          151.7  capture
bcast_b_in   494        143.8  147.2       147.2          151.8  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         146.3  147.9       148.1          153.0  capture
hmate_w_in   98         144.5  147.5       147.6          152.4  capture
hmate_e_in   50         146.7  147.5       147.7          148.5  capture
pt_in        64         140.0  141.7       141.8          142.9  capture
res_a_out    111        140.3  147.4       147.5          150.3  launch
res_b_out    111        140.3  147.3       147.5          150.3  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         147.4  148.9       149.1          150.7  launch
hmate_w_out  48         146.5  150.1       150.2          153.6  launch
hmate_e_out  96         146.9  148.3       148.4          150.7  launch
pt_out       64         140.0  141.7       141.8          142.9  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

SS: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 470.8 ps (flat mean 439.3 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  16.7   -16.1  83.4            55.9       39.8          -9.5      8.3       162.5
horizontal neighbours in one column pair (hmate, pt)  11264  16.4   -17.9  82.6            63.0       39.6          -9.2      9.5       134.6
column 1/2 across the centre split (hmate, pt)        5632   9.7    -11.2  75.0            61.7       39.6          -9.2      9.5       136.0
pass-through c0 to c1                                 256    0.6    -0.7   64.8            44.6       48.8          5.3       9.5       199.7
pass-through c1 to c2                                 256    4.9    2.9    70.0            56.7       48.8          5.3       9.5       187.5
pass-through c2 to c3                                 256    11.5   9.1    77.6            58.0       48.8          5.3       9.5       186.1
strip launch to inner tile (bcast_a_in)               3952   -16.9  -64.9  48.8            48.8       50.3          1.1       9.0       92.6
strip launch to outer tile (bcast_b_in, fed through)  3952   -5.1   -56.4  61.0            61.0       50.3          1.2       9.0       158.0
pt_in port to column 0                                256    -39.1  -51.6  -6.5            -          -             -7.8      9.5       76.6
column 3 to pt_out port                               256    37.9   23.2   70.0            -          48.8          -         -         79.3
tile result to res ports                              1764   46.5   15.9   78.7            -          38.4          -         -         59.4
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

SS: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[1].launch_data[163]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          458.7  472.5     240.1 + 232.4     clk_half_nc3/Y     27.6
horizontal neighbours in one column pair (hmate, pt)  522.5  589.3     303.0 + 286.3     clk_tile_east/Y    20.2
column 1/2 across the centre split (hmate, pt)        631.7  672.6     341.3 + 331.3     clk_tile_centre/Y  13.3
pass-through c0 to c1                                 522.5  546.4     273.5 + 272.9     clk_tile_west/Y    20.2
pass-through c1 to c2                                 631.7  656.4     325.7 + 330.6     clk_tile_centre/Y  13.3
pass-through c2 to c3                                 545.0  573.1     280.8 + 292.3     clk_tile_east/Y    19.6
strip launch to inner tile (bcast_a_in)               873.8  923.7     492.3 + 431.4     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  882.1  932.2     492.3 + 440.0     clk                0.0
pt_in port to column 0                                890.0  902.5     431.7 + 470.8     clk                0.0
column 3 to pt_out port                               903.6  918.3     447.5 + 470.8     clk                19.6
tile result to res ports                              895.1  925.7     454.9 + 470.8     clk                40.4
====================================================  =====  ========  ================  =================  ========

FF: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  ====  ====  ====  ======  =============  ====
Tile         Pin    Interface  Min   Mean  Max   Spread  All registers  Mean
===========  =====  =========  ====  ====  ====  ======  =============  ====
u_tile_r0c0  187.5  1009       80.9  86.9  90.0  9.2     4656           86.5
u_tile_r0c1  187.3  1105       80.9  87.0  92.0  11.1    4656           86.5
u_tile_r0c2  190.7  1105       80.9  87.0  92.0  11.1    4656           86.5
u_tile_r0c3  200.9  1009       80.9  86.9  92.0  11.1    4656           86.5
u_tile_r1c0  172.4  1009       80.8  86.9  90.0  9.2     4656           86.4
u_tile_r1c1  173.2  1105       80.8  87.0  91.9  11.1    4656           86.5
u_tile_r1c2  174.8  1105       80.8  87.0  91.9  11.1    4656           86.5
u_tile_r1c3  183.9  1009       80.8  86.9  91.9  11.1    4656           86.4
u_tile_r2c0  173.0  1009       80.9  86.9  90.0  9.2     4656           86.5
u_tile_r2c1  173.4  1105       80.8  87.0  91.9  11.1    4656           86.5
u_tile_r2c2  176.2  1105       80.9  87.0  91.9  11.1    4656           86.5
u_tile_r2c3  184.0  1009       80.8  86.9  91.9  11.1    4656           86.5
u_tile_r3c0  187.1  1009       80.9  86.9  90.0  9.2     4656           86.5
u_tile_r3c1  186.7  1105       80.9  87.0  92.0  11.1    4656           86.5
u_tile_r3c2  189.8  1105       80.9  87.0  92.0  11.1    4656           86.5
u_tile_r3c3  199.6  1009       80.9  86.9  92.0  11.1    4656           86.5
===========  =====  =========  ====  ====  ====  ======  =============  ====

FF: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  ====  ==========  =============  ====  ======================================
Group        Registers  Min   Least mean  Greatest mean  Max   Registers are
===========  =========  ====  ==========  =============  ====  ======================================
bcast_a_in   494        83.9  86.9        86.9           89.9  capture
bcast_b_in   494        83.9  86.9        86.9           89.9  capture
res_b_in     -          -     -           -              -     no register in the tile (feed-through)
vmate_in     98         84.5  86.8        86.8           90.1  capture
hmate_w_in   98         82.6  86.4        86.5           89.5  capture
hmate_e_in   50         85.4  86.5        86.5           87.9  capture
pt_in        64         80.8  82.8        82.9           84.6  capture
res_a_out    111        81.6  87.9        88.0           89.1  launch
res_b_out    111        81.6  87.9        87.9           89.1  launch
res_a_fwd    -          -     -           -              -     no register in the tile (feed-through)
vmate_out    96         86.0  88.0        88.1           89.7  launch
hmate_w_out  48         86.9  89.3        89.4           92.0  launch
hmate_e_out  96         85.7  87.5        87.6           89.0  launch
pt_out       64         80.8  82.8        82.9           84.6  launch
bcast_b_out  -          -     -           -              -     no register in the tile (feed-through)
===========  =========  ====  ==========  =============  ====  ======================================

FF: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 273.7 ps (flat mean 270.6 ps).

====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max   Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  20.7  -22.1  60.5            42.7       22.2          -4.5      6.7       72.1
horizontal neighbours in one column pair (hmate, pt)  11264  12.1  -16.2  52.1            40.0       22.4          -4.9      7.0       65.2
column 1/2 across the centre split (hmate, pt)        5632   5.4   -9.5   44.6            36.6       22.4          -4.9      7.0       68.7
pass-through c0 to c1                                 256    0.9   -0.4   39.0            26.5       27.7          4.5       7.0       95.5
pass-through c1 to c2                                 256    3.5   1.6    42.8            34.7       27.7          4.5       7.0       87.2
pass-through c2 to c3                                 256    10.2  7.7    50.3            38.1       27.7          4.5       7.0       83.8
strip launch to inner tile (bcast_a_in)               3952   2.9   -28.4  40.4            40.4       27.2          -3.0      6.8       33.4
strip launch to outer tile (bcast_b_in, fed through)  3952   20.0  -14.4  58.3            58.3       27.2          2.6       6.8       56.0
pt_in port to column 0                                256    -1.6  -20.5  18.1            -          -             4.5       7.0       27.4
column 3 to pt_out port                               256    9.0   -11.8  27.7            -          25.6          -         -         34.8
tile result to res ports                              1764   15.1  -16.3  33.9            -          22.1          -         -         32.9
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========

FF: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[3].launch_data[243]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          277.1  288.3     134.8 + 153.6     clk_half_nc3/Y     17.9
horizontal neighbours in one column pair (hmate, pt)  310.5  379.9     197.0 + 182.9     clk_tile_east/Y    12.6
column 1/2 across the centre split (hmate, pt)        382.4  430.3     218.9 + 211.4     clk_tile_centre/Y  8.0
pass-through c0 to c1                                 310.5  347.3     173.8 + 173.5     clk_tile_west/Y    12.6
pass-through c1 to c2                                 382.4  419.9     208.2 + 211.7     clk_tile_centre/Y  8.0
pass-through c2 to c3                                 329.0  369.5     179.6 + 189.8     clk_tile_east/Y    12.2
strip launch to inner tile (bcast_a_in)               517.4  549.8     287.7 + 262.0     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  531.5  564.4     274.6 + 289.8     clk                0.0
pt_in port to column 0                                526.9  545.8     272.1 + 273.7     clk                0.0
column 3 to pt_out port                               538.4  559.2     285.5 + 273.7     clk                25.5
tile result to res ports                              532.3  563.7     290.0 + 273.7     clk                25.5
====================================================  =====  ========  ================  =================  ========

3. Hold and delay cells
=======================

The census reads the final layouts /work/rel14/build/tfe_tile/6_final.def and /work/rel14/build/sculptor_tfe/6_final.def with their netlists. Cell areas are the kit's LEF sizes, a tile counts at its die area and an SRAM at its macro size.

Registers, clock gates, ties and physical-only cells are known by their masters, the clock tree by a trace from the clock ports through buffers, inverters and clock gates, hold cells by the name hold<n> that hold repair gives and by the HB1xp67 to HB4xp67 masters, and repair and port buffers by the names that repair gives them. The rest is logic from synthesis.

Spare cells are the groups that the layout places for a later metal-only change, each a TIELOx1, two INVx1, two NAND2x1, two NOR2x1, an AO22x1, a BUFx2 and an SDFHx1, named spare_<column>_<row>_<kind>. A cell so named is a spare while it stands as placed: the tie's net stays inside its group, a gate takes every input from the tie and drives nothing, and the flip-flop, clocked and in its scan chain, takes its D from the tie. Spares are a class of their own and in no other, so a spare buffer or inverter is never a hold, repair or port buffer and a spare flip-flop never a register of the design. They count among the placed cells but not among the logic cells. Path classes run through a spare as through any cell of its master.

Every cell named as a spare stands as placed in both levels.

In the tile the trace and the tree builders' names (clk*) agree on all 238 clock-tree cells.

In the strip the trace and the tree builders' names (clk*) agree on all 731 clock-tree cells.

Placed cells by kind, per level and flat (the strip with 16 tiles), are given below.

========================================================  =======  ========  =======  =========  =========  =========
Kind                                                         Tile  Tile um2    Strip  Strip um2       Flat   Flat um2
========================================================  =======  ========  =======  =========  =========  =========
registers (scan flops and latches)                          4,630   1,705.0    9,048    3,322.7     83,128   30,602.9
clock gates                                                   204      56.5      416      115.2      3,680    1,019.4
clock-tree buffers and inverters                              238      72.1      731      188.6      4,539    1,341.7
hold repair cells (hold*)                                   1,798     116.9    2,916      198.1     31,684    2,068.6
HB delay cells under other names                              741      45.2        4        0.2     11,860      723.9
setup repair (rebuffer, split, clone, remap)                  880      64.6    3,231      270.0     17,311    1,304.1
electrical repair (load_slew, max_cap, max_length, wire)      153      28.0    6,498      539.9      8,946      988.5
port and feed buffers                                       1,758     150.1    2,578      222.7     30,706    2,623.8
tie cells                                                      13       0.6    5,232      228.8      5,440      237.9
spare cells for metal-only changes                            300      31.5      450       47.2      5,250      551.1
  of which spare scan flops                                    30      10.9       45       16.4        525      191.4
logic                                                      19,405   2,202.5   14,758    1,267.3    325,238   36,508.0
tap and edge cells                                            983      28.7    8,816      257.1     24,544      715.7
filler and decap cells                                     85,752   2,381.2  797,075   22,975.7  2,169,107   61,074.7
SRAM macros                                                     0       0.0        7    1,966.3          7    1,966.3
tile instances                                                  0       0.0       16  115,960.7          0        0.0
placed, as COMPONENTS                                     116,855   6,882.9  851,776  147,560.6  2,721,440  141,726.7
without physical-only cells                                30,120   4,473.1   45,862    6,400.9    527,782   77,970.0
without physical-only, tie and spare cells                 29,807   4,441.0   40,180    6,124.8    517,092   77,180.9
========================================================  =======  ========  =======  =========  =========  =========

The strip's figures leave out its 16 tiles, and macros are not counted among the cells without physical-only cells. Flat is the strip plus 16 times the tile.

3.1 Hold cells of the tile by path class
----------------------------------------

A hold cell is classed by the start points behind it and the end points ahead of it, traced through all logic. It is counted once, under the first class that its paths reach in this order: scan paths (only scan-in pins, lockup latches or scan_out ahead), inputs from a neighbor tile (the pass-through included), padded outputs, inputs from the strip, and internal register paths. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

=======================  =====  ========  ===========  =======
Class                    Cells  Area um2  Also others  Touched
=======================  =====  ========  ===========  =======
bcast_b_in               1,190      73.2          637    1,190
res_b_in                    21       1.3           21       21
vmate_in                   260      18.9          174      260
hmate_w_in                  98       7.5           62       98
hmate_e_in                  35       2.1            0       35
pt_in                      176      12.3            0      176
hmate_w_in + hmate_e_in    111       8.5          111      111
scan_in                      2       0.1            2        2
pt_out                      60       3.5            0       60
res_a_fwd                    0       0.0            0       21
bcast_a_in                   2       0.1            0      639
rst_n                        2       0.2            0        2
pos_x                        3       0.2            0        3
pos_y                        3       0.2            0        3
internal                   320      18.8            0    1,304
scan                       256      15.2            0      258
total                    2,539     162.1
=======================  =====  ========  ===========  =======

3.2 Hold cells of the strip by path class
-----------------------------------------

A hold cell of the strip is classed alike, in this order: scan paths, then by its start point and next by its end point, each taken first at a block port, then at a tile pin, an SRAM pin and a strip register. The last two columns give how many of the class's cells reach another class as well, and how many cells reach the class, first or not.

==============  =====  ========  ===========  =======
Class           Cells  Area um2  Also others  Touched
==============  =====  ========  ===========  =======
strip to strip  1,153      70.7            0    1,157
port to strip     400      33.6            0      400
port to tile       28       1.6            0       28
tile to port    1,037      73.1            0    1,037
strip to sram      13       0.9            3       13
sram to strip       1       0.1            1        1
scan              288      18.4            0      288
total           2,920     198.4
==============  =====  ========  ===========  =======
