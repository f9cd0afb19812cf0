..  ---------------------------------------------------------------------------
..  signoff_both_levels.rst : whole sign-off runs of slice and top
..  ---------------------------------------------------------------------------

=====================================
Whole sign-off runs of slice and top
=====================================

1 First whole runs
==================

``make signoff`` ran from an empty build folder on commit 24b85f0 (runs S6
and T6). It rebuilt both levels to GDS, ran every check of the sign-off
command on rop_slice and then on rop_top, and ran the own checks. The slice
ended OPEN, with only its pending rows failing, and the top ended FAIL.

::

    SIGNOFF OPEN rop_slice (not signed off): 26 passed; open: mutants, record
    SIGNOFF FAIL rop_top (not signed off): 25 passed; failed: gatesim,
                 structure, crossings, levels, record

The top's timing passed with +0.2 ps of setup at SS and +0.8 ps of hold at
FF. Its mutants passed (29 of 30), its coverage was 100% of lines and
branches, and drc judged no marker in 195 of the die's 975 windows. All nine
own checks passed.

2 Misses and fixes
==================

2.1 Reserved record bits
------------------------

::

    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
         rast_record[127], rast_record[31], rast_record[63], rast_record[95]

Bit 31 of each rasterizer lane is reserved and ignored by the interface
specification. The four bits are now listed with that reason.

2.2 Crossings of the top
------------------------

The top had no [[crossing]] entries, and 71 crossings were unlisted: both
reset inputs, the commit and latency-read handshakes, the clk reset seen by
the ring root, the latency snapshot, and scan_in into each slice's first
chain flop in the functional mode. Each got an entry. The next run failed
the synchronizer entry, because its stages clear with the receiving
domain's synchronized reset, which is now named under gated_by. The third
run passed.

2.3 Assertions before the first reset
-------------------------------------

The gate-level runs of the top's netlist start from random and from
all-ones register states. Every run failed at the first clock edge:

::

    [1000] %Error: rop_reorder.sv:344: Assertion failed in
           rop_top_tb.dut.u_u_slice_0.u_reorder: second response for entry 123

The slice's assertions were gated by its reset register, which is itself
arbitrary until the stretched reset has passed the spine's row stages. The
checks first started once rst had been seen. The all-ones runs then failed
a few cycles later, because a reset register that powers up high looks like
a one-cycle reset:

::

    %Error: rop_tile_buffer.sv:501: Assertion failed in
            rop_top_tb.dut.u_u_slice_4.u_tile_buffer: flush_valid arrived in a blend slot

Every reset reaches a slice stretched to at least 8 cycles, so the checks
now start after 8 consecutive cycles of rst (rop_check_arm). The
register-file collision check moved from the wrappers, which see no reset,
into rop_slice, and it still fired on an RTL copy whose allocation does not
wait (+test=hazard). The top's gate-level runs then passed, 24 of 24.

2.4 IR drop at the bumps
------------------------

The first run fed the top's grid over its M9 pins, which gives an ideal
supply along every strap, and read 1.85%. With the bump feed points as
sources, three points under each 16 um pad, the drop at the slices was over
the limit:

::

    fail drop/VDD: 3.2303 % (at most 2.5), 20.4 mV at u_slice_3 (192.726, 237.586)
    fail drop/VSS: 3.221 % (at most 2.5), 20.3 mV at u_slice_4 (53.784, 151.159)

A slice draws about 50 mA a rail from about four bumps, and M9 has the sheet
resistance of M7 at sign-off. The M8 and M9 straps went from one 1.6 um
strap a rail every 21.6 um to two of 2 um, the widest that the layers
allow, with the bumps still 43.2 um apart. The ir check then passed.

2.5 Port budget reference after extraction
------------------------------------------

The new grid moved the placement, and sign-off's setup at SS fell below
zero while the flow still read a positive slack on the same path:

::

    signoff: fail setup/func/SS: -0.02021 ns, l2_ready to u_gather.l2_line_n[346]$_DFFE_PP_/D;
             14 of 22596 endpoints miss, by 0.09905 ns in all
    flow:    clock network delay (propagated) 516.7, input external delay 765.0, slack 7.3

