# Damghan ROP

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7. One hardened slice (rop_slice: reorder queue, blend unit and tile
buffer, five two-port register files) is placed eight times in mirrored
pairs around a spine (rop_top) that steers rasterizer quads, schedules the
four tile slots with their flush barrier and gathers flushed lines onto the
512-bit L2 write link. Release 1.4 is the 850 MHz design (clk 1.176 ns)
with two repairs of the spine's ring side: a commit that a reset of clk
meets in its last ring cycles is carried out again, and a held ring reset
drops every word. Its top (rop_top_eco2) is laid out from synthesis around
release 1.2's slice. The 950 MHz grade (clk 1.052 ns; rop_slice_950,
rop_top_950) carries the same repairs in a top laid out again.

<img src="runs/rop_top_eco2_layout.png" alt="routed rop_top_eco2" width="260">

## Targets and results

Every figure below comes from the release run of commit e4df9c6: one
`make signoff THREADS=8 SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=` from
an empty build folder in a fresh clone (10,621 s), which signed off
releases 1.1, 1.2 and 1.4 against the release bars (runs S29, T46, S30,
T47 and T48) and the grade without them (S31, T49), each on the figures
that runs/signoff.csv records: release 1.4's from runs T42 and T43 of the
release run of commit 330621e (run record: spine repairs, section 4), the
grade's top from run T45, its first sign-off with the hold pad (run
record: hold ECO of the grade's routed top). The slice of release 1.4 is
release 1.2's.
Figures that touch the register files rest on typical-only views and are
estimates.

| Target | Limit | 1.4, 850 MHz | grade, 950 MHz |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | slice and top, release bars | OPEN at both levels (signoff/pending) |
| Slice / die outline | goals | 98.928 x 77.760 / 246.510 x 388.800 um | 101.952 x 77.760 / 252.558 x 388.800 um |
| Setup SS / hold FF, slice | >= 0 | +45.9 / +8.2 ps | +33.6 / +5.8 ps |
| Setup SS / hold FF, top | >= 0 | +46.4 / +7.4 ps | +24.0 / +7.0 ps |
| Flat setup / hold, top; slices | >= 0 | +37.6 / +8.1; +35.3 / +7.9 ps | +20.1 / +8.0; +49.7 / +9.2 ps |
| l2_ready registers, flat, in; out | +10 setup, +5 hold | | +20.1 / +8.0; +30.0 / +13.1 ps |
| Rate; flush latency | 16 pixels a cycle; equal, at most 10 | 16.000; 9 in every slice | 16.000 in the workload, 15.979 in two hazard runs; 9 |
| Bench, RTL and both netlists | every run | 12 runs, gate-level 24 of 24 | 10 of 12 runs, gate-level 20 of 24 |
| Coverage, lines and branches | 90% | 100%, 99.73% | stopped by the hazard runs |
| Mutants, all / control | 85% / 70% | 96.7% / 100% | stopped by the hazard runs |
| Slice port budgets, 8 contexts | within each | 48 of 48 | 48 of 48 |
| IR drop slice / top; sum | 0.5% / 2.5%; 3% | 0.39% / 2.04%; VDD 2.37%, VSS 2.42% | 0.435% / 2.133%; VDD 2.567%, VSS 2.168% |
| Port-register skew | 60 ps | slice 11.4, top 28.9, slices against spine 49.5 ps | 16.4, 56.4, 48.7 ps |
| Utilization; SLVT slice / top | 52 to 58%; 32% | 58.4% (ECO +3.1%); 0.0% / 4.6% | 56.6%; 0.5% / 7.7% |
| Power at SS, workload | none | 33.4 / 276.9 mW | 37.3 / 309.3 mW |
| DRC, LVS, routing, scan, four-state, channels | clean; 10 um | pass; 4 and 40 chains; 8.64 um | same |

## Closed and open

Closed: release 1.4 is signed off at 850 MHz. rop_top_eco2 gave SIGNOFF
PASS against the release bars (T43) on release 1.2's slice, which passed
them in the same build (S27), with flat timing at SS and FF and every own
check passing (checks-eco2). Both spine repairs are in release 1.4 and in
the grade: a commit that still reads pending at the third ring edge after
rst_n falls is carried out again once clk leaves reset, and a held ring
reset drops every word (interface specification, section 2). make
eco2-tests shows both new runs failing without the repair and passing with
it at both periods, and the sign-off command's gate-level check fails both
on release 1.2's netlists and the grade's before the repair, and passes
them on the new ones
(run record: spine repairs). Releases 1.1, 1.2 and 1.3 keep both faults.

