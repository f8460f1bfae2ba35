===========================
Sculptor-TFE specification
===========================

Sculptor-TFE is the texture-coordinate interpolation and footprint front end of
one GPU texture unit. It accepts one 4x4-pixel group per cycle from the
rasterizer, evaluates the primitive's i/w, j/w and 1/w planes at each pixel
center, forms perspective-correct barycentrics and the texture coordinates u and
v, differences them with the pixel's quad-mates, and from these derivatives
computes the anisotropic sample count, the LOD and the step along the major
axis. One quad leaves to each of four filter pipes per cycle. The GPU holds 48
such blocks, one per texture unit.

The block is built in ASAP7 at 1.0 GHz as two levels: the hardened tile
``tfe_tile``, placed 16 times, one per pixel of the group, and the block
``sculptor_tfe``, which holds the tiles, the control strip as flat logic and
seven coefficient SRAMs. The ports, registers and protocols are given in the
Sculptor-TFE interface document, and every arithmetic result is defined bit for
bit by the reference model, ``model/tfe_model_pkg.sv``.

1. Names
========

Every script, constraint and limits file uses the names in the following table.

=========================  ==================  ========================================
Item                       Name                Notes
=========================  ==================  ========================================
Block (top level)          ``sculptor_tfe``    strip flat, 7 SRAMs, 16 tile instances
Tile (hardened partition)  ``tfe_tile``        one master, ``u_tile_r<row>c<col>``
Core clock                 ``clk``             1.0 ns in ``func``, 10 ns in ``scan_shift``
Ring clock                 ``ring_clk``        10 ns, asynchronous to ``clk``
Modes                      ``func``            functional
\                          ``scan_shift``      both clocks at 100 MHz, ``scan_en`` high
Resets                     ``rst_n``           core, active low
\                          ``ring_rst_n``      ring, active low
=========================  ==================  ========================================

2. Clocks and resets
====================

The core domain holds the strip pipeline, the credit counters, the settings copy
and all 16 tiles. The ring domain holds the register ring and the settings
registers. The two clocks are asynchronous, and the only signals that cross are
the settings vector with its update toggle, from ring to core.

Both resets are asynchronous at the pins and are synchronized by two flip-flops
in their own domain, for assertion as well as release. The synchronized reset
acts synchronously, so no register in the block has an asynchronous clear. This
keeps every output and every SRAM pin changing only at a clock edge, also when
the reset asserts, and it lets every register be an ordinary scan flip-flop.
Only valid bits, control state and counters have a reset. Data registers and
the pass-through have none.

2.1 Core reset alone
--------------------

The core reset clears the strip's valid chain, the tiles' valid chains, the
credit counters, ``grp_ready``, ``cw_ready`` and ``cred_open``. Groups in flight
are discarded. The coefficient store keeps every set, so primitive setup need not
write sets again after a core reset. The ring domain runs on, and writes that
arrive during the core reset are taken by the core after the release, because
the core takes a snapshot of the settings then. The release sequence is given in
the interface document, section 1.1.

2.2 Ring reset alone
--------------------

The ring reset ignores ring writes while it lasts and returns the settings to
their reset values when it ends, with a toggle edge. Ring transport goes on,
so words already on the ring drain out of it. The core keeps its copy until
the ring reset ends and then takes the reset values. The GPU must hold
``ring_rst_n`` asserted for at least the transport depth of the whole ring
plus 2 ``ring_clk`` cycles with the source idle (for 48 units, 4 x 48 + 2 =
194 cycles). Only then can no write from before the reset reach a unit after
its release.

3. Arithmetic
=============

The arithmetic follows the dissertation *Floating-Point Arithmetic Circuits for
Multimedia Processing*: round to nearest even as in its section 2.2.1, a fused
sum of products with one rounding as in section 2.4, and a table-seeded
reciprocal with one Newton-Raphson step as in sections 3.5.1 and 3.5.2. All
values are two's complement fixed point. A format sX.Y has a sign bit, X integer
bits and Y fraction bits, so s7.24 is 32 bits wide. Every rounding is to nearest
even, and every result saturates to its format. The model gives each step
exactly, and the RTL matches it bit for bit.

3.1 Plane values
----------------

