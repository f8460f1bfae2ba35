=====================================================
Census 05: the layouts of release 1.3 and census 04
=====================================================

Census 05 was taken on the layouts of release 1.3: the tile of run tile-29
and the block of block-52, built in the main build at commit 7a30f37 with
the flat inputs that ``make flat-timing`` extracted from them. It ran the
scripts of that commit (``make census-clock census-cells census-goals``),
which are census 04's with spare cells counted as a class of their own
(commit 4ee5e78), and sections 2 and 3 below are their output as written,
with the subsection titles of section 3 numbered. ``make census-goals`` read
the same layouts against the goals of release 1.2 and met all three:

.. code-block:: text

   census goal: flat_cells 525840, at most 580000, met
   census goal: flat_hold_cells 43544, at most 48000, met
   census goal: flat_hold_um2 2800, at most 3172.7, met

1. Before and after
===================

The following table sets the main figures of the two censuses side by side.
Hold cells include the HB cells that carry other names, and their area is the
sum of the hold and delay rows. Insertion is the midway clock arrival.

=======================================  ==============  ==============
Figure                                   Census 04       Census 05
=======================================  ==============  ==============
Layouts                                  tile-26,        tile-29,
                                         block-42        block-52
Placed cells, tile                       29,848          30,120
Placed cells, strip                      45,369          43,920
Placed cells, flat                       522,937         525,840
Spare cells, flat                        none            5,250
Hold cells, tile                         2,616           2,539
Hold cells, strip                        3,830           2,920
Hold cells, flat                         45,686          43,544
Hold-cell area flat, um2                 3,005.4         2,800.0
Tile registers behind the pin, SS / FF   144.6 / 84.8    147.9 / 86.9
Strip registers' mean, SS / FF           473.3 / 280.1   467.3 / 281.1
Flat mean, SS / FF                       455.9 / 283.2   441.6 / 272.4
Neighbor pins apart, SS / FF             16.7 / 10.3 ps  19.4 / 18.2 ps
Strip launch lead, flat SS / FF          n/a / 17.7 ps   1.9 / 13.2 ps
Flat skew, SS / FF                       57.8 / 33.7 ps  80.8 / 49.1 ps
Least neighbor boundary hold slack, FF   75.8 ps         61.6 ps
Strip launch to inner tile, hold, FF     21.3 ps         34.8 ps
=======================================  ==============  ==============

The tile of release 1.3 has 272 more placed cells than tile-26, 300 of
them spares, and 77 fewer hold cells: the ECO takes out the hold cells that
the routed wires no longer need before it repairs hold again
(``tile-27-29-outline.rst``). The strip holds 1,449 fewer cells and 910 fewer
hold cells, most of them on the result paths from the tiles to the ports
(1,138 against 1,880); its setup repair cells fell from 2,157 to 328 and its
electrical repair cells rose from 6,998 to 7,711 on the shorter outline.

The clock figures moved with the block's tree on the new outline. The tiles'
pins came out of routing up to 32.1 ps apart at a corner in the ECO's
reading, against at most 7.2 ps on the clock-tree stage's estimates at SS,
and the ECO's steps closed the neighbor pairs to 19.4 ps
at SS and 18.2 ps at FF in flat timing, under the 20 ps bound but wider than
census 04's. The strip's tree then takes one step, so that no strip register
that launches into a tile leads its mean by 20 ps or more in the ECO
(``block-52-strip-lead.rst``); the strip's registers now trail the earliest
tiles, which widens the flat skew at SS to 80.8 ps (bound 100 ps) and gives
the strip's launch to the inner tiles 34.8 ps of hold slack at FF.

The neighbor-pin, strip-lead and skew lines come from ``make flat-timing``
on the same layouts, the rest from the tables below.

2. Clock arrivals
=================

Clock arrival at each tile's clock pin, in ps, taken at the tile's first clock buffer input.

