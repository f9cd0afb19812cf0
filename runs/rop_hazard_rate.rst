..  ---------------------------------------------------------------------------
..  rop_hazard_rate.rst : the skewed tiles of +test=hazard
..  ---------------------------------------------------------------------------

====================================
The skewed tiles of +test=hazard
====================================

1 Runs
======

+test=hazard ends with ten skewed tiles (verification, section 5): in each
group of 24 quads one slice, the heavy one, gets three quads in one beat,
and the heavy slice changes from tile to tile. The run measures the rate
from the first line of the second skewed tile to that of the tenth, and
fails below 15.999 pixels a cycle. On the grade at 1.052 ns it reads 16.000
with seed 1 and 15.979 with seeds 2 and 4 (verification, section 11.6).

``make hazard-trace THREADS=4`` on commit 1895875 runs +test=hazard at
1.052 ns with seeds 1, 2 and 4 on a copy of the grade's top bench with
tests/hazard/rop_top_tb_retire_trace.patch, which prints, for every slice,
each reorder allocation, shader request, response, quad retire and marker
retire with its clk cycle and entry, and the first line of each tile.
scripts/retire_trace.py reads each log. The same copy built by the sign-off
command's simulator gave the same events (sorted lines equal at seed 2) and
the same first-line cycles. The traced runs print the same rates as the
sign-off bench: 16.000, 15.979 and 15.979.

2 The two lost cycles, seed 2
=============================

The skewed tiles start at clk cycle 6,269. The table gives the cycle of the
last quad retire of each skewed tile in each slice, from retire_trace.py.

+------+-------+-------+-------+-------+-------+-------+-------+-------+--------+------+
| Tile | 0     | 1     | 2     | 3     | 4     | 5     | 6     | 7     | Latest | Step |
+======+=======+=======+=======+=======+=======+=======+=======+=======+========+======+
| 10   | 7247  | 7248  | 7247  | 7248  | 7249  | 7250  | 7249  | 7250  | 7250   | 192  |
+------+-------+-------+-------+-------+-------+-------+-------+-------+--------+------+
| 11   | 7439  | 7440  | 7439  | 7440  | 7441  | 7442  | 7441  | 7442  | 7442   | 192  |
+------+-------+-------+-------+-------+-------+-------+-------+-------+--------+------+
| 12   | 7631  | 7632  | 7631  | 7632  | 7633  | 7634  | 7633  | 7636  | 7636   | 194  |
+------+-------+-------+-------+-------+-------+-------+-------+-------+--------+------+
| 13   | 7823  | 7824  | 7823  | 7824  | 7825  | 7826  | 7825  | 7828  | 7828   | 192  |
+------+-------+-------+-------+-------+-------+-------+-------+-------+--------+------+

Slices 5 and 7 finish each tile last, and the tile's lines follow the
latest retire. In tile 12 slice 7 finishes two cycles later than before,
and every later tile keeps that offset. The first lines of tiles 11, 12
and 13 come at 7,467, 7,661 and 7,853: the one boundary of 194 cycles.

The two cycles are one blend slot of slice 7. A slice retires a quad only
in a phase-0 cycle, so its slots come every two cycles, and at 16 pixels a
cycle the rasterizer fills every one (specification, section 2.1). The
trace of slice 7 around the slot:

.. code-block:: text

   quad 645  entry 89  allocated 7574  request 7576  response 7579  retired 7582
   quad 646  entry 90  allocated 7576  request 7578  response 7583  retired 7586   slot 7584 lost
   quad 647  entry 91  allocated 7577  request 7579  response 7582  retired 7588

Entry 90 is allocated eight cycles before its slot at 7,584, its request
leaves two cycles after allocation, and the core answers it five cycles
after the request. The response becomes visible at the head of the reorder
queue two cycles later, at 7,585, one cycle after the slot. The quad
retires in the next phase-0 cycle, 7,586, and every later quad of slice 7
one slot later than it would have.

