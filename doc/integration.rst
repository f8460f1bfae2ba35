==========================
Sculptor-TFE integration
==========================

Sculptor-TFE is the texture-coordinate interpolation and footprint front end of
one texture unit, and the GPU places it 48 times as the hard macro
``sculptor_tfe``. The macro holds 16 hardened tiles ``tfe_tile``, one per pixel
of the 4x4 group, around a control strip with seven coefficient SRAMs. It is
built in ASAP7, routes its signals on M1 to M7 and carries its supply mesh on
M8 and M9. The core clock runs at 1.0 GHz and the register-ring clock at
100 MHz. Ports, registers and protocols are defined in the Sculptor-TFE
interface document and are not repeated here.

Figures describe release 1.3.1, which was built from commit 1f77d67 in a
clean checkout, unless another run is named. Its layouts are those of runs
tile-29 and block-53. Release 1.3 gave the tile the outline that 58%
starting utilization asks for, floorplanned the block around it, and placed
spare cells in both levels. Release 1.3.1 changes only the ring's settings
registers, which now change only where their update toggle flips (interface
section 5.3); the ports are those of release 1.2.1. The broadcast's late fields leave the strip delayed for the
tile stage that takes them (interface section 8.2), and the tile takes
``rst_n`` 800 ps into the cycle.

1. Characteristics
==================

The main figures of the block are given in the following table.

==================================  =========================================  =============
Item                                Value                                      Run
==================================  =========================================  =============
Block die                           400.788 x 401.220 um, 160,804 um2          release 1.3.1
Tile die                            93.204 x 77.760 um, 7,247.5 um2            release 1.3.1
Corners                             SS 0.63 V 100 C, TT 0.70 V 25 C,
                                    FF 0.77 V 0 C
Routing layers                      signals M1 to M7 (tiles M1 to M6),
                                    supply mesh M8 and M9
Signal pins                         2,588                                      release 1.3.1
Worst setup slack, SS               +48.3 ps (tile: +8.1 ps)                   release 1.3.1
Worst hold slack, FF                +4.9 ps (tile: +11.0 ps)                   release 1.3.1
Core-domain skew, flat              74.5 ps at SS, 41.9 ps at FF               release 1.3.1
Power, bench workload               360.2 mW (tile: 16.96 mW)                  release 1.3.1
Static IR drop                      block grid 1.22%, tile 0.455%              release 1.3.1
Spare cells                         5,250 in 525 groups (section 2.1)          release 1.3.1
Throughput                          1 group per cycle, 1 coefficient set       release 1.3.1
                                    per 4 cycles
==================================  =========================================  =============

2. Placement and orientation
============================

The block was built and signed off in orientation R0, with the group input on
the west edge and the filter pipes on the north and south edges. The LEF states
no symmetry, and no mirrored or rotated placement has been checked. Its
abstract obstructs every layer from M1 to M9 over the whole die, so the chip
routes no signal across the block and connects to it only at its pins.

The tiles stand in four rows of four between thin edge bands (3.456 um on the
west and east, 2.94 um on the north and 2.976 um on the south edge), as the
following table gives for release 1.3. Columns start at x = 3.456, 103.680,
203.904 and 304.128 um, a pitch of 100.224 um on the 1.728 um grid on which
the site and the M3, M5 and M7 tracks repeat, with channels of 7.02 um
between them. The channels between rows 0 and 1 and between rows 2 and 3 are
7.032 um high.

===========  ===========  ==================  =================  ==================
Row          Orientation  y (um)              Tile edge A faces  Pass-through bits
===========  ===========  ==================  =================  ==================
0 (north)    MX           320.520 - 398.280   north die edge     63 .. 0
1            R0           235.728 - 313.488   strip              127 .. 64
strip band                165.528 - 235.728                      
2            MX           87.768 - 165.528    strip              191 .. 128
3 (south)    R0           2.976 - 80.736      south die edge     255 .. 192
===========  ===========  ==================  =================  ==================

