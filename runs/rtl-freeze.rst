==========
RTL freeze
==========

The RTL is frozen as it stands at commit 613ee99, the last commit to change a
file under ``rtl/``. From here on an RTL change needs a reason from a report,
a review item or a failing test, and its commit names that reason.

The sign-off runs of both levels (tile runs 05 to 14, block runs 01 to 15)
called for no RTL change: every miss they found was in the layout or the
constraints. The block's bench and coverage were run on the frozen RTL with
``signoff run signoff/sculptor_tfe.toml --only lock,design,bench,coverage``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 202 s
   figures: bench_groups_per_cycle=1 bench_sets_per_cycle=0.25

=================  ==================  ==========
Coverage           Covered             Limit
=================  ==================  ==========
Lines              730 of 732, 99.7%   90%
Branches           496 of 497, 99.8%   90%
=================  ==================  ==========

The points left are lines 74 and 75 of ``rtl/tile/tfe_tile_bary.sv`` and the
branch of line 74. The tile's RTL is covered through the block's bench. CI runs
coverage and the mutants of both levels on every landing (``make test``). Three
block mutants survive (20 and 102, the toggle synchronizer inverted, and 95,
the inner tile's valid reset) and one more in the ratio product (26). A
better test was sought for each, and ``mutant-survivors.rst`` gives the new
boundary pass and why no legal stimulus shows these four.

row: stage=RTL freeze (bench and coverage), wns_ps=n/a, tns_ps=n/a, hold_ps=n/a, overflow=n/a, drc=n/a, area_um2=n/a
