# Damghan ROP

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7 at 850 MHz (clk 1.176 ns). One hardened slice (rop_slice: reorder
queue, blend unit and tile buffer, five two-port register files) is placed
eight times in mirrored pairs around a spine (rop_top) that steers
rasterizer quads, schedules the four tile slots with their flush barrier and
gathers flushed lines onto the 512-bit L2 write link.

| rop_top, routed | rop_slice, routed | rop_slice after the release 1.2 ECO |
|---|---|---|
| ![routed top](runs/rop_top_layout.png) | ![routed slice](runs/rop_slice_layout.png) | ![ECO'd slice](runs/rop_slice_eco1_layout.png) |

The documents are in doc/ (start at doc/index.rst). The runs are in runs/
(start at runs/runs.rst). The tools and the step that each runs are listed
in tools/README.rst.

## Releases

| Release | Commit | Runs | What it is |
|---|---|---|---|
| 1.0 | b6f171b | S9, T14 | Both levels signed off from one clean `make signoff`; release runs passed at both levels |
| 1.1 | 14c9154 | S11, T16 | Same RTL (752f287), outlines, pins and supply grid; slice port budgets that both sides meet in every placed context, SYMMETRY in the slice LEF, routed DEFs, scan chains and clock insertion in the hand-off |
| 1.2 | 6ab771c | S17, T20 | Constant blend factors (codes 11 to 14) and BLEND_CONSTANT at 0x0C, by a functional ECO on the routed slice of 1.1; new slice views, the top of 1.1 unchanged |

Between 1.0 and 1.1:

- Flat timing splits each slice port path at the arrival on the slice's
  clock pin, as the slice's own sign-off counts, with inputs and outputs in
  rows of their own. The old split had put the top's clock-tree difference
  at that pin on the slice's side, so the slice's side read negative at FF
  hold while its sign-off passed (rop_slice port budgets, section 3.1).
- Every slice port group has a maximum and a minimum outside delay, derived
  from the top's side in the eight contexts with one repair buffer of
  margin: shader inputs 640 ps (was 500) down to -30 ps, shader outputs
  750 ps, flush outputs 690 ps, negative minima on the dispatch, flush,
  done and shader ports, which the slice now holds itself. The scan ports
  carry no data in mode func, and their paths within clk are false there.
- The slice was rebuilt against them (synthesis reads the budgets: 14,845
  cells against 14,733), and the top on the new views: it no longer puts a
  hold buffer on any sh_req_ready, holds 7,012 hold buffers against 8,148,
  and its setup margin on l2_ready rose from +52.6 to +88.3 ps.
- The slice LEF states SYMMETRY Y, since the east slices are placed MY.
- `make handoff` also hands off the routed DEFs of both levels, the scan
  chains of both levels as chain lists and SCANDEF, and the slice's clock
  insertion by corner, each required by the manifest.
- `make checks-port-budgets` holds both sides of every budget in all eight
  contexts.

Between 1.1 and 1.2:

- Factor codes 11 to 14 (CONSTANT_COLOR, ONE_MINUS_CONSTANT_COLOR,
  CONSTANT_ALPHA, ONE_MINUS_CONSTANT_ALPHA) and the slice register
  BLEND_CONSTANT at 0x0C, a shadow register with an active copy that a quad
  uses at its retire, like its blend state (interface specification,
  sections 6.3, 8.2 and 9). Release 1.1 gives the factor 0 for codes 11 to
  14 and reads 0 at 0x0C.
- rtl/ and tb/ stay as released. eco/ holds the RTL patch and the test
  patch (reference model, ring driver, both benches), and make applies them
  to a copy in build/eco1/src. Four new runs in each bench
  (constant_factors, constant_register, constant_refused,
  constant_boundary), each seen to fail on the RTL of 1.1
  (make eco1-tests-on-1.1).
- The ECO stage (make slice-eco1, flow/slice_eco/) starts from the routed
  slice of 1.1 that make rebuilds. The patch is cut at the multiplier
  operands, the ring output data and the outputs of the registers it reads,
  synthesized alone (768 cells, 160 scan flops, one clock gate), placed with
  every start cell locked, restitched into the chains of its clock domain,
  repaired in both modes at SS and FF, routed incrementally and filled
  last: 1,053 cells added, none removed, resized or moved, 1,784 nets
  rerouted (ECO run record). The routed slice is proved equal to the
  resynthesized patched RTL.
- The top of 1.2 is the routed top of 1.1 with the ECO'd slice's views and
  GDS: its DEF, netlist and parasitics equal those of 1.1
  (checks-top-unchanged).
- Sign-off configurations rop_slice_eco1 and rop_top_eco1 with their
  [frozen] tables against the databases of 1.1 and the ECO's goals.
- `make handoff-eco1` hands off the 1.2 views to build/handoff_eco1. Of the
  views, only the slice's change, and the top's GDS, which merges the
  slice's, and its chain list, whose slice chains grew (integration notes,
  section 11).