===========  ==========  ========  =======  ==========  ========  =======
Tile         SS nominal  SS early  SS late  FF nominal  FF early  FF late
===========  ==========  ========  =======  ==========  ========  =======
u_tile_r0c0  287.6       269.1     306.4    185.2       173.3     197.4
u_tile_r0c1  290.7       272.4     309.4    197.5       184.9     210.4
u_tile_r0c2  271.8       254.5     289.5    179.5       168.0     191.2
u_tile_r0c3  277.2       259.5     295.4    184.2       172.4     196.3
u_tile_r1c0  306.6       287.0     326.6    185.0       173.2     197.0
u_tile_r1c1  299.1       280.3     318.4    188.0       176.1     200.1
u_tile_r1c2  291.2       272.7     310.1    179.6       168.2     191.2
u_tile_r1c3  295.2       276.4     314.5    183.0       171.3     194.8
u_tile_r2c0  280.0       262.3     298.0    169.6       158.9     180.7
u_tile_r2c1  280.1       262.4     298.3    170.9       160.0     182.2
u_tile_r2c2  293.1       274.5     312.2    181.6       170.0     193.4
u_tile_r2c3  295.1       276.3     314.4    183.0       171.4     194.9
u_tile_r3c0  292.9       274.7     311.5    187.9       176.2     199.8
u_tile_r3c1  288.7       270.6     307.3    185.1       173.4     197.0
u_tile_r3c2  301.6       282.5     321.1    195.6       183.3     208.1
u_tile_r3c3  305.7       286.5     325.4    198.9       186.5     211.6
===========  ==========  ========  =======  ==========  ========  =======

Strip registers that launch to or capture from tile pins, midway arrival in ps.

=====================  ========  =====  =====  =====  ========  =====  =====  =====
Strip registers        SS count  min    mean   max    FF count  min    mean   max
=====================  ========  =====  =====  =====  ========  =====  =====  =====
launch to u_tile_r1c0  494       451.8  464.5  475.4  494       269.4  278.7  284.9
launch to u_tile_r1c1  494       461.4  472.6  476.0  494       276.8  284.9  288.0
launch to u_tile_r1c2  494       460.0  469.6  475.7  494       276.3  283.2  289.1
launch to u_tile_r1c3  494       456.2  461.6  464.4  494       275.0  277.7  279.0
launch to u_tile_r2c0  494       451.4  463.9  474.9  494       270.9  278.4  284.3
launch to u_tile_r2c1  494       455.9  473.7  482.1  494       270.9  283.8  288.8
launch to u_tile_r2c2  494       462.6  470.5  478.2  494       279.7  283.1  286.7
launch to u_tile_r2c3  494       453.7  462.7  465.7  494       272.3  279.2  281.2
launch to inner tiles  3952      451.4  467.4  482.1  3952      269.4  281.1  289.1
launch to outer tiles  3952      451.4  467.4  482.1  3952      269.4  281.1  289.1
capture from tiles     0         -      -      -      0         -      -      -
=====================  ========  =====  =====  =====  ========  =====  =====  =====