Each of the three planes has terms a, b and c in s7.24. A pixel at offset (dx, dy)
in the group at origin (4 gx, 4 gy) has its center at x = 4 gx + dx + 0.5 and
y = 4 gy + dy + 0.5. The value a x + b y + c is formed exactly, with 25 fraction
bits, rounded once to 24 fraction bits and saturated to s7.24.

The strip computes the exact origin value a 4 gx + b 4 gy + c and clamps it to
s11.24. The tile adds a (2 dx + 1) + b (2 dy + 1) to twice the origin value and
rounds. The offset terms add less than 896 in magnitude, so an origin value
beyond 2^11 gives a saturated pixel value whether clamped or not, and the clamp
changes no result.

3.2 Reciprocal
--------------

The 1/w value q (s7.24, as an integer Q) is turned into w = m 2^(e - 23), with a
16-bit mantissa m in [2^15, 2^16 - 1] and a 6-bit exponent e in [1, 31]. A value
of Q at or below zero is taken as Q = 1.

1. Normalize. p is the position of the leading one of Q, and d is Q aligned to
   24 bits with the leading one at bit 23 (low bits dropped when p > 23).
2. Seed. x0 = 256 + T[d[22:15]], a 9-bit value with x0 / 512 close to 1/d. The
   8-bit table T is defined by T[i] = round(262144 / (513 + 2 i)) - 256, the
   reciprocal at the middle of each interval.
3. Newton-Raphson step x1 = x0 (2 - d x0). The product d x0 (33 bits) is
   subtracted from 2^33, the difference is truncated by 16 bits to 18 bits, and
   multiplied by x0 to 27 bits.
4. Round x1 to 16 bits (9 bits dropped), then limit it to [2^15, 2^16 - 1]. The
   exponent is e = 31 - p.

The seed has about 9 bits of precision and the step doubles it, so the 16-bit
mantissa is within about 2 units of its last place of 1/d.

3.3 Barycentrics and texture coordinates
----------------------------------------

The barycentric i is (i/w) w, computed as Q_i m shifted right by 33 - e with
rounding, and saturated to s2.14. The barycentric j is formed alike. The texture
coordinate u = u0 + i (u1 - u0) + j (u2 - u0) is one fused dot product: the two
products (s2.14 by s15.8) and u0 are summed exactly with 22 fraction bits, and
the sum is rounded once to s15.8. v is formed alike. Vertex terms are in texels.

3.4 Derivatives
---------------

Fine derivatives difference each pixel row and column of the quad on its own:
du/dx is u of the right pixel less u of the left pixel in the same row, and du/dy
is u of the lower pixel less u of the upper pixel in the same column. The
difference is formed at 25 bits and saturated to s15.8, so mates at u = +20000
and -20000 give +32767.996 and not a wrapped value. Coarse derivatives use the
quad's row 0 for x and its column 0 for y, for all four pixels. The derivative
mode is a ring setting.

3.5 Footprint
-------------

The squared footprint lengths Sx = (du/dx)^2 + (dv/dx)^2 and Sy, alike in y, are
formed exactly (48 bits, 16 fraction bits) and rounded to a 12-bit mantissa with
a 6-bit exponent. The longer of the two rounded lengths (x when equal) is the
major axis. With
the anisotropy limit L (1 to 16), the sample count N is the least k in 1..L for
which the major squared length is at most k^2 times the minor one, compared
exactly on the rounded values, and L if there is none. This is N =
min(ceil(Pmax / Pmin), L) for the lengths Pmax and Pmin, without a square root.

The LOD is log2(Pmax / N) = (log2 Smax - 2 log2 N) / 2. The log of the major
squared length is its exponent plus a 64-entry table of log2 of the mantissa,
in 1/32 units. The table's index i is bits 10 to 5 of the 12-bit mantissa,
normalized with its leading one at bit 11, and entry i holds
round(32 log2(1 + (i + 0.5) / 64)), at the middle of each interval. 2 log2 N
comes from a 16-entry table in 1/32 units. The difference is rounded to s4.4. A
zero major length gives -16.0. The sum of the primitive's bias and the unit's
bias is added, the result is limited to the upper clamp (the lesser of
``LOD_MAX`` and 16 times the larger log2 texture size, in s4.4 units), and then
to the lower clamp ``LOD_MIN``. When ``LOD_MIN`` is above the upper clamp, the
result is ``LOD_MIN``.

The step is the major-axis derivative vector divided by N: each component times
round(65536 / N), rounded by 16 bits to s15.8.