## Status

Releases 1.1 and 1.2 are **signed off**. One `make signoff` from an empty
build folder in a fresh clone of commit 6ab771c (runs S16, T19, S17 and T20)
rebuilt release 1.1 to GDS, applied the ECO of release 1.2, and gave

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat SS / PASS flat FF (release 1.1), === checks failed: none
    SIGNOFF PASS rop_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS flat SS / PASS flat FF (release 1.2), === checks failed: none
    signoff: exit 0

with the record check passed at all four configurations. Then the release
runs (`signoff run --release`) of rop_slice_eco1 and rop_top_eco1 gave
SIGNOFF PASS at both (30 and 31 passed; rop_slice_eco1 in the clean build, rop_top_eco1 on the build of runs S15 and T18, whose design inputs are those of 6ab771c), and `make handoff` and `make handoff-eco1` collected the 21
views of each release with its manifest. signoff/pending is empty. The RTL
of release 1.1 is frozen (commit 752f287), release 1.2 is that RTL with
the patch in eco/, and both outlines are fixed, as below.

| Level | Die | Area | Derivation |
|---|---|---|---|
| rop_slice | 98.928 x 77.760 um (1.27:1) | 7,692.6 um2 | 4,069.7 um2 of cells at scan size, hold room and macros at 53%, on the 8.64 um grid |
| rop_top | 246.510 x 388.800 um | 95,843.1 um2 | four slice rows at an 86.40 um pitch, 40 um spine, 25.92 um strips |

The table below gives the targets against the figures of that run for
release 1.2, with release 1.1's where they differ. Figures of release 1.1
are those of runs S11 and T16 too, which the clean run repeated.

| Target | Limit | Release 1.2 (S17, T20) | Release 1.1 (S16, T19) | Run |
|---|---|---|---|---|
| Sustained rate | 16 pixels a cycle | 16.000 | 16.000 | bench, workload run |
| Flush latency, every slice | equal, at most 10 | 9 in all eight | 9 in all eight | bench and checks-flush-latency |
| Testbench | every run passes | top bench 12 runs at both levels (four of them joined runs), RTL and both netlists | top bench 12 at both levels | sign-off bench, gatesim |
| New runs on release 1.1's RTL | each fails | 8 of 8 fail | \- | make eco1-tests-on-1.1 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | 100% and 100% | sign-off coverage |
| Mutants, all / control | 85% / 70% | slice 97% / 95%, top 93% / 100% | slice 97% / 95%, top 97% / 100% | sign-off mutants |
| Slice cells at synthesis | plan 23,000 | 15,468 (patched RTL, flat) | 14,845 | sign-off size |
| Spine cells at synthesis | plan 16,000 | 23,855 | 23,855 | sign-off size |
| ECO cells added / removed / moved, nets rerouted | goals 1,536 / 0 / 0, 3,072 | 1,053 / 0 / 0, 1,784 | \- | sign-off goals |
| Top changed by the ECO | nothing | 0 cells, 0 nets; DEF, netlist, SPEF equal | \- | sign-off frozen, goals; checks-top-unchanged |
| Slice setup / hold, SS / FF, extracted | >= 0 | +45.9 ps / +8.2 ps | +76.3 ps / +8.6 ps | sign-off slack |
| Top setup / hold, SS / FF, extracted | >= 0 | +88.3 ps / +7.3 ps | +88.3 ps / +7.3 ps | sign-off slack |
| Flat setup / hold, 8 contexts and top | >= 0 | top +70.3 ps SS, +8.1 ps FF; slices +35.3 ps SS, +7.9 ps FF | top +73.8 / +8.1; slices +82.2 / +8.6 | make flat-timing |
| Slice port budgets, 8 contexts | both sides within each budget | 48 of 48 rows | 48 of 48 rows | checks-port-budgets |
| IR drop, slice / top | 0.5% / 2.5% | 0.39% / 2.04% | 0.39% / 2.03% | sign-off ir |
| IR drop, slice plus top, each rail | 3% | VDD 2.37%, VSS 2.42% | VDD 2.36%, VSS 2.41% | checks-ir-drop |
| Slice utilization | 53% at freeze | 58.4% after the ECO (+3.1% of used area) | 56.7% | checks-utilization |
| SLVT share | at most 32% | slice 0.0%, top 4.5% | same | checks-vt-mix |
| Channels between slices | at most 10 um | 8.64 um | 8.64 um | checks-channels |
| Skew at port registers | 60 ps | slice 11.4 ps, top 22.0 ps, slices against spine 54.9 ps | 11.4, 22.0, 53.0 ps | checks-port-clock |
| DRC, LVS, routing | clean | pass at both levels | pass | sign-off drc, lvs, routing |
| Scan chains | every chain flushes | 4 in the slice (3,778 flops), 40 in the top | 4 (3,618), 40 | checks-scan-slice, checks-scan-top |
| Four-state | no unknown control output | 0 unknown events | 0 | checks-fourstate |
| Power at SS, workload | none | slice 33.4 mW, top 276.6 mW | slice 33.3 mW, top 275.1 mW | sign-off power |