SS: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  =====  =====  =====  ======  =============  =====
Tile         Pin    Interface  Min    Mean   Max    Spread  All registers  Mean
===========  =====  =========  =====  =====  =====  ======  =============  =====
u_tile_r0c0  287.8  1009       140.9  148.1  153.8  12.9    4656           147.9
u_tile_r0c1  290.9  1105       141.7  149.0  155.2  13.5    4656           148.7
u_tile_r0c2  272.0  1105       140.9  148.2  154.4  13.5    4656           147.9
u_tile_r0c3  277.4  1009       141.1  148.3  154.6  13.5    4656           148.1
u_tile_r1c0  306.8  1009       140.0  147.2  152.9  12.9    4656           147.0
u_tile_r1c1  299.3  1105       140.0  147.3  153.5  13.5    4656           147.0
u_tile_r1c2  291.4  1105       140.0  147.3  153.5  13.5    4656           147.0
u_tile_r1c3  295.5  1009       140.0  147.2  153.5  13.5    4656           147.0
u_tile_r2c0  280.1  1009       140.1  147.2  153.0  12.9    4656           147.0
u_tile_r2c1  280.3  1105       140.1  147.4  153.6  13.5    4656           147.0
u_tile_r2c2  293.4  1105       140.1  147.4  153.5  13.5    4656           147.0
u_tile_r2c3  295.3  1009       140.1  147.3  153.6  13.5    4656           147.0
u_tile_r3c0  293.1  1009       140.1  147.3  153.0  12.9    4656           147.1
u_tile_r3c1  288.9  1105       140.1  147.4  153.6  13.5    4656           147.1
u_tile_r3c2  301.8  1105       140.1  147.4  153.6  13.5    4656           147.1
u_tile_r3c3  305.9  1009       140.1  147.3  153.6  13.5    4656           147.0
===========  =====  =========  =====  =====  =====  ======  =============  =====

SS: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  =====  ==========  =============  =====  ======================================
Group        Registers  Min    Least mean  Greatest mean  Max    Registers are
===========  =========  =====  ==========  =============  =====  ======================================
bcast_a_in   494        143.8  147.1       147.2          151.8  capture
bcast_b_in   494        143.9  147.2       148.8          153.4  capture
res_b_in     -          -      -           -              -      no register in the tile (feed-through)
vmate_in     98         146.3  147.9       149.7          154.6  capture
hmate_w_in   98         144.5  147.5       149.2          154.0  capture
hmate_e_in   50         146.7  147.5       149.3          150.1  capture
pt_in        64         140.0  141.7       143.4          144.5  capture
res_a_out    111        140.4  147.4       149.1          151.9  launch
res_b_out    111        140.3  147.3       149.1          151.9  launch
res_a_fwd    -          -      -           -              -      no register in the tile (feed-through)
vmate_out    96         147.4  148.9       150.7          152.3  launch
hmate_w_out  48         146.5  150.1       151.8          155.2  launch
hmate_e_out  96         146.9  148.3       150.0          152.3  launch
pt_out       64         140.0  141.7       143.4          144.5  launch
bcast_b_out  -          -      -           -              -      no register in the tile (feed-through)
===========  =========  =====  ==========  =============  =====  ======================================

SS: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 467.3 ps (flat mean 441.6 ps).

====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max    Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  23.2   -22.7  89.9            60.8       39.8          -9.5      8.3       157.6
horizontal neighbours in one column pair (hmate, pt)  11264  10.4   -12.4  76.7            56.7       39.6          -9.2      9.5       142.6
column 1/2 across the centre split (hmate, pt)        5632   21.5   -24.6  86.2            72.1       39.6          -9.2      9.5       128.1
pass-through c0 to c1                                 256    4.0    -7.5   69.4            49.3       48.8          5.3       9.5       195.0
pass-through c1 to c2                                 256    13.0   -19.7  78.6            64.5       48.8          5.3       9.5       179.7
pass-through c2 to c3                                 256    5.6    2.0    71.1            50.0       48.8          5.3       9.5       194.2
strip launch to inner tile (bcast_a_in)               3952   -1.2   -54.4  62.3            62.3       37.9          1.1       9.0       72.0
strip launch to outer tile (bcast_b_in, fed through)  3952   -2.3   -58.1  63.8            63.8       37.9          1.2       9.0       153.7
pt_in port to column 0                                256    -17.7  -47.1  16.2            -          -             -7.8      9.5       48.9
column 3 to pt_out port                               256    48.8   18.5   79.9            -          46.4          -         -         67.4
tile result to res ports                              1764   54.1   10.3   84.6            -          38.4          -         -         60.1
====================================================  =====  =====  =====  ==============  =========  ============  ========  ========  ==========

