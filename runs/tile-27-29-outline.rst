=====================================================
Tile runs 27 to 29: the outline at 58% and spare cells
=====================================================

Runs tile-27 to tile-29 laid the tile out on the outline of release 1.3,
which the specification's size section derives from the synthesized cell
area at 58% starting utilization, spare cells included (specification,
sections 8 and 9). The RTL is frozen at 993c59b, as in release 1.2.1. Each
run rebuilt the tile from synthesis with 4 threads (8 in detailed routing).
Tile-29 is the tile of release 1.3.

The build folders of these runs were lost when the machine was replaced
before the release run; the figures below were read from each run's logs and
sign-off reports while they stood. The release run rebuilt tile-29's commit
content from a clean checkout (``runs/release-1.3.rst``), and its figures
are given there.

1. What each run showed
=======================

tile-27 (1c9c35a)
   Core 91.26 x 75.6 um (280 rows), 57.94% starting utilization with the 30
   spare groups (31.5 um2), checked in the floorplan stage against 57.5 to
   58.5%. Setup +16.5 ps and hold +9.6 ps at the flow's end, 30,567 cells,
   no routing violations. Its sign-off was stopped before it ended: the
   floorplan review (finding P5 of the design review) showed that a core
   width of 91.26 um put the tile pitch off the 1.728 um grid on which both
   the site and the M3, M5 and M7 tracks repeat, so tiles in columns 1 to 3
   would have stood off the tracks that column 0 used.

tile-28 (00bcf6a)
   Core 91.044 x 75.6 um (1,686 sites by 280 rows), die 93.204 x 77.76 um,
   7,247.5 um2, 58.08% starting utilization. Setup +11.7 ps and hold +10.6 ps
   at the flow's end, 30,558 cells. Sign-off passed every check but
   ``record``, which compares with the sign-off record of release 1.2.1 and
   failed on the figures that the new outline changes (core and die area,
   wire length): setup +11.46 ps at SS (``hmate_w_out[93]``), hold +11.0 ps at
   FF, 16.977 mW, static drop 0.453%, 65.8% utilization after placement,
   clock skew 18.1 ps. A census of its hold cells found 3,016, against 2,554
   in tile-26 (census 04): 163 more behind ``bcast_b_in``, 113 behind
   ``bcast_a_in`` where none stood before, 41 more behind the pass-through and
   51 more on scan paths. Over 16 tiles and the strip that gave 51,110 hold
   cells flat, against the census goal of 48,000.

tile-29 (afdcc3c)
   The ECO first takes out every hold cell that the routed wires no longer
   need (``recover_hold_cells`` in ``flow/stage.tcl``): it removes a hold
   cell where the path keeps its margin without it, then repairs hold again
   on the extracted wires. 485 cells came out and 467 went back in, and the
   tile fell to 30,077 cells (cell area 4,471.2 um2, 65.0% after the ECO).
   Setup +9.0 ps and hold +11.0 ps at the flow's end, global-route overflow
   1 (resolved by the detailed router), no routing violations. Sign-off
   (all checks but ``record``, which fails for the reason above) read setup
   +8.1 ps at SS on the output ``hmate_e_out[56]`` and hold +11.0 ps at FF.

2. Results
==========

=================================  ============  ============  ============  ============
Figure                             tile-26       tile-27       tile-28       tile-29
=================================  ============  ============  ============  ============
Core, um                           100.98x84.24  91.26x75.6    91.044x75.6   91.044x75.6
Starting utilization               46.6%         57.94%        58.08%        58.08%
Cells, final                       29,835        30,567        30,558        30,077
Setup, flow's end                  +5.3 ps       +16.5 ps      +11.7 ps      +9.0 ps
Hold, flow's end                   +9.7 ps       +9.6 ps       +10.6 ps      +11.0 ps
Setup, sign-off SS                 +11.0 ps      not run       +11.46 ps     +8.1 ps
Hold, sign-off FF                  +10.3 ps      not run       +11.0 ps      +11.0 ps
=================================  ============  ============  ============  ============

Tile-26 is the tile of releases 1.2 and 1.2.1 (``tile-26-late-fields.rst``
and the record of release 1.2.1).

3. The thinner setup of tile-29
===============================

Tile-29's sign-off setup (+8.1 ps) is thinner than release 1.2.1's
(+11.0 ps) and tile-28's (+11.46 ps). Its worst path is the output
``hmate_e_out[56]``, launched by a register on a late gated leaf; tile-28's
was ``hmate_w_out[93]``. The only change between the two runs is the ECO's
hold recovery, which takes out and puts back hold cells and so routes again
the nets that it touches, output nets among them; the worst output moved by
3.4 ps with it. The flow's setup at the end (+9.0 ps) was within 1 ps of
sign-off's here, so the ECO saw the path; its setup repair, which aims at the
10 ps margin of the settings, ran before the hold cells went back in and the
touched nets were routed again, and did not reach the margin on it. No margin of the settings was given away: the
flow's hold margin and the outputs' budgets are release 1.2.1's, and the
tile meets the locked setup goal. The figures of the release run are in
``release-1.3.rst``.

4. Picture
==========

``tile-29.png`` is the final layout of tile-29, drawn by
``flow/tile/picture.tcl`` and reduced to 800 pixels and 64 colors.

row: stage=final (release 1.3 tile), wns_ps=+9.0, tns_ps=0, hold_ps=+11.0, overflow=1 at global route, drc=0, area_um2=4471.2
