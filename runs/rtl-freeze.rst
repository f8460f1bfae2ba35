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


Release 1.2: the late broadcast fields
======================================

The RTL changed once after the freeze, at commit 993c59b, which is the new
freeze. The reason is the job of release 1.2, taken from census 02 and the
release 1.1 record: each tile held 2,360 registers in four delay lines
(``u_terms_delay``, ``u_lod_settings_delay``, ``u_limit_delay`` and
``u_mode_delay``) that carried values the same in all 16 tiles, 37,760 flat,
and most of their hops took a hold cell. The strip now delays those fields
once (``rtl/strip/tfe_late_delay.sv``) and launches each for the tile stage
that takes it, on the same broadcast bits (specification section 4, interface
section 8.2). The change was reviewed before the RTL was written (design
review, items L1 to L6). The model and the locked bench did not change.

The block's bench, coverage and mutants were run on the new RTL with
``signoff run signoff/sculptor_tfe.toml --only lock,design,bench,coverage,mutants``
(bench 238 s, coverage 244 s, mutants 795 s), and the tile's mutants with
``--only lock,design,bench,mutants`` on ``signoff/tfe_tile.toml``:

=================  ==================  ==================  ==========
Figure             Release 1.1         Release 1.2         Limit
=================  ==================  ==================  ==========
Lines              730 of 732, 99.7%   766 of 768, 99.7%   90%
Branches           496 of 497, 99.8%   498 of 499, 99.8%   90%
Block mutants      28 of 30            28 of 30            85%
Tile mutants       not run             30 of 30            85%
=================  ==================  ==================  ==========

The uncovered points are the same two lines and one branch of
``rtl/tile/tfe_tile_bary.sv``. The block's survivors are the same four
mutations, drawn now as 21, 27, 95 and 102 (``mutant-survivors.rst``,
section 7). The tile's own bench, ``tb/tile_quad_tb.sv``, drives the late
fields for their stages and runs in CI (``make bench-tile-quad``); it fails
with 2,188 errors on a tile that takes the LOD settings one stage early
(``make bench-tile-quad-bad``).
