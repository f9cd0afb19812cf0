# Damghan ROP

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7. One hardened slice (rop_slice: reorder queue, blend unit and tile
buffer, five two-port register files) is placed eight times in mirrored
pairs around a spine (rop_top) that steers rasterizer quads, schedules the
four tile slots with their flush barrier and gathers flushed lines onto the
512-bit L2 write link. Release 1.3 is the 950 MHz speed grade (clk
1.052 ns; rop_slice_950, rop_top_950): release 1.2's function with a
two-entry L2 output stage in the spine, built from synthesis at both
levels. Release 1.2.1 stays signed off at 850 MHz (clk 1.176 ns).

<img src="runs/rop_top_950_layout.png" alt="routed rop_top_950" width="260">

## Targets and results

Release 1.3's figures come from one
`make signoff SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=--release` from an
empty build folder in a fresh clone of commit e724e02 (8,754 s, 8
threads; runs S25 and T36), which also built and signed off releases 1.1
and 1.2. The 850 MHz column gives release 1.2.1's figures (runs S19 and
T22, commit ab0ba83) where they differ. Figures that touch the register
files rest on typical-only views and are estimates.

| Target | Limit | 1.3, 950 MHz | 1.2.1, 850 MHz |
|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | slice and top | slice and top |
| Slice / die outline | goals | 101.952 x 77.760 / 252.558 x 388.800 um | 98.928 x 77.760 / 246.510 x 388.800 um |
| Setup SS / hold FF, slice | >= 0 | +33.6 / +5.8 ps | +45.9 / +8.2 ps |
| Setup SS / hold FF, top | >= 0 | +23.7 / +7.7 ps | +88.3 / +7.3 ps |
| Flat setup / hold, top; slices | >= 0 | +18.1 / +8.0; +49.7 / +9.2 ps | +70.3 / +8.1; +35.3 / +7.9 ps |
| l2_ready registers, flat, in; out | +10 setup, +5 hold | +18.1 / +13.5; +24.5 / +18.6 ps | |
| Rate; flush latency | 16 pixels a cycle; equal, at most 10 | 16.000; 9 in every slice | same |
| Bench, RTL and both netlists | every run | 12 runs at each level, gate-level 24 of 24 | same |
| Coverage, lines and branches | 90% | 100%, 100% | same |
| Mutants, all / control, at release | 85% / 70% | top 97% / 95%, slice 90% / 85% | top 97% / 100%, slice 90% / 85% |
| Slice port budgets, 8 contexts | within each | 48 of 48 | same |
| IR drop slice / top; sum | 0.5% / 2.5%; 3% | 0.435% / 2.133%; VDD 2.568%, VSS 2.168% | 0.39% / 2.04%; VDD 2.37%, VSS 2.42% |
| Port-register skew | 60 ps | slice 16.4, top 53.2, slices against spine 56.4 ps | 11.4, 22.0, 54.9 ps |
| Utilization; SLVT slice / top | 52 to 58%; 32% | 56.6%; 0.5% / 7.5% | 58.4% (ECO +3.1%); 0.0% / 4.5% |
| Power at SS, workload | none | 37.3 / 309.5 mW | 33.4 / 276.6 mW |
| DRC, LVS, routing, scan, four-state, channels | clean; 10 um | pass; 4 and 40 chains; 8.64 um | same |

## Closed and open

Closed: release 1.3 is signed off. The release run gave SIGNOFF PASS
against the release bars at rop_slice, rop_top, rop_slice_eco1,
rop_top_eco1, rop_slice_950 and rop_top_950, with flat timing at SS and FF
and every own check passing for both releases and the grade
(run record 950 MHz grade, the release run). The locked testbenches count their watchdogs
over cycles with work outstanding, so the ring reset run that stood open
at 1.052 ns passes, and its rows left signoff/pending. The l2_ready window is
closed at its cause (run record 950 MHz grade, the l2_ready input window). `make handoff-950` wrote
the grade's 35 views on the release build (integration notes, section 12).

Open, with their figures in the release notes, section 7:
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
  (verification, section 11.8). `make skew-bound`
  on commit ebcec56 passed every bench run of all six configurations at
  their own periods with them, coverage 100% and mutants 29 of 30 and 19
  of 20 at both grade levels; mutants 22 and 29 of rop_top still fail the
  skewed tiles, and faults of a late retire and a late allocation fail
  them. The grade's netlists of the release build pass 24 of 24
  gate-level items at each level with the patches. The patches wait
  for the lock. Until it takes them, the grade's two runs that start the
  skewed tiles at a lost slot (from commit 8074d1f) fail on the locked
  testbench, and they, coverage and mutants stand in signoff/pending, so
  the grade's configurations at the head of main are OPEN.
- Port-register skew is near its limit: the l2_ready registers run about
  25 ps ahead of the spine's mean.

## Releases

| Release | Commit | Runs | What it is |
|---|---|---|---|
| 1.0 | b6f171b | S9, T14 | both levels signed off from one clean build |
| 1.1 | 14c9154 | S11, T16 | slice port budgets met in every context; routed DEFs, scan chains and clock insertion in the hand-off |
| 1.2 | 6ab771c | S17, T20 | constant blend factors by a functional ECO on the routed slice |
| 1.2.1 | ab0ba83 | S19, T22 | the layouts of 1.2, with the run saturate_window |
| 1.3 | e724e02 | S25, T36 | 950 MHz grade: L2 output stage, new outlines, l2_ready window, watchdog fix from the lock |

Changes, own check results and known weaknesses of each release, and the
figures of release 1.2.1, are in the release notes. The documents start at
doc/index.rst, and the runs of record list every run named here.

## Build

    make ci             # the test command: function checks of all six
                        # configurations, flows through placement, early sign-off
    make signoff SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=--release
                        # releases 1.1 and 1.2 and the grade to GDS, each with
                        # sign-off against the release bars, flat timing and own checks
    make handoff handoff-eco1 handoff-950   # each release's views in build/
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
