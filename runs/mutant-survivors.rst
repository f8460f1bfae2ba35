==========================================
Surviving mutants and the ratio boundaries
==========================================

The sign-off's mutant draw for the block leaves four survivors, the same in
every run since the RTL freeze:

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

A better test was sought for each. The ``formats`` run now drives the
sample-count comparison onto each boundary: for n = 1 to 15, three shorter
axis lengths, the longer axis in x and in y, derivatives whose longer length
lands exactly on n squared times the shorter, and on the nearest step above
it. The run requires all 480 boundary cases in every pixel of every tile and
checks each group against the model. It accepts 1,232 groups where it
accepted 872. Shown a bad expectation (one sample more on an exact boundary)
it failed with 352 errors, and on a scratch copy of the RTL with ``>=`` for
``>`` at k = 14 it failed, where the old bench passed ``formats``,
``random`` and ``workload``.

No survivor was killed. The arguments below were each checked by a scratch
run that is not kept in the project:

* 26: the mutant lowers the k = 14 threshold (196 times the mantissa) by 16
  only when bit 4 of it is 1. The shorter mantissa lies in 2048 to 4095 and
  the longer length is compared as its mantissa shifted by at most 8, so near
  that threshold it is a multiple of 128; a multiple of 128 falls within 16
  below the threshold only when bit 4 is 0. An enumeration of all 2048 by
  2048 mantissa pairs and 9 shifts found no difference.
* 95: tile r2c0 reaches the ports only through ``res_s0_data`` pixel 0, and
  ``res_s0_valid`` comes from tile r3c0, which holds the same group in the
  same stage. The mutant changes ``res_s0_data`` only in cycles where
  ``res_s0_valid`` is low (52 changes during a core reset in a probe run),
  and the interface leaves data outside a valid cycle undefined
  (Sculptor-TFE interface, section 4).
* 20 and 102: the toggle synchronizer's edge is the exclusive OR of two
  stages, so inverting one stage changes the edge only in the first two
  cycles after power-up, while the core reset holds the settings copy and
  ``grp_ready``. A 60-cycle bounded check of ``tfe_settings_sync`` against
  both mutants found no output difference.

The bench with the new pass was judged by ``signoff run
signoff/sculptor_tfe.toml --only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed   (lines 730 of 732, branches 496 of 497)
   PASS  mutants      2 of 2 items passed
      all:     93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
      control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

row: stage=bench (ratio boundaries, mutants), wns_ps=n/a, tns_ps=n/a, hold_ps=n/a, overflow=n/a, drc=n/a, area_um2=n/a
