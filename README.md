# Damghan ROP

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7 at 850 MHz (clk 1.176 ns). One hardened slice (rop_slice: reorder
queue, blend unit and tile buffer, five two-port register files) is placed
eight times in mirrored pairs around a spine (rop_top) that steers
rasterizer quads, schedules the four tile slots with their flush barrier and
gathers flushed lines onto the 512-bit L2 write link.

| rop_top, routed | rop_slice, routed |
|---|---|
| ![routed top](runs/rop_top_layout.png) | ![routed slice](runs/rop_slice_layout.png) |

The documents are in doc/ (start at doc/index.rst). The runs are in runs/
(start at runs/runs.rst). The tools and the step that each runs are listed
in tools/README.rst.

## Status

The design is **not signed off**. The RTL is frozen (commit 752f287) and
both outlines are fixed. Both levels are at full size (8 slices, 40
register files, BLEND_PIXELS = 2) and have been rebuilt from an empty build
folder to GDS by `make signoff` on commit a899ae3, which gave:

    SIGNOFF OPEN rop_slice (not signed off): 27 passed; open: mutants, record
    SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: record; open: levels

runs/signoff.csv was then recorded from the same build (signoff --record at
both levels), and the slice's record row left signoff/pending. A whole slice
run after that gave

    SIGNOFF OPEN rop_slice (not signed off): 28 passed; open: mutants

with its record check passing, and the top's levels item is open only
because the slice is. The top's record has been written but not yet
compared by a later run. The one miss left is the slice's mutant score (25
of 30, against 26), whose five survivors change no slice port under the
top's traffic (verification document, section 7.2).

The outlines fixed at RTL freeze are given below.

| Level | Die | Area | Derivation |
|---|---|---|---|
| rop_slice | 98.928 x 77.760 um (1.27:1) | 7,692.6 um2 | 4,069.7 um2 of cells at scan size, hold room and macros at 53%, on the 8.64 um grid |
| rop_top | 246.510 x 388.800 um | 95,843.1 um2 | four slice rows at an 86.40 um pitch, 40 um spine, 25.92 um strips |

The table below gives the targets against the figures of that run
(a899ae3), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 16 pixels a cycle | 16.000 | bench, workload run |
| Flush latency, every slice | equal, at most 10 | 9 in all eight | bench and checks-flush-latency |
| Testbench | 12 runs pass | 12 of 12 at both levels, RTL and both netlists | sign-off bench, gatesim |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| Mutants, all / control | 85% / 70% | top 97% / 100%, slice 83% / 85% | sign-off mutants |
| Slice cells at synthesis | plan 23,000 | 14,733 | sign-off size |
| Spine cells at synthesis | plan 16,000 | 23,860 | sign-off size |
| Slice setup / hold, SS / FF, extracted | >= 0 | +84.8 ps / +8.2 ps | sign-off slack |
| Top setup / hold, SS / FF, extracted | >= 0 | +1.2 ps / +6.2 ps | sign-off slack |
| Flat setup / hold, 8 contexts and top | >= 0 | top +0.8 ps at SS; slices +77.7 ps SS, +9.3 ps hold FF | make flat-timing |
| IR drop, slice / top | 0.5% / 2.5% | 0.39% / 2.03% (bumps as sources) | sign-off ir |
| IR drop, slice plus top, each rail | 3% | VDD 2.36%, VSS 2.40% | checks-ir-drop |
| Slice utilization | 53% at freeze | 52.9% at synthesis, 55.8% routed | floorplan, checks-utilization |
| SLVT share | at most 32% | slice 0.0%, top 4.8% | checks-vt-mix |
| Channels between slices | at most 10 um | 8.64 um | checks-channels |
| Skew at port registers | 60 ps | slice 10.2 ps, top 52.9 ps, slices against spine 44.1 ps | checks-port-clock |
| DRC, LVS, routing | clean | pass at both levels | sign-off drc, lvs, routing |
| Scan chains | every chain flushes | 4 in the slice, 40 in the top | checks-scan-slice, checks-scan-top |
| Four-state | no unknown control output | 0 unknown events | checks-fourstate |
| Power at SS, workload | none | slice 33.2 mW, top 275.0 mW | sign-off power |

Figures that touch the register files rest on their typical-only timing
views and are estimates. The top's setup margin is small: +1.2 ps at
sign-off and +0.8 ps flat, on the rasterizer and L2 port paths.

Closed: specification, interface specification and review table; the two
protocol models (make model, outside CI); the reference model and testbench;
the full RTL of both levels, now frozen; constraints by mode; both levels
through scan, clock tree, routing and GDS; a whole sign-off run of both
levels; flat timing; the own checks; coverage and mutants in CI.
Open: the slice's mutant score (signoff/pending).

## Own checks

`make checks` runs the checks below, and `make checks-selftest` shows each
of them failing on a bad input. `make flat-timing` and
`make flat-timing-selftest` do the same for flat timing, and
`make top-power-sources-check` holds the committed bump feed points to the
grid. doc/checks.rst describes each.

| Check | Target | Last figure (a899ae3) |
|---|---|---|
| checks-fourstate | no unknown control output after reset | 0 unknown events |
| checks-scan-slice, checks-scan-top | a pattern through every chain | 4 and 40 chains pass |
| checks-utilization | 53% (52 to 58%) | 55.8% |
| checks-vt-mix | SLVT at most 32% | 0.0% and 4.8% |
| checks-channels | at most 10 um | 8.64 um |
| checks-port-clock | skew at most 60 ps | 52.9 ps worst |
| checks-flush-latency | equal, at most 10 | 9 in all eight |
| checks-ir-drop | 3% a rail | 2.40% worst |
| flat-timing | no negative slack | +0.8 ps worst |

## Use

    make ci          # the test command: lock, design, bench, coverage and
                     # mutants at both levels, the slice flow through
                     # placement with its equivalence proof, early sign-off
                     # of both levels and the floorplan check
    make signoff     # both levels to GDS, the sign-off command, flat timing
                     # and the own checks
    make model       # the protocol models (rumur)
    make checks      # the own checks; checks-selftest runs each on a bad input

Each stage also has its own target (slice-synth to slice-gds, top-synth to
top-gds).

The sign-off command `signoff`, the synthesis, place-and-route, simulation
and equivalence tools, OpenROAD, Verilator and KLayout are needed on the
machine, with the ASAP7 platform of the OpenROAD flow scripts in $FLOW_HOME.
build/ holds every result and is rebuilt by make.