3.6 Tables
----------

The four tables are generated by ``scripts/gen_tables.py`` from the definitions
above. The model computes each entry from the same definitions independently,
so the testbench checks the generator as well.

4. Pipeline
===========

4.1 Strip
---------

The strip pipeline is given below, counted from the edge n at which a group is
accepted.

===============  ===============================================================
Edge             Work
===============  ===============================================================
n                group input register, credit count, SRAM read address, settings
                 attached
n + 1            SRAM read and write (both ports on ``clk``)
n + 2            set register with the write-to-read bypass
n + 3            origin products of the three planes
n + 4            origin sums and clamp, LOD bias, upper clamp and limit
n + 5            broadcast launch registers, one copy per inner tile, for the
                 fields that the tile takes at capture; first stage of the
                 late-field delay line, one copy
n + 6 to n + 28  late-field delay line, one copy, each stage loaded by the valid
                 of the group entering it, as the tile's stages are (section 8)
n + 16           launch registers of the u and v terms, one copy per inner tile
n + 21           launch registers of the derivative mode, one copy per inner
                 tile
n + 27           launch registers of the anisotropy limit, one copy per inner
                 tile
n + 29           launch registers of the LOD bias and clamps, one copy per
                 inner tile
===============  ===============================================================

Four broadcast fields are the same in all 16 tiles and are used only late in
the tile's pipeline: the u and v terms (144 bits, used at the tile's stage 11),
the derivative mode (1 bit, stage 16), the anisotropy limit (4 bits, stage 22)
and the LOD bias and clamps (28 bits, stage 24). The strip delays each of them
once and launches it in the cycle before the tile's stage takes it, on the
same broadcast bits as before, so that no tile carries them along its own
pipeline. The delay line is a shift register of 2,360 bits in all (144 x 11,
1 x 16, 4 x 22 and 28 x 24). Each of its stages is loaded only when the group
entering that stage is valid, and the valid that gates it is reset with the
strip. A group therefore
takes, at every stage, the fields that were launched with it at edge n + 5,
which are the coefficient set and settings attached to it at edge n, as
before. A core reset clears the strip's chain one edge before the tile's
(the tile registers ``rst_n``); the tile's stages that still load at that
edge belong to groups that the reset discards, and no output is valid from
them, except the result register, whose quad is presented in the next cycle.

4.2 Tile
--------

The tile captures the broadcast at edge n + 6 and loads its result register at
edge n + 32, 27 register levels in all. The four late fields are not taken at
capture: the tile loads the u and v terms into its stage-11 register at edge
n + 17, the derivative mode into its stage-16 register at edge n + 22, the
anisotropy limit into its stage-22 register at edge n + 28 and the LOD bias and
clamps into its stage-24 register at edge n + 30, each straight from its
broadcast bits and gated like the other registers of its stage. The
following table gives, for each late field, the tile register that holds it
and the registers that moved to the strip. The logic that loads stage s + 1
reads the stage-s register, as before the change.

=========================  ======  ===========  ==============  ===============
Field                      Bits    Tile stage   Tile register   Moved to the
                                   s            loaded at       strip, per bit
=========================  ======  ===========  ==============  ===============
u and v terms              144     11           n + 17          stages 0 to 10
Derivative mode            1       16           n + 22          stages 0 to 15
Anisotropy limit           4       22           n + 28          stages 0 to 21
LOD bias and clamps        28      24           n + 30          stages 0 to 23
=========================  ======  ===========  ==============  ===============

Before the change the tile held each late field from its capture register
(stage 0) to its stage-s register, s + 1 registers a bit. The stage-s
register stays, and the s registers ahead of it, 2,360 in each tile, are
the strip's delay line. Releases 1.2 and 1.2.1 kept the outline of release
1.1, which was sized at 58% for the tile that still held them, so that the
block's floorplan stood; their cells took 47% of the core. Release 1.3 sizes
the tile and the block anew for the smaller tile (sections 6 and 9). The reciprocal-to-footprint chain is the
deepest arithmetic, and its wide multiplies are spread over two stages each.
The quad-mate exchange takes one cycle from the register that holds u and v,
across the channel, through the 25-bit subtraction into the mate's capture
register. The derivative exchange follows in the next cycles, in both modes, so
the latency does not depend on the mode.

4.3 Credit loop
---------------