Closed: the grade's slice port budgets hold again in all eight contexts.
The grade's top takes one hold pad by an ECO on the routed top (make
g950-top-hold-eco; flow/top/hold_eco.tcl with the list
flow/top/grade_950_hold_eco.tcl), which raises the top's side of the
disp_* outputs at FF hold in u_slice_3 from -15.1 to -5.4 ps against its
share of -15 ps and changes no other net's wire. checks-port-budgets
fails on the layout before the ECO and passes after it.

Open, with their figures in the release notes, sections 7 and 8:
- The grade's configurations are OPEN at the head of main. Its top, laid
  out again with the repairs and given one hold pad by ECO, passes every
  sign-off check but those on the rows of signoff/pending.
- The skewed tiles of +test=hazard read 15.979 pixels a cycle at some
  seeds and start cycles (seed 1, the bench's own, gives 16.000). The cause
  is found (run record: the skewed tiles of +test=hazard; `make
  hazard-trace`): a slice that finishes a tile last loses one blend slot
  when a shader response first comes later than its lead, while every quad
  retires at the first slot that the retire rule allows, so the test's
  bound asks more than the specification gives (specification, section
  2.1). The test is corrected, not the design: two testbench patches in
  tbfix/ judge the skewed tiles by the steer's hold rule in every cycle,
  the allocation rule for each request and the retire rule from each
  response, and let a chained run keep the first run's LATENCY_MAX
  (verification, section 11.8). `make skew-bound` on commit ebcec56 passed
  every bench run of the six configurations of that commit with them; it
  was not run again with release 1.4. The patches wait for the lock. Until
  it takes them, the grade's two runs that start the skewed tiles at a lost
  slot fail on the locked testbench, and they, coverage and mutants stand
  in signoff/pending.
- The grade's tightest port-budget sides are the top's at FF hold of the
  done_* outputs, 2.5 ps inside their share in u_slice_0 and 3.5 ps in
  u_slice_3 (flat timing of the release run of commit e4df9c6).
- Port-register skew is near its limit in the grade: the top's own port
  registers spread over 56.4 ps, with the l2_ready registers about 25 ps
  ahead of the spine's mean.
- One branch of the repair, a commit that sees the acknowledge and the clk
  reset in the same ring cycle, is reached by no run (coverage 99.73% of
  branches).

## Releases

| Release | Commit | Runs | What it is |
|---|---|---|---|
| 1.0 | b6f171b | S9, T14 | both levels signed off from one clean build |
| 1.1 | 14c9154 | S11, T16 | slice port budgets met in every context; routed DEFs, scan chains and clock insertion in the hand-off |
| 1.2 | 6ab771c | S17, T20 | constant blend factors by a functional ECO on the routed slice |
| 1.2.1 | ab0ba83 | S19, T22 | the layouts of 1.2, with the run saturate_window |
| 1.3 | e724e02 | S25, T36 | 950 MHz grade: L2 output stage, new outlines, l2_ready window, watchdog fix from the lock |
| 1.4 | 330621e | S27, T42, T43 | spine repairs of the commit after a clk reset and of the held ring reset; new 850 MHz top (rop_top_eco2) |

Changes, own check results and known weaknesses of each release, and the
figures of release 1.2.1, are in the release notes. The documents start at
doc/index.rst, and the runs of record list every run named here.

## Build

    make ci             # the test command: function checks of all seven
                        # configurations, flows through placement, early sign-off
    make signoff SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=
                        # releases 1.1, 1.2 and 1.4 and the grade to GDS, each with
                        # sign-off, flat timing and own checks; the releases against
                        # the release bars, the grade (OPEN) without them
    make handoff handoff-eco1 handoff-eco2 handoff-950   # each release's views in build/
    make eco2-tests     # the spine repairs' runs before and after the repair
    make checks         # own checks; checks-selftest runs each on a bad input
    make g950           # the grade to GDS (g950-slice-gds, g950-top-gds)
    make l2-window-950  # the l2_ready window report
    make stage-faults   # the testbench on nine faulty L2 output stages
    make hazard-trace   # retire trace of the skewed tiles of +test=hazard
    make skew-bound     # the corrected testbench on every configuration
    make survivor-proofs eco1-tests-on-1.1 model   # proofs, ECO tests, protocol models

Each stage has its own target; build/ holds every result and is rebuilt by
make.

## Tools

The sign-off command `signoff`, the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, OpenROAD, Verilator,
KLayout, Yosys with SymbiYosys, and Python 3 with the klayout module, with
the ASAP7 platform of the OpenROAD flow scripts in $FLOW_HOME. make model
also needs the Rumur model checker and a C compiler.