The strip band holds the strip logic, the broadcast drivers along both long
edges and the seven SRAMs in its middle third.

2.1 Spare cells
---------------

Both levels hold spare cells for a later metal-only change. A group is a
``TIELOx1``, two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an ``AO22x1``, a
``BUFx2`` and an ``SDFHx1``, named ``spare_<column>_<row>_<kind>``: the tie
holds every gate input low and the gates drive nothing, and the flip-flop,
clocked by ``clk`` and stitched into its scan chain like any other, takes
its D from the tie. A change rewires a spare's inputs and output in metal and
leaves its place. The groups stand fixed on a grid (release 1.3):

* each tile, 30 groups in six columns at x = 6.7, 21.87, 37.04, 52.22,
  67.39 and 82.57 um and five rows at y = 8.37, 23.49, 38.61, 53.73 and
  68.85 um, in the tile's own coordinates as laid out in R0;
* the strip, 45 groups in 15 columns about 26.7 um apart from x = 11.39 um
  and three rows at y = 183.06, 200.61 and 218.16 um of the block; the
  groups of columns 5 to 9, which would fall on the SRAMs, stand beside them,
  between x = 139.27 and 257.74 um.

In all, 5,250 spare cells (551.1 um2), of which 525 flip-flops, 30 in each
tile on its chains and 45 in the strip on chains 17 and 18.

3. Pins
=======

3.1 Signal pins
---------------

The signal pins sit on the edges and layers given in the following table, with
their positions along the edge in release 1.3.1. The LEF gives every pin exactly.

=====  ======  ====  ===================================================================
Edge   Layers  Pins  Ports, position along the edge (um)
=====  ======  ====  ===================================================================
West   M4, M6  370   ``pt_in`` (4.1 to 397.1), group input from the rasterizer
                     (188.6 to 217.4), ``clk`` (209.8), ``rst_n`` (216.8),
                     ring input and ``ring_id`` (213.4 to 219.5), ``ring_clk``
                     (217.7), ``ring_rst_n`` (217.5), ``scan_en`` (200.1),
                     ``scan_in`` (13.5 to 387.8)
East   M4, M6  449   ``pt_out`` (4.1 to 397.1), coefficient writes from primitive
                     setup (193.2 to 204.1), ring output (213.3 to 220.2),
                     ``scan_out`` (13.5 to 387.8)
North  M5, M7  885   pipe ``n0`` results (3.9 to 120.0), pipe ``n1`` results (205.0
                     to 319.5), ``cred_n0``, ``cred_n1`` and ``cred_open`` (176.9
                     to 177.0)
South  M5, M7  884   pipe ``s0`` results (3.9 to 120.0), pipe ``s1`` results (205.0
                     to 319.5), ``cred_s0`` and ``cred_s1`` (176.9)
=====  ======  ====  ===================================================================

``ring_out`` of one unit drives ``ring_in`` of the next, and ``ring_id`` is tied
to the unit's number, 0 to 47. Every filter pipe must hold at least 34 + k
entries, where k is the number of cycles from taking a quad to returning its
credit, for the block to accept one group per cycle (interface, section 4.2).

3.2 Pass-through pin order
--------------------------

The pass-through crosses the block from west to east in exactly four cycles,
with bits 64r + 63 .. 64r in tile row r and row 0 at the north edge. The pin of
every bit of ``pt_in`` and ``pt_out`` is listed with its tile row, edge, layer
and position in ``sculptor_tfe/sculptor_tfe.pass_through.csv`` of the hand-off,
which ``make handoff`` writes from the final block layout. The hand-off's pin
check confirms that bit 64r + k enters and leaves at the same height within the
height of tile row r, so the bus owner can route each bit straight through at
that height.

