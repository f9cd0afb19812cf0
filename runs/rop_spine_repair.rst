..  ---------------------------------------------------------------------------
..  rop_spine_repair.rst : commit and ring reset repairs of the spine
..  ---------------------------------------------------------------------------

==============================================
Spine repairs: commit after a reset, ring reset
==============================================

1 Faults and repairs
====================

Both faults lie in the ring side of rop_spine_config, and releases 1.1 to
1.3 have them at both clocks.

A reset of clk after the copy of a commit clears commit_ack (the
scheduler's rst or !commit_request branch) and returns the active copies to
their reset values. The ring side moved from REQUEST to RELEASE on the
acknowledge seen high and from RELEASE to IDLE on it seen low, and used the
synchronized clk reset (clk_reset_seen) only for the ring reset hold. A
reset that fell in the last ring cycles of a commit therefore ended the
handshake as if the copy still stood: pending cleared early, and the next
tile was drawn with the reset configuration. The repair sends the commit
back to WAIT, whose count has ended, when clk_reset_seen is high in
RELEASE or in REQUEST with the acknowledge seen high. WAIT raises the
request again once the acknowledge is seen low, and the copy is made once
clk leaves reset.

A held ring reset was applied for one ring cycle, so slice_ring_rst_n was
low for one cycle. A slice node clears its input register while ring_rst_n
is low at its pin and its output register one cycle later, so every second
word in the slice chain passed on, and word_rst, which ends with
slice_ring_rst_n, let those words out of ring_out. The repair holds the
slices' ring reset for a second cycle (owed_applied) when a held reset is
applied.

The repair is eco2/rop_top_eco2_rtl.patch, applied to release 1.2's
sources for release 1.4 and after the grade's own patches for the grade.

2 Tests before and after the repair
===================================

The two runs of verification, section 12, ``make eco2-tests`` on commit
330621e, in the four-state simulator:

+----------------------------------+-----------+-----------------+-----------------+
| Run                              | Period    | Without repair  | With repair     |
+==================================+===========+=================+=================+
| commit_clk_reset, release 1.4    | 1.176 ns  | BENCH FAIL      | BENCH PASS      |
| sources                          | 1.052 ns  | BENCH FAIL      | BENCH PASS      |
+----------------------------------+-----------+-----------------+-----------------+
| ring_reset_held, release 1.4     | 1.176 ns  | BENCH FAIL      | BENCH PASS      |
| sources                          | 1.052 ns  | BENCH FAIL      | BENCH PASS      |
+----------------------------------+-----------+-----------------+-----------------+
| commit_clk_reset, grade sources  | 1.176 ns  | BENCH FAIL      | BENCH PASS      |
|                                  | 1.052 ns  | BENCH FAIL      | BENCH PASS      |
+----------------------------------+-----------+-----------------+-----------------+
| ring_reset_held, grade sources   | 1.176 ns  | BENCH FAIL      | BENCH PASS      |
|                                  | 1.052 ns  | BENCH FAIL      | BENCH PASS      |
+----------------------------------+-----------+-----------------+-----------------+

Without the repair, +test=commit_clk_reset reads COMMIT 1 up to ring edge
30 and 0 from edge 31 after a fall ahead of edge 28, and fails on the first
pixel of the tile after the reset (00000000 where 22334455 was due).
+test=ring_reset_held fails on the word taken at F - 5, which left ring_out
at F + 14, followed by those taken at F - 3, F - 1 and F + 1.

On the netlists, the sign-off command's gate-level check ran both chained
runs (+test=constant_register +then=commit_clk_reset and
+test=constant_refused +then=ring_reset_held) on configurations written by
scripts/grade_benches.py with --runs and the testbench of release 1.4 or of
the grade, from three random starts and from all ones:

+--------------------------------------------+-------------+---------------------------+
| Netlists                                   | Items       | First failure             |
+============================================+=============+===========================+
| release 1.2's top (release 1.1's layout),  | 0 of 4 pass | the commit case at edge   |
| synthesized and final, 1.176 ns            |             | 28; the word of F - 5     |
+--------------------------------------------+-------------+---------------------------+
| the grade's top before the repair (a build | 0 of 4 pass | the same                  |
| of commit bfc75ee), 1.052 ns               |             |                           |
+--------------------------------------------+-------------+---------------------------+

Every item failed from all four starts with the reasons above. The
netlists with the repair ran every bench run, these two included, in the
gate-level check of the release run (section 4).

3 Layouts
=========

Both tops were laid out again from synthesis with the repaired sources. The
slices are unchanged: release 1.4 takes release 1.2's slice, and the grade
its own.

