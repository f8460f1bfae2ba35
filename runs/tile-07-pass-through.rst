==============================================
Tile run 07: pass-through padded at the sender
==============================================

Review R12 moved the pass-through's hold padding from ``pt_in`` of the
receiving tile to ``pt_out`` of the sending one: ``pt_out`` now holds 130 ps of
derated minimum delay from its register's clock within a 400 ps launch budget,
and ``pt_in`` has no minimum input delay. The tile was built again from
synthesis with ``make gds-tile views-tile picture-tile`` (commit 715c8f4 holds
the constraints), and sign-off's slack and electrical checks were run on it
with ``--only slack,electrical,clocks`` into a folder of their own.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 380 s
   FAIL  slack        29 of 30 items passed, 382 s
         fail setup/func/SS: -0.004379 ns (at least 0), vmate_in[24] to
              u_mate.dvdy_q15[18]$_DFF_P_/D; 1 of 13990 endpoints miss

The router's own timer gave that path +38.2 ps. Both timers count the input
delay from the register nearest the mean clock arrival, but the router takes
its early arrival (160.9 ps) and sign-off its late one (227.3 ps), so the
router reads every input path about 40 ps better than sign-off, as it reads
the output paths 40 ps worse (run 03). The flow's setup repair now takes the
input paths once more on their own, with 40 ps more margin (commit c809b5c).

The router's worst path was an output at -17.4 ps, which sign-off read as
met. The new ``pt_out`` path is 13 hold buffers long: 328 ps from the register's
clock to the pin at SS in the router's timer, within the budget of 400 ps.

=========================  ================  ================
Figure                     Run 06            Run 07
=========================  ================  ================
Cells                      42,863            42,037
Cell area                  5,979.8 um2       5,945.4 um2
SLVT share                 11.3%             12.5%
Setup, sign-off (SS)       +4.9 ps           -4.4 ps
=========================  ================  ================

Not run: the clocks check, which was stopped when the next layout was ready,
and the rest of sign-off.

row: stage=final (sign-off slack -4.4 ps), wns_ps=-17.4, tns_ps=-4539.6, hold_ps=+0.6, overflow=0, drc=0, area_um2=5945.4
