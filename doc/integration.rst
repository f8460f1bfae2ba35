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

Figures describe release 1.2.1, which was built from commit f95a784 in a
clean checkout, unless another run is named. Its layouts are those of runs
tile-26 and block-42; release 1.2.1 changes only the block's layout flow, and
its tile is release 1.2's. Both levels keep the outlines, floorplans, pins and
supply grids of release 1.1. The broadcast's late fields now leave the strip delayed for
the tile stage that takes them (interface section 8.2), and the tile takes
``rst_n`` 800 ps into the cycle.

1. Characteristics
==================

The main figures of the block are given in the following table.

==================================  =========================================  =============
Item                                Value                                      Run
==================================  =========================================  =============
Block die                           441.828 x 435.780 um, 192,540 um2          release 1.2.1
Tile die                            103.140 x 86.400 um, 8,911 um2             release 1.2.1
Corners                             SS 0.63 V 100 C, TT 0.70 V 25 C,
                                    FF 0.77 V 0 C
Routing layers                      signals M1 to M7 (tiles M1 to M6),
                                    supply mesh M8 and M9
Signal pins                         2,588                                      release 1.2.1
Worst setup slack, SS               +59.9 ps (tile: +11.0 ps)                  release 1.2.1
Worst hold slack, FF                +3.2 ps (tile: +10.3 ps)                   release 1.2.1
Core-domain skew, flat              57.8 ps at SS, 33.7 ps at FF               release 1.2.1
Power, bench workload               358.8 mW (tile: 16.88 mW)                  release 1.2.1
Static IR drop                      block grid 1.27%, tile 0.337%              release 1.2.1
Throughput                          1 group per cycle, 1 coefficient set       release 1.2.1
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
following table gives for release 1.1. Columns start at x = 3.456, 114.048,
224.640 and 335.232 um, with channels of 7.452 um between them.

===========  ===========  ==================  =================  ==================
Row          Orientation  y (um)              Tile edge A faces  Pass-through bits
===========  ===========  ==================  =================  ==================
0 (north)    MX           346.440 - 432.840   north die edge     63 .. 0
1            R0           253.008 - 339.408   strip              127 .. 64
strip band                182.808 - 253.008                      
2            MX           96.408 - 182.808    strip              191 .. 128
3 (south)    R0           2.976 - 89.376      south die edge     255 .. 192
===========  ===========  ==================  =================  ==================

The strip band holds the strip logic, the broadcast drivers along both long
edges and the seven SRAMs in its middle third.

3. Pins
=======

3.1 Signal pins
---------------

The signal pins sit on the edges and layers given in the following table, with
their positions along the edge in release 1.1. The LEF gives every pin exactly.

=====  ======  ====  ===================================================================
Edge   Layers  Pins  Ports, position along the edge (um)
=====  ======  ====  ===================================================================
West   M4, M6  370   ``pt_in`` (4.2 to 431.5), group input from the rasterizer
                     (212.8 to 227.7), ``clk`` (225.0), ``rst_n`` (226.5),
                     ring input and ``ring_id`` (221.3 to 226.1), ``ring_clk``
                     (224.1), ``ring_rst_n`` (223.1), ``scan_en`` (216.5),
                     ``scan_in`` (14.6 to 421.2)
East   M4, M6  449   ``pt_out`` (4.2 to 431.5), coefficient writes from primitive
                     setup (210.3 to 221.8), ring output (221.2 to 226.4),
                     ``scan_out`` (14.6 to 421.2)
North  M5, M7  885   pipe ``n0`` results (4.6 to 131.0), pipe ``n1`` results (225.8
                     to 352.1), ``cred_n0``, ``cred_n1`` and ``cred_open`` (197.2
                     to 197.3)
South  M5, M7  884   pipe ``s0`` results (4.6 to 131.0), pipe ``s1`` results (225.8
                     to 352.1), ``cred_s0`` and ``cred_s1`` (197.2 to 197.3)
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
(41 of each in the LEF of release 1.1). The M8 straps run from
west to east at the same width and pitch, ``VSS`` at y = 1.2 + 10.8 k um and
``VDD`` at 4.4 + 10.8 k um, and their ends at the west and east edges are pins
as well. The chip's M9 straps must continue the block's at the same x, and its
M8 straps may abut the block's at the same y. Below M8 the block grid has M7
straps over the strip and the tiles, M5 and M6 straps in the strip, M5 straps
over the SRAMs' M4 pins and M1 and M2 rails, and each tile has its own grid up
to its M6 pins.

The specification limits the static drop to 3% per rail and splits it between
the levels, because their drops add: 1.5% for the block grid from the M9 pins
to the tile pins, the strip cells and the SRAMs, and 1.5% for the tile's own
grid. Sign-off measured 1.27% in the block grid, with each tile loaded at its
own run's power, and 0.337% in the tile (release 1.2.1). The chip's drop down
to the M9 pins is outside both shares. The two levels together take 1.61%,
the sum of their worst points, so a chip that holds 3% from its supply to the
cells would have 1.39% left for its grid above the block.

The block takes 358.8 mW on the bench workload of release 1.2.1, with each tile
at the 16.88 mW of its own run and the SRAMs as their Liberty view states.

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
``clk``       west, 225.0    M6     1.0 ns    10 ns           30 ps setup, 8 ps hold
``ring_clk``  west, 224.1    M6     10 ns     10 ns           30 ps setup, 8 ps hold
============  =============  =====  ========  ==============  ======================

