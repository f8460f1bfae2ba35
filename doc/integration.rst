==========================
Sculptor-TFE integration
==========================

Sculptor-TFE is placed 48 times in the GPU, once per texture unit, between the
rasterizer, primitive setup, the four filter pipes of its unit and the shader
cluster's texture-return bus. This document gives what the chip needs to know to
place, connect, clock and test the block. Ports and protocols are defined in the
interface document and are not repeated here.

1. Connections
==============

The block's neighbors connect as the following table gives.

==========================  ===========================================================
Interface                   Connection at the chip
==========================  ===========================================================
Group input (west)          the rasterizer of the texture unit
Coefficient writes (east)   primitive setup
Results and credits         filter pipes ``n0`` and ``n1`` on the north edge, ``s0`` and
                            ``s1`` on the south edge
Pass-through                the shader cluster's texture-return bus, in on the west
                            edge and out on the east edge, 64 bits per tile row
Register ring               ``ring_out`` of one unit to ``ring_in`` of the next;
                            ``ring_id`` tied to the unit's number, 0 to 47
Scan                        21 chains, in on the west edge and out on the east edge
==========================  ===========================================================

Every filter pipe must hold at least 34 + k entries, where k is the number of
cycles from taking a quad to returning its credit, for the block to run at one
group per cycle (interface, section 4.2). A pipe must return no credit while
``cred_open`` is low.

2. Pass-through bus
===================

The bus takes exactly four cycles from ``pt_in`` to ``pt_out``. Bits 64r + 63 ..
64r cross tile row r, and row 0 is at the north edge. The pin of every bit, with
its edge, layer and position, is listed in ``doc/passthrough_pins.csv``, which
``make pin-order`` writes from the block's floorplan. The bus owner should route
the bus to these positions, so that no bit crosses another tile row's height.

3. Clocks and resets
====================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, with no phase relation. At
the block's clock pins the chip must deliver both clocks with the input
transition of the block's timing views. The core domain's skew target of 100 ps
is met inside the block, from the ``clk`` pin.

``rst_n`` must be held low for at least 4 ``clk`` cycles with ``clk`` running.
``ring_rst_n`` must be held low, with ``ring_clk`` running and the ring source
idle, for the transport depth of the whole ring plus 2 cycles: 4 stages per unit,
so 194 cycles for 48 units. A shorter ring reset can let a write from before the
reset reach a unit after its release.

4. Scan
=======

The chains and their order are given in the interface document, section 7. Each
tile chain holds about 1,750 flip-flops, so a block row chain holds about 7,000.
The chains shift on the rising edge at 100 MHz, and every stage inverts, which
the pattern generator must take into account. The clock gates' test enable is
``scan_en``, so every register shifts with its gate open.

5. Power
========

The block's supply pins are the M9 straps. The static IR-drop budget is 3% per
rail in all, of which 1.5% is the tile's own grid and 1.5% the block's grid from
the M9 pins down to the tile's M6 pins. The chip's grid above the block must
therefore deliver the supply at the M9 pins without further drop beyond its own
budget. Each SRAM is counted at 3 mW.

6. Hand-off views
=================

``make`` builds every view from the committed sources into ``build/``. The views
of each level are listed below.

===================  ===============================================================
View                 Files
===================  ===============================================================
Tile layout          ``build/tfe_tile/6_final.gds``, ``6_final.def``
Tile abstract        ``build/tfe_tile/views/tfe_tile.lef``
Tile timing          ``build/tfe_tile/views/tfe_tile_{ss,tt,ff}.lib``
Block layout         ``build/sculptor_tfe/6_final.gds``, ``6_final.def``
Netlists             the final netlists written by the sign-off run of each level
Parasitics           the SPEF written by the sign-off run of each level, per corner
Constraints          ``constraints/*.sdc``, by level and mode
===================  ===============================================================
