..  ---------------------------------------------------------------------------
..  release_notes.rst : releases, changes, own check results, weaknesses
..  ---------------------------------------------------------------------------

=============================
Damghan ROP release notes
=============================

1 Releases
==========

Each release is signed off by one ``make signoff`` from an empty build
folder in a fresh clone of its commit. The releases are listed below with
the sign-off runs of that clean build (runs table, section 1).

+---------+---------+----------------+-------------------------------------------------------+
| Release | Commit  | Runs           | Contents                                              |
+=========+=========+================+=======================================================+
| 1.0     | b6f171b | S9, T14        | both levels signed off, release runs passed           |
+---------+---------+----------------+-------------------------------------------------------+
| 1.1     | 14c9154 | S11, T16       | same RTL (752f287), outlines, pins and grid; slice    |
|         |         |                | port budgets met in every placed context, SYMMETRY in |
|         |         |                | the slice LEF, routed DEFs, scan chains and clock     |
|         |         |                | insertion in the hand-off                             |
+---------+---------+----------------+-------------------------------------------------------+
| 1.2     | 6ab771c | S17, T20       | constant blend factors (codes 11 to 14) and           |
|         |         |                | BLEND_CONSTANT at 0x0C by a functional ECO on the     |
|         |         |                | routed slice of 1.1, the top of 1.1 unchanged         |
+---------+---------+----------------+-------------------------------------------------------+
| 1.2.1   | ab0ba83 | S19, T22       | the layouts of 1.2, with the run saturate_window in   |
|         |         |                | both testbenches of both releases                     |
+---------+---------+----------------+-------------------------------------------------------+
| 1.3     | e724e02 | S25, T36       | 950 MHz speed grade of 1.2's function: L2 output      |
|         |         |                | stage, new outlines, the l2_ready window closed, the  |
|         |         |                | testbench watchdog fix taken from the lock            |
+---------+---------+----------------+-------------------------------------------------------+
| 1.4     | 330621e | S27, T42, T43  | the spine's commit and ring reset repairs at 850 MHz: |
|         |         |                | rop_top_eco2 laid out from synthesis around 1.2's     |
|         |         |                | slice; the grade's top laid out again with them       |
+---------+---------+----------------+-------------------------------------------------------+

2 Release 1.1
=============

Release 1.1 keeps the RTL, outlines, pins and supply grid of release 1.0 and
changes the following.

* Flat timing splits each slice port path at the arrival on the slice's
  clock pin, as the slice's own sign-off counts, with inputs and outputs in
  rows of their own. The old split had put the top's clock-tree difference
  at that pin on the slice's side, so the slice's side read negative at FF
  hold while its sign-off passed (rop_slice port budgets, section 3.1).
* Every slice port group has a maximum and a minimum outside delay, derived
  from the top's side in the eight contexts with one repair buffer of
  margin. Shader inputs have 640 ps (was 500) down to -30 ps, shader
  outputs 750 ps and flush outputs 690 ps. The dispatch, flush, done and
  shader ports have negative minima, which the slice now holds itself. The
  scan ports carry no data in mode func, and their paths within clk are
  false there.
* The slice was rebuilt against these budgets (synthesis reads them, 14,845
  cells against 14,733), and the top on the new views. The top no longer
  puts a hold buffer on any sh_req_ready, holds 7,012 hold buffers against
  8,148, and its setup margin on l2_ready rose from +52.6 to +88.3 ps.
* The slice LEF states SYMMETRY Y, since the east slices are placed MY.
* ``make handoff`` also hands off the routed DEFs of both levels, the scan
  chains of both levels as chain lists and SCANDEF, and the slice's clock
  insertion by corner, each required by the manifest.
* ``make checks-port-budgets`` holds both sides of every budget in all eight
  contexts.

3 Release 1.2
=============

Release 1.2 adds constant blend factors to release 1.1 by a functional ECO
on the routed slice. The changes are the following.

