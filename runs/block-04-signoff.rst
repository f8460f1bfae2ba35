=================================
Run block-04: first full sign-off
=================================

The routed block of block-03 (commit f4b85ae, on the tile release of 19:21,
whose own full run had ended OPEN) was judged once in full with ``signoff run
signoff/sculptor_tfe.toml -j 8 --record``. A first start stopped at
``structure``, because each hand-placed clock buffer drove a net of its own
name and Yosys refused the pair in the netlist. The nets now carry a ``_net``
suffix, the layout was rebuilt with the same figures, and the run was started
again.

The function checks passed: ``design``, ``bench`` (15 runs), ``coverage``,
``mutants``, ``gatesim`` (22 runs), ``equiv`` and ``rtl`` (with ``scan_en``
at 0, and 525 of 46,462 compare points resting on 20,000 random cycles), and
so did ``crossings``, ``sdc``, ``exceptions``, ``constrained``, ``grid``,
``placement``, ``parasitics``, ``macros``, ``corners`` and ``power``. The
chains did not end on a synchronizer's first stage.

The misses, with the lines of the report, are these:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.1427 ns (at least 0), pt_in[80] to u_tile_r1c0/pt_in[16];
              256 of 26178 endpoints miss, by 12.74 ns in all
   FAIL  electrical   2 of 13 items passed
         fail slew/func/SS: 1 pins over; worst hold27042/Y 0.5194 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst hold27042/Y 27.37 fF (at most 23.04)
         fail port_buffers: 8 ports meet logic with no buffer or pad between: ring_id[0], ...
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.056191 ns (at most 0.05), u_credits.cred_open$_DFF_P_/CLK
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 145.17 % (at most 1.5), 1.02e+03 mV at output1578 (365.148, 450.09)
         fail drop/VSS: 148.16 % (at most 1.5), 1.04e+03 mV at output1580 (365.472, 450.36)
   FAIL  lvs          6 of 7 items passed
         fail shorts: 84 shorts: VDD to _23762_ to _23773_ to clk, VSS to _23754_ ...

Their causes are as follows. Every setup miss is a ``pt_in`` port into a
column-0 tile: the tile's view asks for about 245 ps of setup at ``pt_in``,
since the tile constrains it as coming from a west neighbour 170 ps after the
clock, and with the port's budget of 550 ps one cycle is short. The slew and
load miss is one hold buffer that drives 27 fF of wire. The eight unbuffered
ports, ``ring_id`` among them, lost their port buffers to the placement's
``remove_buffers``, which keeps only buffers under ``dont_touch``. The credit
output register stands 56 ps from the mean clock arrival. The drop of over
100% marks cells whose rails have no via up to the mesh: the floorplan step
warned of rails beside the tiles of rows 0 and 2 with no via within two strap
pitches (``PDN-0257``, 10 and 6 rails), and the port buffers of the north edge
band stand on them. The 84 shorts are the router's own, left among the 1,163
violations of block-03.

The ``routing`` check failed 33 of 37 rules on the router's own violation
list (1,125 lines, such as ``Lef58EolKeepOut/M4`` at 118 places between VDD
and signal wires at the SRAM pins). Hold was met in both modes, with +12.2 ps
at the fast corner. The KLayout DRC of the merged GDS splits the die into 424
windows; 140 had finished after 20 minutes. The run was then stopped with
the session that had started it, so ``drc``, ``levels`` and ``goals`` were
never judged and the run has no verdict and wrote no record.

The main figures of the run are given below.

=======================  ==========================  =======================
Check                    Figure                      Limit
=======================  ==========================  =======================
Setup, func, SS          -142.7 ps, 256 endpoints    0
Hold, all modes          met                         0
Slew, one pin            519 ps at SS                320 ps
Port skew (clk)          56.2 ps                     50 ps
Static IR drop           145% (floating rails)       1.5%
LVS shorts               84                          0
Routing rules            33 of 37 rules broken       none
=======================  ==========================  =======================

Each miss stands in ``signoff/pending`` with its figure and cause. Not run:
a scan shift simulation through the stitched chains, and the project's own
check of tile-to-strip net lengths, which a query of the final database
replaced: 80 nets with a tile pin run over 20 um, the longest the ``rst_n``
net of ``u_tile_r1c3`` and ``u_tile_r2c3`` at 103.8 um, all of them reset,
scan enable and their buffer trees.

row: stage=sign-off (final), wns_ps=-142.7, tns_ps=-12740, hold_ps=+12.2, overflow=29, drc=1163, area_um2=5248.7