4. Power
========

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, 1.6 um wide, which run the full height of the die on a 10.8 um pitch
for each net: ``VSS`` at x = 1.2 + 10.8 k um and ``VDD`` at x = 4.4 + 10.8 k um
(37 of each in the LEF of release 1.3.1). The M8 straps run from
west to east at the same width and pitch, ``VSS`` at y = 1.2 + 10.8 k um and
``VDD`` at 4.4 + 10.8 k um, and their ends at the west and east edges are pins
as well. The chip's M9 straps must continue the block's at the same x, and its
M8 straps may abut the block's at the same y. Below M8 the block grid has M7
straps over the strip and the tiles, M5 and M6 straps in the strip, M5 straps
over the SRAMs' M4 pins and M1 and M2 rails, and each tile has its own grid up
to its M6 pins. The strip's M5 straps stand 2.7 um apart, so that every row
segment between two SRAMs is fed near both of its ends.

The specification limits the static drop to 3% per rail and splits it between
the levels, because their drops add: 1.5% for the block grid from the M9 pins
to the tile pins, the strip cells and the SRAMs, and 1.5% for the tile's own
grid. Sign-off measured 1.22% in the block grid, with each tile loaded at its
own run's power, and 0.455% in the tile (release 1.3.1). The chip's drop down
to the M9 pins is outside both shares. The two levels together take 1.68%,
the sum of their worst points, so a chip that holds 3% from its supply to the
cells would have 1.32% left for its grid above the block.

The block takes 360.2 mW on the bench workload of release 1.3.1, with each
tile at the 16.96 mW of its own run and the SRAMs as their Liberty view states.

5. Clocks
=========

The block has two clocks, given in the following table. They are asynchronous
to each other. The only signals that cross are the settings vector and its
update toggle, which the core takes through its own two-flop synchronizer, so
the chip needs no phase relation between them and can declare them
asynchronous.

============  =============  =====  ========  ==============  ======================
Clock         Pin            Layer  ``func``  ``scan_shift``  Uncertainty
============  =============  =====  ========  ==============  ======================
``clk``       west, 209.8    M6     1.0 ns    10 ns           30 ps setup, 8 ps hold
``ring_clk``  west, 217.7    M6     10 ns     10 ns           30 ps setup, 8 ps hold
============  =============  =====  ========  ==============  ======================

Sign-off drove every input pin, the clock pins included, from a
``BUFx4_ASAP7_75t_L`` and loaded every output with 5 fF, under derates of 0.95
early and 1.05 late (0.90 and 1.10 on the SRAMs). The chip must deliver both
clocks with transitions no slower than that cell gives into the pin, which
sign-off's timing of release 1.3 read as about 53 ps rising at SS and 26 ps
rising at FF, into the 15.0 fF (15.5 fF at FF) that the Liberty views give for
``clk``. The views also state each pin's capacitance and ``max_transition``.

The clock tree inside the block starts at the ``clk`` pin. The tiles of a
column half hang on one strip buffer, and each column's half buffers stand at
the mouth of the channel west of it, column 0's in the west edge band. The
wires of this tree take twice the spacing on M6 and M7, so that no signal runs
on the track beside them; the strip's own tree takes the same rule. The
block's ECO measures the 16 tile clock pins on the extracted wires and puts a
buffer ahead of a tile, a tile row, a column half or a column pair only where
that narrows the neighbor pairs over both corners. It then puts one ahead of
the strip's tree while the earliest strip register that launches into a tile
leads that tile's mean by 20 ps or more, and only where that narrows the
worst of those leads and of the strip's trail behind the tiles over both
corners. The clock pins of neighbor tiles arrive at most 11.8 ps apart at SS
and 17.0 ps at FF, against the specification's 20 ps bound, and the earliest
strip register that launches into a tile leads its mean by at most 18.0 ps at
FF, against 25 ps, and trails it at SS. The strip's registers that launch to
the tiles are reached 469.7 ps after the ``clk`` pin at SS and 273.2 ps at FF
on average, and the tiles' clock pins 278.9 to 304.5 ps after it at SS. Each
tile's registers sit 147.0 to 147.1 ps behind its pin at SS. The skew over all
83,420 register clock pins of the core domain, tiles included, is 74.5 ps at
SS and 41.9 ps at FF against the specification's 100 ps. These figures come
from the flat timing and the clock census of release 1.3.1 (census 06) on the
layouts of the release. The Liberty views include this insertion
in their arcs, which start at the clock pins.