A group takes its pipe's credit at edge n, its quads leave after edge n + 32,
and the pipe takes them at edge n + 33. With a return delay of k cycles in the
pipe, 34 + k entries keep the block at one group per cycle.

5. Memories
===========

The coefficient store holds 128 sets of 448 bits in seven ``fakeregfile_128x64``
1R1W macros (8.36 x 33.6 um, pins on one long edge in M4), one 64-bit word of a
set in each. Beat b writes macros 2b and 2b + 1, and beat 3 writes macro 6. The
macros sit behind the wrapper ``tfe_coef_ram``. The kit's Verilog model of the
macro does not have the pins of its LEF, so the project uses its own model with
the LEF's pins. A read and a write of one row in one cycle is not defined for the
macro, so the strip forwards the written word to the read. The macros have a
typical-only Liberty view, so they are timed with a 10% derate, and every figure
that rests on them is an estimate.

6. Floorplan
============

6.1 Tile
--------

The tile is sized from its cell area at 58% utilization and from the pins on its
edges. Edge A (south in the master) carries the broadcast input and the two
result outputs, about 720 pins. Edge B (north) carries the broadcast
feed-through and input, the results between the two tiles of a column half and
the vertical mate ports, about 1,400 pins, on M3 and M5. Edges W and E carry the
horizontal mate ports, the pass-through and the scan chains.

Inner and outer tiles of one column half meet B to B, one mirrored about x
(MX) against the other. A pin therefore faces the same pin of its neighbor, and every
B-edge output is placed one track from the input that it drives. The two nets of
such a pair swap columns in the channel, so one routes on M3/M4 and the other on
M5/M6.

From release 1.3 the core is 91.044 x 75.6 um (1,686 sites by 280 rows),
the die 93.204 x 77.76 um with 1.08 um of margin on each side, and the cells
at the floorplan take 58% of the core (section 9). The 701 B-edge pairs are
spread evenly over the core's width, 0.130 um a pair, which is 2.7 M5 tracks
of 0.048 um: every pair keeps its two tracks, the input's and one free track
beside it for the jog of the crossing net, and the pin wall of 67.3 um stays
well inside the edge. Edge A repeats edge B's columns. Edges W and E hold 260
lanes on M4 (the pass-through, the horizontal mate ports and the scan
chains), 0.29 um apart over the core's height.

6.2 Block
---------

The tiles stand in four rows and four columns. Rows 0 and 1 are north of the
strip and rows 2 and 3 south of it, so no quad straddles the strip. Rows are
placed MX, R0, MX, R0 from north to south, so that edge A of an inner tile faces
the strip and edge A of an outer tile faces the die edge. Channels between tiles
are plain routing channels of 6 to 10 um. The strip band spans the full width,
with the seven SRAMs in its middle third and a row of broadcast drivers along
both long edges, so that every strip-to-tile net stays under 20 um. Bands of a
few rows along the die edges hold the port buffers, the outer tiles' clock
buffers and the ties of the outer tiles' unused inputs. No top-level signal
route runs over a tile, and a check on the routed block shows it.

The row channels are 7.02 um (26 rows) wide and the edge bands 2.97 um
(11 rows). Across, the tiles stand on a pitch that is a multiple of 1.728 um, which
is a multiple of both the common pitch of M3, M5 and M7 (0.576 um) and the
site, so that each tile sees the block's vertical tracks where its abstract
has them and stands on the site grid. The pitch is the tile's width and a
channel of 7.02 um, rounded up. With the tile of release 1.3 (93.204 x
77.76 um) the pitch is 100.224 um, the column channels 7.02 um and the west
and east bands 3.456 um, so the outline is 400.79 x 401.22 um (160,804 um2),
square within 0.11%. That the block's width and height come out alike is
what set the tile's aspect. Up to release 1.2.1 four tiles of 103.14 x 86.40 um gave an outline
of 441.83 x 435.78 um. The
strip band is 70.2 um (260 rows) high, and routing sets that height, not its
cells, which fill about a fifth of its rows. Some 2,000 nets cross the middle
third of the strip, where the seven SRAMs leave only M6 running east to west
over them, and the rows above and below the SRAMs carry that traffic. From
release 1.3 the middle third is 133.6 um wide, a slot of 19.08 um for each
SRAM of 8.36 um, where it was 147.3 um. At 167
rows the strip overflowed in global routing beside the SRAMs, and at 215 rows
detailed routing left 2,620 violations there.