The port budgets count from a reference pin whose arrival is nearest the
mean at the port registers. The flow chose it when it read the constraints
at the start of the route stage, and on the extracted wires it stood 32 ps
below the mean that sign-off found (549.2 ps). The route and final stages
now read the constraints again after extraction. The routed repair then
worked on sign-off's budget, the flow ended at +3.4 ps and sign-off's slack
check passed.

2.6 Other items
---------------

levels failed because the slice's RTL changed during the top's run. record
fails until runs/signoff.csv holds a row for each level. The slice's mutant
score stays below its bar, as signoff/pending says.

3 Last run
==========

``make signoff`` ran again from an empty build folder on commit a899ae3
(runs S7 and T7), with the fixes above, the frozen outlines and flat timing
in the target. The netlists and parasitics of both levels had the same
checksums as in the flat timing run made on the build before it, so the
flow repeated exactly at eight threads.

::

    SIGNOFF OPEN rop_slice (not signed off): 27 passed; open: mutants, record
    SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: record; open: levels
    PASS flat SS: every context meets setup and hold in both modes
    PASS flat FF: every context meets setup and hold in both modes
    === checks failed: none

The figures of that run are given below.

+--------------------------------+-----------+-----------+
| Figure                         | rop_slice | rop_top   |
+================================+===========+===========+
| setup slack, func SS           | +84.8 ps  | +1.2 ps   |
+--------------------------------+-----------+-----------+
| hold slack, worst mode, FF     | +8.2 ps   | +6.2 ps   |
+--------------------------------+-----------+-----------+
| flat setup, SS, worst context  | +77.7 ps  | +0.8 ps   |
+--------------------------------+-----------+-----------+
| IR drop, worst rail            | 0.39%     | 2.03%     |
+--------------------------------+-----------+-----------+
| power at SS                    | 33.2 mW   | 275.0 mW  |
+--------------------------------+-----------+-----------+
| mutants caught, all / control  | 83% / 85% | 97% / 100%|
+--------------------------------+-----------+-----------+
| lines and branches covered     | 100%      | 100%      |
+--------------------------------+-----------+-----------+
| router violations, judged DRC  | 0, 0      | 0, 0      |
+--------------------------------+-----------+-----------+

record then ran with --record on the same build, which wrote
runs/signoff.csv, and the slice's record row left the pending list. The
slice's mutant score is the one miss left. drc ran on 195 of the top's 975
windows, as the command draws them.

4 Clean run after the port repair
=================================

``make signoff`` ran from an empty build folder on commit 72bfa97 (runs S8
and T13). It held the slice bench and the register-file access rules, the
top's port guard and scan bound (top port paths record, section 2), and the
top's row of runs/signoff.csv, recorded from the same top build. Both
levels passed sign-off, with the top's record compared for the first time,
and flat timing passed. One own check failed.

::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat SS: every context meets setup and hold in both modes
    PASS flat FF: every context meets setup and hold in both modes
    === checks failed: scan-top

The scan shift simulation of the top flushed all 40 chains without a wrong
bit, but the simulator ended with errors from the register-file models:

::

    ERROR: macros/fakeregfile_128x64.sv:61: rop_top_scan_tb.dut.u_slice_1.u_shaded_ram_1.u_macro:
           word 56 read and written in one cycle
    ERROR: macros/fakeregfile_64x64.sv:64: rop_top_scan_tb.dut.u_slice_6.u_dispatch_ram.u_macro:
           word 21 read in two consecutive cycles

While scan_en is high, the register-file enables and addresses come from
flops that carry chain data, so the access rules of the interface
specification (section 6.7), which hold in functional operation, do not
apply. The rules are now left out where the scan shift simulations define
SCAN_SHIFT, and the interface specification says that they hold in
functional operation. Sign-off's runs do not define it, so its bench,
gatesim and mutant runs keep the rules. With the change, both scan shift
checks passed on the build of this run, and checks-selftest still showed
every check failing on its bad input.

``signoff run signoff/rop_slice.toml --release`` on the same build gave
SIGNOFF PASS rop_slice, 29 passed. The slice's extra bench does not count
at a release, and the top testbench alone caught 27 of 30 mutants over all
modules (90%) and 17 of 20 in control logic (85%) with the access rules in
the models.

The figures of runs S8 and T13 are given below.