SS: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[6].launch_data[131]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          431.5  494.0     241.5 + 252.5     clk_half_nc1/Y     29.6
horizontal neighbours in one column pair (hmate, pt)  498.7  590.7     294.2 + 296.5     clk_tile_west/Y    21.1
column 1/2 across the centre split (hmate, pt)        622.7  669.8     343.9 + 325.9     clk_tile_centre/Y  14.1
pass-through c0 to c1                                 523.3  574.4     291.0 + 283.5     clk_tile_west/Y    20.1
pass-through c1 to c2                                 622.7  653.6     320.4 + 333.2     clk_tile_centre/Y  14.1
pass-through c2 to c3                                 498.7  560.7     278.2 + 282.4     clk_tile_east/Y    21.1
strip launch to inner tile (bcast_a_in)               875.4  930.9     475.3 + 455.6     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  879.5  929.7     477.6 + 452.1     clk                0.0
pt_in port to column 0                                887.5  916.9     449.6 + 467.3     clk                0.0
column 3 to pt_out port                               885.8  916.1     448.8 + 467.3     clk                21.1
tile result to res ports                              880.5  924.3     457.0 + 467.3     clk                55.2
====================================================  =====  ========  ================  =================  ========

FF: interface registers of each tile about its pin, midway insertion in ps, beside the mean of all its registers.

===========  =====  =========  ====  ====  ====  ======  =============  ====
Tile         Pin    Interface  Min   Mean  Max   Spread  All registers  Mean
===========  =====  =========  ====  ====  ====  ======  =============  ====
u_tile_r0c0  185.3  1009       81.3  87.3  90.4  9.2     4656           86.9
u_tile_r0c1  197.6  1105       81.6  87.7  92.7  11.1    4656           87.2
u_tile_r0c2  179.6  1105       81.3  87.4  92.4  11.1    4656           86.9
u_tile_r0c3  184.4  1009       81.3  87.4  92.4  11.1    4656           87.0
u_tile_r1c0  185.1  1009       80.8  86.9  90.0  9.2     4656           86.4
u_tile_r1c1  188.1  1105       80.8  87.0  91.9  11.1    4656           86.5
u_tile_r1c2  179.7  1105       80.8  86.9  91.9  11.1    4656           86.4
u_tile_r1c3  183.1  1009       80.8  86.9  91.9  11.1    4656           86.4
u_tile_r2c0  169.8  1009       80.9  86.9  90.0  9.2     4656           86.5
u_tile_r2c1  171.1  1105       80.9  87.0  92.0  11.1    4656           86.5
u_tile_r2c2  181.7  1105       80.9  87.0  91.9  11.1    4656           86.5
u_tile_r2c3  183.1  1009       80.9  86.9  92.0  11.1    4656           86.5
u_tile_r3c0  188.0  1009       80.9  86.9  90.1  9.2     4656           86.5
u_tile_r3c1  185.2  1105       80.9  87.0  92.0  11.1    4656           86.5
u_tile_r3c2  195.7  1105       80.9  87.0  92.0  11.1    4656           86.5
u_tile_r3c3  199.0  1009       80.9  86.9  92.0  11.1    4656           86.5
===========  =====  =========  ====  ====  ====  ======  =============  ====

FF: insertion of each port group's registers, worst over the 16 tiles, in ps.

===========  =========  ====  ==========  =============  ====  ======================================
Group        Registers  Min   Least mean  Greatest mean  Max   Registers are
===========  =========  ====  ==========  =============  ====  ======================================
bcast_a_in   494        83.8  86.9        86.9           89.9  capture
bcast_b_in   494        83.9  86.9        87.7           90.7  capture
res_b_in     -          -     -           -              -     no register in the tile (feed-through)
vmate_in     98         84.5  86.8        87.6           90.8  capture
hmate_w_in   98         82.6  86.4        87.2           90.2  capture
hmate_e_in   50         85.4  86.5        87.3           88.6  capture
pt_in        64         80.8  82.8        83.6           85.4  capture
res_a_out    111        81.7  87.9        88.7           89.9  launch
res_b_out    111        81.6  87.9        88.7           89.9  launch
res_a_fwd    -          -     -           -              -     no register in the tile (feed-through)
vmate_out    96         86.0  88.0        88.8           90.4  launch
hmate_w_out  48         86.9  89.3        90.1           92.7  launch
hmate_e_out  96         85.7  87.5        88.3           89.7  launch
pt_out       64         80.8  82.8        83.6           85.4  launch
bcast_b_out  -          -     -           -              -     no register in the tile (feed-through)
===========  =========  ====  ==========  =============  ====  ======================================

