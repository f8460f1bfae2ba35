===================================
Tile run 01: clock tree and hold
===================================

The first clock tree stage (``4_1_cts``) was built on the placed tile of
32,304 cells with a skew bound of 40 ps, hold repair with the LVT buffers
alone, a hold margin of 15 ps and the constraints read before the wires were
estimated. It missed both setup and hold, and the run decided the tree bound,
the hold cells and the order of the constraints.

Hold
====

Hold repair at FF stopped at its buffer cap after 6,663 buffers (12.5% of
cell area), with ``u_mate.dvdx_q15[24]`` still 100.6 ps short and 2,346 ps of
total negative hold slack left.

A count of the failing endpoints right after the tree gave 759 that start at
a neighbor input (``bcast_b_in`` 494, ``vmate_in`` 98, ``pt_in`` 64,
``hmate_e_in`` 50, ``hmate_w_in`` 48), which miss by 96 ps on average, and
1,380 that start at a register and miss by 2.5 ps on average. The inputs
carry the 97 ps minimum input delay of the constraints, so each needs about
100 ps of derated delay at FF. BUFx2 gives 11 ps there, and the kit's hold
buffer HB4xp67 gives 29 ps for 1.4 times its area. Hold repair now may use
HB1xp67 to HB4xp67 (``hold_cells``), which the flow's ``*xp*`` bar otherwise
keeps out, its buffer cap is 40%, and its margin is 10 ps.

Tree and setup
==============

The worst setup paths ran from the result and mate registers to their output
ports (``res_a_out[103]``, -31.4 ps). Setup repair changed nothing on them
and was taken back whole. A tighter bound of 25 ps gave a tree of
8.9 ps skew and a largest register slew of 42.8 ps. A useful-skew
allowance of 25 ps in the tree builder, with a bound of 50 or 70 ps, built
the same tree as no allowance. A trial that hung the 463 output
registers on 41 leaf buffers of their own, one level higher, clocked them
later rather than earlier (latest register 248 ps against 230 ps) and lost
18 to 28 ps of slack, so it was dropped.

The constraints were read while no wire had been estimated, so the register
that ``at_mean_arrival`` chose as the reference for the port delays was
picked on wireless arrivals. They are now read again after the estimate of
the tree.

Results
=======

The table below compares the first stage with the second, which had the
changes above, both from ``build/tfe_tile/4_1_cts.rpt``. Setup is at SS and
hold at FF, on placement estimates. Later runs changed the stage again.

==========================  ============  ============
Figure                      First tree    Second tree
==========================  ============  ============
Skew bound (ps)             40            25
Latency (ps)                198 to 221    228 to 237
Largest register slew (ps)  60.9          42.8
Hold buffers                6,663         8,954
Setup WNS (ps)              -31.4         -22.3
Setup TNS (ps)              -10,602.8     -7,295.5
Hold WNS (ps)               -100.9        -22.5
Hold TNS (ps)               -2,338.8      -34.9
Cells                       39,161        41,730
Cell area (um2)             5,906.5       5,936.2
Utilization (%)             63.7          64.0
==========================  ============  ============

The output-port misses were left to the next runs. The useful-skew and
leaf-buffer trials ran in a scratch session and were not routed. The picture
``tile-01.png`` shows the second tree stage.

row: stage=4_1_cts, wns_ps=-22.3, tns_ps=-7295.5, hold_ps=-22.5, overflow=n/a, drc=n/a, area_um2=5936.2