The steer, the rows and the slice run just in time. At the lost slot slice
7's steer queue and ingress FIFO were empty, its reorder queue held five
quads, and rast_ready stayed high in every cycle from 7,520 to 7,600, which
a cycle-by-cycle probe of the same run printed, so the rasterizer delivered
four quads in every cycle. Over seeds 1, 2 and 4 no blend slot was lost for
want of a quad: each of the 10, 12 and 11 retire gaps longer than one slot
had its quad allocated, waiting for its response.

3 Lead and allocation-to-ready time
===================================

For each quad, the lead is the time from its allocation to the slot that
follows the previous retire, and the allocation-to-ready time is two
cycles to the request, the core's time, and two cycles to the ready bit.
The quad keeps its slot when its allocation-to-ready time is at most its
lead. The bench's core answers after 1 to 3 cycles drawn per request (the
range that +test=hazard sets and its skewed tiles keep) plus two, and one
response a cycle, picked among those due from a random start, so a response
can wait one more cycle behind another: the core's time was 3 to 5 cycles.

In slice 7 at seed 2, before quad 646, 175 quads had a lead of 8 cycles and
none of them a core time of 5 (52 took 2, 65 took 3, 58 took 4). Quad 646
was the first with both. A lost slot makes the lead of every later quad of
that slice two cycles longer, and at the full rasterizer rate no slot is
spare to win it back, so each slice loses a slot only when a quad first
needs more than every lead before it. In the 960 quads of each slice the
trace found one or two such losses a slice, most of them in the first
skewed tile (tile 6) and in tiles 8 and 9, before or inside the window.

Whether a loss moves the window depends on the slice and the cycle:

* At seed 2 slice 7 was among the last to finish each tile, and its loss
  at 7,584, inside the window, moved the tile boundary by two cycles.
* At seed 4 slice 5 lost slot 7,484 the same way (lead 8, core time 5), and
  tile 12 took 194 cycles again.
* At seed 1 slices 0 to 3 lost slots between 6,875 and 6,883 and slice 4
  lost slot 7,015, inside the window. Slices 0 to 3 finished four to five
  cycles ahead of the last slices, so their losses left the tile ends in
  place. Slice 4 finished one cycle ahead, and its loss moved the latest
  retire of tile 9 by one cycle, from 7,068 to 7,069, which the two-cycle
  grid of the flush absorbed: the first lines stayed 192 cycles apart.

The seed draws the core times and the picks, and the period and the runs
before +test=hazard move the cycle at which the skewed tiles start, so
whether the first 5-cycle answer on a lead of 8 falls on a last slice
inside the window changes with all three.

4 The bound of the retire rule
==============================

By the specification (interface specification, section 6.2, and slice
microarchitecture, sections 3.1 and 5), a quad retires in the first phase-0 cycle in
which its response is in and the quad before it has retired. From the
allocation and response cycles of each quad, the earliest retire is
therefore the first phase-0 cycle at or after both the slot that follows the
previous retire and the cycle in which the response is visible. This is
the fewest cycles that a design following the rule can take for the quads
as they arrived. retire_trace.py checks every retire against it: at each of
the three seeds, all 7,672 retires after the first of each slice lie at
that cycle, so the grade loses no cycle that the rule does not. Given a copy of
the seed 2 log with one retire of slice 7 moved two cycles later, the check
failed with "2 of 7672 retires not at the first legal slot".

The rasterizer's rate cannot raise the leads either: with rast_ready high
in every cycle, each slice's quads arrive at exactly its blend rate. The
lead is therefore fixed by the first quads after the slice was idle (the
hazard tiles drain completely before the skewed tiles) and grows only by
lost slots. The specification bounds neither the core's response time nor
the lead, so it gives 16 pixels a cycle over a window only when every
slice's lead at the window's start covers the allocation-to-ready time of
the quads inside it.

5 Verdict
=========

The grade meets the specification's retire rule at every retire. The
test's bound, 16.000 pixels a cycle from the second skewed tile on, asks
more than the rule gives: the window starts about one tile after an idle
drain, while the leads are still 7 to 8 cycles and the core can take up to
5, so a first 5-cycle answer on a lead of 8 inside the window costs a blend
slot of the slice that finishes last.