The ports sit on the edges given in the following table.

=====  ===================================================================
Edge   Ports
=====  ===================================================================
West   ``pt_in``, group input, ring input, ``ring_id``, clocks, resets,
       ``scan_en``, ``scan_in``
East   ``pt_out``, coefficient writes, ring output, ``scan_out``
North  results and credits of pipes ``n0`` and ``n1``, ``cred_open``
South  results and credits of pipes ``s0`` and ``s1``
=====  ===================================================================

The tiles' resets reach them through a tree laid out like the tile clock
tree: a root at the reset synchronizer's output, one buffer for the western
and one for the eastern pair of columns, and one for each column half at the
mouth of the channel west of its column, which drives the feed buffers at the
pins of that half's inner and outer tile. The strip's own loads of the reset
are buffered by the flow.

Tiles route signals on M1 to M6 and the block on M1 to M7. M8 and M9 carry power.

7. Timing budgets
=================

7.1 Port and partition budgets
------------------------------

The block's port budgets are the requirements' figures. They count from the
mean clock arrival at the block's registers outside the tiles, which is the
mean that the block's sign-off takes, since it reads the tiles as macros, and
flat timing takes the same. The tile's partition budgets are derived from them
as the following table shows. Setup budgets hold at SS and hold budgets at
both corners.

====================================================  ==========================
Path                                                  Budget
====================================================  ==========================
tile output, register to pin                          150 ps
feed-through A to B or B to A                         150 ps
quad-mate exchange (register, channel, subtract)      one cycle, 150 ps of setup
                                                      slack planned
strip launch register to inner-tile capture           300 ps
core reset, synchronizer to a tile's ``rst_n``        800 ps, the tile taking the
                                                      rest of the cycle
result from an inner tile through the outer tile      570 ps
to the port
tile input from a neighbor, hold                      data up to 34 ps ahead of
                                                      the tile's mean arrival
tile input from the strip, hold, also through an      data no earlier than the
inner tile's feed-through                             tile's mean arrival
pass-through, register to ``pt_out``                  250 ps, held 22 ps after
                                                      the tile's mean arrival
pass-through, ``pt_in`` to its register               the block port's 550 ps and
                                                      20 ps of channel, data
                                                      taken up to 22 ps ahead of
                                                      the tile's mean arrival
====================================================  ==========================

The result budget is the cycle less the 400 ps output delay and the 30 ps setup
uncertainty. The core reset leaves one synchronizer at the strip's centre for
all 16 tiles and reaches the corner tiles through about 400 um of wire, so the
block keeps 800 ps of the cycle for it. With the strip inputs' 150 ps, the
tile had placed its reset register up to 170 ps from the pin, which left the
block 0.6 ps in the flow of release 1.2's first layout. At 850 ps the tile's
reset register, clocked 32 ps ahead of the tile's mean, kept no room for its
hold. One tile master serves every column, so ``pt_in`` takes column
0's budget, which follows from the block's port. The 100 ps skew target bounds
the whole core domain, over every register of the strip and the tiles.

Sign-off's timer reads a port delay from its reference register's late clock
arrival for setup and from its early arrival for hold, with no credit for a
clock path that the reference shares with the launching register. The
router's timer reads an output's delay the other way round, early for setup
and late for hold, less that credit. The layout flows of both levels
therefore move each output's setup delay by the reference's late less early
spread, less the credit on that output's worst path, so that the router reads
output setup as sign-off does. They keep the router's reading of output hold,
which is stricter than sign-off's by the spread of the reference's clock path
that the launch does not share. In the block that is the reference's whole
path, since the tiles' clock leaves the strip's tree at the clock port: about
80 ps at SS, which an output's hold keeps as margin for the capturing unit's
clock, at the cost of the strip's hold cells on tile-to-port paths (1,000 in
census 02).

7.2 Hold between tiles
----------------------

A tile times each neighbor input against its own mean clock arrival, and its
check adds its own capture clock, the late derate on it, the hold time and the
8 ps of hold uncertainty. The budget covers only the launching side: how far
ahead of the receiving tile's mean the neighbor's data can reach the pin. For
each boundary it is the capture register's late arrival less the launch
register's early arrival less the common-path credit, which the timer gives
with every derate in place, less the least clock-to-output. The following
table gives these terms from census 06, on the layouts of release 1.3.1
(tile-29 and block-53), with census 03's need (release 1.2) beside them.

