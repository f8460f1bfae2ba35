==================================
Run tile-00: first tile placement
==================================

The tile RTL of commit 613ee99 was synthesized and placed at 1.0 ns at the SS
corner with ``make place-tile``: scan flops swapped in after the floorplan, the
four chains stitched after the first global placement, 5% OCV, 30 ps setup
uncertainty and ideal clocks. It reached placement with +15.3 ps of setup slack.

The first RTL had missed by 102 ps on ``u_v_coord.coord[7]`` to
``hmate_w_out[31]``: one coordinate register drove the horizontal and vertical
mate pins on three edges, 88 um apart. Each mate port was given its own output
registers, the mate stage was changed to subtract mate minus own in the exchange
cycle and apply the sign for the tile's position one stage later, and a setup
repair was added after detailed placement. Synthesis also had to take a clock
latency of 0, since it otherwise counted the clock tree at ports whose delays
already count from the mean clock arrival.

The report lines of the worst path, from ``build/tfe_tile/3_5_place.rpt``::

    Startpoint: result_q[103]$_DFF_P_
    Endpoint: res_a_out[103] (output port clocked by clk)
       50.2   50.2 ^ result_q[103]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       17.7   67.9 v rebuffer3159/Y (INVx6_ASAP7_75t_SL)
       35.9  103.8 v output2167/Y (BUFx6f_ASAP7_75t_SL)
     -850.0  120.0   output external delay
                15.3   slack (MET)

The figures before and after are given below.

=====================  ================  ================
Figure                 First RTL         RTL 613ee99
=====================  ================  ================
Setup WNS (ps)         -102              +15.3
Setup TNS (ps)         not recorded      0
Hold WNS (ps)          not recorded      -68.1
Cells                  not recorded      32,304
Cell area (um2)        not recorded      5,191.8
Utilization            not recorded      56.0%
SLVT share             not recorded      14.4%
=====================  ================  ================

Hold was not repaired in this run, since it waits for the clock tree. A trial
hold repair at FF added 8.6% of area (5,211 buffers), so the outline was sized
with a 9% allowance for it: core 105.4 x 88.0 um, die 107.6 x 90.2 um, larger
than the planned 99 x 83 um. Routing, parasitics and sign-off were not run.

.. image:: tile-00.png