FF: capture minus launch arrival per boundary, midway, and late capture less early launch, in ps. Port classes count against the strip's mean arrival of 281.1 ps (flat mean 272.4 ps).

====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
Boundary                                              Pairs  Max   Min    Late-early max  Less CRPR  Least CLK-QN  Hold min  Hold max  Hold slack
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========
vertical neighbours in a column half (vmate)          11136  21.9  -23.3  59.9            43.9       22.2          -4.5      6.7       70.8
horizontal neighbours in one column pair (hmate, pt)  11264  14.6  -18.7  54.8            42.4       22.4          -4.9      7.0       62.8
column 1/2 across the centre split (hmate, pt)        5632   19.3  -24.4  58.9            50.4       22.4          -4.9      7.0       61.6
pass-through c0 to c1                                 256    12.7  -2.8   52.9            40.6       27.7          4.5       7.0       81.4
pass-through c1 to c2                                 256    10.6  -18.4  50.2            41.7       27.7          4.5       7.0       80.2
pass-through c2 to c3                                 256    4.8   1.4    43.9            30.7       27.7          4.5       7.0       91.2
strip launch to inner tile (bcast_a_in)               3952   -0.4  -31.8  38.3            38.3       22.8          -3.0      6.8       34.8
strip launch to outer tile (bcast_b_in, fed through)  3952   10.8  -23.7  50.3            50.3       22.8          2.6       6.8       63.2
pt_in port to column 0                                256    -8.5  -30.5  11.1            -          -             4.5       7.0       24.1
column 3 to pt_out port                               256    17.2  -2.5   35.8            -          25.6          -         -         32.0
tile result to res ports                              1764   25.1  -7.0   43.7            -          22.1          -         -         32.1
====================================================  =====  ====  =====  ==============  =========  ============  ========  ========  ==========

FF: non-common clock path of each boundary's pairs, midway, in ps. Port classes pair the tile register with the strip register nearest the strip's mean, u_launch.g_copy[0].late_terms[81]$_DFF_P_/CLK.

====================================================  =====  ========  ================  =================  ========
Boundary                                              Least  Greatest  Launch + capture  Divergence at      CRPR max
====================================================  =====  ========  ================  =================  ========
vertical neighbours in a column half (vmate)          262.9  317.0     152.5 + 164.6     clk_half_nc1/Y     18.2
horizontal neighbours in one column pair (hmate, pt)  310.2  371.4     194.0 + 177.4     clk_tile_west/Y    13.1
column 1/2 across the centre split (hmate, pt)        381.1  427.2     220.8 + 206.3     clk_tile_centre/Y  8.5
pass-through c0 to c1                                 310.2  361.0     174.2 + 186.8     clk_tile_west/Y    12.4
pass-through c1 to c2                                 381.1  416.8     203.1 + 213.7     clk_tile_centre/Y  8.5
pass-through c2 to c3                                 319.2  358.8     177.7 + 181.0     clk_tile_east/Y    13.1
strip launch to inner tile (bcast_a_in)               524.5  563.8     286.6 + 277.2     clk                0.0
strip launch to outer tile (bcast_b_in, fed through)  539.0  574.1     286.6 + 287.5     clk                0.0
pt_in port to column 0                                531.7  553.8     272.6 + 281.1     clk                0.0
column 3 to pt_out port                               545.0  564.8     283.6 + 281.1     clk                8.5
tile result to res ports                              537.1  569.2     288.1 + 281.1     clk                33.0
====================================================  =====  ========  ================  =================  ========