==========================  ============  ============  =======  =======  =============
Boundary                    Late less     Least clock-  Needed   Needed   Census 03,
                            early, FF/SS  to-output     at FF    at SS    FF / SS
==========================  ============  ============  =======  =======  =============
Vertical, column half       42.7 / 55.9   22.2 / 39.8   20.5     16.1     10.2 / 19.3
Horizontal, column pair     40.0 / 63.0   22.4 / 39.6   17.6     23.4     11.8 / 12.9
Columns 1 and 2             36.6 / 61.7   22.4 / 39.6   14.2     22.1     19.5 / 25.1
==========================  ============  ============  =======  =======  =============

The tile's tree of release 1.2 puts its registers 145 ps behind its pin at SS,
where release 1.1's took 191 ps, and the block's tree meets the tiles' and
the strip's registers at 460 ps flat, where it took 528 ps. The spread that
the derates open across a boundary shrank with that insertion, most across
the centre split.

The neighbor inputs keep 34 ps. In census 06 the horizontal boundary at SS
needs the most, 23.4 ps, which leaves 10.6 ps, with the neighbor pins at most
11.8 ps apart at SS. Those figures hold while the clock pins of two neighbor tiles
arrive at most 20 ps apart and a launching register is at most 10 ps ahead of
its tile's mean (census 02: 15.3 ps and 3.7 ps). Flat timing enforces both:
it fails when two neighbor tiles' pins arrive more than 20 ps apart at either
corner, or when a launching register arrives more than 30 ps ahead of the
capturing tile's mean. It also times the hold of every boundary on the real
registers, where the least slack in census 02 is 65.5 ps at FF and in
census 06 65.2 ps.

A tile times its strip inputs with no hold budget, so the strip's launch
registers may lead a tile's mean by no more than their least clock-to-output,
25 ps at FF, early derated. The block's tree aligns the two means, and flat
timing fails when a strip launch register leads a tile's mean by more than
25 ps. The broadcast fed through an inner tile comes from the same launch
registers and only gains the feed-through's delay, and flat timing bounds
their lead against every capturing tile's mean, the outer tiles' included.
The outer tile therefore takes ``bcast_b_in`` with the strip inputs' budget
as well. Up to release 1.1 it took the neighbor inputs' 34 ps, which cost
about 445 hold cells in each tile.

The pass-through splits its budget between the two tiles, so that neither end
of the bus carries it all to a block port. The sending tile holds ``pt_out``
22 ps after its mean arrival and its check adds 8 ps. The receiving tile takes
data 22 ps ahead of its mean. Together they give 52 ps, against the 33.1 ps
that the worst boundary needs. Column 0 and column 3 meet the block's ``pt_*``
port budgets, which the block's own check times.

The tiles of a column half hang on one strip buffer. Each column's half
buffers stand at the mouth of the channel west of it, column 0's in the west
edge band, and the centre buffer stands midway between the two pair buffers.
The router can still send one long half net up another channel, so the
block's ECO measures the 16 pins on the extracted wires and puts a buffer
ahead of a tile's leaf where that narrows the widest neighbor pair over both
corners. It then puts buffers ahead of the strip's tree while the earliest
strip register that launches into a tile leads that tile's mean by 20 ps or
more at a corner, and only where a buffer narrows the worst of those leads
and of the strip mean's trail behind the tiles' mean over both corners: the
tiles' channel wire takes as long at FF as at SS, so the strip that leads at
FF trails at SS. Until run block-52 the ECO judged the strip's steps by the
two means alone, which passed by a single tile's lead of 26 to 27 ps once
the tiles had been stepped (block-51). The tile
tree's wires take twice the spacing on M6 and M7, so that a signal routed
late, by the ECO, cannot take the track beside them: one such neighbor over
50 um had put a tile's pin 7 ps later at FF. From release 1.3 the strip's own
tree nets take the same rule.

8. Test and low power
=====================

Every register is scanned, the synchronizers included. The tile has four chains
from W to E, and the block stitches each tile row into four chains from west to
east, so chain r of the block runs through the four tiles of its row. The strip
has four chains of its own, and the ``ring_clk`` registers a fifth. Scan is
inserted in the layout flow on the synthesized netlist. Because the internal
resets act synchronously, a shifted pattern never clears a chain, and the capture
cycle after a load sees the loaded state.

