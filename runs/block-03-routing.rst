=============================================
Run block-03: first routes, ECO, fill and GDS
=============================================

The block was taken through global and detailed routing with ``make
route-block`` (stages ``5_1_grt`` and ``5_2_route``, the router on 8 threads),
then through the ECO, fill and GDS stages. Seven layouts were needed before
the routes came near closing, each rebuilt from the floorplan on, since the
fixes changed the floorplan and the placement.

The first global route overflowed by 182,539 tracks at its first pass. The
congestion report showed vertical overflow over the tiles of columns 1 and 2,
which no signal may cross. Two kinds of cell stood in the north edge band
with their loads in the strip. The 448 tie cells of the SRAMs' write masks
were placed outside every region, and the regions fence the strip, so the
ties went to the band and their nets crossed two tiles. Some buffers of the
``scan_en`` tree went the same way. Ties whose loads stand in the strip now
join the strip region, and a new cell placed in a band joins the strip when
it shares a net with a pin there.

The overflow then sat in the middle third of the strip, where the SRAMs stand.
Only M6 runs east to west over an SRAM, and the router found 2,087 nets that
had to cross a box of 2,434 tracks beside them (``GRT-1286``). A lower
placement density (0.35 for 0.55) spread the logic along the strip, and 48
more rows (a strip of 215 rows) with less capacity held back for the detailed
router (10% for 25%) took the overflow down to 25 tracks.

On that layout the global route stage's ``repair_design`` buffered 30,304
nets that met their limits, with 35,045 buffers, and setup fell to -2,100 ps.
The stage now repairs only setup and hold. Detailed routing then left 2,620
violations round the SRAMs. A strip of 260 rows left as many (2,655), so the
cause was not the tracks: 535 of the violations were against VDD and VSS,
because the rows ran through the SRAMs and their M1 and M2 rails crossed the
SRAMs' pins and obstructions. The rows are now cut round each SRAM, which
took the count to 862, most of them on M4 at the pins of the three mirrored
SRAMs.

Two more layouts put the SRAMs' pin edges on the 0.576 um grid of the
vertical layers. With all seven moved, the mirrored SRAMs' violations went
but the others' rose, to 1,685 in all. With only the mirrored ones moved, the
new placement left 1,918 violations and a path of -969.4 ps. Both were taken
back.

The tile was released again at 19:21, and its own sign-off run on that GDS
ended OPEN. The block took the new views and GDS (``make tile-views-block``)
and was rebuilt from synthesis with the flow above. Its detailed route left
897 violations and the ECO 1,163, since the ECO's incremental route gave up
after four rounds. The ECO added 244 hold buffers (80 in the functional and
164 in the scan constraints) and routed 484 nets again. The GDS merges the
kit's cells and the tile's GDS, 149 cell masters, and keeps the SRAM's LEF
view, since the kit has no layout for it.

The table below gives the stages' own figures: setup at the slow corner, hold
at the fast corner, and parasitics from the global routes or extracted after
detailed routing.

==============================  =========  ==========  ========  ==========  ======
Layout                          WNS (ps)   TNS (ps)    Hold      Overflow    DRC
==============================  =========  ==========  ========  ==========  ======
167 rows, density 0.55          n/a        n/a         n/a       182,539     n/a
Ties in the strip               n/a        n/a         n/a       116,853     n/a
Density 0.35                    n/a        n/a         n/a       87,152      n/a
215 rows, with repair_design    -2,100.3   -755,457.6  -139.8    25          n/a
215 rows, detailed route        -96.2      -5,622.3    +9.4      25          2,620
260 rows, detailed route        -124.7     -11,297.5   +5.3      53          2,655
Rows cut round the SRAMs        -111.9     -8,591.3    +3.8      44          862
All SRAMs on the grid           -143.9     -15,358.9   +9.6      n/a         1,685
Mirrored SRAMs on the grid      -969.4     -36,024.4   +4.7      n/a         1,918
==============================  =========  ==========  ========  ==========  ======

The last rows come from the tile release of 19:21 and are the layout that
sign-off judged.

==============================  =========  ==========  ========  ==========  ======
Stage (tile of 19:21)           WNS (ps)   TNS (ps)    Hold      Overflow    DRC
==============================  =========  ==========  ========  ==========  ======
Placement (ideal clocks)        -61.0      -1,683.6    -8.2      n/a         n/a
Clock tree                      -159.0     -12,017.9   +14.1     n/a         n/a
Global route                    -167.8     -14,396.1   +14.8     29          n/a
Detailed route                  -141.1     -9,271.7    +3.9      29          897
ECO and fill                    -140.1     -12,229.7   +14.0     29          1,163
==============================  =========  ==========  ========  ==========  ======

Overflow is the first pass's figure where the route did not finish, and the
last pass's otherwise. Every setup miss of the final layout is a ``pt_in``
port into a tile of column 0 (``pt_in[80]`` to ``u_tile_r1c0`` at -140.1 ps),
as in block-02. The tile pins arrive at 334.0 to 334.9 ps (inner) and 402.4
to 403.5 ps (outer) by the clock tree stage's estimate, and the SRAMs at 504.6
to 551.0 ps against 561.8 ps at the strip's registers. The final database
holds 41,177 standard cells (5,248.7 um2) at 15.3% of the strip's rows.

What failed or went unchecked: the routes do not close (1,163 violations,
mostly metal spacing, end-of-line and shorts round the SRAMs' M4 pins), and
the ECO made them worse. Antenna checks found nothing, as ASAP7 has no rules.
The outer tiles' clock wires were only seen extracted inside the stage
reports. No scan shift simulation was run on the stitched netlist.

.. image:: block-03.png

row: stage=final (ECO, fill), wns_ps=-140.1, tns_ps=-12229.7, hold_ps=+14.0, overflow=29, drc=1163, area_um2=5248.7