3. Hold and delay cells
=======================

The census reads the final layouts /work/main/build/tfe_tile/6_final.def and /work/main/build/sculptor_tfe/6_final.def with their netlists. Cell areas are the kit's LEF sizes, a tile counts at its die area and an SRAM at its macro size.

Registers, clock gates, ties and physical-only cells are known by their masters, the clock tree by a trace from the clock ports through buffers, inverters and clock gates, hold cells by the name hold<n> that hold repair gives and by the HB1xp67 to HB4xp67 masters, and repair and port buffers by the names that repair gives them. The rest is logic from synthesis.

Spare cells are the groups that the layout places for a later metal-only change, each a TIELOx1, two INVx1, two NAND2x1, two NOR2x1, an AO22x1, a BUFx2 and an SDFHx1, named spare_<column>_<row>_<kind>. A cell so named is a spare while it stands as placed: the tie's net stays inside its group, a gate takes every input from the tie and drives nothing, and the flip-flop, clocked and in its scan chain, takes its D from the tie. Spares are a class of their own and in no other, so a spare buffer or inverter is never a hold, repair or port buffer and a spare flip-flop never a register of the design. They count among the placed cells but not among the logic cells. Path classes run through a spare as through any cell of its master.

Every cell named as a spare stands as placed in both levels.

In the tile the trace and the tree builders' names (clk*) agree on all 238 clock-tree cells.

In the strip the trace and the tree builders' names (clk*) agree on all 683 clock-tree cells.

Placed cells by kind, per level and flat (the strip with 16 tiles), are given below.

========================================================  =======  ========  =======  =========  =========  =========
Kind                                                         Tile  Tile um2    Strip  Strip um2       Flat   Flat um2
========================================================  =======  ========  =======  =========  =========  =========
registers (scan flops and latches)                          4,630   1,705.0    9,048    3,342.0     83,128   30,622.2
clock gates                                                   204      56.5      416      115.2      3,680    1,019.4
clock-tree buffers and inverters                              238      72.1      683      178.8      4,491    1,331.9
hold repair cells (hold*)                                   1,798     116.9    2,917      205.8     31,685    2,076.2
HB delay cells under other names                              741      45.2        3        0.2     11,859      723.8
setup repair (rebuffer, split, clone, remap)                  880      64.6      328       36.4     14,408    1,070.5
electrical repair (load_slew, max_cap, max_length, wire)      153      28.0    7,711      670.0     10,159    1,118.6
port and feed buffers                                       1,758     150.1    2,569      222.0     30,697    2,623.1
tie cells                                                      13       0.6    5,232      228.8      5,440      237.9
spare cells for metal-only changes                            300      31.5      450       47.2      5,250      551.1
  of which spare scan flops                                    30      10.9       45       16.4        525      191.4
logic                                                      19,405   2,202.5   14,563    1,257.9    325,043   36,498.6
tap and edge cells                                            983      28.7    8,816      257.1     24,544      715.7
filler and decap cells                                     85,752   2,381.2  799,708   23,072.2  2,171,740   61,171.2
SRAM macros                                                     0       0.0        7    1,966.3          7    1,966.3
tile instances                                                  0       0.0       16  115,960.7          0        0.0
placed, as COMPONENTS                                     116,855   6,882.9  852,467  147,560.6  2,722,131  141,726.7
without physical-only cells                                30,120   4,473.1   43,920    6,304.4    525,840   77,873.5
without physical-only, tie and spare cells                 29,807   4,441.0   38,238    6,028.3    515,150   77,084.5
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
strip to strip  1,049      62.6            0    1,097
port to strip     390      32.7            0      390
tile to port    1,138      88.7            0    1,138
strip to sram      49       3.3           48       49
scan              294      18.7            0      294
total           2,920     206.0
==============  =====  ========  ===========  =======