Each tile chain ends in a lockup latch at the tile's east edge, open while the
clock is low, so the next tile's first flip-flop takes the bit half a cycle
after it leaves, and each tile's ``scan_in`` is timed against the falling
edge. Hold between tiles in shift therefore needs no budget. After the clock
tree the layout flow orders each chain leaf by leaf, keeping its flip-flops,
its ``scan_in`` net and its lockup latch, so that most shifts stay under one
leaf buffer and need no hold buffer. The strip's four ``clk`` chains are
ordered the same way, each keeping its head and its last flip-flop, and each
visits its leaves behind a clock gate first and its ungated leaves after
them. A gated leaf takes its edge about 30 ps after an ungated one at FF, so
a shift from an ungated leaf into a gated one is the thinnest hold of the
strip, and the order leaves one such shift at most, into a gated last
flip-flop. Both modes take the same hold budgets.

Clock gates sit behind the wrapper ``tfe_clock_gate``, whose test enable is
``scan_en``. The valid chain is never gated. The data registers of a stage are
gated by the valid bit of the group being loaded into it, which is the same in
all 16 tiles, and never by coverage. The pass-through is never gated. The
layout copies each gate once for every 24 or so nearby registers that it
clocks, with the same clock, enable and test enable, and places each copy at
the centre of its registers, so that registers of neighboring stages share
their clock path down to a copy. Equivalence and sign-off's clock-gate checks
see the copies as the RTL's gate.

Spare cells
-----------

Both levels carry spare cells for a later metal-only change, from release
1.3. A group holds the kinds that a small logic change needs: two inverters
(INVx1), two NAND2x1, two NOR2x1, one AO22x1, which stands in for a 2:1 mux
since the kit has none, one BUFx2 and one scan flip-flop (SDFHx1), with one
TIELOx1. The ten cells take 1.05 um2
and stand side by side in one row, 3.9 um long. The tie drives every gate
input and the flip-flop's D. The gates' outputs are open,
and the gates, the tie and its net are kept from every repair (dont-touch).

The spare flip-flop is a scan flip-flop like any other: its clock is ``clk``
behind no gate, its scan enable ``scan_en``, only its D is tied, and it is
created before the chains are stitched, so that the stitch takes it into the
chain of its band, the clock tree clocks it and every check of the chains
counts it. A metal-only change that uses it takes its D from the tie and
keeps its chain.

The groups stand on a grid over each level's logic, fixed before the
timing-driven placement, so that the logic places around them, as the
following table gives.

==========  =====================  ===========  ==========  ========
Level       Grid                   Groups       Cells       Area
==========  =====================  ===========  ==========  ========
Tile        6 x 5 over the core    30           300         31.5 um2
Strip       15 x 3 over the band   45           450         47.2 um2
==========  =====================  ===========  ==========  ========

A grid point stands at the centre of its cell of the grid. In the strip the
three rows of points stand at a quarter, half and three quarters of the
band's height, clear of the broadcast driver rows along its edges. A group
takes the nearest stretch of row, counted in both directions, that no fixed
cell or earlier group covers, so a point that falls on an SRAM or its
keep-out moves into the gap beside it.
The spares are about 1% of each level's placed cells (29,848 in the tile and
45,397 in the strip in release 1.2, census 03). All spare cells are named
``spare_<column>_<row>_<kind>``, where the kind carries an index where a
group has two (``inv0``, ``inv1``), and the census counts them as a class of
their own.

9. Sizes and budgets
====================

The planned sizes are given in the following table. They are estimates until the
first synthesis of each level.

================  ==========================================================
Item              Planned
================  ==========================================================
Tile              28,000 cells, about 7,000 registers, about 8,150 um2 at 58%
Strip logic       19,000 cells, with about 4,000 broadcast launch registers
Block             about 465,000 cells, 7 SRAMs, 16 tiles
SLVT share        at most 35% of all cells, counted flat; LVT is the base
Static IR drop    3% per rail, 1.5% in the tile and 1.5% in the block grid
================  ==========================================================

The planned tile area followed from about 7,000 scan flip-flops at 0.36 um2 and
21,000 other cells at about 0.105 um2, 4,725 um2 of cells, which at 58% gives
about 8,150 um2. The IR-drop limit is shared between the levels because their drops
add. Each SRAM is counted at 3 mW.

