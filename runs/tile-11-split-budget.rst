=============================================
Tile run 11: the pass-through budget is split
=============================================

Flat timing of block-05 found ``pt_out`` of tile column 3 35 ps short of the
block's port budget, because with all 130 ps of the pass-through's hold
budget in the sending tile, ``pt_out`` stood 358 ps after its register's
clock at SS. The budget is now split: the sending tile holds 70 ps from its
register's clock to ``pt_out`` within a launch budget of 250 ps, and the
receiving tile takes ``pt_in`` as early as 50 ps before its clock (commit
9d10b84). The tile was built again from synthesis, and sign-off's slack and
electrical checks passed on it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 343 s
   PASS  slack        30 of 30 items passed, 344 s
   figures: period_ns=1 setup_slack_ns=0.00938 hold_slack_ns=0.009511

=========================  ================  ================
Figure                     Run 08            Run 11
=========================  ================  ================
Cells                      42,303            42,738
Cell area                  5,971.7 um2       6,028.9 um2
SLVT share                 11.4%             11.7%
Setup, sign-off (SS)       met               +9.4 ps
Hold, sign-off (FF)        met               +9.5 ps
=========================  ================  ================

The first full sign-off of this layout (run 12) failed only its ``sdc``
check, on the tile configuration's port entries for ``pt_in`` and
``pt_out``, which still held the old budgets; they now follow the split
(commit fd97360), and run 13 signs the same layout off again.

row: stage=final (sign-off slack +9.4 ps), wns_ps=-20.6, tns_ps=-2956.6, hold_ps=+0.6, overflow=0, drc=0, area_um2=6028.9