Figures that touch the register files rest on their typical-only timing
views and are estimates, and the top's IR drop rests on a modeled bump
pattern (integration notes, section 4).

Known weaknesses, each with its figure from the runs above:

- The ECO'd slice's utilization is 58.4%, above the upper edge (58%) of the
  own check's window around the specification's 53%. The specification
  sets that target at RTL freeze, and the ECO keeps release 1.1's outline
  (56.7%), so the check holds release 1.1's layout to the window and the
  ECO's growth to 5% of the used area (+3.1%).
- The ECO costs the slice 30.4 ps of setup margin (+76.3 to +45.9 ps at
  sign-off). The worst path runs through release 1.1's factor select of
  channel 2 and the patch's OR gate into the multiplier.
- Hold repair in the ECO ran on placement estimates of the whole slice, and
  put 32 buffers on release 1.1 paths that release 1.1's sign-off had
  passed without them (ECO run record, section 4).
- The skew between the slices' port registers and the spine's row
  registers is 54.9 ps in release 1.2 (53.0 ps in 1.1) against the 60 ps
  that the spine edge's budgets allow (u_slice_0).
- The least budget room is on the shader inputs at FF hold: the top's side
  is -23.6 ps in release 1.2 (-22.9 ps in 1.1) against a minimum of -30 ps.
  The margins of all budgets are one repair buffer, derived from one build
  (rop_slice port budgets, section 2.1).
- The top's setup margin is set by l2_ready, which enables the 538
  registers of the output bank along the south edge inside the 411 ps that
  the L2 budget leaves: +88.3 ps at sign-off, +70.3 ps flat in 1.2. Hold is
  the thinner margin at the top, +7.3 ps at sign-off on a scan shift hop.
- flush_data_valid of each row's east slice selects the row's 128-bit merge
  and ends on the enable of the merge clock gate through two inverters and
  six buffers. It meets setup by about 410 ps, and the flush outputs' 690 ps
  budget takes it as built; the select lies in the frozen RTL.
- The slice's false paths from scan_in and to scan_out within clk in mode
  func are proved on the input side by the equivalence of the routed slice
  with its RTL (scan_en held at 0, scan_in free). The output side rests on
  sign-off's comparison of the top with its RTL, not on an own proof
  (rop_slice port budgets, section 2).
- The top bench's release 1.2 design runs four of release 1.1's runs
  behind another in one simulation, since the sign-off command takes
  twelve runs of a bench at most (verification document, section 10.3).