* Factor codes 11 to 14 (CONSTANT_COLOR, ONE_MINUS_CONSTANT_COLOR,
  CONSTANT_ALPHA, ONE_MINUS_CONSTANT_ALPHA) and the slice register
  BLEND_CONSTANT at 0x0C, a shadow register with an active copy that a quad
  uses at its retire, like its blend state (interface specification,
  sections 6.3, 8.2 and 9). Release 1.1 gives the factor 0 for codes 11 to
  14 and reads 0 at 0x0C.
* rtl/ and tb/ stay as released. eco/ holds the RTL patch and the test
  patch (reference model, ring driver, both benches), and make applies them
  to a copy in build/eco1/src. Four new runs in each bench
  (constant_factors, constant_register, constant_refused,
  constant_boundary) were each seen to fail on the RTL of 1.1
  (``make eco1-tests-on-1.1``).
* The ECO stage (``make slice-eco1``, flow/slice_eco/) starts from the
  routed slice of 1.1 that make rebuilds. The patch is cut at the
  multiplier operands, the ring output data and the outputs of the
  registers it reads, synthesized alone (768 cells, 160 scan flops, one
  clock gate), placed with every start cell locked, restitched into the
  chains of its clock domain, repaired in both modes at SS and FF, routed
  incrementally and filled last. It added 1,053 cells, removed, resized or
  moved none, and rerouted 1,784 nets (ECO run record). The routed slice is
  proved equal to the resynthesized patched RTL.
* The top of 1.2 is the routed top of 1.1 with the ECO'd slice's views and
  GDS. Its DEF, netlist and parasitics equal those of 1.1
  (checks-top-unchanged).
* The sign-off configurations rop_slice_eco1 and rop_top_eco1 have
  [frozen] tables against the databases of 1.1 and the ECO's goals.
* ``make handoff-eco1`` hands off the 1.2 views to build/handoff_eco1. Only
  the slice's views change, with the top's GDS, which merges the slice's,
  and its chain list, whose slice chains grew (integration notes, section
  11).

4 Release 1.2.1
===============

Release 1.2.1 has the layouts of release 1.2 and completes the testbenches
before they are frozen.

* Both testbenches gain the run saturate_window (verification document,
  section 10.9), which sets a known destination alpha in every pixel of a
  tile and blends at the edges of the window of SRC_ALPHA_SATURATE. It is
  part of the bench of all four sign-off configurations. The test patch of
  release 1.2 was carried onto the new testbench, less the plusarg then,
  which moved into rop_top_tb of release 1.1, and rop_slice_tb takes it
  too.
* ``make signoff SIGNOFF_FLAGS=--release`` runs each configuration against
  the release bars, so that one clean build is both the sign-off run and
  the release run.
* CI shares the machine's threads among its four lanes by their weight.

The figures of release 1.2.1 below come from its release run, one
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder in a
fresh clone of commit ab0ba83 (runs S18, T21, S19 and T22). Figures from
the layouts equal those of release 1.2 (runs S17 and T20), which has the
same layouts. Figures that touch the register files rest on their
typical-only timing views and are estimates.

