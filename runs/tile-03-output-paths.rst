==========================================
Tile run 03: setup repair and output paths
==========================================

Run 02 ended with two mate-subtraction endpoints 7.6 ps short at sign-off,
behind hold buffers that no setup repair had weighed. Every setup repair of
the tile had been taken back whole, because the router's timer read the
register-to-output paths as missing by 15 to 25 ps, which no repair can mend,
while sign-off read them as met.

Cause
=====

The port delays count from a reference register near the mean clock arrival
(``at_mean_arrival``). For an output delay the router's timer takes that
register's early arrival, and sign-off's timer its late one. On the routed
tile of run 02 the reference register ``result_q[88]`` arrived at 197.4 ps
early and 237.2 ps late in the router's timer, and sign-off timed
``res_a_out[66]`` against 237.1 ps:

.. code-block:: text

   router:    198.5 1198.5   clock network delay (propagated)       -15.5   slack (VIOLATED)
   sign-off:  237.1288 1237.1289   clock network delay (propagated)  14.9974   slack (MET)

The router therefore reads every path into an output port about 40 ps worse
than sign-off does. The mean arrival itself was about the same in both, 217
to 219 ps at SS.

Fix
===

Setup repair now runs in two steps (``repair_setup`` in
``flow/tile/load.tcl``). The first sets the paths to the outputs aside with a
setup false path in the session and holds their cells, and the second runs
with them in, where the timer keeps only what gains. The exception is taken
back by ``unset_path_exceptions`` before hold repair. The constraints file is
not changed, and sign-off times the outputs as written. Four flow runs
settled the details:

* Set aside without holding their cells, the output paths were sized down to
  SDFHx1 and INVx2, and the route stage read -119.1 ps on ``res_a_out[103]``.
* ``read_sdc`` does not take an exception back. Left in place, it let hold
  repair turn the ``bcast_b_out[379]`` buffer into HB1xp67, and the final
  stage read -67.4 ps.
* With the cells held and no second step, ``res_b_out[103]`` kept the INVx1
  of placement, -43.3 ps in the router.
* With both steps, sign-off passed slack at +10.3 ps, but setup repair had
  rebuilt the cone behind ``hmate_w_in[25]`` and ``[31]`` and left those ports
  driving logic:

  .. code-block:: text

     FAIL  electrical   12 of 13 items passed, 154 s
             fail port_buffers: 2 ports meet logic with no buffer or pad between: hmate_w_in[25], hmate_w_in[31]

  ``-skip_buffer_removal`` did not prevent it. The port nets are now held
  under ``set_dont_touch`` for the whole repair.

Results
=======

The table below compares run 02 with the last two flow runs. Router figures
are from ``build/tfe_tile/6_final.rpt``, and sign-off figures from
``signoff run signoff/tfe_tile.toml --only slack,electrical --out
build/signoff/tile_slack -j 8``.

============================  =========  ==============  ==============
Figure                        Run 02     Both steps      Port nets held
============================  =========  ==============  ==============
Router setup WNS (ps)         -15.6      -17.2           -10.1
Router setup TNS (ps)         -2,997.0   -1,539.2        -972.5
Router hold WNS (ps)          3.3        2.1             1.0
Sign-off setup WNS (ps)       -7.6       +10.3           +8.6
Sign-off hold WNS (ps)        +8.1       +8.7            +1.0
Sign-off electrical           13 of 13   12 of 13        13 of 13
Cells                         43,573     43,713          43,650
Cell area (um2)               6,043.3    6,068.4         6,094.3
============================  =========  ==============  ==============

The worst hold path at FF is now ``hmate_e_in[31]`` to
``u_mate.dvdx_q15[7]``, with 1.0 ps to spare. The router could not reach its
10 ps hold margin on every endpoint, so little is left for a
change of extraction. Only slack and electrical were run on these layouts.
The picture ``tile-03.png`` shows the final DEF with the port nets held.

row: stage=6_final, wns_ps=8.6, tns_ps=0.0, hold_ps=1.0, overflow=0, drc=0, area_um2=6094.3
