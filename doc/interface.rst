==========================
Sculptor-TFE interface
==========================

Sculptor-TFE takes one 4x4-pixel group per cycle from the rasterizer, reads its
coefficient set from the strip's store, and returns one quad per filter pipe
per cycle with u, v, LOD, sample count and major-axis step for each pixel. This
document gives what is seen at the ports and registers of the block
``sculptor_tfe`` and of the tile ``tfe_tile``, in enough detail to verify the
block from its ports. The arithmetic of each result is defined in the
specification (section 3) and, bit for bit, by the reference model.

1. Clocks and resets
====================

The block has two clock domains. Every port is sampled or launched on the rising
edge of its domain's clock, except ``scan_out[15:0]``, which change after the
falling edge of ``clk`` (section 7). The clocks and resets are given in the
following table.

==============  ========  ==========================================================
Port            Domain    Description
==============  ========  ==========================================================
``clk``         core      1.0 GHz in ``func``, 100 MHz in ``scan_shift``
``ring_clk``    ring      100 MHz, asynchronous to ``clk``
``rst_n``       core      core reset, active low, asynchronous at the pin
``ring_rst_n``  ring      ring reset, active low, asynchronous at the pin
==============  ========  ==========================================================

``ring_clk`` may stop while no word is on the ring and ``ring_rst_n`` is high.