+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Target                       | Limit               | Measured                                   | Run                     |
+==============================+=====================+============================================+=========================+
| Sustained rate               | 16 pixels a cycle   | 16.000                                     | bench, workload run     |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Flush latency, every slice   | equal, at most 10   | 9 in all eight                             | bench,                  |
|                              |                     |                                            | checks-flush-latency    |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Testbench                    | every run passes    | 12 runs of the top bench at both levels,   | sign-off bench, gatesim |
|                              |                     | RTL and both netlists                      |                         |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Coverage, lines and branches | 90%                 | 100% and 100% at both levels               | sign-off coverage       |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Mutants, all / control       | 85% / 70%           | top 97% / 100%; slice 90% / 85% at release | sign-off mutants, CI    |
|                              |                     | (top bench alone), 97% / 95% with the      |                         |
|                              |                     | slice bench                                |                         |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Slice setup / hold, SS / FF  | >= 0                | +45.9 ps / +8.2 ps                         | sign-off slack, S19     |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Top setup / hold, SS / FF    | >= 0                | +88.3 ps / +7.3 ps                         | sign-off slack, T22     |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Flat setup / hold, 8         | >= 0                | top +70.3 / +8.1 ps, slices +35.3 / +7.9   | make flat-timing-eco1   |
| contexts and top             |                     | ps                                         |                         |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| IR drop, slice / top         | 0.5% / 2.5%         | 0.39% / 2.04%                              | sign-off ir             |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| IR drop, slice plus top,     | 3%                  | VDD 2.37%, VSS 2.42%                       | checks-ir-drop          |
| each rail                    |                     |                                            |                         |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Skew at port registers       | 60 ps               | slice 11.4, top 22.0, slices against spine | checks-port-clock       |
|                              |                     | 54.9 ps                                    |                         |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| ECO cells added / removed /  | 1,536 / 0 / 0,      | 1,053 / 0 / 0, 1,784                       | sign-off goals          |
| moved, nets rerouted         | 3,072               |                                            |                         |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Top changed by the ECO       | nothing             | DEF, netlist, SPEF equal                   | sign-off frozen,        |
|                              |                     |                                            | checks-top-unchanged    |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| DRC, LVS, routing            | clean               | pass at both levels                        | sign-off drc, lvs,      |
|                              |                     |                                            | routing                 |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Scan chains                  | every chain flushes | 4 in the slice (3,778 flops), 40 in the    | checks-scan-slice,      |
|                              |                     | top                                        | checks-scan-top         |
+------------------------------+---------------------+--------------------------------------------+-------------------------+
| Power at SS, workload        | none                | slice 33.4 mW, top 276.6 mW                | sign-off power          |
+------------------------------+---------------------+--------------------------------------------+-------------------------+

After the release commit, ``make survivor-proofs`` (commit 6aa3022) added
proofs that the slice's surviving mutants 25 and 101 change no write that a
register file takes, at both releases, and CI runs it. The layouts and
benches are those of ab0ba83.

5 Own check results
===================

``make checks`` runs the own checks of release 1.1 and ``make checks-eco1``
those of release 1.2. ``make checks-selftest`` shows each of them failing on
a bad input, and ``make flat-timing-selftest`` does the same for flat
timing (own checks, section 3). The figures below come from the clean
release run of commit ab0ba83 (runs S18, T21, S19 and T22), which repeated
those of commit 6ab771c (runs S16, T19, S17 and T20).

+----------------------+-------------------------------+----------------------+----------------------+
| Check                | Target                        | Release 1.1          | Release 1.2          |
+======================+===============================+======================+======================+
| checks-fourstate     | no unknown control output     | 0 unknown events     | 0 unknown events     |
|                      | after reset                   |                      |                      |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-scan-slice,   | a pattern through every chain | 4 and 40 chains pass | 4 and 40 chains pass |
| checks-scan-top      |                               |                      |                      |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-utilization   | 53% (52 to 58%) at RTL        | 56.7%                | 58.4%, +3.1%         |
|                      | freeze, an ECO keeps the core |                      |                      |
|                      | and adds at most 5%           |                      |                      |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-vt-mix        | SLVT at most 32%              | 0.0% and 4.5%        | 0.0% and 4.5%        |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-channels      | at most 10 um                 | 8.64 um              | 8.64 um              |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-port-clock    | skew at most 60 ps            | 53.0 ps worst        | 54.9 ps worst        |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-flush-latency | equal, at most 10             | 9 in all eight       | 9 in all eight       |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-ir-drop       | 3% a rail                     | 2.41% worst          | 2.42% worst          |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-port-budgets  | both sides within every slice | 48 rows, 8 of 8 each | 48 rows, 8 of 8 each |
|                      | port budget, 8 contexts       |                      |                      |
+----------------------+-------------------------------+----------------------+----------------------+
| checks-top-unchanged | 1.2's top DEF, netlist and    | \-                   | equal                |
|                      | SPEF equal 1.1's              |                      |                      |
+----------------------+-------------------------------+----------------------+----------------------+
| flat-timing          | no negative slack             | +8.1 ps worst (hold, | +7.9 ps worst (hold, |
|                      |                               | FF)                  | FF, slices)          |
+----------------------+-------------------------------+----------------------+----------------------+