6. Resets
=========

Both resets are active low and asynchronous at the pins. Each is synchronized
by two flip-flops in its own domain, for assertion as well as release, and acts
synchronously inside, so the chip need not time the reset pins against the
clocks. The block's constraints bound only the wire from each pin to its
synchronizer, by one period of its clock, and the setup check that the Liberty
views give on each reset pin is that of the synchronizer's first stage.

6.1 Core reset
--------------

``rst_n`` must be held low for at least 4 ``clk`` cycles with ``clk`` running.
``grp_ready``, ``cw_ready`` and ``cred_open`` are low from the fourth edge after
``rst_n`` falls at the latest, and the result valids from the fifth. Groups in
flight are discarded, and the coefficient store keeps every set. After the
release, ``cw_ready`` and ``cred_open`` rise at the third or fourth edge, the
pipes then return their free entries as credits, and ``grp_ready`` rises once
the 16-cycle settings guard has ended and every pipe holds a credit
(interface, sections 1.1 and 5.3).

6.2 Ring reset
--------------

All units of the ring take one ``ring_rst_n``. It must be held low with
``ring_clk`` running for at least the transport depth of the whole ring plus
2 cycles, with the ring source idle: 4 x 48 + 2 = 194 ``ring_clk`` cycles for
48 units. The source holds ``ring_in_valid`` low from 6 ``ring_clk`` cycles
before the assertion until the release (interface, section 1.2). A shorter ring
reset can let a write from before the reset reach a unit after its release. The
core keeps its copy of the settings during the ring reset. Every group accepted
from 4 ``ring_clk`` cycles and 8 ``clk`` cycles after ``ring_rst_n`` rises uses
the reset values, which is about 48 ``clk`` cycles at the rated clocks
(interface, section 5.3).

6.3 Power-up
------------

At power-up the settings registers hold no defined value until the ring reset
ends, and the core copies them at the release of ``rst_n`` and again when
the ring reset ends. The chip must therefore send no group before 4
``ring_clk`` cycles and 8 ``clk`` cycles have passed after ``ring_rst_n`` rises,
even if ``grp_ready`` is high earlier.

7. Port budgets
===============

The port budgets are given in the following table, in ps, with the shift
mode's figures where they differ. An input budget is
the time that the chip's path may take from the reference clock edge to the
block's pin. An output budget is the time that the chip's path may take from
the block's pin to its capturing register, setup included, and the block
delivers within the rest of the cycle less the setup uncertainty. Every minimum
is 0 ps.

====================  ============  =====  ======  ===========  =================================
Interface             Clock         Input  Output  Shift        Ports
====================  ============  =====  ======  ===========  =================================
Group input           ``clk``       450    450                  ``grp_valid``, ``grp_x``,
                                                                ``grp_y``, ``grp_prim``,
                                                                ``grp_cov``, ``grp_ready``
Coefficient writes    ``clk``       500    500                  ``cw_valid``, ``cw_set``,
                                                                ``cw_beat``, ``cw_data``,
                                                                ``cw_ready``
Results               ``clk``              400                  ``res_<pipe>_valid``,
                                                                ``res_<pipe>_data``
Credits               ``clk``       400    400                  ``cred_<pipe>``, ``cred_open``
Pass-through          ``clk``       550    550                  ``pt_in``, ``pt_out``
Register ring         ``ring_clk``  4,000  4,000                ``ring_in_valid``,
                                                                ``ring_in_data``, ``ring_id``,
                                                                ``ring_out_valid``,
                                                                ``ring_out_data``
Scan chains 0 to 19   ``clk``       400    200     4,000 each   ``scan_in[19:0]``,
                                                                ``scan_out[19:0]``