- Two of the top's 30 mutants survive in release 1.2 (verification
  document, section 10.6). One sets bit 3 of 255 - D.a to 1 in the compare
  of the alpha saturate factor (code 10) of slice 3, logic of release 1.1
  that the patch moved unchanged into the factor select module; it changes
  a factor only where D.a has bit 3 set and S.a lies less than 8 above
  255 - D.a, by at most 7. A trial round aimed at it did not catch it, and
  no test catches it yet. The other inverts the write clock of one register
  file, which zero-delay simulation cannot show (release 1.1's survivor
  15).
- The spine has 23,855 cells at synthesis against the plan's 16,000, and
  the slice's sign-off limits allow 46,000 cells against the plan's 23,000.

Closed: specification, interface specification and review table; the two
protocol models (make model, outside CI); the reference model, the top
testbench and the slice testbench; the full RTL of both levels, frozen;
constraints by mode; both levels through scan, clock tree, routing and GDS;
sign-off of both levels from one clean run (releases 1.0 and 1.1); flat
timing; slice port budgets met in every context; the own checks; the
hand-off views (make handoff) and integration notes; coverage and mutants
in CI; release 1.2 (constant blend factors by functional ECO: patches, new
runs at both levels, the ECO stage, its sign-off configurations, flat
timing, own checks, hand-off and release runs).
Open: nothing in signoff/pending.

## Own checks

`make checks` runs the checks below, and `make checks-selftest` shows each
of them failing on a bad input. `make flat-timing` and
`make flat-timing-selftest` do the same for flat timing, and
`make top-power-sources-check` holds the committed bump feed points to the
grid. doc/checks.rst describes each.

| Check | Target | Release 1.1 (6ab771c, S16 and T19) | Release 1.2 (6ab771c, S17 and T20) |
|---|---|---|---|
| checks-fourstate | no unknown control output after reset | 0 unknown events | 0 unknown events |
| checks-scan-slice, checks-scan-top | a pattern through every chain | 4 and 40 chains pass | 4 and 40 chains pass |
| checks-utilization | 53% (52 to 58%) at RTL freeze; an ECO keeps the core and adds at most 5% | 56.7% | 58.4%, +3.1% |
| checks-vt-mix | SLVT at most 32% | 0.0% and 4.5% | 0.0% and 4.5% |
| checks-channels | at most 10 um | 8.64 um | 8.64 um |
| checks-port-clock | skew at most 60 ps | 53.0 ps worst | 54.9 ps worst |
| checks-flush-latency | equal, at most 10 | 9 in all eight | 9 in all eight |
| checks-ir-drop | 3% a rail | 2.41% worst | 2.42% worst |
| checks-port-budgets | both sides within every slice port budget, 8 contexts | 48 rows, 8 of 8 each | 48 rows, 8 of 8 each |
| checks-top-unchanged | release 1.2's top DEF, netlist, SPEF equal 1.1's | \- | equal |
| flat-timing | no negative slack | +8.1 ps worst (hold, FF) | +7.9 ps worst (hold, FF, slices) |

`make checks-eco1` and `make flat-timing-eco1` run them on release 1.2.

## Use

    make ci          # the test command: lock, design, bench, coverage and
                     # mutants at both levels and at both ECO
                     # configurations on the patched sources, the slice
                     # flow through placement with its equivalence proof,
                     # early sign-off of both levels and the floorplan check
    make signoff     # release 1.1: both levels to GDS, the sign-off
                     # command, flat timing and the own checks; then
                     # release 1.2: the ECO on the routed slice, the top with
                     # its views, sign-off, flat timing and checks-eco1
    make model       # the protocol models (rumur)
    make checks      # the own checks; checks-selftest runs each on a bad input
    make handoff     # the hand-off views and their manifest in build/handoff
    make handoff-eco1  # those of release 1.2 in build/handoff_eco1
    make eco1-tests-on-1.1  # the new runs of release 1.2 on release 1.1's
                     # RTL, each of which must fail

Each stage also has its own target (slice-synth to slice-gds, top-synth to
top-gds, slice-eco1-synth to slice-eco1 and top-eco1-gds).

The sign-off command `signoff`, the synthesis, place-and-route, simulation
and equivalence tools, OpenROAD, Verilator and KLayout are needed on the
machine, with the ASAP7 platform of the OpenROAD flow scripts in $FLOW_HOME.
build/ holds every result and is rebuilt by make.