6 Known weaknesses
==================

The weaknesses below are known in release 1.2.1, each with its figure from
the runs named in section 5.

* The ECO'd slice's utilization is 58.4%, above the upper edge (58%) of the
  own check's window around the specification's 53%. The specification
  sets that target at RTL freeze, and the ECO keeps release 1.1's outline
  (56.7%), so the check holds release 1.1's layout to the window and the
  ECO's growth to 5% of the used area (+3.1%).
* The ECO costs the slice 30.4 ps of setup margin (+76.3 to +45.9 ps at
  sign-off). The worst path runs through release 1.1's factor select of
  channel 2 and the patch's OR gate into the multiplier.
* Hold repair in the ECO ran on placement estimates of the whole slice, and
  put 32 buffers on release 1.1 paths that release 1.1's sign-off had
  passed without them (ECO run record, section 4).
* The skew between the slices' port registers and the spine's row
  registers is 54.9 ps in release 1.2 (53.0 ps in 1.1) against the 60 ps
  that the spine edge's budgets allow (u_slice_0).
* The least budget room is on the shader inputs at FF hold. The top's side
  is -23.6 ps in release 1.2 (-22.9 ps in 1.1) against a minimum of -30 ps.
  The margins of all budgets are one repair buffer, derived from one build
  (rop_slice port budgets, section 2.1).
* The top's setup margin is set by l2_ready, which enables the 538
  registers of the output bank along the south edge inside the 411 ps that
  the L2 budget leaves, +88.3 ps at sign-off and +70.3 ps flat in 1.2. Hold
  is the thinner margin at the top, +7.3 ps at sign-off on a scan shift
  hop.
* flush_data_valid of each row's east slice selects the row's 128-bit merge
  and ends on the enable of the merge clock gate through two inverters and
  six buffers. It meets setup by about 410 ps, and the flush outputs' 690 ps
  budget takes it as built. The select lies in the frozen RTL.
* The slice's false paths from scan_in and to scan_out within clk in mode
  func are proved on the input side by the equivalence of the routed slice
  with its RTL (scan_en held at 0, scan_in free). The output side rests on
  sign-off's comparison of the top with its RTL, not on an own proof
  (rop_slice port budgets, section 2).
* The top bench's release 1.2 design runs four of release 1.1's runs
  behind another in one simulation, since the sign-off command takes
  twelve runs of a bench at most (verification document, section 10.3).
  saturate_window is joined in the same way at both releases, and only
  behind a run that leaves no latency above 9, because the latency
  registers keep their largest value (section 10.9).