Sign-off drove every input pin, the clock pins included, from a
``BUFx4_ASAP7_75t_L`` and loaded every output with 5 fF, under derates of 0.95
early and 1.05 late (0.90 and 1.10 on the SRAMs). The chip must deliver both
clocks with transitions no slower than that cell gives into the pin, which by
the kit's table is about 46 ps rising and 37 ps falling at SS, and 23 ps rising
at FF, into the 13.5 fF (14.0 fF at FF) that the Liberty views give for
``clk``. The views also state each pin's capacitance and ``max_transition``.

The clock tree inside the block starts at the ``clk`` pin. The tiles of a
column half hang on one strip buffer, and each column's half buffers stand at
the mouth of the channel west of it, column 0's in the west edge band. The
wires of this tree take twice the spacing on M6 and M7, so that no signal runs
on the track beside them. The block's ECO measures the 16 tile clock pins on
the extracted wires and puts a buffer ahead of an early tile only where that
narrows the widest pair of neighbor pins at both corners, and one ahead of the
strip's tree only where that narrows the gap between the strip's and the
tiles' mean at both corners. The clock pins of neighbor tiles arrive at most
16.7 ps apart at SS and 10.3 ps at FF, against the specification's 20 ps
bound. The strip's registers that launch to the tiles are reached 471.3 ps
after the ``clk`` pin at SS and 279.3 ps at FF on average, and the tiles'
clock pins 296.9 to 327.6 ps after it at SS. Each tile's registers sit
144.6 ps behind its pin at SS. The skew over all 82,895 register clock pins of
the core domain, tiles included, is 57.8 ps at SS and 33.7 ps at FF against
the specification's 100 ps. These figures come from the flat timing and the
clock census of release 1.2.1 (census 04). The Liberty views include this insertion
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
core keeps its copy of the settings during the ring reset and takes the reset
values within 16 ``clk`` cycles after it ends.

6.3 Power-up
------------

At power-up the settings registers hold no defined value until the ring reset
has acted, and the core copies them at the release of ``rst_n`` and again when
the ring reset ends. The chip must therefore send no group before the ring
reset has ended and 16 ``clk`` cycles have passed, even if ``grp_ready`` is
high earlier.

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
release 1.2.1 the ``clk`` budgets count from
``u_launch.g_copy[7].launch_data[150]$_DFF_P_/CLK``, 468.0 ps after the
``clk`` pin at SS and 288.3 ps at FF, and the ``ring_clk`` budgets from
``u_ring.capture_data[3]$_DFF_P_/CLK``, 179.2 ps and 119.5 ps after the
``ring_clk`` pin. When the chip times a unit from its Liberty view, whose arcs
start at the clock pin, each budget moves by that arrival: a ``clk`` input must
reach the pin within the arrival plus its budget after the edge at the block's
``clk`` pin. The hand-off's smoke test times two chained units this way.

8. Scan
=======

The block has 21 scan chains, given in the following table with their lengths
in release 1.2.1. Every register is on a chain, the synchronizers included.

=========  ============  ==========================================  ================
Chains     Clock         Route                                       Flip-flops
=========  ============  ==========================================  ================
0 to 15    ``clk``       chains 4r to 4r + 3 through the four tiles  4,620 to 4,628,
                         of row r from west to east                  and 4 latches
16 to 19   ``clk``       strip, ordered by clock leaf                2,219 to 2,220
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
the middle of the strip at y = 201.120 um: macros 0 to 3 in R0 at x = 159.819,
180.843, 202.011 and 223.035 um, and macros 4 to 6 mirrored (MY) at x =
231.691, 252.715 and 273.739 um (release 1.1). The block's routing was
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

In release 1.2 the tile's LEF and timing views differ from release 1.1's. Its
``bcast_a_in`` and ``bcast_b_in`` bits 493..317 now reach the registers of the
tile's stages 11, 16, 22 and 24 rather than its capture register, and its
``rst_n`` takes the reset register near the pin, which the tile's constraints
give 800 ps of the cycle outside the tile. The block's own LEF and views are
new with its layout. The pass-through pin order is unchanged. Release 1.2.1
keeps release 1.2's tile and its views, and the block's LEF; the block's
layout, netlist, parasitics, constraints and timing views are new.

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

* DRC ran on a sample of windows: 396 of the block's 1,980 and 36 of the
  tile's 99 (release 1.2.1). The rules that stock blocks break too were not
  judged, 263,002 markers in 17 rules on the block and 17,560 markers in 11
  rules on the tile.
* LVS traced the metal and vias of the GDS to the cells' pins, because the kit
  has no LVS deck. It took the SRAMs as their LEF pins and did not look inside
  the tile at the block level.
* Equivalence held ``scan_en`` at 0 and rested 526 of 53,614 compare points on
  random simulation cycles (release 1.2.1). The shift paths are covered by the
  project's scan-shift simulation of all 21 chains, not by a proof.
* The SRAM has a typical-only timing view, which every corner reads with a 10%
  derate. Every figure that rests on it, such as the paths to and from the
  SRAMs, is an estimate.
* The block's slack timed the tiles by their Liberty views. Timing across the
  hierarchy is the project's flat timing check.