The first synthesis of each level moved the sizes as the following table shows
(runs tile-00 and block-01).

==========================  ===================  ===============================
Item                        Planned              First synthesis and floorplan
==========================  ===================  ===============================
Tile cells                  28,000               29,671 (6,986 registers)
Tile cell area with scan    4,725 um2            4,925 um2
Tile core                   about 99 x 83 um     105.4 x 88.0 um
Strip cells                 19,000               18,898 (6,664 registers)
Block die                   about 423 x 397 um   458.35 x 425.79 um
==========================  ===================  ===============================

The first floorplan kept an allowance of 9% for scan, and its core held the
cells at 53%. From tile-19 on, the tile core holds the cells at 58%, with no
allowance, and the hold buffers, the tree and repair fill the rest. The B edge holds 701 pin pairs in 67.3 um,
so the cell area, not the pin wall, sets the tile's width. The block die follows
from four tiles and three channels across, and from four tile rows, the strip
band and the edge bands down.

The layouts that closed (tile-19 and block-24, census 02) came to the sizes of
the following table.

==========================  ===================  ===============================
Item                        Planned              Closed layouts
==========================  ===================  ===============================
Tile die                    about 8,150 um2      103.14 x 86.40 um, 8,911 um2
Tile placed cells           28,000               37,934, with 5,691 hold cells
Strip placed cells          19,000               39,837, with 3,916 hold cells
Block die                   about 423 x 397 um   441.83 x 435.78 um, 192,540 um2
Placed cells, flat          about 465,000        646,781
==========================  ===================  ===============================

The 646,781 cells placed flat hold the 478,000 cells that synthesis gave
(registers, clock gates and logic) and 168,000 that the layout added: 94,972
hold cells, 34,479 port and feed buffers (1,995 in each tile), 15,603 setup
and 10,359 electrical repair cells, 7,216 clock buffers and 5,440 ties.

Release 1.2 moved the broadcast's late fields into the strip and rebuilt both
trees on the same outlines. Its layouts (tile-26 and block-40, census 03) came
to the sizes of the following table.

==========================  ===============================  ===============================
Item                        Release 1.1 (census 02)          Release 1.2 (census 03)
==========================  ===============================  ===============================
Tile registers              6,986                            4,630
Tile placed cells           37,934, with 5,691 hold cells    29,848, with 2,616 hold cells
Strip registers             6,664                            9,048
Strip placed cells          39,837, with 3,916 hold cells    45,397, with 3,867 hold cells
Placed cells, flat          646,781                          522,965, with 45,723 hold cells
==========================  ===============================  ===============================

The strip's 5,232 ties hold the outer tiles' unused ``bcast_a_in`` pins low
(3,952), the mate inputs at the array's ends (768), the SRAMs' write masks
(448) and the position straps (64). No broadcast bit is constant, so none of
them stands for a register that a tile is sent.

Release 1.3 sizes the tile for its release 1.2 netlist. At the floorplan the
netlist holds 3,966 um2 of cells, each flip-flop counted at the area of its
scan twin, and the tile's 30 spare groups add 31.5 um2 (section 8), so 58%
asks for a core of 6,892 um2. The block is square when four tiles across and
three column channels match four tile rows, two row channels, the strip band
and the edge bands down: 4 w + 28 um against 4 h + 90.2 um, so the tile's
die is about 15 um wider than high. A core of 91.044 x 75.6 um (6,883 um2)
is the nearest on the row grid whose die with a 7.02 um channel gives a
pitch on the 1.728 um grid, at 58.1%. The floorplan stage computes
the figure and stops outside 57.5% to 58.5%; the floorplan check reads it
again. Where a later netlist changes the cell area, the core is derived anew
in the same way.

==========================  ===============================  ===============================
Item                        Release 1.2.1                    Release 1.3 (planned)
==========================  ===============================  ===============================
Tile core                   100.98 x 84.24 um, 8,507 um2     91.044 x 75.6 um, 6,883 um2
Tile die                    103.14 x 86.40 um, 8,911 um2     93.204 x 77.76 um, 7,248 um2
Starting utilization        46.6%                            58.1%, spares included
Column channels             7.452 um                         7.02 um
Block die                   441.83 x 435.78 um, 192,540 um2  400.79 x 401.22 um, 160,804 um2
==========================  ===============================  ===============================