* One of the top's 30 mutants survives in release 1.2 (verification
  document, section 10.6), beside the equivalent ones. It inverts the write
  clock of one register file, which zero-delay simulation cannot show
  (release 1.1's survivor 15). Top mutant 2, in the compare of
  SRC_ALPHA_SATURATE, is caught by the run saturate_window of release
  1.2.1.
* The slice's survivors 25 and 101 change the write-back registers only in
  cycles without a valid product, and so only the pins of an idle register
  file, which no port shows (verification document, section 7.2). A proof
  of the tile buffer holds them (``make survivor-proofs``, section 10.10),
  but no run catches them.
* The spine has 23,855 cells at synthesis against the plan's 16,000, and
  the slice's sign-off limits allow 46,000 cells against the plan's 23,000.
* Power and IR drop of rop_top_eco1 count the slices only when the
  ECO'd slice's own sign-off run is in the build, which make signoff runs
  first. Run T18 needed its power taken again for that reason (runs table,
  section 1).

7 Release 1.3
=============

Release 1.3 is a 950 MHz speed grade of release 1.2's function
(specification, section 8), signed off at commit e724e02 by one ``make
signoff SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=--release`` from an empty
build folder in a fresh clone (8 threads, 8,754 s; runs S25 and T36, run
record 950 MHz grade, the release run). It ran from the lock to the grade's RTL freeze, a
first full pass, closure and the release run.

Changes:

* The locked limits of rop_slice_950 and rop_top_950 are in, with the die
  areas of the grade's outlines.
* The spine has a two-entry L2 output stage (grade950/rop_top_950_rtl.patch),
  with l2_ready reaching 19 flops instead of about 560, and ten FIFO credits.
* The slice is 101.952 x 77.760 um and the top 252.558 x 388.800 um, each
  pin of the slice at its release 1.1 layer and height.
* The slice's port budgets come from the grade's eight contexts.
* The top's root muxes are AO22 with one pin a clock, and the registers that
  l2_ready reaches have a clock branch of their own, about 25 ps ahead of
  the mean. The flow guards the top's inputs and the L2 outputs by 20 ps at
  setup from the clock tree on (runs T29 to T34).
* Both testbenches, taken from the lock at commit c51536c, count their
  watchdogs only over cycles with work outstanding, and the test patch of
  release 1.2 applies to them without an offset. The ring reset run that
  failed at 1.052 ns passes, signoff/pending is gone, and the stand-ins of
  the closure (the watchdog patch, make watchdog-fix and make
  function-950-reordered) were removed at commit e724e02.
* make signoff builds and signs off the grade after releases 1.1 and 1.2,
  times it flat with the window of the l2_ready registers, and writes the
  window report. make handoff-950 writes the grade's views (integration
  notes, section 12).
* CI runs the grade's lock, design, bench, coverage and mutant checks at
  both levels, and its flows through placement.

Runs: S20 to S23 and T23 to T28 (first pass), T29 to T35 and S24 (run
record 950 MHz grade, the l2_ready input window), S25 and T36 (the release
run).

Own check results of the grade in the release run, which equal those of
the closure run (own checks, section 7):

+----------------------+-------------------------------+-----------------------------------+
| Check                | Target                        | Release 1.3                       |
+======================+===============================+===================================+
| checks-fourstate     | no unknown control output     | 0 unknown events                  |
|                      | after reset                   |                                   |
+----------------------+-------------------------------+-----------------------------------+
| checks-scan-slice,   | a pattern through every chain | 4 and 40 chains pass              |
| checks-scan-top      |                               |                                   |
+----------------------+-------------------------------+-----------------------------------+
| checks-utilization   | 53% (52 to 58%)               | 56.6%                             |
+----------------------+-------------------------------+-----------------------------------+
| checks-vt-mix        | SLVT at most 32%              | 0.5% and 7.5%                     |
+----------------------+-------------------------------+-----------------------------------+
| checks-channels      | at most 10 um                 | 8.640 um                          |
+----------------------+-------------------------------+-----------------------------------+
| checks-port-clock    | skew at most 60 ps            | slice 16.4, top 53.2, slices      |
|                      |                               | against spine 56.4 ps             |
+----------------------+-------------------------------+-----------------------------------+
| checks-flush-latency | equal, at most 10             | 9 in all eight                    |
+----------------------+-------------------------------+-----------------------------------+
| checks-ir-drop       | 3% a rail                     | VDD 2.568%, VSS 2.168%            |
+----------------------+-------------------------------+-----------------------------------+
| checks-port-budgets  | both sides within every slice | 48 rows, 8 of 8 each              |
|                      | port budget, 8 contexts       |                                   |
+----------------------+-------------------------------+-----------------------------------+
| flat-timing-950      | no negative slack; l2_ready   | slices +49.7 / +9.2, top +18.1 /  |
|                      | registers +10 setup, +5 hold  | +8.0 ps; l2_ready in +18.1 /      |
|                      |                               | +13.5, out +24.5 / +18.6 ps       |
+----------------------+-------------------------------+-----------------------------------+

Known weaknesses of the grade, each with its figure from runs S25 and T36:

