==========================================
Surviving mutants and the ratio boundaries
==========================================

The sign-off's mutant draw for the block left four survivors in every run
from the RTL freeze to release 1.3, numbered as below. The checks and their
scratch copies are named by these numbers. The draw renumbers them when the
RTL changes (sections 7 and 8), and since the settings registers changed
after release 1.3 it leaves a fifth, 106 (section 2.4):

==========  ================================================================
Survivor    Mutation
==========  ================================================================
20 (all)    ``rtl/tfe_sync.sv:15``, ``u_settings_sync.u_toggle_sync.stage1``
            inverted
26 (all)    ``rtl/tile/tfe_tile_footprint.sv:73``, bit 2 of the product
            ``k * k * shorter_mantissa_q22`` stuck at 0 in tile r2c0
95 (ctrl)   ``rtl/tile/tfe_tile.sv:77``, ``u_tile_r2c0.rst_n_q`` stuck at 1
            as the reset condition of ``valid``
102 (ctrl)  ``rtl/tfe_sync.sv:15``, ``u_settings_sync.u_toggle_sync.sync_out``
            inverted
==========  ================================================================

1. Ratio boundaries in the bench
================================

The ``formats`` run drives the sample-count comparison onto each boundary:
for n = 1 to 15, three shorter axis lengths, the longer axis in x and in y,
derivatives whose longer length lands exactly on n squared times the shorter,
and on the nearest step above it. The run requires all 480 boundary cases in
every pixel of every tile and checks each group against the model. It accepts
1,232 groups where it accepted 872. Shown a bad expectation (one sample more
on an exact boundary) it failed with 352 errors, and on a scratch copy of the
RTL with ``>=`` for ``>`` at k = 14 it failed, where the old bench passed
``formats``, ``random`` and ``workload``. No survivor was killed by it.

2. Checks that stand for the survivors
======================================

Each survivor now has a check in the project, listed in ``flow/proofs.mk``
and run by CI. None of them is part of the sign-off bench, for the reasons
given in section 4.

============  =====================  ==========================================
Survivor      Make target            Check
============  =====================  ==========================================
26            ``proof-ratio``        ``tfe_tile_footprint`` against the model
                                     for every mantissa pair at every shift
95            ``proof-valid-reset``  every tile's valid chain empty from the
                                     fourth edge of a core reset, read by name
20, 102       ``proof-formal``       the synchronizer's delay, and the settings
                                     copy forgetting its power-up state
26 (premise)  ``proof-formal``       a nonzero footprint length is normalized
106           ``settings-race``      the core released at every ``clk`` edge
                                     around a ring reset, with the settings
                                     unknown while they settle
============  =====================  ==========================================

2.1 Survivor 26
---------------

``tb/checks/tfe_footprint_ratio_tb.sv`` runs the footprint unit with every
stage clock running, one case a cycle, and compares ``count_m1`` with the
least k for which the model's ``within_ratio`` holds (limit 16). The cases are
all 2,048 by 2,048 normalized mantissas at the 9 shifts that the comparison
takes (the exponent gap 0 to 8, where at gap 0 half the pairs make y the major
axis), then zero lengths and gaps of 9 to 12 in both orders. The argument's
premise that a nonzero length has bit 11 of its mantissa set is proved on
``tfe_tile_length`` by the ``length`` task of ``tb/formal/tfe_proofs.sby``.

.. code-block:: text

   ratio: 37748957 cases
   ratio: k = 14, 42 cases on longer = k^2 shorter
   CHECK PASS: every sample-count ratio against the model

The mutant itself passes this check, which is the argument's claim: on every
input that the length unit can give, the lowered k = 14 threshold selects the
same count. It changes no count and stays a survivor of sign-off.

2.2 Survivor 95
---------------

``tb/tfe_tb_valid_check.sv`` is bound into ``sculptor_tfe_tb`` and reads
``valid`` and ``quad_valid_q`` of all 16 tiles by name. Counting the edge that
first samples ``rst_n`` low as edge 0, it requires every chain to be empty from
the falling edge after edge 3 while ``rst_n`` stays low, as the specification's
section 2.1 and the interface's section 1.1 require. It also counts the chains
that held a group just before they were cleared, and fails if any tile never
did. The bench's ``core_reset`` and ``reset_race`` runs are used as they are.