The first layout of release 1.4's top (T37) stopped at the route gate:
global routing left setup at -58.7 ps at SS in the flow's view. The path
runs from l2_ready to u_gather.count[2] through six hold buffers, which
the repair after global routing put in for the shift mode, where that
register missed hold by 11.4 ps after the clock tree. The flow guards the
inputs by 60 ps at setup, so sign-off's view of the same path is about
+1 ps. flow/top/release_1_4.tcl sets the gate to -70 ps for that reason,
and the layout (T38) then routed with no violation and ended at -19.2 ps
in the flow's view after extraction. Sign-off's timing checks on it read
+46.4 ps of setup and +7.4 ps of hold.

The grade's top (T39) routed at the grade's own gate with +3.6 ps in the
flow's view after extraction, with its guard of 20 ps, and sign-off's
timing checks read +24.0 ps and +7.0 ps, against +23.7 and +7.7 ps in
release 1.3. Its worst path is from l2_ready to the output stage's select,
as before.

4 The release run
=================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release "ECO2_SIGNOFF_FLAGS=--release
--record" G950_SIGNOFF_FLAGS=--record`` ran from an empty build folder in a
fresh clone of commit 330621e (8,443 s). Its layouts of both new tops equal
those of T38 and T39. It signed off releases 1.1 and 1.2 against the
release bars (S26, T40, S27, T41) and the grade with --record (S28, T44).
Its run of release 1.4's top stopped at once:

.. code-block:: text

   signoff run signoff/rop_top_eco2.toml --release --record -j 8 --out build/signoff/rop_top_eco2
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

checks-eco2 then failed on its IR drop sum alone, for want of that report.
On the same build, ``make signoff-top-eco2 ECO2_SIGNOFF_FLAGS=--record``
(T42) wrote the figures of rop_top_eco2 to runs/signoff.csv, and ``make
signoff-top-eco2 ECO2_SIGNOFF_FLAGS=--release`` (T43) signed it off against
the release bars. checks-eco2 ran again after T43 and passed every check
(IR drop VDD 2.369%, VSS 2.415%).

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rop_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rop_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rop_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN rop_slice_950 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN rop_top_950 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; ...

The two lines of rop_top_eco2 are T42's and T43's, whose figures are equal,
but for a simulation's run time, and whose record check passed on the
figures that T42 wrote. In T42 every bench run passed on the RTL and on
both netlists from all four starts (24 of 24 gate-level items, the two
chained runs of the repairs included), coverage read 100% of lines and
99.73% of branches, and mutants 29 of 30 and 20 of 20. The one branch not
reached is the repair's REQUEST to WAIT step, taken when the acknowledge
and the clk reset are first seen in the same ring cycle
(rop_spine_config.sv, line 226 of the patched source). In T44 the two new
chained runs passed on the RTL and on both netlists; the four failing
gate-level items and the two failing bench runs are the hazard runs of
signoff/pending.

+-------------------------------+-------------+-------------+-------------+
| Figure                        | Release 1.2 | Release 1.4 | Grade       |
+===============================+=============+=============+=============+
| Top setup SS / hold, ps       | +88.3 /     | +46.4 /     | +24.0 /     |
|                               | +7.3        | +7.4        | +7.0        |
+-------------------------------+-------------+-------------+-------------+
| Flat top setup / hold, ps     | +70.3 /     | +37.6 /     | +20.1 /     |
|                               | +8.1        | +8.1        | +8.0        |
+-------------------------------+-------------+-------------+-------------+
| Top cells at synthesis        | 23,855      | 23,869      | 26,672      |
+-------------------------------+-------------+-------------+-------------+
| Top power at SS, mW           | 276.6       | 276.9       | 309.3       |
+-------------------------------+-------------+-------------+-------------+
| Top IR drop, worst rail       | 2.04%       | 2.04%       | 2.13%       |
+-------------------------------+-------------+-------------+-------------+

The grade's release 1.3 top read +23.7 / +7.7 ps at sign-off and +18.1 /
+8.0 ps flat. Every own check of release 1.4 passed. The grade's
checks-port-budgets failed on one row: the top's side of the disp_*
outputs at FF hold in mode func reads -15.1 ps in u_slice_3, against its
share of -15 ps, where release 1.3's top kept to every share. Both sides
together keep +47.2 ps, and flat timing passes. The row went into
signoff/pending, and left it once a hold pad by ECO on the routed top
closed it (run record: hold ECO of the grade's routed top). ``make handoff-eco2`` and ``make
handoff-950`` on the same build wrote 21 and 35 views with their manifests.

5 Not run
=========

make skew-bound, the corrected check of the skewed tiles, was not run
with the repairs. The two hazard runs of T44 read 15.979 pixels a cycle
in the skewed tiles, as the pending rows give for the grade before the
repairs. The combined reset of section 2 of the
interface specification (both resets over a pending commit) has no run of
its own.