* The rate of +test=hazard depends on the seed and the period: release
  1.1 reads 15.979 pixels a cycle in the skewed tiles with seeds 2 to 8
  at 1.176 ns, the grade with seeds 2, 4, 5, 6 and 8 at 1.052 ns and 2
  and 4 to 8 at 1.176 ns, and release 1.1 at 1.052 ns, a period it is
  not built for, with seed 1 (verification, section 11.6). Seed 1, the
  bench's own, gives 16.000 at every specified period. Release 1.2 was
  not run with other seeds. After the release, the cause was traced on
  the grade (run record: the skewed tiles of +test=hazard): the slice
  that finishes a tile last loses one blend slot when a shader response
  first comes later than its lead, and the grade retires every quad at
  the first slot that the retire rule allows, so the test's bound asks
  more than the rule gives. From commit 8074d1f the grade's run lists
  hold two runs that start the skewed tiles at such a point; both fail
  at 15.979 pixels a cycle on the locked testbench and stand in
  signoff/pending with the coverage and mutant checks that stop on them.
  Commits 88800f0 and ebcec56 correct the test in two testbench patches
  outside tb/ (verification, section 11.8): the skewed tiles are judged
  by the steer's hold rule in every cycle, the allocation rule for each
  request and the retire rule from each response, and a chained run's
  LATENCY_MAX may keep the first run's waits. With them every bench run
  of the six configurations passes at its own period. The weakness stays
  open until the lock takes the patches. Releases 1.1 and 1.2 keep their
  frozen run lists, and the locked testbench reads 15.979 for them at
  the seeds and periods above.
* The window of the l2_ready registers rests on their own branch. A change
  to the top's tree or to the mean arrival needs the window report
  (make l2-window-950) and flat timing read again.
* The l2_ready registers run about 25 ps ahead of the mean, so the top's
  own port registers spread over 53.2 ps in checks-port-clock, and the
  slices against the spine over 56.4 ps, against 60 ps; the first pass read
  25.2 ps for the top's own.
* The top's setup margin is +23.7 ps at sign-off and +18.1 ps flat, against
  +88.3 and +70.3 ps at 850 MHz. Slice hold is +5.8 ps at sign-off (shift,
  FF), and flat timing read +9.2 ps inside the slices.
* The slice's mutant score at the release bars is 27 of 30 and 17 of 20
  with the design's own bench, as in release 1.2.1; the slice bench raises
  it to 29 and 19 but does not count at a release.
* Figures that touch the register files rest on their typical-only timing
  views and are estimates.

8 Release 1.4
=============

Release 1.4 repairs two faults of the spine's ring side (run record: spine
repairs). A commit that still reads pending at the third ring edge after
rst_n falls is now carried out again once clk leaves reset, and a ring
reset that a commit holds off drops every word when it is applied
(interface specification, section 2). At 850 MHz the repair is a
configuration of its own, rop_top_eco2, since the RTL of release 1.1 and
the patches of release 1.2 stay as they are. The grade takes the same
patch after its own.

Changes:

* eco2/rop_top_eco2_rtl.patch changes rop_spine_config alone: a commit
  that sees a reset of clk once its copy has been acknowledged returns to
  WAIT and is requested again, and a held ring reset keeps the slices'
  ring reset low for two cycles.
* eco2/rop_top_eco2_tb.patch adds the runs commit_clk_reset and
  ring_reset_held to rop_top_tb, chained behind constant_register and
  constant_refused in the run lists of rop_top_eco2 and rop_top_950
  (verification, section 12). make eco2-tests shows each failing without
  the repair and passing with it, at both periods.
* rop_top_eco2 is laid out from synthesis by release 1.1's top flow with
  release 1.2's slice views and release 1.1's outline, pins and grid. Its
  route gate is -70 ps in the flow's view, since the flow guards the inputs
  by 60 ps at setup (flow/top/release_1_4.tcl). make signoff builds, signs
  off, times flat and checks it after release 1.2, and make handoff-eco2
  writes its views.
* The grade's top is laid out again from synthesis with the repair; its
  slice is unchanged.
* CI runs the lock, design, bench, coverage and mutant checks of
  rop_top_eco2 and its early run.

