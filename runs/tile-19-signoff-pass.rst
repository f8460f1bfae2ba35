===========================================================
Tile runs 15 to 19: 58% outline, leaf-ordered scan, sign-off
===========================================================

Runs tile-15 to tile-19 took the tile from the 9% hold allowance to the
specification's 58% starting utilization with nothing added, and ended with
SIGNOFF PASS on tile-19 (commit 72bc962 built it; the sign-off ran on a clean
checkout of 4aa4650, whose tile files are the same). The RTL is unchanged
(frozen at 613ee99). Each run rebuilt the tile from synthesis with 4 threads,
in about five minutes.

1. What changed, run by run
===========================

tile-15
   The outline lost its allowance: 4,923 um2 of cells at 58% give a core of
   100.98 x 84.24 um and a die of 103.14 x 86.40 um (8,911 um2, goal 9,000).
   The neighbor-input hold budget went from 97 to 30 ps as a trial. The tile
   still took 8,803 hold cells: the census (census 01) had shown that only a
   third of them pad the neighbor inputs. The tree builder's own report gave
   the cause of the rest: "By the timer the registers of clk lie 54.4 ps
   apart, over all ways and edges, derates included."

tile-16
   The scan chains are reordered after the tree (``flow/tile/scan_order.tcl``):
   each chain keeps its flops, its scan_in net and its lockup latch, and
   visits them leaf by leaf, leaves of one parent buffer side by side. Shifts
   between two leaves fell from 3,745 to 484, and the hold cells on scan paths
   from 3,026 (tile-14) to 252. The 40 repair cells that had fed only a scan
   input are removed with it.

tile-17
   Hold budget 26 ps, pass-through 14 + 14 ps. Sign-off (full run) failed only
   its slack check, in the scan_shift mode: that mode's constraints still held
   the old 97/62/50 ps budgets (``hold/scan_shift/FF: -57.2 ps, bcast_b_in[469]``,
   733 endpoints). Both modes now set the same budgets.

tile-18
   The pt_in setup budget takes column 0's block port (550 ps) with the
   channel, 570 ps, where it had taken a neighbor's 270 ps (fault F6 of the
   review of section 7). Not signed off.

tile-19
   Hold budgets from the derivation of the specification's section 7.2, with
   the timer's early and late spreads: 34 ps on neighbor inputs, 22 + 22 ps on
   the pass-through. The flow reads output delays as sign-off does
   (``flow/ports.tcl``, section 3 below).

2. Results
==========

The figures of the first table come from each run's final report and from
``make census-cells`` on its layout; tile-14 is the layout before this work.

=======================  ========  ========  ========  ========
Figure                   tile-14   tile-15   tile-16   tile-19
=======================  ========  ========  ========  ========
Die, um2                 9,700.5   8,911.3   8,911.3   8,911.3
Placed cells             42,751    41,100    38,193    37,934
Cell area, um2           6,029.4   5,851.6   5,657.1   5,636.1
Utilization, routed      65.0%     68.8%     66.5%     66.3%
Hold cells               10,388    8,803     5,989     5,691
- neighbor inputs        3,534     2,031     2,002     2,002
- internal paths         3,553     3,883     3,668     3,394
- scan paths             3,026     2,826     252       255
=======================  ========  ========  ========  ========

Sign-off of tile-19 gave the following figures (``signoff run
signoff/tfe_tile.toml -j 8 --record``, 27 checks passed).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 140 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  ir           2 of 2 items passed, 1499 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=29695 die_area_um2=8911.3 core_area_um2=8506.6 cell_area_um2=5636.1
            wire_length_um=2.4486e+05 power_mw=21.261 period_ns=1 setup_slack_ns=0.010628
            hold_slack_ns=0.009775 timed_endpoints=30346
   SIGNOFF PASS tfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

IR drop is 0.356% (2.49 mV), the clock latency 215.6 ps and the port-register
skew 5.2 ps.

3. Flow and sign-off
====================

The flow's timer takes a reference register's early arrival for an output's
-max delay and credits the clock path shared with the launching register;
sign-off's takes the late arrival and no credit. On tile-17, with the same
parasitics in both timers, res_b_out[103] read -13.3 ps in the flow and
+17.4 ps in sign-off's timer. ``flow/ports.tcl`` moves each output -max delay
by the reference's late less early arrival at SS, less the spread at the end
of the tree's trunk (30.7 ps there), and the same path then read +17.41 ps
against +17.37 ps. Input delays and -min delays were already read alike. The
setup repair lost its 40 ps input margin and its output set-aside, which had
made up for the difference.

On tile-19 the final stage read +5.1 ps of setup and +9.5 ps of hold, and
sign-off +10.6 and +9.8 ps. The setup difference that stays comes from the
extraction: on tile-17 a register path read 8.8 ps in both timers on the
flow's parasitics and 16.9 ps on sign-off's own extraction, which is
about 1% faster on that 920 ps path. The flow therefore stays pessimistic
there. A feed-through path (res_b_in to res_a_fwd) reads about 7 ps worse in
the flow, since it gets no trunk credit in either timer.

4. Not checked or left
======================

- The internal register paths keep 3,394 hold cells. They pad the tile's own
  derated skew, about 54 ps between any two registers of its seven-level tree
  with 27 clock gates; the tree was not rebuilt.
- bcast_b_in takes 1,363 hold cells at the 34 ps budget. Its data comes from
  a strip register through the inner tile's feed-through, which could carry a
  budget of its own about 10 ps smaller; that was not tried.
- tile-15, tile-16 and tile-18 were not signed off.