Two ways out were open: a test whose bound follows from the stimulus and
the start, or a design that holds each slice's first retire after an idle
stretch until its lead covers a stated core time. The specification bounds
no core time, so the second would only move the point at which a slot is
lost. Section 6 takes the first.

The runs +test=random +seed=2 +then=hazard and +test=constant_factors
+then=hazard now stand in the grade's run lists at both levels. Both fail
at 15.979 pixels a cycle on RTL and on both netlists (sign-off bench and
gate-level simulation on commit 8074d1f's design files with the release
build's netlists), and they stand in signoff/pending with the coverage and
mutant checks that stop on them.

6 The corrected check
=====================

tbfix/rop_top_tb_skew_bound.patch judges the skewed tiles by three rules of
the specification from their start (verification, section 11.8):

* rast_ready must equal, in every cycle, the steer's queue-space and
  tile-entry rule, applied by a model that follows the beats and tile
  entries that the design takes. The rule holds the rasterizer in three
  cycles of the skewed tiles: two at their start, while the first tile
  entry enters, and one at the boundary into the fourth skewed tile (clk
  cycle 6,859 at seed 1), where the new heavy slice 7 still had one quad in
  its queue and one in the beat register when its three quads came to the
  pins. Each held cycle delays every later quad by one cycle.
* Every request must leave in the cycle that the allocation rule gives from
  the model's send of its record: 4 + r cycles for a slice in row r to
  allocate it, one allocation a cycle, one cycle more when retire reads
  the same dispatch word, and two cycles to the request. A scratch trace at
  seed 2 found every quad allocated 4 + r cycles after its send and
  requested two cycles later.
* The window may be one cycle longer than the retire rule gives from the
  response cycle of each request, for the flush's two-cycle grid.

At seeds 1, 2 and 4 at 1.052 ns, the retires that the rule gives from the
responses equalled the traced retires of all 7,680 quads of each seed, and
the bound reads:

+------+--------------------------+--------------------------+
| Seed | Window                   | Retire rule              |
+======+==========================+==========================+
| 1    | 1,536 cycles, 16.000     | 1,537 cycles, 15.990     |
+------+--------------------------+--------------------------+
| 2    | 1,538 cycles, 15.979     | 1,538 cycles, 15.979     |
+------+--------------------------+--------------------------+
| 4    | 1,538 cycles, 15.979     | 1,538 cycles, 15.979     |
+------+--------------------------+--------------------------+

At seed 1 the rule's tile ends are 1,537 cycles apart and the first lines
1,536: the latest tile end moves by one cycle, which the flush's grid
absorbs (section 3).

make skew-bound on commit ebcec56 ran every bench run of the six
configurations at their own periods with the patches, and all passed. The
mutants that the skewed tiles caught with the old bound, 22 and 29 of
rop_top's list, fail +test=hazard on the steer rule (64 and 6 cycles in
which rast_ready differs); late_retire, a reorder unit that loses one slot
in 128, fails it on the retire bound (1,548 cycles against 1,537 or
1,538); and late_allocation, whose entry 40 waits one cycle before its
allocation, fails it on the request rule, with a window that the retire
bound alone would pass.

7 The flush latency of a chained run
====================================

With the corrected bound alone, +test=random +seed=2 +then=hazard failed
next on check_latency: "slice 0 flush latency last 9 max 25, expected 9".
LATENCY_MAX holds the largest latency since the clk reset (spine
microarchitecture, section 7), the random run's lines waited, and a chain
has no clk reset between its runs, so 25 is the figure that the
specification gives. The locked testbench asks for 9 after any run that
keeps l2_ready high. tbfix/rop_top_tb_latency_chain.patch asks for 9 as the
max only when no line has waited since the last release of rst_n. In the
sign-off command's simulator the $error of a run's first failure ends the
run, so before the bound was corrected this run failed on the rate alone.