Runs: the release run of commit 330621e (runs S26 to S28 and T40 to T44),
in which the first run of rop_top_eco2 stopped at once, because a release
run cannot also write the record. rop_top_eco2 was then signed off with
--record on the same build (T42), which wrote its figures to
runs/signoff.csv, and against the release bars (T43). The slices and the
tops of releases 1.1 and 1.2 gave the figures of release 1.2.1 again.

The figures of release 1.4 at 850 MHz, slice from run S27 and top from
runs T42 and T43:

+-------------------------------------+-------------------------------+------------------------+
| Figure                              | Target                        | Release 1.4            |
+=====================================+===============================+========================+
| Setup SS / hold FF, slice           | >= 0                          | +45.9 / +8.2 ps        |
+-------------------------------------+-------------------------------+------------------------+
| Setup SS / hold FF, top             | >= 0                          | +46.4 / +7.4 ps        |
+-------------------------------------+-------------------------------+------------------------+
| Flat setup / hold, top; slices      | >= 0                          | +37.6 / +8.1; +35.3 /  |
|                                     |                               | +7.9 ps                |
+-------------------------------------+-------------------------------+------------------------+
| Bench, RTL and both netlists        | every run                     | 12 runs, gate-level 24 |
|                                     |                               | of 24                  |
+-------------------------------------+-------------------------------+------------------------+
| Coverage, lines / branches          | 90%                           | 100% / 99.73%          |
+-------------------------------------+-------------------------------+------------------------+
| Mutants, all / control              | 85% / 70%                     | 96.7% / 100%           |
+-------------------------------------+-------------------------------+------------------------+
| IR drop, top; slice plus top        | 2.5%; 3% a rail               | VDD 1.98%, VSS 2.04%;  |
|                                     |                               | VDD 2.37%, VSS 2.42%   |
+-------------------------------------+-------------------------------+------------------------+
| Port-register skew: slice, top,     | 60 ps                         | 11.4, 28.9, 49.5 ps    |
| slices against spine                |                               |                        |
+-------------------------------------+-------------------------------+------------------------+
| SLVT, slice / top                   | 32%                           | 0.0% / 4.6%            |
+-------------------------------------+-------------------------------+------------------------+
| Power at SS, workload               | none                          | 276.9 mW               |
+-------------------------------------+-------------------------------+------------------------+

Every own check of release 1.4 passed (checks-eco2, flat-timing-eco2),
with the slice's utilization and port budgets as in release 1.2.

The grade's top is laid out again and then takes one hold pad by an ECO
on the routed top (flow/top/hold_eco.tcl with the list
flow/top/grade_950_hold_eco.tcl): a BUFx2 in front of u_row_1._0736_,
behind u_slice_3's disp_credit, which keeps the top's side of the disp_*
outputs at FF hold within its share in u_slice_3 (-5.4 ps against
-15 ps). No other net's wire changes. The top then reads +24.0 ps of
setup and +7.0 ps of hold at sign-off (run T45), +20.1 / +8.0 ps flat at
the top and +49.7 / +9.2 ps in the slices. The l2_ready registers read
+20.1 / +8.0 ps into them and +30.0 / +13.1 ps out of them. Every own
check of the grade passes (checks-950), port budgets in 48 of 48 rows.
The grade's configurations stay OPEN at the head of main on the rows of
the skewed tiles (section 7).

Known weaknesses of release 1.4:

* The branch of the repair that sends a commit from REQUEST to WAIT (the
  acknowledge and the clk reset seen in the same ring cycle) is the one
  branch of the RTL that no run reaches (coverage, rop_spine_config.sv
  line 226 of the patched source).
* Without the repair, +test=ring_reset_held catches 17 of its 18 cases;
  the case of two edges with the last beat at F + 7 leaks no word at the
  beat time that the run uses (verification, section 12.2).
* The top's worst paths run from l2_ready into the output bank and
  u_gather.count, +46.4 ps at sign-off against +88.3 ps in release 1.2.
  The flow's hold repair for the shift mode put six buffers on the path to
  u_gather.count[2] (run record: spine repairs, section 3).
* Releases 1.1 to 1.3 keep both faults.