Scan chain 20         ``ring_clk``  400    200     4,000 each   ``scan_in[20]``, ``scan_out[20]``
====================  ============  =====  ======  ===========  =================================

``scan_out`` keeps only 200 ps in functional mode because the tile chains end in
lockup latches that launch on the falling edge of ``clk``. ``scan_en`` is held
constant in each mode and is not timed.

The budgets count from a reference inside the block, not from the clock pin.
For ``clk`` it is the mean clock arrival at the strip's registers, which the
block's sign-off takes because it times the tiles as macros, and for
``ring_clk`` the mean arrival at the ring's registers. The SDC files of the
hand-off are written by the timer on the final layout and name the register
nearest that mean as the ``-reference_pin`` of every port delay, so the chip
reads them without the sign-off's helper commands. The MANIFEST gives each
reference register with its arrival after the clock pin at SS and at FF. In
release 1.3.1 the ``clk`` budgets count from
``u_origin.s3_a_low[1][18]$_DFF_P_/CLK``, 458.5 ps after the
``clk`` pin at SS and 272.5 ps at FF, and the ``ring_clk`` budgets from
``u_ring.middle_data[27]$_DFF_P_/CLK``, 170.3 ps and 113.0 ps after the
``ring_clk`` pin. When the chip times a unit from its Liberty view, whose arcs
start at the clock pin, each budget moves by that arrival: a ``clk`` input must
reach the pin within the arrival plus its budget after the edge at the block's
``clk`` pin. The hand-off's smoke test times two chained units this way.

8. Scan
=======

The block has 21 scan chains, given in the following table with their lengths
in release 1.3.1. Every register is on a chain, the synchronizers and the spare
flip-flops included.

=========  ============  ==========================================  ================
Chains     Clock         Route                                       Flip-flops
=========  ============  ==========================================  ================
0 to 15    ``clk``       chains 4r to 4r + 3 through the four tiles  4,656 each,
                         of row r from west to east                  and 4 latches
16 to 19   ``clk``       strip, ordered by clock leaf, gated leaves  2,231 each
                         first
20         ``ring_clk``  ring registers                              169
=========  ============  ==========================================  ================

``scan_en`` high selects shift: every flip-flop takes its scan input and every
clock gate is held open through its test enable. Both clocks shift at 100 MHz
on their rising edges, which is the ``scan_shift`` mode of the constraints.
With ``scan_en`` low the next edge captures. The internal resets act
synchronously, so a capture with a reset pin low keeps the loaded state. The
kit's scan flip-flop has only an inverting output, which drives the next scan
input, so each flip-flop inverts the shifted bit. The pattern generator reads
this from the netlists.

Each tile chain ends in a lockup latch (``DLLx1_ASAP7_75t_L``), open while
``clk`` is low, so the bit leaving a tile changes after the falling edge and the
next tile takes it at the following rising edge, half a cycle later. At the
block's boundary ``scan_out[15:0]`` are the latches of the column-3 tiles and
change after the falling edge of ``clk``, while ``scan_out[20:16]`` change after
the rising edge of their clock. Every ``scan_in`` enters its first flip-flop
without a latch, so where the chip joins one of ``scan_out[20:16]`` to a chain
of another unit, it must provide the lockup latch itself.

9. Coefficient SRAMs
====================

The seven coefficient SRAMs are the kit's ``fakeregfile_128x64``, 8.36 x
33.6 um with their pins on one long edge in M4. The kit gives no layout for
them, so ``sculptor_tfe.gds`` holds the cell ``fakeregfile_128x64`` empty and
places it seven times, as the MANIFEST notes. The chip must
merge the SRAM layout into that cell by name before its own DRC and LVS. The
instances ``u_coef_store.g_macro[0..6].u_ram.u_macro`` stand in one row across
the middle of the strip at y = 183.840 um: macros 0 to 3 in R0 at x = 144.267,
163.275, 182.427 and 201.435 um, and macros 4 to 6 mirrored (MY) at x =
210.091, 229.243 and 248.251 um (release 1.3). The block's routing was
checked against the LEF's pins and obstructions only, so the merged layout must
keep to them.