.. code-block:: text

   valid: tile r2c0 held groups at 4 of 5 resets, 104 valid bits
   VALID PASS: 261 cycles in reset checked
   CHECK PASS: tile valid chains cleared in core_reset
   valid: tile r2c0 held groups at 12 of 14 resets, 312 valid bits
   VALID PASS: 814 cycles in reset checked
   CHECK PASS: tile valid chains cleared in reset_race

This check kills the mutant: on a scratch copy of the tile with the mutant
applied to tile r2c0 only, the bench still printed ``BENCH PASS`` and the
checker failed at every core reset.

2.3 Survivors 20 and 102
------------------------

``tb/formal/tfe_proofs.sby`` holds three tasks, proved by PDR (unbounded)
with the design read by ``read_slang``:

* ``sync``: ``tfe_sync``'s output equals its input as sampled two rising
  edges earlier. Both mutants break this, so it kills them in the unit.
* ``settings``: two copies of ``tfe_settings_sync`` from unrelated start
  states, with the same inputs and ``core_rst_n`` held low in cycles 2 to 5
  (what the synchronizer gives for the interface's minimum reset of 4 cycles
  from power-up), agree on ``settings_ready`` from cycle 3 on, and on
  ``settings`` whenever ``settings_ready`` is high. The start values of the
  synchronizer and the edge register give every pattern of toggle edges in
  cycles 0 to 2, and from cycle 3 on the edge is the exclusive OR of two
  samples, which neither mutant changes. So neither can reach the settings
  copy or ``grp_ready``.
* ``length``: the premise of survivor 26 (section 2.1).

.. code-block:: text

   summary: engine_0 (abc pdr) returned PASS
   CHECK PASS: proof sync
   CHECK PASS: proof settings
   CHECK PASS: proof length

2.4 Survivor 106
----------------

Mutant 106 holds ``publish`` at 1 as the load condition of the ring's
settings registers. Out of the ring reset they then load their own values
at every edge, which changes nothing, but in the ring reset they take the
reset values at an edge where the toggle does not flip. A core released in
the 1 ns in which that change crosses takes a torn snapshot that no timed
copy follows.

``tb/checks/tfe_settings_race_tb.sv`` (``make settings-race``) runs the block
in four states with the settings forced unknown at the settings copy for
1 ns after every change of the ring's registers, and the toggle on time or
0.9 ns late. It releases the core at every ``clk`` edge from 10 ns before
``ring_rst_n`` falls to 130 ns after, with the toggle low and high, offers a
group in every cycle, and fails when a group is accepted while the copy
holds an unknown bit, or when one accepted 4 ``ring_clk`` and 8 ``clk``
cycles after ``ring_rst_n`` rises does not take the reset values. The bad
input of ``make checks-bad`` (``ring_reset_untoggled``) loads the settings at
every edge of the ring reset, which is the mutant's behaviour, and the check
fails on it:

.. code-block:: text

   race: toggle low, core released -10 to 130 ns after ring_rst_n fell: 38 groups on a torn copy, 1 trials with an unknown copy
   race: toggle high, core released -10 to 130 ns after ring_rst_n fell: 38 groups on a torn copy, 1 trials with an unknown copy
   race: 76 groups accepted on a torn copy, the first with the core released 33 ns after ring_rst_n fell

3. Bad inputs
=============

``make proofs-bad`` writes scratch copies under ``build/proofs/bad`` with a
sed program each and runs the checks on them. It is not part of CI. Its run
gave the following results, each as expected.

======================  ===========================================  ========
Run                     Scratch copy                                 Result
======================  ===========================================  ========
ratio_mutant26          footprint, mutant 26 (bit 4 of the k = 14    pass
                        product masked)
ratio_bit7              footprint, bit 7 of the k = 14 product       fail
                        masked
ratio_strict_model      model, ``<`` for ``<=`` in ``within_ratio``  fail
valid_mutant95          tile, ``valid`` shifting on through the      fail
                        reset in r2c0 (straps 0, 2)
sync_mutant20           ``tfe_sync``, ``stage1`` read inverted       fail
sync_mutant102          ``tfe_sync``, ``sync_out`` read inverted     fail
settings_mutant20       ``settings`` task on mutant 20's copy        pass
settings_mutant102      ``settings`` task on mutant 102's copy       pass
settings_guard_kept     settings sync, guard count held in reset     fail
settings_early_reset    proof harness, reset in cycle 1 only         fail
length_carry            length, mantissa 0 on a rounding carry       fail
======================  ===========================================  ========

Some lines from the failing runs:

