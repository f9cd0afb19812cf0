..  ---------------------------------------------------------------------------
..  rop_slice_eco1.rst : constant blend factors by ECO on the routed slice
..  ---------------------------------------------------------------------------

=================================================
Constant blend factors by ECO on the routed slice
=================================================

1 Change
========

Release 1.2 adds the factor codes 11 to 14 and the BLEND_CONSTANT register
to the slice, as the release 1.2 patch of the RTL describes them. The ECO
starts from the routed slice of release 1.1, which make rebuilds from the
frozen sources, and writes every slice view again. The top's database is
not rebuilt. Runs S12 to S15 and T17 below were made on that build of
release 1.1 (runs S11 and T16 give the same layouts).

2 Cut
=====

The cut lies at nets that the release 1.1 netlist and the patched design
share, so that the 16 multipliers and the rest of the product stage stay as
placed:

- The 128 factor bits at the multiplier operands, 8 for each side of each
  channel. They have no names in the flat netlist of release 1.1, so each
  was found by simulating that netlist over 512 random register states and
  matching the values of the release 1.1 factor of its channel, side and
  bit. 125 bits stand on a net of their own polarity and 3 on an inverted
  net. The multipliers read them at 580 pins, which move to the patch.
- The 32 data inputs of the ring output register, whose read-back of 0x0C
  is 0 in release 1.1.
- The outputs of 75 release 1.1 registers that the patch reads: the ring
  input word, both resets, the three valid bits of the state pipeline and
  the factor codes of the destination stage.

Codes 11 to 14 give the factor 0 in release 1.1, and 0x0C reads 0, so the
patch joins its terms to those nets by OR and removes no cell. The patch is
synthesized alone against the cut, with the constant's term due 300 ps
after the clock, before the release 1.1 factor: 768 cells, 160 of them
flops and one clock gate. The ECO then adds a clock buffer behind that
gate, as every shadow register's gate has one.

The table below gives the cells that the ECO adds, from the run's list of
changed cells. None is removed, resized or moved.

+------------------------------------------+-------+
| Cells added                              | Count |
+==========================================+=======+
| Patch gates                              | 607   |
+------------------------------------------+-------+
| Patch flops, clock gate and clock buffer | 162   |
+------------------------------------------+-------+
| Hold buffers                             | 264   |
+------------------------------------------+-------+
| Setup buffers                            | 18    |
+------------------------------------------+-------+
| Slew buffers                             | 2     |
+------------------------------------------+-------+
| Total (sign-off's cells_added)           | 1,053 |
+------------------------------------------+-------+

The ECO targets of rop_slice_eco1 are derived from the patch's synthesis:
at most 1,536 cells added (the 768 patch cells and one repair cell for each
of them, where release 1.1's flow added 0.35 for each synthesized cell and
the shift-mode hold paths of the patch need more), no cell removed or
moved, and at most 3,072 nets rerouted (two for each cell added).

3 Runs and fixes
================

3.1 Repair at the flow's margin (S12)
-------------------------------------

The first round repaired setup to the flow's 10 ps. It added 1,025 cells
and ended 21.5 ps above zero at SS after extraction, 56 ps below release
1.1's 77.3 ps. The worst path ran through the patch at synthesis sizes:

::

   109.9  296.7 v u_tile_buffer.constant[26]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    73.6  370.5 ^ eco1_0689/Y (INVx1_ASAP7_75t_L)      fanout 7, slew 113 ps
    69.7  440.5 ^ eco1_0690/Y (AO32x1_ASAP7_75t_L)
    59.4  501.0 ^ eco1_0797/Y (AO221x1_ASAP7_75t_L)
    49.3  551.4 ^ eco1_0798/Y (OR2x2_ASAP7_75t_L)       into the multiplier

The patch had been synthesized with its outputs due only 400 ps before the
next edge, so the constant's term was built for area. Its constraints now
ask for the term 300 ps after the clock, and the ECO repairs to a margin of
its own, since nothing is sized after the route.

3.2 One net for each factor bit (S13)
-------------------------------------

With those fixes the slice ended 41.0 ps above zero, but the proof of the
final netlist against the release 1.2 RTL failed, and sign-off's
equivalence check named 14 registers whose next states differ,
destination_term[7][10] to [14] among them. The multiplier of channel 7's
destination side reads bit 2 of its factor at the inverted net that drives
the factor net through an inverter, because release 1.1's synthesis merged
that inverter into the multiplier. The cut had moved only the loads of the
true net. A factor bit is now cut at its root, the net of either polarity
that no other net of the same bit drives, and all its loads move, but for
cells that compute other factor bits. Bit 2 of that side is now cut at the
inverted net, and the final netlist was proved equal to the RTL.

3.3 Operators built as in release 1.1 (S14, S15)
------------------------------------------------

S14 passed every check of sign-off but three. Its equivalence check left the
products undecided:

::

    ERROR equiv  5 of 6 items passed, 1004 s
          error registers: 160 of 3779 registers' next states are undecided:
          u_blend.destination_term[0][10], ... and 155 more

The reference synthesis kept the factor select as a module of its own, as
the plan of the change had it, and so built the multipliers otherwise than
release 1.1's synthesis, which the ECO keeps. Bits 5 to 14 of every product
then needed a proof between two multipliers of different structure. The
release 1.2 RTL is now synthesized flat, with its operators built as
release 1.1's synthesis recorded them (59 of 59), and the check passed in
21 s. The factor select stays a module of its own in the RTL. The other two
misses of S14 were the clock tree of the [frozen] check, which counted the
160 new flops, the new clock gate and its buffer (now listed under except
with the reason), and the record check.

S15 repaired the patch to 30 ps in place of 60 ps. That took 211 fewer
cells (18 setup buffers in place of 227) and left 35.3 ps at SS in the
flow's extraction and 45.9 ps at sign-off.

4 Results
=========

The table below compares release 1.1 (S11, sign-off of the same layout)
with the ECO'd slice of S15.

+---------------------------------+-------------+-------------+
| Figure                          | Release 1.1 | Release 1.2 |
+=================================+=============+=============+
| Setup slack, SS (sign-off)      | +76.3 ps    | +45.9 ps    |
+---------------------------------+-------------+-------------+
| Hold slack, FF (sign-off)       | +8.6 ps     | +8.2 ps     |
+---------------------------------+-------------+-------------+
| Cell area (sign-off)            | 2,945 um2   | 3,081 um2   |
+---------------------------------+-------------+-------------+
| Utilization (checks)            | 56.7%       | 58.4%       |
+---------------------------------+-------------+-------------+
| Power (sign-off, SS)            | 33.3 mW     | 33.4 mW     |
+---------------------------------+-------------+-------------+
| Flops in scan chains            | 3,618       | 3,778       |
+---------------------------------+-------------+-------------+
| Cells added, removed, moved     | \-          | 1,053, 0, 0 |
+---------------------------------+-------------+-------------+
| Nets rerouted (sign-off)        | \-          | 1,784       |
+---------------------------------+-------------+-------------+

The worst path of the ECO'd slice runs through release 1.1's factor select
of channel 2 and the patch's OR gate into the multiplier. The 160 new flops
entered the chains ahead of the nearest flop of their domain: the 32 shadow
flops in chain 0 with the other ring_clk flops (457 now), and the 128 clk
flops in chains 2 (78) and 3 (50). The chains now hold 937, 905, 982 and
954 flops against 905, 905, 904 and 904, so each keeps the parity of its
length and with it the inversion of its output.

The utilization of 58.4% lies above the own check's window of 52 to 58%
around the specification's 53%, which the specification sets at RTL
freeze. The outline is frozen, and the change adds 136 um2 of cells to it,
as the plan of the change foresaw (near 5% of the slice). The own check
holds release 1.1's routed slice to the window and bounds the ECO's
growth at 5% of the used area; the ECO'd figure above the window is listed
among the known weaknesses.

Hold repair ran on placement estimates of the whole slice. Besides the
patch's own paths (19 buffers end on the active copy's data inputs and 48 on
the scan inputs of new flops), it buffered release 1.1 paths that the
estimates read below their margin, 17 on the active clear values and 15 on
the shader response data, which release 1.1's sign-off had passed without
them. A try that held every unchanged net of release 1.1 as it was took
182 fewer cells but left 0.6 ps of hold at FF in the flow's extraction, and
was not kept.