+--------------------------------+-----------+-----------+
| Figure                         | rop_slice | rop_top   |
+================================+===========+===========+
| setup slack, func SS           | +84.8 ps  | +52.6 ps  |
+--------------------------------+-----------+-----------+
| hold slack, worst mode, FF     | +8.2 ps   | +4.6 ps   |
+--------------------------------+-----------+-----------+
| flat setup, SS, worst context  | +77.7 ps  | +51.2 ps  |
+--------------------------------+-----------+-----------+
| flat hold, FF, worst context   | +9.6 ps   | +2.9 ps   |
+--------------------------------+-----------+-----------+
| IR drop, worst rail            | 0.39%     | 2.03%     |
+--------------------------------+-----------+-----------+
| IR drop, slice plus top        | \-        | 2.40%     |
+--------------------------------+-----------+-----------+
| power at SS                    | 33.2 mW   | 275.0 mW  |
+--------------------------------+-----------+-----------+
| mutants caught, all / control  | 97% / 95% | 97% / 100%|
+--------------------------------+-----------+-----------+
| lines and branches covered     | 100%      | 100%      |
+--------------------------------+-----------+-----------+
| router violations, judged DRC  | 0, 0      | 0, 0      |
+--------------------------------+-----------+-----------+

5 Signed-off run
================

``make signoff`` ran from an empty build folder, in a fresh clone, on
commit b6f171b (runs S9 and T14), with the access rules held to functional
operation. Every step passed.

::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat SS: every context meets setup and hold in both modes
    PASS flat FF: every context meets setup and hold in both modes
    === checks failed: none
    signoff: exit 0

The record check compared both levels with runs/signoff.csv and passed, the
top's row for the first time. Every figure of section 4 repeated exactly.
The top's DEF and the slice's LEF were byte for byte those of runs S8 and
T13, and the GDS files differed only in their headers.

The release bars were then run on the same build:

::

    signoff run signoff/rop_slice.toml --release
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/rop_top.toml --release
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the slice's release, mutants are judged by the top testbench alone,
which caught 27 of 30 over all modules (90%) and 17 of 20 in control logic
(85%). ``make handoff`` on a copy of this build collected the 14 views in
13 s without rebuilding any, and their checksums equalled the inputs of
sign-off and flat timing.

The notes below stand beside the passes. Setup is closed with margin at
both levels, and hold is the thin side at the top: +4.6 ps at sign-off
(l2_ready in the shift mode at FF) and +2.9 ps flat. drc judged 195 of the
top's 975 windows and 36 of the slice's 80, as the command draws them, and
left out 166,340 and 21,376 markers of rules that stock blocks break too.
Figures that touch the register files rest on their typical-only views.

6 Release run of release 1.2.1
==============================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder, in
a fresh clone, on commit ab0ba83 (runs S18, T21, S19 and T22) in 8,649 s
with 8 threads. It rebuilt release 1.1 to GDS, applied the ECO of release
1.2 and ran each of the four sign-off configurations against the release
bars, so each report.json reads "release": true. Every step passed.

::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat SS / PASS flat FF, === checks failed: none
    SIGNOFF PASS rop_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS flat SS / PASS flat FF, === checks failed: none
    signoff: exit 0

The record check passed at all four configurations, and every timing,
power, IR drop and own check figure equalled that of runs S16, T19, S17 and
T20. The benches now hold +test=saturate_window, joined to
+test=ring_reset_commit in release 1.1 and to +test=constant_boundary in
release 1.2. The mutation check of rop_top_eco1 caught 29 of 30 (mutant 2
by that joined run) and all 20 in control logic, and its only survivor is
the inverted write clock of u_slice_7.u_dispatch_ram.

::

    note: survivor 16 (all): ...rop_sram_2p_64x64.sv:15: u_slice_0.u_ingress.g_entry[0].u_gate.clk
          inverted at pin wclk of u_slice_7.u_dispatch_ram.u_macro

rop_top caught 29 of 30 and all 20, with survivor 15, the same fault. At
the slices' release runs, mutants are judged by the top testbench alone
(27 of 30 and 17 of 20 at both releases), as in section 5. The RTL
simulation of the top bench took 8.4 s at release 1.1 and 11.7 s at release
1.2, against the 40 s that the bench allows.

In the same build, ``make handoff``, ``make handoff-eco1``,
``make checks-selftest`` and ``make eco1-tests-on-1.1`` passed. The last ran
release 1.2's four new runs of each testbench, from the carried test patch,
on release 1.1's RTL, and all eight failed as they must, with the first
reports of the verification document, section 10.5.