.. code-block:: text

   ratio: x 27.c41, y 20.801: count_m1 14, expected 13
   ratio: x 20.800, y 20.800: count_m1 0, expected 1
   valid: reset 2, tile r2c0 chain 11111111111111111111111110 quad 0, 4 edges into the core reset
   VALID FAIL: 81 chains not cleared, 0 tiles never held a group at a reset
   summary: engine_0 (abc pdr) returned FAIL

The early-reset run shows why the argument needs the power-up reset: a reset
that ends before cycle 2 lets a start-up toggle edge stall the settings guard
in one copy and not in the other. A scratch copy with ``copy_pending`` left
without its reset still passed the ``settings`` task, because a reset of 4
cycles drains the two-stage pending register anyway, so it was replaced by
the guard copy.

4. Why sign-off still counts them
=================================

The sign-off bench is unchanged, so the draw gives the same four survivors
(section 5), and 106 since the settings registers changed (section 8).

* 95: tile r2c0 reaches the ports only through ``res_s0_data`` pixel 0, and
  ``res_s0_valid`` comes from tile r3c0. The mutant changes ``res_s0_data``
  only while ``res_s0_valid`` is low, which the interface leaves undefined
  (Sculptor-TFE interface, section 4). The valid-chain check reads tile
  registers by name, and the sign-off bench may not: a scratch copy of the
  project with one such line in ``tb/sculptor_tfe_tb.sv`` failed ``design``
  with ``fail bench/inside: 1 places where the bench reaches inside the
  design``. The bench runs on netlists too, where those names are gone.
* 20 and 102: when the simulation starts from zeros, the core reset
  synchronizer holds ``core_rst_n`` low in cycles 0 and 1, and the mutants'
  extra toggle edge falls in cycle 0 (102) or cycle 1 (20). No input can move
  it.
  The sign-off's own proof cuts the synchronizer instances out, which leaves
  ``core_rst_n`` free at power-up, so it cannot show them equivalent.
* 26: the enumeration finds no input on which the mutant changes a count.
* 106: in zero-delay simulation the core's snapshot takes either the old or
  the new settings whole, never a torn vector, and the bench releases the
  core only outside a ring reset.

5. Sign-off's mutant result
===========================

``signoff run signoff/sculptor_tfe.toml --only lock,design,bench,coverage,mutants
--out build/mutants-dev/block -j 4`` on the tree with these checks:

.. code-block:: text

   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        15 of 15 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 830 s
      all:     93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
      control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 20, 26, 95 and 102, as before. The tile's configuration was
not run, because its bench is the block's and is unchanged.

6. Commands and CI time
=======================

The checks run with ``make proof-ratio proof-valid-reset proof-formal``, and
the bad inputs with ``make proofs-bad`` (about 70 s). Run one at a time, the
checks took the following times, also with an empty ``HOME``.

=====================  ======
Target                 Time
=====================  ======
``proof-ratio``        6 s
``proof-valid-reset``  3 s
``proof-formal``       17 s
=====================  ======

7. The RTL of release 1.2
=========================

The late broadcast fields added expressions to the strip, so the draw on the
RTL of commit 993c59b numbers the same four mutations 21, 27, 95 and 102
(``signoff run signoff/sculptor_tfe.toml --only lock,design,bench,coverage,mutants``,
795 s for the mutants):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 795 s
      all:     93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
      control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivor 21 is the toggle synchronizer's first stage inverted, 27 bit 2 of
the ratio product stuck at 0, 95 ``u_tile_r2c0.rst_n_q`` stuck at 1 and 102
the toggle synchronizer's output inverted, each at the line given in the
table above. The checks of section 2 stand for them as before. Of the drawn
mutants, two fell in the new strip registers (``u_late_delay`` stage 4 of the
derivative mode, and a late launch copy of the anisotropy limit), and the
bench caught both.

8. The settings registers after release 1.3
===========================================

The ring's settings registers now change only where the update toggle flips
(interface, section 5.3). The draw on that RTL
(``make bench-block``, 278 s for the mutants) numbers the four survivors of
section 1 as 21, 27, 93 and 100, in the order of the table there, and adds
106:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 278 s
      all:     93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
      control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
      survivor 106 (control): rtl/strip/tfe_ring.sv:95: u_ring.publish stuck at 1 as the condition of 'if (publish) begin', in the logic of u_ring.lod_min

``make settings-race`` kills 106 (section 2.4). It cannot enter sign-off's
bench, for the reason given in section 4.
