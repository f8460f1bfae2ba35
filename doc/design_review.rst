==========================
Sculptor-TFE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported faults that they could show. A second set of cases was later raised
by reading the plan against the requirements. The results are kept in the
following table, with the fix now in the specification and the test or run that
covers each. A test named ``bench:NAME`` is a run of the block testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A pipe with one credit gets two covered groups on consecutive edges,
       because a registered ready was computed before the first group took the
       credit.
     - serious
     - ``grp_ready`` is computed from the count after the group accepted at this
       edge and the credits arriving in this cycle.
     - bench:credits, bench:workload
   * - R2
     - A bubble after a group gates a stage while the group is still valid, so
       the next stage loads it twice; coverage gating leaves stale u, v in an
       uncovered mate.
     - serious
     - The valid chain is never gated. Data registers are gated by the valid of
       the group being loaded, never by coverage.
     - bench:bubbles
   * - R3
     - Mirrored B-edge pin pairs swap columns and cannot route on one layer
       pair. Inner B inputs and outer A inputs had no driver.
     - moderate
     - Crossing pairs route on M3/M4 and M5/M6. Inner B inputs are driven by
       the facing outer outputs, outer A inputs and straps are tied in the
       edge band.
     - trial route of the row channel, undriven-input query
   * - R4
     - A replayed toggle handshake makes the settings after a ring reset depend
       on the number of earlier writes.
     - serious
     - The whole settings vector is mirrored with an update toggle, and the core
       takes a snapshot at its own release.
     - bench:ring_reset, bench:core_reset
   * - R5
     - With 22 quads in flight a core reset either overruns or loses credits.
     - serious
     - Counters clear at reset, ``cred_open`` rises after release and the pipes
       return their free entries. In-flight groups are discarded.
     - bench:core_reset
   * - R6
     - A scanned reset synchronizer clears the chains in the middle of a shift.
     - serious
     - Internal resets act synchronously, so shift ignores them. The
       synchronizers stay scanned.
     - ``make scan-shift-tile`` (tile chains with 0 and 1 in every position)
       and ``make scan-shift-block`` (all 21 block chains, the six
       synchronizer stages among them, placed and final layouts)
   * - R7
     - A ring write in the first cycle after ``ring_rst_n`` rises meets a
       register still held in reset.
     - serious
     - Transport registers have no reset, and the settings are written at the
       fourth transport stage, after the reset has released.
     - bench:ring_reset
   * - R8
     - Mates at u = +20000 and -20000 wrap at 24 bits.
     - moderate
     - The difference is formed at 25 bits and saturated to s15.8.
     - bench:formats, tile quad bench
   * - R9
     - 28,000 cells do not fit 90 x 75 um at 58% utilization.
     - serious
     - The tile is sized from trial synthesis at 58%, about 8,200 um2.
     - floorplan check of utilization
   * - R10
     - A mate path at FF with 100 ps of flop-to-flop skew needs about 130 ps of
       minimum delay, and the channels hold no cells.
     - serious
     - Both tiles of a column half on one strip clock buffer, and a minimum
       input delay on every neighbor input. It was 105 ps, taking the whole
       100 ps skew target as the skew between neighbors; census 01 measured at
       most 38.8 ps, and the budget is now derived from the tree (H1 to H9).
     - ``make flat-timing`` (hold of every tile-to-tile group at FF, and the
       skew among the registers of the core domain)
   * - R11
     - A coarse-only exchange stage makes a mode change send two quads to one
       pipe in one cycle.
     - moderate
     - The exchange stage exists in both modes.
     - bench:ring_traffic
   * - C1
     - A write for a distant unit, still on the 48-unit ring when the reset
       ends, reaches its unit later and overwrites the reset settings.
     - serious
     - The ring reset must last at least the transport depth of the whole ring
       plus 2 cycles with the source idle, and the rule that ``ring_in_valid``
       is low in reset applies to the source only.
     - bench:ring_reset (a word sent into a unit during its reset is not
       applied); the whole ring is not simulated
   * - C2
     - The block's IR-drop run could load its grid with the strip and SRAMs
       alone, leaving out the tiles' current.
     - serious
     - The sign-off command loads each tile instance with the power of the
       tile's own run by default.
     - sign-off ir check of the block (not run yet)
   * - C3
     - An asynchronous assertion of the core reset changes result valid bits
       and SRAM enables inside their setup windows.
     - serious
     - The core reset is synchronized for assertion as well as release, and
       every register has a synchronous reset. Coefficient sets survive a core
       reset.
     - bench:core_reset
   * - C4
     - The snapshot at core release races a ring write and captures a mix of
       the old and new settings.
     - serious
     - After release, ``grp_ready`` stays low for 16 cycles, and a toggle edge
       in that time is sampled as usual before the first group.
     - bench:reset_race
   * - C5
     - Lowering ``scan_en`` for capture lets a scanned synchronizer clear the
       loaded pattern asynchronously.
     - serious
     - No register has an asynchronous clear, so capture keeps the loaded
       state and the synchronizer value acts as ordinary logic.
     - ``make scan-shift-tile`` (load, capture with ``rst_n`` low, unload, on
       the placed tile) and ``make scan-shift-block`` (capture with both
       resets low and unload, through the block's synchronizers)
   * - R12
     - Found in the block's clock tree run: ``pt_in`` reaches column 0 from the
       port with 550 ps of its cycle spent, and the tile's input path carries
       the hold padding of R10, about 245 ps at SS, so the inner tiles of
       column 0 miss setup by 130 ps and the outer ones by about 62 ps.
     - serious
     - The pass-through's hold budget is split: the sending tile holds 70 ps
       of derated delay from its register's clock to ``pt_out``, and the
       receiving tile takes ``pt_in`` as early as 50 ps before its clock. With
       all of it in the sender (tile run 07), column 3 missed the ``pt_out``
       port budget by 48 ps in flat timing, so the split keeps both ends of the
       bus within their port budgets while the tile-to-tile budget stays.
     - block runs block-02 to block-06 (setup reports); flat timing
       (``make flat-timing``), pass-through and pass-through-port groups

The hold budget between tiles was derived again from the clock tree (section
7.2 of the specification), and one more reviewer, given only the requirements
and the specification, worked cases through it at FF and SS. The faults that
reviewer showed are kept in the following table with the fix and the run or
check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The layouts cited (census 01) had column 3's clock pins 30 to 34 ps
       after column 2's, over the 20 ps pin bound, so data across that
       boundary arrived 33 ps ahead at FF against a 26 ps budget.
     - serious
     - Every column's half buffers stand at the mouth of the channel west of
       it; the ECO balances the 16 pins on the extracted wires.
     - ``make flat-timing`` pin pairs (census 02: 15.3 ps), block-24
   * - H2
     - Inputs launched from the strip had no hold budget; the strip's
       registers led the outer tiles' mean by 62 ps at FF.
     - serious
     - Strip inputs are taken no earlier than the tile's mean, and the strip's
       launch registers may lead a tile's mean by at most 25 ps, their least
       clock-to-output; the ECO aligns the two trees' means at both corners.
     - ``make flat-timing`` strip pairs (block-24: 15.1 ps at FF)
   * - H3
     - The derate term used the horizontal pairs' paths; the centre split's
       block paths are longer.
     - moderate
     - The budget now takes each class's late less early arrival less the
       common-path credit from the timer, per class.
     - census 02, section 7.2 table
   * - H4
     - The early and late arrivals differ by about 6.3% of the path with
       slews, not 5%.
     - moderate
     - Same fix as H3: the timer's own early and late arrivals.
     - census 02
   * - H5
     - The 40 ps boundary check bounded neither the pins nor the launching
       register as the budget assumed.
     - moderate
     - Flat timing bounds the launching register against the capturing
       tile's mean (30 ps) beside the pin pairs (20 ps), and times every
       boundary's hold on the real registers.
     - ``make flat-timing``, ``make flat-timing-bad`` (slowed clock pin)
   * - H6
     - The tile took ``pt_in`` 700 ps into the cycle, where column 0 has at
       most about 400 ps behind the block port.
     - moderate
     - ``pt_in`` takes the block port's 550 ps and 20 ps of channel.
     - tile-19 sign-off (slack), flat timing ``ports-in:pt_*``
   * - H7
     - The specification counted the port budgets from the port registers'
       mean, where sign-off counts from the strip registers' mean.
     - moderate
     - Section 7.1 states sign-off's reference, and flat timing takes it.
     - ``make flat-timing`` (port-registers line)
   * - H8
     - Scan shift across tile boundaries and the lockup latches were not
       specified.
     - moderate
     - Section 8 states the lockup latch at each tile chain's east end and
       the falling-edge timing of ``scan_in``; both modes take the same
       budgets (tile-17 failed shift-mode hold while they differed).
     - tile-19 sign-off (``hold/scan_shift``), ``make scan-shift-block``
   * - H9
     - Text: the budget table's heading named one corner for hold rows, and
       the clock-to-output was derated twice.
     - minor
     - Section 7 rewritten with the timer's early figures.
     - section 7

The late broadcast fields of release 1.2 (specification sections 4.1 and 4.2)
were reviewed in the same way before the RTL changed. The reviewer worked a
settings write in flight, a new primitive on every fourth group with bubbles,
a core reset at each phase, scan shift and the launch copies through the
planned change, and found no case in which a group's outputs differ from the
model. Its findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The count of moved registers (s per bit) read as the tile holding a
       field in stages 0 to s - 1. Then the first group of each primitive
       would take the previous terms.
     - moderate
     - Section 4.2 gives a table of the register that holds each late field
       and of the registers that moved. The tile keeps its stage-s register,
       which the logic of stage s + 1 reads, and the s registers ahead of it
       move to the strip.
     - bench:workload, bench:same_set, bench:bubbles on RTL and netlists;
       ``make bench-tile-quad`` and ``make bench-tile-quad-bad`` (a field
       taken one stage early fails)
   * - L2
     - The eight copies of each late launch register have the same input
       and enable, so synthesis could merge them, and one register would
       then drive eight tiles across the strip.
     - minor
     - Synthesis keeps every register of the RTL. Each copy sits in its
       tile's driver region, which the floorplan finds from the nets on the
       tile's ``bcast_a_in`` pins.
     - block floorplan log (broadcast drivers held under each tile),
       ``make net-length-block``
   * - L3
     - "The strip's valid delayed by k cycles" had no reference point. Taken
       from the group input, it is four stages off and loads wrong data next
       to a bubble. Interface section 8.2 gave the cycle of a late bit
       loosely.
     - minor
     - Sections 4.1 and 8.2 now state the enable as the valid of the group
       entering the stage, and the launch and take edges of each field.
     - bench:bubbles
   * - L4
     - Sizes and the tile's outline basis were not restated.
     - minor
     - Section 4.2 states that the tile keeps the outline of release 1.1, and
       the release record gives the new counts.
     - release record
   * - L5
     - Flat timing's bound on how far strip launch registers lead a tile, and
       the ECO that aligns the strip's tree, must find the late launch
       registers too.
     - minor
     - Both find the launch registers by tracing back from the tile pins, so
       the late copies are among them.
     - ``make flat-timing`` (strip groups of 494 launch registers per tile)
   * - L6
     - The settings copy rule gives no window in which a bench knows which
       group sees a new setting first. This predates the change.
     - minor
     - None. The locked bench follows the model's copy edge, and the change
       keeps each group's settings from edge n on.
     - bench:ring_traffic

The floorplan of release 1.3 (specification sections 6, 8 and 9: the tile at
58% starting utilization, the block around it and the spare cells) was
reviewed in the same way before its first layout run. The reviewer worked the
spare cells against the scan, chain and constraint checks, the B edge's 1,402
pins on the narrower tile, the row channel's crossing nets, the strip's
routing across a narrower middle third, the tile tree's channel wires and the
neighbor clock bounds, the power grid, and the hold budgets of section 7.2.
Its findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The same netlist in a core 23% smaller draws 1.23 times the current
       per unit area, so a tile drop above 1.22% of the rail with the old
       straps would break the tile's 1.5% share. The plan gave no drop of
       release 1.2.
     - moderate
     - The grid keeps its straps (M5 and M6 at 5.4 um in the tile), and the
       static drop of each level is read again on the release 1.3 layouts.
     - sign-off ``ir`` of both levels, release 1.3 record
   * - P2
     - The two clock bounds of section 7.2 (20 ps between neighbor pins,
       10 ps launch lead) allow 11 ps more than census 02 measured, so the
       need across the centre split at SS could reach 36.1 ps against the
       34 ps budget while both bounds hold.
     - moderate
     - None in the plan. The bounds only keep the budget's basis in view.
       Flat timing also times the hold of every boundary on the real
       registers at both corners, so a need over the budget fails there.
       Census 05 measures the table again on the new trees.
     - ``make flat-timing``, census 05
   * - P3
     - Three strip grid points fall on SRAMs, and a rule of "the nearest
       free row" would stack the displaced groups on one spot.
     - minor
     - A group takes the nearest stretch of row, counted in both directions,
       that no fixed cell or earlier group covers, so displaced groups move
       into the gaps between SRAMs. Every group is fixed before placement,
       and the placement check fails on any overlap.
     - block ``3_2_stitch`` log, ``check_placement`` in ``3_3_place``
   * - P4
     - The names ``spare_<column>_<row>_<kind>`` repeat for the two cells of
       a kind, and the tie was said to tie every input, the flop's clock
       and scan pins too.
     - minor
     - The kind carries an index (``inv0``, ``inv1``). Section 8 says that
       the tie drives every gate input and the flop's D.
     - section 8, census 05
   * - P5
     - A tile pitch of 100.8 um is 1,866.67 sites, so columns 1 and 2 stood
       off the site grid.
     - minor
     - The pitch is a multiple of 1.728 um, of both the 0.576 um track pitch
       and the site. The core is 91.044 um (1,686 sites) wide, so the pitch
       is 100.224 um and the column channels 7.02 um.
     - block floorplan log
   * - P6
     - Figures in sections 6 and 9 did not add up: the row width, the SRAM
       slot, the strip's row share, the first floorplan's utilization, the
       planned cell area, and which tile of a column half is mirrored.
     - minor
     - Corrected in sections 6 and 9.
     - sections 6 and 9
   * - P7
     - Spare cells serve no function of the design, where the requirements
       ask that every cell serve it.
     - minor
     - Kept. A production floorplan carries about 1% spares so that a
       metal-only change can follow the release. They are counted as a class
       of their own, so every other count keeps to the function.
     - census 05