1.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` by two flip-flops, for assertion as well as
release, and the synchronized reset acts synchronously on every register that
has a reset. Counting the edge that first samples ``rst_n`` low as edge 0, the
synchronizer output falls at edge 1 and the registers take their reset values
at edge 2. The release follows the same count from the edge that first samples
``rst_n`` high. An asynchronous pin that changes just before an edge may be
sampled at that edge or at the next one, so edge 0 is the first or the second
rising edge after ``rst_n`` changes. ``grp_ready``, ``cw_ready`` and
``cred_open`` are therefore defined from the third edge after ``rst_n`` changes,
or the fourth at the latest. Each tile registers its reset once more, so the
four ``res_*_valid`` are low from the fourth edge after ``rst_n`` falls, or the
fifth at the latest, and a quad of a group accepted before the reset can still
leave in the cycles before that edge. ``clk`` must run while ``rst_n`` is low,
for at least 4 cycles.

While the internal core reset is asserted:

* ``grp_ready``, ``cw_ready``, ``cred_open`` and the four ``res_*_valid`` are low.
* The credit counters are cleared. Groups in flight are discarded, and their
  quads never appear at the result ports.
* Credit pulses are ignored.
* The coefficient store keeps its contents. A set written before the reset is
  read unchanged after it. Beats accepted in the cycles between ``rst_n``
  falling and the internal reset asserting are written normally.
* The ring domain is not affected. Ring writes go on and are applied.

Groups and beats accepted between ``rst_n`` falling and the internal reset are
accepted normally. Such groups are then discarded, and such beats are written.

After release, ``cw_ready`` and ``cred_open`` rise together, at the first edge at
which the registers are out of reset. ``grp_ready`` stays low until the settings
guard of section 5.3 has ended and every pipe holds a credit.

1.2 Ring reset
--------------

``ring_rst_n`` is synchronized to ``ring_clk`` by two flip-flops in the same way,
with the edges counted as in section 1.1. At edge 1 a write is still applied
and a read still returns the register's value. From edge 2 on, while the
internal ring reset is asserted, the ring settings keep their values, ring
writes are ignored and reads are forwarded with their data field unchanged.
The settings take their reset values at the first ``ring_clk`` edge after the
internal ring reset releases (section 5.3). The ring transport registers have
no reset, so words already on the ring are still forwarded.

The ring source must hold ``ring_in_valid`` low from 6 ``ring_clk`` cycles before
``ring_rst_n`` is asserted until it is released, and must keep ``ring_rst_n``
asserted, with ``ring_clk`` running, for at least as many ``ring_clk`` cycles as
the whole ring has transport stages (4 per Sculptor-TFE, section 5.1) plus 2,
which is 194 cycles for 48 units. Every word on the ring has then left it
before any unit leaves reset, so no write from before the reset takes effect
after it. A unit inside the ring may see ``ring_in_valid`` high during its
reset, from an upstream unit that is draining, and ignores such words.

The core keeps using its copy of the settings while the ring is in reset. When
the ring reset ends, the ring side publishes the reset values, and every group
accepted from 4 ``ring_clk`` cycles and 8 ``clk`` cycles after ``ring_rst_n``
rises uses them (section 5.3). At the rated clocks this is about 48 ``clk``
cycles.

A write that arrives at ``ring_in`` in the first ``ring_clk`` cycle after
``ring_rst_n`` rises is applied and forwarded.

2. Group input
==============

The group input is a valid/ready interface on ``clk``, at the west edge. A
transfer takes place at a rising edge where ``grp_valid`` and ``grp_ready`` are
both high. ``grp_ready`` is a register output and never depends on ``grp_valid``
in the same cycle. ``grp_valid`` and the group fields may change or fall while
no transfer takes place, and the block takes only the values at the
transferring edge.

================  =====  ===  =======================================================
Port              Width  Dir  Description
================  =====  ===  =======================================================
``grp_valid``     1      in   a group is offered
``grp_ready``     1      out  the block accepts a group at this edge
``grp_x``         12     in   group origin in x, in groups, unsigned
                              (pixel x = 4 * grp_x + dx)
``grp_y``         12     in   group origin in y, in groups, unsigned
                              (pixel y = 4 * grp_y + dy)
``grp_prim``      7      in   primitive index, which selects the coefficient set
``grp_cov``       16     in   coverage, bit 4 * dy + dx for pixel (dx, dy)
================  =====  ===  =======================================================

Outside reset and the settings guard, ``grp_ready`` is high in a cycle if and
only if every one of the four pipes holds at least one credit after the group
accepted at the previous edge and the credits that arrived in that cycle are
counted, whatever the coverage of the next group. The block therefore accepts
one group per cycle while credits last.

A group with all coverage bits low is accepted and produces no quad.

3. Coefficient writes
=====================

Primitive setup writes coefficient sets over a 128-bit valid/ready interface on
``clk``, at the east edge. A set is written in four beats.

================  =====  ===  =======================================================
Port              Width  Dir  Description
================  =====  ===  =======================================================
``cw_valid``      1      in   a beat is offered
``cw_ready``      1      out  high whenever the core is out of reset
``cw_set``        7      in   set index (row of the store)
``cw_beat``       2      in   beat number
``cw_data``       128    in   beat data, bits 128 * beat + 127 .. 128 * beat of the set
================  =====  ===  =======================================================

A beat is transferred at a rising edge where ``cw_valid`` and ``cw_ready`` are
both high. ``cw_valid`` and the beat fields may change or fall while no
transfer takes place, and the block takes only the values at the transferring
edge. Beat 3 carries set bits 447..384 in ``cw_data[63:0]``, and
``cw_data[127:64]`` is ignored. Beats can arrive in any order and need not be
consecutive. A set is
448 bits, laid out as in the table below. Plane terms are s7.24, vertex terms
s15.8, and the LOD bias s3.4.

==========  =========================================================================
Bits        Field
==========  =========================================================================
31..0       i/w plane a (x coefficient)
63..32      i/w plane b (y coefficient)
95..64      i/w plane c (constant)
191..96     j/w plane a, b, c, in the same order
287..192    1/w plane a, b, c, in the same order
311..288    u0, u at vertex 0
335..312    u1 - u0
359..336    u2 - u0
383..360    v0
407..384    v1 - v0
431..408    v2 - v0
435..432    log2 of the texture width
439..436    log2 of the texture height
447..440    LOD bias of the primitive, s3.4
==========  =========================================================================

3.1 Group and beat on one set
-----------------------------

A group sees every beat accepted up to and including its own cycle. If a group
and a beat that name the same set are accepted at the same edge, the group uses
the beat's data. A beat accepted at a later edge does not affect the group.
Primitive setup is expected to write a set before the first group that uses it,
at one new set per four cycles.

4. Results and credits
======================

Each filter pipe has a result port and a credit input on ``clk``. Pipes ``n0``
and ``n1`` are at the north edge, ``s0`` and ``s1`` at the south edge.

======================  =====  ===  ===================================================
Port                    Width  Dir  Description
======================  =====  ===  ===================================================
``res_<pipe>_valid``    1      out  a quad is presented in this cycle
``res_<pipe>_data``     440    out  the quad's four pixel results
``cred_<pipe>``         1      in   one credit returned in this cycle
``cred_open``           1      out  credits are accepted
======================  =====  ===  ===================================================

The quads of a group go to the pipes as follows. A quad is valid if the group is
valid and any of its four coverage bits is set. It leaves on its pipe in the
cycle given in section 4.2, with ``res_<pipe>_valid`` high, and its pipe then
holds one credit less.

==========  ==========  ==============  ================================
Pipe        Rows (dy)   Columns (dx)    Coverage bits
==========  ==========  ==============  ================================
``n0``      0, 1        0, 1            0, 1, 4, 5
``n1``      0, 1        2, 3            2, 3, 6, 7
``s0``      2, 3        0, 1            8, 9, 12, 13
``s1``      2, 3        2, 3            10, 11, 14, 15
==========  ==========  ==============  ================================

Pixel (qx, qy) of a quad, numbered within the quad, takes bits
110 * (2 * qy + qx) + 109 .. 110 * (2 * qy + qx) of ``res_<pipe>_data``. Each
pixel result has the fields in the next table. Uncovered pixels of a valid quad
carry results computed like covered ones, with their coverage bit low. Data
outside a valid cycle is not defined.

========  =========  ========================================================
Bits      Format     Field
========  =========  ========================================================
23..0     s15.8      u
47..24    s15.8      v
71..48    s15.8      step along the major axis in u
95..72    s15.8      step along the major axis in v
104..96   s4.4       LOD
108..105  unsigned   anisotropic sample count minus one
109       bit        coverage of the pixel
========  =========  ========================================================

4.1 Credits
-----------

The strip holds one credit counter per pipe, 8 bits wide. The counters are
cleared by the core reset. ``cred_open`` rises at the first edge after the core
reset releases and stays high until the next core reset. While ``cred_open`` is
high, each pipe returns one pulse on ``cred_<pipe>`` for every free entry that
it has, and later one for every entry that it frees. A pipe must never hold
more than 255 credits at the block. Pulses while ``cred_open`` is low are
ignored. A credit that arrives in the cycle in which a quad takes one is
counted in that cycle, so the count after the edge is the old count, less the
quads sent, plus the pulse.

4.2 Latency and throughput
--------------------------

A group accepted at edge n presents its quads after edge n + 32, that is, with
``res_<pipe>_valid`` high in the cycle that follows edge n + 32. Quads leave in
the order of their groups. Tiles never stall.

A pipe that returns a credit k cycles after it takes a quad needs at least
34 + k entries for the block to accept one group per cycle with every quad
covered. With fewer, the block throttles ``grp_ready``.

5. Register ring
================

The register ring carries 32-bit words on ``ring_clk`` through every
Sculptor-TFE of the GPU. The ring ports are as follows.

=====================  =====  ===  ====================================================
Port                   Width  Dir  Description
=====================  =====  ===  ====================================================
``ring_in_valid``      1      in   a word is on ``ring_in_data``
``ring_in_data``       32     in   the word
``ring_out_valid``     1      out  a word is on ``ring_out_data``
``ring_out_data``      32     out  the word
``ring_id``            6      in   this unit's number, static
=====================  =====  ===  ====================================================

5.1 Transport
-------------

A word sampled at ``ring_in`` at a ``ring_clk`` edge appears at ``ring_out``
after the third following edge, four transport stages in all. Every word is
forwarded, whatever its unit number. The transport registers carry no reset, so
``ring_out_valid`` is defined once ``ring_clk`` has run for 4 cycles with
``ring_in_valid`` low, as the reset rule of section 1.2 ensures.

A word has the fields in the following table.

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
31..26     unit number; the word acts on the unit whose ``ring_id`` equals it
25         1 for a read, 0 for a write
24..20     reserved, forwarded unchanged
19..16     register address
15..0      data
=========  ==========================================================================

A write to this unit sets the addressed register from the data field, and the
word is forwarded unchanged. A read of this unit is forwarded with its data
field replaced by the register's value, zero-extended to 16 bits. The value is
the one held before a write carried by the same word would apply, which for a
read is the current value. A read of an address that the map does not give
returns 0. A write to one changes nothing and is forwarded unchanged. Every
other field is forwarded unchanged.

5.2 Register map
----------------

The ring registers are listed below. A write takes effect at the ring edge at
which the word reaches ``ring_out``.

=======  ============  =======  ============  =====================================
Address  Name          Bits     Reset         Description
=======  ============  =======  ============  =====================================
0        ``CTRL``      4..0     1             anisotropy limit; 0 acts as 1, and
                                              values above 16 act as 16
0        ``CTRL``      8        0             derivative mode: 0 fine, 1 coarse
1        ``LOD_BIAS``  8..0     0             LOD bias of the unit, s4.4
2        ``LOD_MIN``   8..0     0x100         lower LOD clamp, s4.4 (-16.0)
3        ``LOD_MAX``   8..0     0x0ff         upper LOD clamp, s4.4 (15.9375)
=======  ============  =======  ============  =====================================

Data bits outside the fields are ignored on a write and read as 0.

5.3 Settings in the core
------------------------

The core works with a copy of the 33 setting bits. The ring side publishes the
settings with an update toggle, which flips at every applied write and once when
the ring reset ends. The core synchronizes the toggle by two flip-flops and
copies all settings at once, at the third ``clk`` edge after the synchronized
toggle changes. A group uses the copy that the core holds at the edge at which
the group is accepted, so a change applies from one group to the next and never
within a group. Writes on consecutive
``ring_clk`` cycles are all taken.

When the core reset releases, the core takes a snapshot of the settings at the
first edge out of reset and starts a guard of 16 ``clk`` cycles, during which
``grp_ready`` stays low. A toggle edge seen in that time is handled as above, and
the guard's count stops while that copy is pending, so a write that races the
snapshot is taken before the first group.

The settings change only at an edge where the toggle flips, so every change
is followed by a timed copy. They keep their values through a ring reset, in
which a high toggle returns to 0 at edge 2 of the count of section 1.1 with
the settings unchanged. At the first ``ring_clk`` edge after the internal ring
reset releases, the settings take their reset values and the toggle flips. A
core released while the ring is in reset takes in its snapshot the settings
that the ring held when its reset asserted, which are not defined before the
first ring reset after power-up has ended, and takes the reset values when
the ring reset ends.

A write that reaches the fourth transport stage at edge 1 of a ring reset is
applied, and the reset values replace it when the ring reset ends. One that
reaches it at edge 2 or later is ignored. A write applied at the first edge
after the ring reset, which the rules of section 1.2 allow, sets its register
on top of the reset values, with one toggle flip for both.

The reset values reach every group after a fixed time from the pin. The ring's
reset synchronizer releases after two ``ring_clk`` edges, or three when the pin
is sampled late, and the toggle flips at the next edge, so it flips by the
fourth ``ring_clk`` edge after ``ring_rst_n`` rises. The toggle and the settings
cross within 1 ns. The toggle is sampled at the first or second ``clk`` edge
after it arrives and copied four edges later, and the first group that uses
the copy is accepted one edge after that, at most 8 ``clk`` cycles after the
flip at 1.0 GHz. Every group accepted from 4 ``ring_clk`` cycles and 8 ``clk``
cycles after ``ring_rst_n`` rises therefore uses the reset values.

6. Pass-through
===============

The shader cluster's 256-bit texture-return bus crosses the block from west to
east. Bits 64r + 63 .. 64r belong to tile row r.

============  =====  ===  ===========================================================
Port          Width  Dir  Description
============  =====  ===  ===========================================================
``pt_in``     256    in   bus input, west edge
``pt_out``    256    out  bus output, east edge
============  =====  ===  ===========================================================

A value on ``pt_in`` at edge n appears on ``pt_out`` after edge n + 3, exactly
four cycles and four registers later, in functional mode. The bus has no
valid bit and no reset; ``pt_out`` is defined four cycles after ``pt_in`` is.

7. Scan
=======

Every register is on a scan chain. The scan ports are listed below.

==============  =====  ===  ============================================================
Port            Width  Dir  Description
==============  =====  ===  ============================================================
``scan_en``     1      in   shift enable, also the test enable of every clock gate
``scan_in``     21     in   chain inputs
``scan_out``    21     out  chain outputs
==============  =====  ===  ============================================================

Chains 4r to 4r + 3 run through tile row r from west to east. Chains 16 to 19
hold the strip's core registers and chain 20 the ``ring_clk`` registers. Every
chain shifts on the rising edge of its clock. The kit's scan flip-flop has an
inverting output and a chain links each flip-flop's output straight to the next
scan input, so every flip-flop of a chain inverts the shifted bit. A tile chain
ends in a lockup latch that passes the bit unchanged and is open while ``clk`` is
low, so the bit leaving a tile changes after the falling edge of ``clk`` and
the next tile takes it at the following rising edge. ``scan_out[15:0]`` are
driven by these latches in the tiles of column 3, and ``scan_out[20:16]`` by
flip-flops of the strip. Scan is inserted in the layout flow, so the RTL ties
``scan_out`` low.

8. Tile ports
=============

The tile ``tfe_tile`` is one master, placed 16 times. Edge A faces the strip in an
inner tile and the die edge in an outer one, and edge B faces the other tile of
the same column half. Its ports are given below, with W the width of the
broadcast (494 bits) and R the width of a tile result (111 bits).

===================  =====  ===  ====  ======================================================
Port                 Width  Dir  Edge  Description
===================  =====  ===  ====  ======================================================
``clk``              1      in   A     core clock
``rst_n``            1      in   A     synchronous reset from the strip, active low
``scan_en``          1      in   A     scan shift enable
``bcast_a_in``       W      in   A     broadcast from the strip (inner tile)
``res_a_out``        R      out  A     own result (outer tile)
``res_a_fwd``        R      out  A     ``res_b_in`` passed on (outer tile)
``bcast_b_out``      W      out  B     ``bcast_a_in`` passed on
``bcast_b_in``       W      in   B     broadcast from the inner tile (outer tile)
``res_b_out``        R      out  B     own result (inner tile)
``res_b_in``         R      in   B     inner tile's result (outer tile)
``vmate_out``        96     out  B     to the vertical quad-mate
``vmate_in``         96     in   B     from the vertical quad-mate
``hmate_w_out``      96     out  W     to a horizontal quad-mate on the west
``hmate_w_in``       96     in   W     from a horizontal quad-mate on the west
``hmate_e_out``      96     out  E     to a horizontal quad-mate on the east
``hmate_e_in``       96     in   E     from a horizontal quad-mate on the east
``pt_in``            64     in   W     pass-through input
``pt_out``           64     out  E     pass-through output, registered once
``scan_in``          4      in   W     chain inputs
``scan_out``         4      out  E     chain outputs
``pos_x``            2      in   A     column, tied per instance
``pos_y``            2      in   A     row, tied per instance
===================  =====  ===  ====  ======================================================

``bcast_b_out`` and ``res_a_fwd`` are plain feed-throughs without registers.
``res_a_out`` and ``res_b_out`` are driven by the same result register, bit R - 1
being the quad valid bit and bits R - 2 .. 0 the pixel result of section 4.

8.1 Position straps
-------------------

The tile at row y and column x has ``pos_x = x`` and ``pos_y = y``. From them the
tile takes its pixel offset (dx, dy) = (x, y), its coverage bit 4y + x, its quad
position (qx, qy) = (x mod 2, y mod 2), and its quad. A tile in row 1 or 2 is
inner and captures ``bcast_a_in``; a tile in row 0 or 3 is outer and captures
``bcast_b_in``. A tile with qx = 0 exchanges with the mate on its east edge and
one with qx = 1 with the mate on its west edge. The vertical mate is always on
edge B.

8.2 Broadcast
-------------

The strip launches one broadcast word per group, five edges after the group is
accepted, and every tile captures it at the next edge, except the four late
fields (bits 493..317), which the strip delays and launches in the cycle before
the tile's stage takes them: the u and v terms (bits 460..317) for the
tile's stage 11, the derivative mode (bit 493) for stage 16, the anisotropy
limit (bits 492..489) for stage 22 and the LOD bias and clamps (bits
470..461, 479..471, 488..480) for stage 24. With k the group's capture edge,
a late field for stage s is launched at edge k + s - 1 and is stable until
edge k + s, where the tile's stage-s register takes it. Between groups a late
bit holds the value of the last valid group to pass its launch register. The
fields are listed in the following table.

=========  =======  ============================================================
Bits       Format   Field
=========  =======  ============================================================
0          bit      group valid
16..1      bits     coverage
52..17     s11.24   i/w value at the group origin, exact, clamped
84..53     s7.24    i/w a
116..85    s7.24    i/w b
152..117   s11.24   j/w value at the group origin
184..153   s7.24    j/w a
216..185   s7.24    j/w b
252..217   s11.24   1/w value at the group origin
284..253   s7.24    1/w a
316..285   s7.24    1/w b
340..317   s15.8    u0
364..341   s15.8    u1 - u0
388..365   s15.8    u2 - u0
412..389   s15.8    v0
436..413   s15.8    v1 - v0
460..437   s15.8    v2 - v0
470..461   s5.4     LOD bias of the primitive plus that of the unit
479..471   s4.4     lower LOD clamp
488..480   s4.4     upper LOD clamp, the lesser of ``LOD_MAX`` and 16 times the
                    larger of the two log2 texture sizes
492..489   integer  anisotropy limit minus one, after the rule of section 5.2
493        bit      derivative mode
=========  =======  ============================================================

The origin value is a * 4 * grp_x + b * 4 * grp_y + c, exact with 24 fraction
bits, clamped to the range of s11.24. The clamp keeps every final value
unchanged, because the pixel offsets add less than 2^10 and any origin beyond
2^11 saturates the pixel value in s7.24.

8.3 Quad-mate exchange
----------------------

Each tile sends its u and v (bits 23..0 and 47..24) and its fine derivatives on
its mate ports. The horizontal mate ports carry the derivatives in y (bits
71..48 du/dy, 95..72 dv/dy) and the vertical mate port the derivatives in x (bits
71..48 du/dx, 95..72 dv/dx), two cycles after the u and v that they come from,
since the difference is captured in one cycle and saturated in the next. Each
mate port is driven by registers of its own, and the same data leaves on both
horizontal ports. A tile reads only the ports that face
its mates. Inputs that face no mate are tied low or driven by a tile of the
next quad, and are ignored. Coarse derivatives in y come from column 0 of the
quad, so only a tile with qx = 1 reads the derivative bits of a horizontal
port, always on its west side, and ``hmate_e_in[95:48]`` is read by no tile.

8.4 Pass-through and results
----------------------------

``pt_out`` is ``pt_in`` registered once, without reset, enable or clock gate.

The tile captures bits 316..0 of the broadcast at edge k and loads its result
register at edge k + 26. Inner results reach the port through the outer tile's ``res_a_fwd``.
