================================
Tile run 04: first full sign-off
================================

The layout of run 03 (port nets held) was signed off in full by
``signoff run signoff/tfe_tile.toml -j 8 --record``, which took 31 minutes.
Of 34 checks, 24 passed, 8 had nothing to judge, and structure and gatesim
failed.

Failures
========

Structure failed on two items:

.. code-block:: text

   fail unread_input: 48 unread inputs not listed under [[allow]] what = "unread_input": hmate_e_in[48], ...
   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

The 48 inputs are the derivative half of ``hmate_e_in``. In coarse mode the y
derivatives come from column 0 of the quad, so a tile with qx = 1 takes them
from its west mate and a tile with qx = 0 computes them itself, and no tile
reads them. They are listed under ``[[allow]]`` in ``signoff/tfe_tile.toml``
with that reason.

The four ``scan_out`` nets had two drivers in the final netlist. Synthesis
drives each ``scan_out`` bit by a buffer of a tie cell. The stitch step moved
the port to the chain's lockup latch but left that buffer and its net, which
kept the port's name, so the written netlist drove each bit twice. The stitch
step now removes the buffer, the net and a tie cell left without loads.

Gatesim failed every run from the all-ones start, on the synthesized netlist
as on the final one, while the three random starts passed:

.. code-block:: text

   fail synth/test=workload: fails from ones: BENCH FAIL pipe=n0 cycle=4 quad arrived while credits were closed

All four pipes see a result valid at cycle 4, before ``cred_open``. The
likely cause is the tile's own reset register. The tile samples ``rst_n``
into ``rst_n_q`` and clears ``quad_valid_q`` one edge after that, so from a
start of ones the result valid outlives edge 2 of section 1.1 of the
interface specification, at which the registers take their reset values. The
synthesized netlist fails alike, so the layout is not the cause, and the
failure stands in ``signoff/pending``.

Follow-up
=========

With the stitch step corrected and the unread inputs listed, the tile was
rebuilt from the stitch step on and checked by ``signoff run
signoff/tfe_tile.toml --only structure,slack,electrical --out
build/signoff/tile_slack -j 8``. Structure passed 7 of 7 items, electrical 13
of 13 and slack 30 of 30, with +4.9 ps of setup at SS and +9.5 ps of hold at
FF. The other checks were not run again on that layout.

Passed checks
=============

The table below gives sign-off's figures for the layout of the full run.

=================================  ====================
Figure                             Value
=================================  ====================
Setup slack, func, SS (ps)         +8.6
Hold slack, func, FF (ps)          +1.0
Mean clock arrival, SS (ps)        218.0
Clock skew (ps)                    12.9
Port registers off the mean (ps)   6.8
Clock-pin slew, TT (ps)            31.9
Power (mW)                         21.7
Static IR drop (%)                 0.37
DRC violations                     0
Router violations                  0
Wire length (um)                   241,240
Cell area (um2)                    6,095.0
Utilization (%)                    66.1
Core (um)                          105.408 x 88.020
=================================  ====================

Equivalence, LVS by tracing (the kit has no LVS deck), crossings, routing,
the grid and IR drop, the SDC checks and the bench, coverage and mutants all
passed. The DRC deck ran on 36 of the die's 110 windows, and its 16,615
markers in 11 rules that stock blocks break too were not judged. Equivalence
left 978 of 22,137 compare points on 20,000 random cycles. The picture
``tile-04.png`` shows the layout of this run.

row: stage=6_final, wns_ps=8.6, tns_ps=0.0, hold_ps=1.0, overflow=0, drc=0, area_um2=6095.0