10. Hand-off
============

``make handoff`` takes the final layouts as they stand, never starts a layout
flow, and writes the files of the following table to ``build/handoff``. Each
level's files stand in a folder of its own, ``tfe_tile/`` or ``sculptor_tfe/``,
and carry its name (``NAME``).

=================================  ===========================================================
File                               Contents
=================================  ===========================================================
``NAME.gds``, ``NAME.def``         the final layout, the block's GDS with the tile's layout
                                   and with the SRAMs empty
``NAME.lef``                       the abstract, the block's written from its final layout
``NAME_{ss,tt,ff}.lib``            the timing views of functional mode, one session a corner,
                                   the block's written flat from the tiles' netlists and
                                   parasitics without a driving cell
``NAME.v``, ``NAME.pg.v``          the netlist without physical-only cells, and with every
                                   cell and its supplies
``NAME.spef``                      the parasitics, one file for all corners
``NAME.{func,scan_shift}.sdc``     the constraints of each mode, with the budgets' reference
                                   registers named
``sculptor_tfe.pass_through.csv``  the pass-through pin order (section 3.2)
``checks/*.txt``                   the results of the hand-off's own checks
``doc/*``                          this datasheet, the interface document and the sign-off
                                   figures (``signoff.csv``)
``MANIFEST``                       commit, notes and the SHA-256 of every file
=================================  ===========================================================

In release 1.3.1 every file of the tile is release 1.3's, byte for byte, and
every file of the block is new. The block's outline is release 1.3's, and so
is the pass-through pin order, byte for byte. The pin placer moved some of the
strip's pins along their edge (section 3.1). The ports, their directions
and their timing arcs are those of release 1.2.1.

The MANIFEST names the commit and whether the tree was clean, and its notes say
what the files alone do not: that the SRAMs are empty black boxes in the GDS,
that one SPEF serves SS, TT and FF because extraction has a rules file of one
corner, which physical-only cells each level holds and whether decap cells are
placed, each reference register with its arrival at SS and FF, how many of the
compared port paths rest on the SRAM's typical-only view, and whether the block
was laid out on the tile views that are handed off. It ends with the verdicts
of the checks, which are given in the following table. ``make handoff-bad``
shows that the first three fail on a faulty view, DEF and LEF.

=============  ================================================================
Check          Passes when
=============  ================================================================
compare        every port path of the block's timing view lies within 5 ps of
               flat timing, at SS and FF
pins           bit 64r + k of ``pt_in`` and ``pt_out`` stands at one height
               within tile row r, for all 256 bits
views          every port of the netlist is in the LEF and in each Liberty view
               with its arcs (``scan_en`` has none)
smoke SS, FF   two units instantiated from the LEF and Liberty view, ``pt_out``
               of one driving ``pt_in`` of the next, leave no port untimed and
               meet the port budgets
=============  ================================================================

11. Not covered by sign-off
===========================

The sign-off command leaves out the following, by its own notes. The chip's
own checks of the merged layout must cover them.

* DRC ran on a sample of windows: 337 of the block's 1,681 and 36 of the
  tile's 80 (release 1.3). The rules that stock blocks break too were not
  judged, 271,952 markers in 18 rules on the block and 17,285 markers in 11
  rules on the tile.
* LVS traced the metal and vias of the GDS to the cells' pins, because the kit
  has no LVS deck. It took the SRAMs as their LEF pins and did not look inside
  the tile at the block level.
* Equivalence held ``scan_en`` at 0 and rested 525 of 53,623 compare points on
  random simulation cycles (release 1.3). The shift paths are covered by the
  project's scan-shift simulation of all 21 chains, not by a proof.
* The SRAM has a typical-only timing view, which every corner reads with a 10%
  derate. Every figure that rests on it, such as the paths to and from the
  SRAMs, is an estimate.
* The block's slack timed the tiles by their Liberty views. Timing across the
  hierarchy is the project's flat timing check.