5 Timing and budgets before and after
=====================================

Flat timing of the assembled design with the ECO'd slice in all eight
contexts (make flat-timing-eco1) against release 1.1's (make flat-timing),
both from the build of this session's runs T18 and S15, in ps:

+-----------------------------+-------------+-------------+
| Figure                      | Release 1.1 | Release 1.2 |
+=============================+=============+=============+
| Slices, setup, func SS      | +82.2       | +35.3       |
+-----------------------------+-------------+-------------+
| Slices, hold, FF            | +8.6        | +7.9        |
+-----------------------------+-------------+-------------+
| Top, setup, func SS         | +73.8       | +70.3       |
+-----------------------------+-------------+-------------+
| Top, hold, FF               | +8.1        | +8.1        |
+-----------------------------+-------------+-------------+
| Port clock skew, slices to  | 53.0        | 54.9        |
| spine                       |             |             |
+-----------------------------+-------------+-------------+
| Least budget room: shader   | 7.1         | 6.4         |
| inputs, FF hold, top's side |             |             |
+-----------------------------+-------------+-------------+

All 48 budgeted rows hold on both sides in all eight contexts and both
modes. The change of each row between the two builds is Table 3 of the
rop_slice port budgets document, section 6. The slice's side of the
shader inputs grew by about 20 ps at SS setup and 5 ps at FF hold, from
the hold buffers on the shader response data; the top's sides moved by 8
ps at most, through the new timing views alone.

6 Sign-off
==========

The sign-off of rop_slice_eco1 on this build (run S15, taken again in
this session on the same layout) and of rop_top_eco1 (run T18) gave:

::

    PASS  frozen       7 of 7 items passed
          cells_added 1053, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1784
    PASS  goals        10 of 10 items passed
          cells_added 1053 (at most 1536), nets_rerouted 1784 (at most 3072)
    PASS  equiv        6 of 6 items passed
          registers 3779 of 3779 registers' next states proved equal to the synthesised netlist
    PASS  ir           drop/VDD 0.38968 % (at most 0.5), drop/VSS 0.37222 %
    SIGNOFF PASS rop_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  goals        14 of 14 items passed
    FAIL  levels       rop_slice: no run of its own has judged this GDS
    SIGNOFF FAIL rop_top_eco1 (not signed off): 29 passed; failed: levels

T18 ran before the ECO'd slice's own sign-off run existed in that build, so
its levels check failed and its power counted no slice (9.05 mW). Its power
was recorded again by a run of the power check alone once S15's run was
there: 276.6 mW, with each slice at the 33.45 mW of its own run. The clean
release run of commit 6ab771c (runs S16, T19, S17 and T20) gave SIGNOFF
PASS at all four configurations with the record check passed at each,
flat timing and every own check of both releases, and signoff: exit 0.

7 Not checked
=============

- The slice of release 1.2 was not placed again from its RTL, so no run
  shows what a fresh build of the release 1.2 RTL would give.
- Sign-off's DRC ran on 36 of the slice's 80 windows, as it draws them.
