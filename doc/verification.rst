..  ---------------------------------------------------------------------------
..  verification.rst : testbench, reference model and test plan
..  ---------------------------------------------------------------------------

=====================================
Damghan ROP verification
=====================================

1 Testbench
===========

rop_top_tb is a self-checking testbench of rop_top. It holds one instance of
the design, dut, with no parameter override, and drives every interface from
outside: the rasterizer and tile list, eight shader cores, the L2 write port
and the ring. It never looks inside the design. The slice is tested where it
stands, as u_slice_0 to u_slice_7 of dut, and on its own by the slice
testbench rop_slice_tb (section 9), with traffic that the spine never sends.
Everything the benches check comes from the Damghan ROP interface
specification.

clk runs at the period given by the plusarg period_ns (1.176 ns by default),
and ring_clk at 10 ns. scan_en is held low. test_mode is low and scan_clk
stops low, except in one phase of +test=empty_tiles, in which clk and ring_clk
stop low, test_mode rises and scan_clk runs at 10 ns (section 4). The models
are clocked by the clock that the design's muxes select, so they follow the
design onto scan_clk. +test=ring_reset_commit also stops clk for a while and
runs it at a 400 ns period for a while. Both resets are asserted at time
zero, and no output is judged until rst_n has been low for 14 cycles of clk
and ring_rst_n for 10 cycles of ring_clk, so the bench also serves runs that
start from random register states.

The bench is built from the files below.

+----------------------------+--------------------------------------------------+
| File                       | Contents                                         |
+============================+==================================================+
| tb/rop_top_tb.sv           | rop_top_tb: clocks, resets, rasterizer and tile  |
|                            | list drivers, request and line scoreboards, runs |
+----------------------------+--------------------------------------------------+
| tb/rop_ref_model.sv        | package rop_ref_model: blend arithmetic, shading |
|                            | function, tile model                             |
+----------------------------+--------------------------------------------------+
| tb/rop_stimulus.sv         | package rop_stimulus: tiles, beats and           |
|                            | configurations                                   |
+----------------------------+--------------------------------------------------+
| tb/rop_shader_model.sv     | rop_shader_model: one shader core                |
+----------------------------+--------------------------------------------------+
| tb/rop_l2_sink.sv          | rop_l2_sink: L2 port with ready patterns         |
+----------------------------+--------------------------------------------------+
| tb/rop_ring_driver.sv      | rop_ring_driver: ring master, shadow mirror and  |
|                            | configuration history                            |
+----------------------------+--------------------------------------------------+
| tb/ICGx1_ASAP7_75t_L.sv    | behavioral clock gate for RTL simulation         |
+----------------------------+--------------------------------------------------+
| tb/bench.f                 | file list for the simulators                     |
+----------------------------+--------------------------------------------------+
| tb/rop_slice_tb.sv         | rop_slice_tb: the slice testbench (section 9)    |
+----------------------------+--------------------------------------------------+
| macros/fakeregfile_*.sv    | register-file models with their access rules     |
+----------------------------+--------------------------------------------------+

The clock gate model stands in for the kit cell that rop_clock_gate
instantiates. It is found through bench.f only. The sign-off command brings
its own cell models and must not be given it.

The register-file models are the ones that the sign-off configurations name
for the macros, so they serve both benches, on the RTL and on the netlists.
Each raises $error when a word is read in the cycle in which it is written or
in two consecutive cycles (interface specification, section 6.7). Both
enables of every macro are low while rst_n is low at the slice, so the rules
start after 8 consecutive edges with both enables low. The state before the
first reset is arbitrary, and every reset of a slice lasts at least 9 cycles
in rop_top and 16 at the start of rop_slice_tb.

2 Reference model
=================

The model works on whole tiles. A tile is the tile list entry and the list
of rasterizer records that its beats carried, in lane order. For one
configuration (the active blend states and clear colors of all eight slices)
the model blends every quad in rasterizer order into an image of 256 quads
with a written bit for each pixel, as section 6.3 of the interface
specification gives it, including the rounding of m(x, f), the channel mask
and the clear value read for unwritten pixels. Each line of the flush is
then read from the image in the order of section 7, with the clear value in
every pixel that no covered quad wrote.

The shader cores and the model compute the shaded quad with one function of
the slice number and of the tag, blend index, coverage and local index of
the request. The core takes these from sh<s>_req_record, the model from the
rasterizer record, so a corrupted record gives a wrong color as well as a
failed request check. About one channel in four is forced to 0 or 255, which
reaches the ends of every factor.

The ring driver keeps a mirror of every shadow register and a history of
configurations. Version 0 is the reset configuration. A commit adds the
mirror as it stands when the commit word comes back, and a reset of clk
alone adds the reset configuration. Each tile may be blended with any
version between two bounds:

* the lower bound is the latest of the last commit that COMMIT has since
  read as complete, the last commit taken more than 32 ring cycles before
  the tile's first beat, the last clk reset, and the version of the tile
  before it;
* the upper bound is the last version whose commit was taken, or whose
  reset fell, before the tile's last beat.

At the first line of a tile the model renders the tile under every version
between the bounds. Each line then keeps only the versions that it matches,
and a line that matches none fails. A tile therefore passes only when all
its 64 lines match one configuration, and the lower bound makes the switch
monotonic.

For the slice testbench the package also holds rop_ref_slice, the tile
buffer of one slice. It takes slice records in dispatch order, which is the
order in which they retire, with the active copies that the last copy marker
loaded. It blends each quad into its word as section 6.3 of the interface
specification gives it, and returns and clears the written bits of a word at
each flush read. Every slot's clear value is 0 from a reset of clk until its
first begin marker, and a begin marker changes only the clear value
(interface specification, section 6.4).

3 Checks
========

Every run makes the checks below. A failure prints a line that starts with
BENCH FAIL and raises $error. The last line of a run is BENCH PASS only when
no check failed.

+----------------------------------------------+-------------------------+
| Check                                        | Interface specification |
+==============================================+=========================+
| Every L2 line in order: l2_addr, and l2_data | sections 6.3, 6.4, 7    |
| against the model under one configuration    |                         |
+----------------------------------------------+-------------------------+
| l2_valid, l2_addr and l2_data held while     | section 1               |
| l2_ready is low; no unknown bit in a line    |                         |
+----------------------------------------------+-------------------------+
| No line missing or extra at the end of a run | section 7               |
+----------------------------------------------+-------------------------+
| Requests of each slice in rasterizer order,  | sections 4.2, 6.2       |
| with type, index, coverage, blend and tag    |                         |
| of the quad, and one slot for all quads of   |                         |
| a tile                                       |                         |
+----------------------------------------------+-------------------------+
| Request held while sh<s>_req_ready is low;   | sections 1, 6.2         |
| no request for an index still outstanding;   |                         |
| every response taken by the end              |                         |
+----------------------------------------------+-------------------------+
| sh<s>_rsp_ready high from 40 cycles after    | section 6.2             |
| rst_n rises                                  |                         |
+----------------------------------------------+-------------------------+
| Ports refuse transfers from 12 cycles after  | section 2               |
| rst_n falls to 10 cycles after it rises      |                         |
+----------------------------------------------+-------------------------+
| Ring answers: hop 7 + n from node n, read    | sections 8.1, 8.2       |
| data against the mirror, 0 for a missing     |                         |
| register, hop - 9 for a word that passes     |                         |
+----------------------------------------------+-------------------------+
| Writes to a slice taken within 24 ring       | sections 8.3, 9         |
| cycles after a commit come back with write 0 |                         |
| and hop 7; COMMIT reads 1 in that time; a    |                         |
| write after COMMIT read 0 is taken           |                         |
+----------------------------------------------+-------------------------+
| Ring words sampled from 3 cycles after       | section 2               |
| ring_rst_n falls to 10 cycles after it rises |                         |
| are dropped. Without a commit request out,   |                         |
| every word sampled 16 cycles or more after   |                         |
| it rises is answered. With one out, words    |                         |
| may be dropped until the first is answered.  |                         |
| No word after an answered one is dropped     |                         |
+----------------------------------------------+-------------------------+
| After a ring reset with a commit request     | section 2               |
| out, no word is answered while clk is        |                         |
| stopped or while core 2 holds the copy back, |                         |
| and a word is answered within 60 ring cycles |                         |
| of the release while rst_n is low            |                         |
+----------------------------------------------+-------------------------+
| A commit sent as soon as the ring answers    | sections 2, 8.3         |
| after a reset in the return phase of a       |                         |
| handshake is copied                          |                         |
+----------------------------------------------+-------------------------+
| While every slot holds a tile that waits for | sections 5, 8.3         |
| one held quad, the next tile is not begun    |                         |
| and COMMIT reads 1                           |                         |
+----------------------------------------------+-------------------------+
| LATENCY_LAST and LATENCY_MAX of every slice  | sections 7, 8.2         |
| after the run (section 4), and every read of |                         |
| a latency register 0 or at least 9           |                         |
+----------------------------------------------+-------------------------+
| LATENCY_LAST of its side at least 255 after  | sections 7, 8.2         |
| each line that the port takes at 400-cycle   |                         |
| steps                                        |                         |
+----------------------------------------------+-------------------------+
| 16 pixels a cycle in the workload and in     | requirements            |
| tiles whose beats carry three quads of one   |                         |
| slice                                        |                         |
+----------------------------------------------+-------------------------+
| A tile and ring words on scan_clk with       | section 2               |
| test_mode high and scan_en low               |                         |
+----------------------------------------------+-------------------------+
| Watchdog: no beat or line for 20,000 cycles  |                         |
| while tiles are outstanding, or a run longer |                         |
| than 200 us                                  |                         |
+----------------------------------------------+-------------------------+
| No register-file word read in the cycle in   | section 6.7             |
| which it is written, or in two consecutive   |                         |
| cycles (register-file models)                |                         |
+----------------------------------------------+-------------------------+

4 Runs
======

A run is chosen by the plusarg test, and seed sets the random stimulus. The
twelve runs are listed below, with the design review finding that each
covers.

+----------------------------+--------------------------------------------+----------+
| Run                        | Stimulus                                   | Finding  |
+============================+============================================+==========+
| +test=workload             | 16 tiles of 3 full layers in dense beats,  | D4       |
|                            | replace, source-alpha and additive blend,  |          |
|                            | l2_ready and core ready always high; the   |          |
|                            | latency registers are read after the run   |          |
+----------------------------+--------------------------------------------+----------+
| +test=hazard               | each slice's stream hits one word again at |          |
|                            | distances 1 to 4 quads, with partial       |          |
|                            | coverage and states that read the          |          |
|                            | destination; cores answer in 1 to 3        |          |
|                            | cycles. Then 10 full tiles whose beats     |          |
|                            | carry three quads of one slice, once in    |          |
|                            | six beats, the slice changing each tile    |          |
+----------------------------+--------------------------------------------+----------+
| +test=ready_drops          | single-cycle drops (patterns such as       | D1       |
|                            | 0110, 1011, 1001) on l2_ready and on every |          |
|                            | sh<s>_req_ready during dispatch and flush, |          |
|                            | then l2_ready low for 400 cycles, then one |          |
|                            | line taken every 400 cycles for 10 lines   |          |
+----------------------------+--------------------------------------------+----------+
| +test=reset_clk            | rst_n alone for 20 cycles while lines      | D2       |
|                            | leave, beats waiting at the ports through  |          |
|                            | the reset; tiles after it must use the     |          |
|                            | reset blend states until a new commit      |          |
+----------------------------+--------------------------------------------+----------+
| +test=reset_ring           | every shadow register read after power-up; | D2       |
|                            | ring_rst_n alone for 12 ring cycles during |          |
|                            | tiles and ring reads, probe reads from the |          |
|                            | last cycles of the reset on; shadows read  |          |
|                            | as reset, active copies unchanged; then    |          |
|                            | ten rounds of walking patterns written to  |          |
|                            | all 96 shadow registers and read back      |          |
|                            | while tiles flush                          |          |
+----------------------------+--------------------------------------------+----------+
| +test=reset_pulse          | one-period rst_n pulse while core 3 holds  | D7       |
|                            | 128 requests and the rasterizer stalls,    |          |
|                            | then core 3 fills its slice again before   |          |
|                            | it answers                                 |          |
+----------------------------+--------------------------------------------+----------+
| +test=commit               | six commits of a whole new configuration   | D2       |
|                            | in mid-traffic, with random core ready and |          |
|                            | latency so that slices drift apart, each   |          |
|                            | followed by shadow writes that must be     |          |
|                            | refused; a BLEND 5 write to slice 7 one    |          |
|                            | ring cycle ahead of a commit, with the     |          |
|                            | design idle                                |          |
+----------------------------+--------------------------------------------+----------+
| +test=clear_change         | core 5 holds its answers; tile T gives     | D2, D3   |
|                            | slice 5 more quads than its queues hold,   |          |
|                            | tile U none, and a new clear color is      |          |
|                            | committed while the other slices are a     |          |
|                            | tile ahead; COMMIT must still read 1, and  |          |
|                            | T and U must keep their clear values       |          |
+----------------------------+--------------------------------------------+----------+
| +test=random_masks +seed=1 | 14 tiles of random and sparse coverage     | D5       |
|                            | with partial channel masks, shuffled       |          |
|                            | quads, a new configuration midway, slots   |          |
|                            | reused many times                          |          |
+----------------------------+--------------------------------------------+----------+
| +test=empty_tiles          | empty tiles between normal ones, a tile    |          |
|                            | ended by a beat with no lane, single-lane  |          |
|                            | beats; core 0 holds the answer to the only |          |
|                            | quad of a tile while a commit and three    |          |
|                            | empty tiles fill the other slots, and a    |          |
|                            | fifth tile waits; new clear colors; then   |          |
|                            | one tile and ring polls on scan_clk        |          |
+----------------------------+--------------------------------------------+----------+
| +test=ring_reset_commit    | ring resets with the commit word still on  | D2       |
|                            | the ring (commit lost); with the request   |          |
|                            | waiting for slice 2 (commit kept, ring     |          |
|                            | held); with clk stopped and then at 400 ns |          |
|                            | until the acknowledge, and a new commit at |          |
|                            | once; with rst_n low (commit lost)         |          |
+----------------------------+--------------------------------------------+----------+
| +test=random +seed=2       | random lanes, gaps, ready patterns,        | D1, D5   |
|                            | latencies up to 60 cycles, empty tiles,    |          |
|                            | ring words of every kind, idle ring noise  |          |
|                            | and commits in mid-traffic                 |          |
+----------------------------+--------------------------------------------+----------+

A thirteenth run, +test=saturate_window, tries the compare inside
SRC_ALPHA_SATURATE and is described in section 10.9.

The workload prints the figures below. A design without bubbles blends one
tile of 3 layers in 192 cycles, so the window from the first line of tile 4
to the first line of tile 12 reads exactly 16 pixels a cycle.

+---------------------------+---------------------------------------------------+
| Figure                    | Meaning                                           |
+===========================+===================================================+
| pixels_per_cycle          | 8 x 3 x 1024 pixels over the cycles of the window |
+---------------------------+---------------------------------------------------+
| flush_latency_slice_s     | LATENCY_MAX of slice s                            |
+---------------------------+---------------------------------------------------+
| flush_latency_min, _max   | least and largest of LATENCY_LAST and LATENCY_MAX |
|                           | over all slices                                   |
+---------------------------+---------------------------------------------------+

The workload fails below 16 pixels a cycle. Every run reads the latency
registers at its end. LATENCY_LAST must be at least 9 and LATENCY_MAX at
least LATENCY_LAST, and a run that kept l2_ready high must read 9 in every
register, since its output FIFO never held a line. After a line has waited
300 cycles or more, every LATENCY_MAX must read at least 255.

5 Running
=========

Each run is one simulation from the project's root. With Verilator:

.. code-block:: sh

   verilator --binary --timing -j 4 -f tb/bench.f --top-module rop_top_tb -Mdir build/tb/obj
   build/tb/obj/Vrop_top_tb +test=hazard +period_ns=1.176

With the four-state simulator:

.. code-block:: sh

   make sim TEST=hazard SEED=1

The plusargs are listed below.

+------------------+-----------+------------------------------------------+
| Plusarg          | Default   | Meaning                                  |
+==================+===========+==========================================+
| +test=NAME       | workload  | run, as in section 4                     |
+------------------+-----------+------------------------------------------+
| +seed=N          | 1         | seed of the stimulus and of the models   |
+------------------+-----------+------------------------------------------+
| +period_ns=P     | 1.176     | clk period in ns                         |
+------------------+-----------+------------------------------------------+
| +timeout_us=T    | 200       | simulated time after which the run fails |
+------------------+-----------+------------------------------------------+
| +then=NAME       | none      | a second run in the same simulation      |
|                  |           | (section 10.3)                           |
+------------------+-----------+------------------------------------------+

6 Results
=========

The twelve runs were simulated on the RTL in Verilator 5.046 (built with the
command of section 5, run with +period_ns=1.176 last) and in the four-state
simulator (seed 3). All twelve passed in both. The table gives the Verilator
CPU time, measured while the machine carried other jobs, and what each run
carried.

+----------------------------+--------+-------+-------+--------------------------------+
| Run                        | CPU s  | Tiles | Lines | Notes                          |
+============================+========+=======+=======+================================+
| +test=workload             | 0.70   | 16    | 1024  | 16.000 pixels a cycle,         |
|                            |        |       |       | latency 9 in every slice       |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=hazard               | 1.02   | 16    | 1024  | 16.000 pixels a cycle in the   |
|                            |        |       |       | skewed tiles                   |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=ready_drops          | 1.00   | 10    | 640   | 5607 cycles of a held line,    |
|                            |        |       |       | 1971 of a held request,        |
|                            |        |       |       | latency up to 255 cycles       |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=reset_clk            | 0.71   | 7     | 456   | first beat taken 15 cycles     |
|                            |        |       |       | after rst_n rose               |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=reset_ring           | 2.53   | 13    | 832   | 2238 ring words, 15 dropped    |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=reset_pulse          | 0.81   | 8     | 512   | pulse and release with 128     |
|                            |        |       |       | requests held by core 3        |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=commit               | 1.52   | 30    | 1920  | 24 writes refused              |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=clear_change         | 0.59   | 4     | 256   | commit with 128 requests held  |
|                            |        |       |       | by core 5 and no beat waiting  |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=random_masks +seed=1 | 0.70   | 14    | 896   |                                |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=empty_tiles          | 1.00   | 22    | 1408  | one tile on scan_clk           |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=ring_reset_commit    | 1.94   | 21    | 1344  | ring held 84 and 985 cycles,   |
|                            |        |       |       | see below                      |
+----------------------------+--------+-------+-------+--------------------------------+
| +test=random +seed=2       | 0.87   | 18    | 1152  | 9 writes refused, latency up   |
|                            |        |       |       | to 33 cycles                   |
+----------------------------+--------+-------+-------+--------------------------------+

The twelve runs take about 13.4 s of CPU time together in Verilator, against
11.0 s for the bench without the register walk and the marker backlog
measured at the same time, and about 15 s of wall time in the four-state
simulator with each run built on its own. The sign-off's own build ran them
in 5.1 to 6.8 s of CPU time. The longest, +test=ring_reset_commit, simulates 33 us,
and +test=reset_ring now simulates 26 us.

In +test=ring_reset_commit the first word answered after each ring reset was
taken at the ring cycle below, counted from the rise of ring_rst_n.

+------------------------------------------------+-------+
| Reset                                          | Cycle |
+================================================+=======+
| request out, core 2 holding the copy until 20  | 84    |
+------------------------------------------------+-------+
| request out, clk stopped, then at 400 ns       | 985   |
+------------------------------------------------+-------+
| request out, rst_n low                         | 13    |
+------------------------------------------------+-------+

The runs also pass from random and from all-ones register states with the
design's assertions on, in the sign-off gate-level simulation of the top's
synthesized netlist (three seeds and all ones). The assertions start only
after eight consecutive cycles of reset (rop_check_arm), because the state
before the first reset is arbitrary and a register that powers up high can
look like a short reset.

The register-file access rules of section 1 were added later. With them the
twelve runs passed in the sign-off's bench check of rop_top on commit 72b1aee
and of rop_slice on commit d570ae3, and in the slice's gate-level check on
commit 465da54, 96 runs on the synthesized and the final netlist from three
random starts and from all ones. The top's gate-level and mutation checks
were not run again with the rules.

To see that the checks fire, faults were put one at a time into copies of
the RTL, and the runs named below failed on each.

+------------------------------------------+----------------------------+--------------------------------------+
| Fault                                    | Runs that failed           | First report                         |
+==========================================+============================+======================================+
| l2_ready through a register (D1)         | ready_drops, random        | line order, line changed while       |
|                                          |                            | l2_ready was low                     |
+------------------------------------------+----------------------------+--------------------------------------+
| no forwarding from the blend result      | hazard                     | wrong pixel                          |
+------------------------------------------+----------------------------+--------------------------------------+
| no forwarding from the previous write    | hazard, random_masks       | wrong pixel                          |
+------------------------------------------+----------------------------+--------------------------------------+
| flush leaves the written bits set (D5)   | random_masks, empty_tiles  | wrong pixel after slot reuse         |
+------------------------------------------+----------------------------+--------------------------------------+
| flush gives 0 for unwritten pixels       | empty_tiles, clear_change  | wrong pixel                          |
+------------------------------------------+----------------------------+--------------------------------------+
| root never refuses a write (D2)          | commit, random             | write taken 1 ring cycle after a     |
|                                          |                            | commit                               |
+------------------------------------------+----------------------------+--------------------------------------+
| copy marker sent at once, not behind the | clear_change               | tile U blended with two clear colors |
| open tiles of each slice (D2)            |                            |                                      |
+------------------------------------------+----------------------------+--------------------------------------+
| reset stretched by 1 cycle instead of 8  | reset_pulse, reset_clk     | port takes transfers 6 cycles after  |
|                                          |                            | rst_n rose                           |
+------------------------------------------+----------------------------+--------------------------------------+
| l2_valid never set                       | hazard                     | watchdog after 20,000 cycles         |
+------------------------------------------+----------------------------+--------------------------------------+
| latency monitor age wraps past 255       | ready_drops                | LATENCY_MAX 153 after a line waited  |
|                                          |                            | 401 cycles                           |
+------------------------------------------+----------------------------+--------------------------------------+
| steer sees its queues as 4 entries fuller| workload                   | 3.994 pixels a cycle                 |
+------------------------------------------+----------------------------+--------------------------------------+
| ring side never sees clk in reset        | ring_reset_commit          | ring does not answer within 60 ring  |
| (u_clk_reset_sync input tied low)        |                            | cycles with rst_n low                |
+------------------------------------------+----------------------------+--------------------------------------+
| ring clock mux ignores test_mode         | empty_tiles                | ring does not answer within 100      |
|                                          |                            | cycles on scan_clk                   |
+------------------------------------------+----------------------------+--------------------------------------+

The fault without result forwarding left the workload passing, because its
quads never hit a word in flight. A copy marker issued in the middle of a
tile, alone, changed nothing, because each slice sends its copy marker only
between tiles.

7 Mutation testing
==================

The sign-off's mutation check draws 30 mutants over all modules and 20 more
in control logic at each level, and the benches must catch 26 and 14 of them.
The slice's check puts the mutant into every slice of dut for the twelve runs
of rop_top_tb, and into dut of rop_slice_tb for its eight runs.

7.1 rop_top
-----------

An earlier run of the check left the seven survivors below. Each was tried
again with the check's own mutated design, built with the current bench and
selected by the plusarg signoff_mutant. That design predates the ring reset
hold in rop_spine_config, so survivor 16 was made by hand instead, in a copy
of the current RTL.

+----+-----------------------------------------------+-----------------------------+
| No | Mutant                                        | Now                         |
+====+===============================================+=============================+
| 15 | clock inverted at the wclk pin of             | not observable, see below   |
|    | u_slice_7.u_dispatch_ram                      |                             |
+----+-----------------------------------------------+-----------------------------+
| 16 | u_config.u_clk_reset_sync.stage_1 stuck at 0  | ring_reset_commit, ring     |
|    |                                               | silent with rst_n low       |
+----+-----------------------------------------------+-----------------------------+
| 17 | test_mode stuck at 0 in u_ring_clk_mux        | empty_tiles, ring silent on |
|    |                                               | scan_clk                    |
+----+-----------------------------------------------+-----------------------------+
| 22 | bit 2 of the slice 4 count of the beat        | hazard, 15.673 pixels a     |
|    | register stuck at 1, in the room check for    | cycle in the skewed tiles   |
|    | a beat of three quads                         |                             |
+----+-----------------------------------------------+-----------------------------+
| 29 | read_select[3] stuck at 1 in bit 1 of the     | workload, 15.979 pixels a   |
|    | queue head of slice 1                         | cycle, and hazard, 15.917   |
+----+-----------------------------------------------+-----------------------------+
| 97 | age of monitor entry 2 never saturates        | ready_drops, LATENCY_LAST   |
|    |                                               | reads 151 after a long wait |
+----+-----------------------------------------------+-----------------------------+
|108 | age of monitor entry 4 counts only at 255     | ready_drops, a latency      |
|    |                                               | register reads 6            |
+----+-----------------------------------------------+-----------------------------+

The check was then run again. It caught 29 of the 30 mutants drawn over all
modules and all 20 in control logic, after 3 control mutants had been proved
equivalent and replaced. Survivor 15 is the only mutant left, and each of
the others was caught by the run named in the table. The check gave the same
result with the register walk and the marker backlog of section 7.2 in the
bench.

Survivors 97 and 108 passed ready_drops with its 400-cycle hold alone,
because LATENCY_MAX of a side is set by the other entries and the bench read
LATENCY_LAST only at the end. They are caught by the line-at-a-time steps
after the hold and by the check that a latency register never reads 1 to 8.

Survivor 29 turns bit 1 of the head of slice 1's quad queue, which is bit 1
of the slot, into its OR with the same bit of entry 3. At the start of a
tile in slot 0 or 1, entry 3 can still hold a quad of slot 2 or 3, so the
head looks like a quad of another tile and slice 1 stops dispatching until
entry 3 is written again. No request or line changes, and only the lost
cycles show.

Survivor 15 cannot be observed at the ports in zero-delay simulation. The
register file writes at the falling edge of clk instead of the rising edge
that follows. The enable, address and data come from registers of the rising
edge, so the same word is written with the same data half a cycle earlier. A
read at that rising edge could tell the two apart only if it read the word
being written, and the dispatch logic delays an allocation by one cycle in
that case (interface specification, section 9), which the register-file
assertion in rop_slice checks. The fault is a matter of the macro's setup and
hold times, which static timing covers.

7.2 rop_slice
-------------

The runs of the slice's check named here drew the same 30 and 20 mutants as
the last whole sign-off run, because the RTL has not changed. With rop_top_tb
alone the check caught 24 of the 30 and 17 of the 20. The register walk of +test=reset_ring and the
marker backlog of +test=empty_tiles raised that to 25 and 17, and the survivors
are listed below. None of them changed a port of any slice in the top's runs,
because rop_top never drives a slice in the way that shows them.

The register-file access rules (section 1) and the slice testbench (section 9)
were then added. The check was run on commit d570ae3 with the extra bench of
section 9 (signoff run signoff/rop_slice.toml --only mutants, 108 s). It caught
29 of the 30 mutants and 19 of the 20 in control logic, none of them proved
equivalent. rop_top_tb alone caught 27 and 17 in that run, because the access
rules catch survivors 6 and 15 in every one of its runs. The table gives each
survivor of the earlier runs and the runs that catch it now.

+-----+---------------------------------------------+------------------------------------+
| No  | Mutant                                      | Caught by                          |
+=====+=============================================+====================================+
| 6   | read enable of u_tile_ram_1 stuck at 1      | every run of both benches: word    |
|     |                                             | 127 read in two consecutive cycles |
+-----+---------------------------------------------+------------------------------------+
| 9   | write coverage of pixel 1 of each beat      | flush and reset_ring of            |
|     | stuck at 1                                  | rop_slice_tb: a slot begun again   |
|     |                                             | before its flush shows the old     |
|     |                                             | clear value in an uncovered pixel  |
+-----+---------------------------------------------+------------------------------------+
| 15  | u_shaded_ram_1 read in beat 1 as well as in | every run of both benches: a word  |
|     | beat 0                                      | read in two consecutive cycles     |
+-----+---------------------------------------------+------------------------------------+
| 25  | write_beat inverted in cycles without a     | survives                           |
|     | valid product                               |                                    |
+-----+---------------------------------------------+------------------------------------+
| 26  | bit 21 of the reset value of the clear      | flush, reset_pulse, reset_clk and  |
|     | value of slot 1 inverted                    | the three random runs of           |
|     |                                             | rop_slice_tb: a flush of slot 1    |
|     |                                             | before its first begin marker      |
|     |                                             | reads 0x00200000 in every pixel    |
+-----+---------------------------------------------+------------------------------------+
| 101 | write_addr loaded in cycles without a valid | survives                           |
|     | product                                     |                                    |
+-----+---------------------------------------------+------------------------------------+
| 102 | room in the marker FIFO stuck at 1          | markers of rop_slice_tb: 15        |
|     |                                             | credits behind a held quad with 9  |
|     |                                             | markers, where 8 are due           |
+-----+---------------------------------------------+------------------------------------+
| 105 | product_valid without its reset             | reset_pulse of rop_slice_tb: a     |
|     |                                             | word written by a quad lost in a   |
|     |                                             | reset of one cycle                 |
+-----+---------------------------------------------+------------------------------------+

The runs named in the table are those that failed when each mutant was put
into a copy of the check's own mutated design, built with the final benches
in the simulator and selected by the plusarg signoff_mutant. The check itself
records only the first run that failed.

Survivors 25 and 101 change write-back registers that are only used in a
cycle that follows a valid product, in which they load as designed. Until
then they change only the mask and address pins of an idle u_tile_ram_0 and
u_tile_ram_1, with both enables low. The design itself changes the write
data, mask and address of an idle tile-buffer macro, because one write-back
register drives both macros and a beat writes only one of them. A rule that
the write pins of an idle macro hold still would therefore fail without a
mutant, and no port shows these two.

Survivor 105 needed a reset of exactly one cycle at the slice, which rop_top
never gives, because every reset reaches a slice stretched by 8 cycles
(interface specification, section 2). Survivors 26 and 9 needed a slot that
no begin marker has opened or one that is begun again before its flush, and
survivor 102 a ninth marker behind an unanswered quad. The spine sends none of
these, since four slots bound the markers behind one quad to eight: the end
marker of its tile, one copy marker, and a begin and an end marker for each
of the three other slots.

8 Readings of the specification
===============================

The bench reads the points below in the way given, where the interface
specification leaves them open.

* Lines of a slot leave in order of ly, then lx, so line n is at
  ly = n[5:3], lx = n[2:0].
* Requests of one slice leave in allocation order. The slot of a tile is
  not predicted, only held equal for all its quads.
* Reserved bits of a blend state word are written but not compared when
  the register is read back.
* A commit request has crossed into clk once its 24-cycle wait has ended,
  whether or not clk has sampled it yet. A ring reset that reaches the root
  before then loses the commit, and one after it holds the ring until the
  acknowledge and keeps the commit. The reset reaches the root on the third
  ring edge after ring_rst_n falls, so the bench asserts it at most 20 or at
  least 26 ring cycles after the commit word was taken.
* A ring reset while rst_n is low ends without the acknowledge and loses a
  pending commit, and the shadows take their reset values.
* clk may stop, or run slower than its period, for a while. The
  specification sets no lower bound on its frequency.
* Software polls to learn that a ring reset has ended. The bench sends one
  root read a cycle, and a poll that the held ring drops is not expected
  back.
* While one slice has not retired the copy marker, COMMIT reads 1.
* With test_mode high and scan_en low, rop_top runs on scan_clk as it does
  on its functional clocks.
* The sustained 16 pixels a cycle holds for any beat order that gives every
  slice no more than its share of 2 pixels a cycle, even when one beat
  carries three quads of one slice.
* LATENCY_LAST and LATENCY_MAX of every slice read 9 after the workload,
  and 0 before the first line. The width of the monitor is not given. The
  design saturates at 255, and the bench accepts any value from 255 up for a
  line that waited longer.
* A commit that still reads pending at the third ring edge after rst_n
  alone falls is carried out again (interface specification, section 2).
  The runs of release 1.1 do not try it, and +test=commit_clk_reset does
  (section 12).

9 Slice testbench
=================

rop_slice_tb holds one rop_slice as dut and drives it at its own ports, as
sections 2 and 6 to 9 of the interface specification allow, with traffic
that the spine never sends. It never looks inside the design. It is named in
the slice's sign-off configuration as an extra bench, so its runs count for
the slice's coverage and mutants but not at a release, where rop_top_tb
alone binds. It is built from tb/rop_slice_tb.sv with the reference model,
the stimulus package for random configurations, and rop_shader_model as the
core, which shades as slice 0.

clk runs at the period given by period_ns and ring_clk at 10 ns, and scan_en
is held low. Both resets are asserted at time zero, rst_n for 16 cycles and
ring_rst_n for 10 ring cycles, and nothing is judged before then. The
drivers keep to the slice's interface.

* Records are sent one a cycle at most, each with one of the 16 credits. A
  record offered while rst_n is low is not taken and is offered again, so
  every reset run offers one in the first cycle high.
* Flush reads go only into cycles c0 + 2k + 1 and only to a slot whose end
  marker has been reported, or to one that holds no quad.
* The core answers in 1 to 3 cycles, or in up to 40 with random ready
  patterns, and can hold every answer. It is reset with rst_n and also
  in the cycle after each cycle of rst_n low (interface specification,
  section 6.6).
* A ring word is sent every ring cycle. Idle words carry random bits.
  Shadow writes settle before a copy marker is sent, and none follows until
  its report.

Each run is one simulation from the project's root, chosen by the plusargs
test and seed as in section 5. With Verilator:

.. code-block:: sh

   verilator --binary --timing -j 4 --timescale 1ns/1ps -y rtl -y macros -y tb +libext+.sv \
     rtl/rop_pkg.sv tb/rop_ref_model.sv tb/rop_stimulus.sv tb/rop_shader_model.sv tb/rop_slice_tb.sv \
     --top-module rop_slice_tb -Mdir build/tb/slice_obj
   build/tb/slice_obj/Vrop_slice_tb +test=markers +period_ns=1.176

9.1 Checks
----------

Every run makes the checks below. A failure prints a line that starts with
BENCH FAIL and raises $error, and the last line of a run is BENCH PASS only
when no check failed.

+----------------------------------------------+-------------------------+
| Check                                        | Interface specification |
+==============================================+=========================+
| Every request in dispatch order, with the    | sections 4.2, 6.2       |
| record unchanged and the entry in allocation |                         |
| order, from 0 after each reset of clk        |                         |
+----------------------------------------------+-------------------------+
| No credit beyond 16, and behind a held quad  | sections 6.1, 6.2       |
| exactly 8 credits and no report for 9 or     |                         |
| more markers                                 |                         |
+----------------------------------------------+-------------------------+
| flush_data_valid exactly 3 cycles after each | section 6.4             |
| flush read and never otherwise, and          |                         |
| flush_data against rop_ref_slice             |                         |
+----------------------------------------------+-------------------------+
| Reports in marker order, with the slot of    | section 6.5             |
| each end marker and done_copy for each copy  |                         |
| marker, none missing or extra                |                         |
+----------------------------------------------+-------------------------+
| ring_out in every ring cycle: hop 15 and the | sections 8.1, 8.2, 6.6  |
| register's value for a word taken, hop less  |                         |
| 1 for a word passed, against a mirror of the |                         |
| shadow registers; 0 around a ring reset      |                         |
+----------------------------------------------+-------------------------+
| sh_req_valid, disp_credit, done_valid and    | section 6.6             |
| flush_data_valid low from L + 2 to H;        |                         |
| sh_rsp_ready low from L + 1 to H and high    |                         |
| from H + 1; no unknown control output        |                         |
+----------------------------------------------+-------------------------+
| Request held while sh_req_ready is low; no   | sections 1, 6.2         |
| request for an index still outstanding       | (rop_shader_model)      |
+----------------------------------------------+-------------------------+
| Register-file access rules                   | section 6.7             |
+----------------------------------------------+-------------------------+
| Watchdog: no record, request, answer or      |                         |
| report for 5,000 cycles while work is        |                         |
| outstanding, or a run longer than 100 us     |                         |
+----------------------------------------------+-------------------------+

9.2 Runs
--------

The runs are listed below.

+----------------------------+-----------------------------------------------+
| Run                        | Stimulus                                      |
+============================+===============================================+
| +test=flush                | flush reads of all four slots after reset;    |
|                            | quads into slot 1 before its first begin      |
|                            | marker, with states that read the             |
|                            | destination; two flush reads of every word of |
|                            | slot 2 back to back; slot 0 begun again       |
|                            | before its flush; four rounds of tiles in all |
|                            | slots                                         |
+----------------------------+-----------------------------------------------+
| +test=markers              | the core holds the only quad while 9, 11 and  |
|                            | 13 markers of every kind and six quads queue  |
|                            | behind it                                     |
+----------------------------+-----------------------------------------------+
| +test=reset_pulse          | eight resets of one cycle while quads stream, |
|                            | each 7 cycles later than the one before, a    |
|                            | tile offered from the first cycle high, then  |
|                            | a flush of every word                         |
+----------------------------+-----------------------------------------------+
| +test=reset_clk            | rst_n alone for 4, 10 and 16 cycles while     |
|                            | quads stream and ring words pass; shadows     |
|                            | read back, tiles blended with the reset       |
|                            | states and then with a copy of the kept       |
|                            | shadows                                       |
+----------------------------+-----------------------------------------------+
| +test=reset_ring           | ring_rst_n alone for 2 to 4 ring cycles while |
|                            | quads stream and ring words of every kind     |
|                            | pass, a write and a read in the first ring    |
|                            | cycles high; shadows read back, a tile        |
|                            | blended with the kept active copies           |
+----------------------------+-----------------------------------------------+
| +test=random +seed=3, 4, 5 | 16 rounds of a commit, tiles of random size   |
|                            | and coverage in all slots, ring words, random |
|                            | gaps and core latencies, in about half of the |
|                            | rounds a reset of clk or of the ring in       |
|                            | mid-traffic, then a flush of every word       |
+----------------------------+-----------------------------------------------+

9.3 Results
-----------

The eight runs pass on the RTL in the sign-off's build of the extra bench,
for coverage and for mutants (commit d570ae3, and the commit after it changes
only a comment). With them and the twelve runs of rop_top_tb, the slice's
coverage check reaches 100% of lines and branches, as rop_top_tb does alone.
The table gives what each run carried and its CPU time in the coverage
build. Together they take about 0.3 s, against 5 to 7 s for the twelve runs
of rop_top_tb.

+----------------------------+---------+----------+--------+------------+-------+--------+
| Run                        | Records | Requests | Flush  | Ring words | Resets| CPU s  |
|                            |         |          | reads  | returned   | of clk|        |
+============================+=========+==========+========+============+=======+========+
| +test=flush                | 573     | 533      | 800    | 12         | 0     | 0.04   |
+----------------------------+---------+----------+--------+------------+-------+--------+
| +test=markers              | 55      | 21       | 384    | 12         | 0     | 0.01   |
+----------------------------+---------+----------+--------+------------+-------+--------+
| +test=reset_pulse          | 565     | 485      | 1024   | 12         | 8     | 0.03   |
+----------------------------+---------+----------+--------+------------+-------+--------+
| +test=reset_clk            | 316     | 273      | 480    | 99         | 3     | 0.02   |
+----------------------------+---------+----------+--------+------------+-------+--------+
| +test=reset_ring           | 394     | 360      | 384    | 96         | 0     | 0.02   |
+----------------------------+---------+----------+--------+------------+-------+--------+
| +test=random +seed=3       | 1448    | 1276     | 2048   | 345        | 2     | 0.07   |
+----------------------------+---------+----------+--------+------------+-------+--------+
| +test=random +seed=4       | 1259    | 1066     | 2048   | 346        | 4     | 0.08   |
+----------------------------+---------+----------+--------+------------+-------+--------+
| +test=random +seed=5       | 1450    | 1256     | 2048   | 347        | 5     | 0.08   |
+----------------------------+---------+----------+--------+------------+-------+--------+

The sign-off's gate-level check runs rop_top_tb only. The eight runs of
rop_slice_tb (commit 598f027) were therefore also built by hand on the two
netlists that the gate-level check of commit 465da54 had flattened
(synthesized and final), with its cell and register-file models, and run
from all ones and from three random starts each. All 64 runs passed. The eight runs also pass on the RTL in
the four-state simulator (seed 1), and so does the four-state check of
rop_top with the access rules in the register-file models.

To see that the checks fire, faults were put one at a time into copies of
the RTL outside the project, and the runs named below failed on each. In the
last fault the slice's own collision assertion was taken out as well, so that
only the register-file model could report it.

+------------------------------------------+----------------------------+--------------------------------------+
| Fault                                    | Runs that failed           | First report                         |
+==========================================+============================+======================================+
| sh_rsp_ready tied high                   | all eight                  | sh_rsp_ready high 16 cycles after    |
|                                          |                            | rst_n fell                           |
+------------------------------------------+----------------------------+--------------------------------------+
| hop of a passed ring word not decremented| reset_clk, random          | ring_out with hop 9 where 8 is due   |
+------------------------------------------+----------------------------+--------------------------------------+
| credit returned when a record arrives,   | markers, random (the       | 15 credits behind a held quad with 9 |
| not when it leaves the ingress FIFO      | ingress FIFO overflows)    | markers                              |
+------------------------------------------+----------------------------+--------------------------------------+
| done_slot taken from the clear index     | all eight                  | done report of slot 0, slot 1 due    |
+------------------------------------------+----------------------------+--------------------------------------+
| flush read leaves the written bits set   | flush, markers,            | second flush read of a word returns  |
|                                          | reset_ring, random         | the stored pixels                    |
+------------------------------------------+----------------------------+--------------------------------------+
| slot bits of sh_req_record cleared       | all eight                  | request record with slot 0, slot 1   |
|                                          |                            | due                                  |
+------------------------------------------+----------------------------+--------------------------------------+
| blend read of a word that is written in  | all eight                  | u_tile_ram_0: word read and written  |
| the same cycle not dropped               |                            | in one cycle                         |
+------------------------------------------+----------------------------+--------------------------------------+

9.4 Readings
------------

The slice testbench reads the points below in the way given, where the
interface specification leaves them open.

* The slot of a copy marker's report is not compared. The specification
  gives it none.
* flush_data is compared only while flush_data_valid is high, and the payload
  of an idle ring word is not compared.
* The core takes the first cycle of rst_n high after a reset of one cycle as
  a reset cycle, as section 6.6 of the specification asks, so the request
  that the slice may still show in it is not taken.

10 Release 1.2
==============

Release 1.2 adds the constant blend factors (codes 11 to 14) and the slice
register BLEND_CONSTANT at 0x0C (interface specification, sections 6.3, 8.2
and 9). The testbench of release 1.1 stays as released in tb/. Its changes
for release 1.2 are the patch eco/rop_slice_eco1_tb.patch, which
make eco1-sources applies after the RTL patch to a copy under
build/eco1/src, and the sign-off configurations rop_slice_eco1 and
rop_top_eco1 name that copy. The patch was written from the interface
specification, not from the RTL patch.

10.1 Model and testbench
------------------------

The reference model gives codes 11 to 14 the factors of section 6.3 of the
interface specification, with C the active constant of the quad's slice,
and code 15 still gives 0. A configuration holds one constant for each
slice, and the reset configuration has 0 in each. rop_ref_slice loads the
shadow constant at a copy marker and returns to 0 at a reset of clk.

The ring driver keeps BLEND_CONSTANT as the thirteenth shadow register of
every slice. Its mirror takes each write to 0x0C that comes back taken, a
commit records the constant with the rest of the mirror, and every read of
0x0C is compared with the mirror. Reads of 0x0D to 0x3F must still return
0. write_config, read_shadows and the register walk of +test=reset_ring
cover all 13 registers of each slice. The slice testbench keeps the same
mirror of its node and loads its constant at each copy marker.

Random configurations draw factor codes 0 to 14 in styles 1 and 2 and a
constant for every slice, and style 0 still draws every bit. One write in
three of those that must be refused after a commit goes to BLEND_CONSTANT.
The workload blends layer 2 with CONSTANT_COLOR as source color factor and
ONE_MINUS_CONSTANT_ALPHA as source alpha factor, so that its activity for
power includes the constant's path.

A ring reset can now send two more kinds of probe word, one a cycle from
the last cycles of the reset on. The ring takes its first word between 11
and 16 cycles after ring_rst_n rises (section 3), and in both kinds that
word is an access to BLEND_CONSTANT.

+------+------------------------------------------------------------------+
| Kind | Probe words                                                      |
+======+==================================================================+
| 3    | reads of BLEND 0 and 1 of every slice, then of BLEND_CONSTANT of |
|      | every slice from the 13th word on                                |
+------+------------------------------------------------------------------+
| 4    | writes of BLEND_CONSTANT, each with its own data, so that two    |
|      | writes to one slice can be told apart                            |
+------+------------------------------------------------------------------+

10.2 Runs
---------

The four runs below exist in both testbenches under the same names. They
blend with constant_config of rop_stimulus, whose eight states use each
constant factor as source and as destination factor, on color and on
alpha. State 7 keeps the reserved code 15. In rounds 0 and 1 the constants
come from a table (0x00000000, 0xFFFFFFFF, 0x00FF00FF, 0xFF00FF00,
0x80402010, 0x01FE7F80, 0x7F8001FE, 0x3CA5E10F), spread over the slices,
and later rounds draw them. Rounds 4 and 5 give every code from 0 to 15 to
both factor selects of color and alpha instead.

+---------------------------+------------------------------------------+------------------------------------------+
| Run                       | rop_top_tb                               | rop_slice_tb                             |
+===========================+==========================================+==========================================+
| +test=constant_factors    | six rounds of a commit and three tiles   | ten rounds: each constant of the table   |
|                           | of two layers with random blend indices, | alone, then the two rounds of pairings   |
|                           | single-cycle drops on every ready from   | with drawn constants; 48 quads in every  |
|                           | round 3 on                               | slot with repeated words, then a flush   |
+---------------------------+------------------------------------------+------------------------------------------+
| +test=constant_register   | 0x0C of every slice reads 0 after        | 0x0C reads 0 after power-up and 0x0D to  |
|                           | power-up, 0x0D to 0x14 read 0, ten       | 0x0F read 0; ten walking patterns        |
|                           | rounds of walking patterns, each bit at  | written and read back; three rounds of   |
|                           | both values; a ring reset while tiles    | rst_n alone for 4, 10 and 16 cycles      |
|                           | blend with constant factors, probes of   | while quads stream, the first record     |
|                           | kind 3, tiles blended with the kept      | after it a copy marker and the quads     |
|                           | active copy; a second ring reset with    | behind it using the constant that the    |
|                           | probes of kind 4, read-back and a commit | shadow kept; ring_rst_n alone for 2 to 4 |
|                           | of the states alone; rst_n alone while   | ring cycles while quads blend with the   |
|                           | lines leave, 0x0C written and read       | active constant, the first word after it |
|                           | during the reset and read as it ends,    | a write or a read of 0x0C, and a copy    |
|                           | beats waiting at the ports through it,   | that then loads the written constant     |
|                           | then a commit that loads the kept shadow |                                          |
+---------------------------+------------------------------------------+------------------------------------------+
| +test=constant_refused    | two rounds: core 0 holds the only quad   | two rounds: the refused form of a write  |
|                           | of a tile, so the copy marker waits in   | to 0x0C (write 0, hop 15) and writes to  |
|                           | slice 0 and the commit stays pending; 8  | 0x0C for later nodes arrive while the    |
|                           | writes to 0x0C right after the commit    | copy marker waits behind a held quad;    |
|                           | and 8 more once COMMIT reads 1, all 16   | they pass with hop less 1 and change     |
|                           | refused; every slice reads the constant  | nothing, 0x0C reads the old value, and   |
|                           | written before the commit, and the tiles | the copy and the next one load it        |
|                           | after the copy and after one more commit |                                          |
|                           | blend with it                            |                                          |
+---------------------------+------------------------------------------+------------------------------------------+
| +test=constant_boundary   | three rounds: a commit that changes only | six rounds: tile A of 40 quads, its end  |
|                           | the constants is taken in the ring cycle | marker, a copy marker, and the begin     |
|                           | after the first beat of tile A (6        | marker and 40 quads of tile B in one     |
|                           | layers), and tile B (3 layers) follows   | stream, with the new constant already in |
|                           | at once; A must match the old            | the shadow; in odd rounds B begins A's   |
|                           | configuration alone and B the new one    | slot again and its first four quads hit  |
|                           | alone                                    | the words of A's last four               |
+---------------------------+------------------------------------------+------------------------------------------+

In +test=constant_boundary of rop_top_tb, every quad of A precedes the copy
marker in every slice, because the spine sends a copy marker only where no
tile is open. A lasts 384 beats, about 450 ns, so B's first beat is taken
more than 32 ring cycles after the commit and the window of section 2 holds
only the new configuration for B. The copy marker retires right behind A's
last quads, which are then still in the blend pipeline.

10.3 Joined runs
----------------

The sign-off command takes twelve runs of a bench at most, and rop_top_tb
already had twelve. In the design files of release 1.2, four runs of
release 1.1 therefore run behind another in the same simulation, named by
the plusarg then. The second run starts from the default core and L2 ready
patterns, latencies, gaps and ring noise, with no reset between them, and
every check of both runs stays on. The latency registers are checked after
each run. The runs of the design files of release 1.2 are listed below.

+------------------------------------------+---------------------------------+
| Plusargs                                 | Runs of release 1.1 inside      |
+==========================================+=================================+
| +test=workload                           | workload                        |
+------------------------------------------+---------------------------------+
| +test=hazard +then=empty_tiles           | hazard, empty_tiles             |
+------------------------------------------+---------------------------------+
| +test=ready_drops                        | ready_drops                     |
+------------------------------------------+---------------------------------+
| +test=reset_clk +then=reset_pulse        | reset_clk, reset_pulse          |
+------------------------------------------+---------------------------------+
| +test=reset_ring +then=ring_reset_commit | reset_ring, ring_reset_commit   |
+------------------------------------------+---------------------------------+
| +test=commit +then=clear_change          | commit, clear_change            |
+------------------------------------------+---------------------------------+
| +test=random_masks +seed=1               | random_masks                    |
+------------------------------------------+---------------------------------+
| +test=random +seed=2                     | random                          |
+------------------------------------------+---------------------------------+
| +test=constant_factors,                  | none, new in release 1.2        |
| +test=constant_register,                 |                                 |
| +test=constant_refused                   |                                 |
+------------------------------------------+---------------------------------+
| +test=constant_boundary                  | saturate_window (section 10.9)  |
| +then=saturate_window                    |                                 |
+------------------------------------------+---------------------------------+

Every run still starts alone with +test=NAME. The design files of release
1.1 keep their twelve runs, and the eleventh is now +test=ring_reset_commit
+then=saturate_window (section 10.9). rop_slice_tb had eight runs in the
slice's configuration, and the four new runs bring it to twelve, the last of
them +test=constant_boundary +then=saturate_window. The slice's
configuration of release 1.1 runs +test=saturate_window as its ninth run.

10.4 Results on the release 1.2 RTL
-----------------------------------

The sign-off runs tests_slice_eco1_final and tests_top_eco1_final (signoff
run CONFIG --only lock,design,bench -j 4) passed all twelve runs of
rop_top_tb at each level, with the RTL patch of commit 4bf487c and the
testbench patch. Their build ran the twelve runs in 7.5 and 7.1 s of CPU
time, against the 40 s that the design files allow. The workload read 16.000
pixels a cycle and a flush latency of 9 in every slice, as in release 1.1.
All runs of both testbenches, the joined ones included, also passed in the
four-state simulator (seed 1). The new runs passed again with seeds 2 to 5
(rop_top_tb) and 2 to 9 (rop_slice_tb) in Verilator.

The table gives what the new runs carried, with their CPU time in a
Verilator build like that of section 5, for rop_top_tb and then for
rop_slice_tb.

+---------------------------+-------------+------------------------------------------------------+
| Run                       | CPU s       | Carried                                              |
+===========================+=============+======================================================+
| +test=constant_factors    | 1.32, 0.03  | top: 18 tiles, 1152 lines; slice: 1920 requests,     |
|                           |             | 1280 flush reads                                     |
+---------------------------+-------------+------------------------------------------------------+
| +test=constant_register   | 1.39, 0.03  | top: 17 tiles, 730 ring words, 30 dropped around the |
|                           |             | resets; slice: 3 resets of clk, 150 ring words       |
+---------------------------+-------------+------------------------------------------------------+
| +test=constant_refused    | 1.34, 0.01  | top: 16 tiles, 32 writes refused; slice: 50 ring     |
|                           |             | words                                                |
+---------------------------+-------------+------------------------------------------------------+
| +test=constant_boundary   | 0.82, 0.01  | top: 6 tiles, 1728 beats; slice: 480 requests        |
+---------------------------+-------------+------------------------------------------------------+

10.5 The new runs on the release 1.1 RTL
----------------------------------------

make eco1-tests-on-1.1 runs the four new runs of both testbenches from
build/eco1/src/tb in the four-state simulator on the frozen RTL, and fails
unless every run ends in BENCH FAIL. All eight failed, with the first
reports below. Given the patched RTL instead (ECO_TESTS_RTL=build/eco1/src/rtl),
all eight passed and the target failed, as it must.

+------------------------------------------+-----------------------------------------------------+
| Run                                      | First report on release 1.1                         |
+==========================================+=====================================================+
| rop_top_tb +test=constant_factors        | tile 0 (392, 667) line 0 quad 0 pixel 0: expected   |
|                                          | 72003b41, got 00000000                              |
+------------------------------------------+-----------------------------------------------------+
| rop_top_tb +test=constant_register       | ring: BLEND_CONSTANT of slice 0 reads 00000000,     |
|                                          | expected aaaaaaaa                                   |
+------------------------------------------+-----------------------------------------------------+
| rop_top_tb +test=constant_refused        | tile 0 (392, 667) line 0 quad 0 pixel 0: expected   |
|                                          | 008500be, got 00000000                              |
+------------------------------------------+-----------------------------------------------------+
| rop_top_tb +test=constant_boundary       | tile 0 (617, 899) line 0 quad 0 pixel 0: expected   |
|                                          | ff5b4f84, got ff000000                              |
+------------------------------------------+-----------------------------------------------------+
| rop_slice_tb +test=constant_factors      | flush of word 0 (slot 0 index 0):                   |
|                                          | b1b2d03ab1b2d03a00000000b1b2d03a, expected          |
|                                          | b1b2d03ab1b2d03ab1b2d03ab1b2d03a                    |
+------------------------------------------+-----------------------------------------------------+
| rop_slice_tb +test=constant_register     | ring_out bcc00000000, expected bccaaaaaaaa          |
+------------------------------------------+-----------------------------------------------------+
| rop_slice_tb +test=constant_refused      | ring_out bcc00000000, expected bcc80402010          |
+------------------------------------------+-----------------------------------------------------+
| rop_slice_tb +test=constant_boundary     | flush of word 0 (slot 0 index 0):                   |
|                                          | 00000000000000000000000000000000, expected          |
|                                          | 017cdc6b017cdc6b017cdc6b017cdc6b                    |
+------------------------------------------+-----------------------------------------------------+

With the patched testbench, the eight runs of rop_top_tb of section 10.3
that hold release 1.1's runs also fail on release 1.1, because they blend
with drawn constant factors or read BLEND_CONSTANT back. So do reset_clk
and the three random runs of rop_slice_tb. The testbench of release 1.1
stays the one that signs release 1.1 off.

10.6 Coverage and mutants
-------------------------

The figures below come from the sign-off runs tests_slice_eco1 and
tests_top_eco1 (signoff run CONFIG --only lock,design,bench,coverage,mutants
-j 4), with the RTL patch of commit 4bf487c and the testbench patch.

+------------------+--------------+---------------+------------------+------------------+
| Level            | Lines        | Branches      | Mutants, all     | Mutants, control |
+==================+==============+===============+==================+==================+
| rop_slice_eco1   | 100% of 400  | 100% of 188   | 29 of 30         | 19 of 20         |
+------------------+--------------+---------------+------------------+------------------+
| rop_top_eco1     | 100% of 871  | 100% of 368   | 28 of 30, 29 of  | 20 of 20 (3      |
|                  |              |               | 30 with          | proved equal)    |
|                  |              |               | saturate_window  |                  |
+------------------+--------------+---------------+------------------+------------------+

rop_top_tb alone reached 100% of the slice's lines and branches and caught
27 and 17 of the slice's mutants, as in release 1.1. Six mutants fell in
the factor select module or the constant's registers, which release 1.2
adds. Each was put into the check's own mutated design, built with the
final testbenches, and the new runs named below failed on it.

+-------+-------+------------------------------------------------+---------------------------------------+
| Level | No    | Mutant                                         | New runs that fail                    |
+=======+=======+================================================+=======================================+
| slice | 4     | the case item of code 7 compared with 5 in the | constant_factors, both benches        |
|       |       | destination factor select of an alpha channel  |                                       |
+-------+-------+------------------------------------------------+---------------------------------------+
| slice | 28    | the case item of code 11 compared with 15 in a | all four, both benches                |
|       |       | source factor select                           |                                       |
+-------+-------+------------------------------------------------+---------------------------------------+
| slice | 105   | hold_valid inverted at the load of the         | all four, both benches                |
|       |       | constant into the product stage                |                                       |
+-------+-------+------------------------------------------------+---------------------------------------+
| top   | 27    | bit 4 of D.a inverted in the saturate of a     | constant_factors                      |
|       |       | destination factor select of slice 4           |                                       |
+-------+-------+------------------------------------------------+---------------------------------------+
| top   | 98    | constant_hit inverted in slice 1               | all four                              |
+-------+-------+------------------------------------------------+---------------------------------------+
| top   | 2     | bit 3 of 255 - D.a stuck at 1 in the compare   | saturate_window (section 10.9)        |
|       |       | of the saturate of slice 3, G of pixel 0       |                                       |
+-------+-------+------------------------------------------------+---------------------------------------+

The survivors of those runs are the following.

* Slice 25 and 101 are release 1.1's survivors of the same numbers
  (section 7.2). They change write-back registers only in cycles without a
  valid product.
* Top 16 inverts the clock at the wclk pin of u_slice_7.u_dispatch_ram,
  the fault of release 1.1's survivor 15 (section 7.1), which zero-delay
  simulation cannot show.

Top 2 survived those runs. It lies in SRC_ALPHA_SATURATE (code 10), whose
select of release 1.1 moved into the new factor select module unchanged. The
mutant changes only the compare of min(S.a, 255 - D.a), so the factor
differs only where D.a has bit 3 set and S.a lies less than 8 above
255 - D.a, and then by at most 7, in one channel of one slice. The run
+test=saturate_window was added for it (section 10.9) and catches it in the
check's own mutated design. The check of rop_top_eco1 was then run again
with the testbench of commit ab0ba83 (signoff run signoff/rop_top_eco1.toml
--only lock,design,bench,coverage,mutants -j 5). It drew the same 30 and 20
mutants, caught 29 of the 30 and all 20, with 3 proved equivalent as
before, and named +test=constant_boundary +then=saturate_window as the run
that caught mutant 2. Lines and branches stayed at 100%. Top 16 is the only
survivor left at that level, and the slice's check of the same testbench
left 25 and 101 at both releases, so the draw gave no new survivor.

Survivors 25 and 101 of the slice change the mask and address pins of a
register file whose write enable is low, which the design changes too
(section 7.2). Every reader of write_beat and write_addr in rop_tile_buffer
is qualified by write_valid, which follows product_valid by one cycle, so
neither mutant changes a write that a register file takes. A proof holds
this at both releases (section 10.10). Top 16 is held by the register-file
assertion in rop_slice, which fails on a read of the word being written,
and by static timing of the macro's pins (section 7.1).

10.7 Faults
-----------

To see that the new runs fire, faults were put one at a time into copies
of the patched RTL outside the project, and the new runs were simulated on
each in the four-state simulator (seed 1) with the final testbenches. The
table gives the first report of the first rop_top_tb run named.

+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+
| Fault                                   | rop_top_tb runs that failed  | rop_slice_tb runs that       | First report                            |
|                                         |                              | failed                       |                                         |
+=========================================+==============================+==============================+=========================================+
| constant taken at the product stage,    | refused, boundary            | boundary                     | tile 4 (789, 653) line 62 quad 0 pixel  |
| not at retire                           |                              |                              | 2: expected 008800f9, got 303d095a      |
+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+
| active constant follows the shadow in   | register, refused, boundary  | register, boundary           | tile 1 (625, 604) line 0 quad 2 pixel   |
| every cycle                             |                              |                              | 0: expected 9c45a224, got d100e728      |
+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+
| shadow constant kept through a ring     | register                     | register                     | ring: ring_out is unknown: a4cxxxxxxxx  |
| reset                                   |                              |                              |                                         |
+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+
| 0x0C reads the active copy              | register, refused            | register                     | ring: BLEND_CONSTANT of slice 0 reads   |
|                                         |                              |                              | 00000000, expected aaaaaaaa             |
+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+
| ONE_MINUS_CONSTANT_COLOR takes C.a      | all four                     | all four                     | tile 0 (392, 667) line 0 quad 2 pixel   |
|                                         |                              |                              | 0: expected 690da246, got 69085c25      |
+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+
| 0x0C written by a word of any hop       | all four                     | refused                      | tile 0 (392, 667) line 0 quad 0 pixel   |
|                                         |                              |                              | 0: expected 72003b41, got 5e62eb6b      |
+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+
| active constant kept through a reset of | none                         | none                         |                                         |
| clk                                     |                              |                              |                                         |
+-----------------------------------------+------------------------------+------------------------------+-----------------------------------------+

In +test=constant_boundary of rop_top_tb, the fault that follows the shadow
is reported as "tile 0, open when the commit crossed, matches 1
configurations, the first 2, expected only 1". The fault of any hop fails
+test=constant_refused of rop_slice_tb with "ring_out bcc3e19d6ba, expected
bcc80402010", a write for a later node that the slice took.

10.8 Misses and readings
------------------------

* A reset of clk clears the active constant, but no port shows it. The
  same reset returns every blend state to ONE and ZERO, and only a copy
  marker makes a constant factor active again, which loads the constant
  with the states. The last fault of section 10.7 therefore passes every
  run, and the first access after a reset of clk that uses a constant
  factor follows a copy (rop_slice_tb) or a commit (rop_top_tb).
* The slice testbench has no root. It checks that the refused form of a
  write passes the node unchanged, and rop_top_tb checks the refusal
  itself.
* rop_top_tb judges the configuration of whole tiles, and rop_slice_tb
  judges each quad against the copy marker's place in its stream.
* CI shares the machine's threads among four lanes in the ratio 4:4:5:2
  (top of release 1.2, top of release 1.1 with the survivor proofs, both
  slices in turn, flow with early sign-off). The last green run, on a clean
  clone of commit d3927ca with 15 threads, took 1060 s, with its lanes
  ending at 1058, 1048, 837 and 979 s. The same lanes in the ratio 5:4:4:2
  took 1081 s on commit 6aa3022, and 993 s on commit a4d4fdb before
  +test=saturate_window and the proofs were added. Fixed thread counts had
  taken 1270 s.

10.9 Saturate window
--------------------

SRC_ALPHA_SATURATE (code 10) gives min(S.a, 255 - D.a) on color, and its
select is the same in both releases. A bit of either compare operand that is
stuck changes the factor only where S.a lies within 2^k of X = 255 - D.a, so
random shading rarely shows it. +test=saturate_window therefore exists in
both testbenches in tb/, and so in both releases. It puts S.a at X, X - 1,
X + 1 and at X - (2^k - 1) and X + (2^k - 1) for k = 2 to 7, clipped to 0
and 255. X takes the values 2^k, which set one bit, and 255 - 2^k, which
clear one bit, for k = 0 to 7, in the order 1, 2, 4 to 128, then 254, 253,
251 to 127.

The run has four rounds, each with four values of X. A round commits the
configuration below and then blends four tiles (rop_top_tb) or four slots
(rop_slice_tb), one with each clear register, which are flushed and checked
before the next round.

+-----------------+-----------------------------------------------------------+
| Register        | Value                                                     |
+=================+===========================================================+
| BLEND 0 to 3    | source color factor SRC_ALPHA_SATURATE, destination ZERO, |
|                 | ADD or SUBTRACT                                           |
+-----------------+-----------------------------------------------------------+
| BLEND 4 to 7    | source ZERO, destination color factor SRC_ALPHA_SATURATE, |
|                 | ADD or REVERSE_SUBTRACT                                   |
+-----------------+-----------------------------------------------------------+
| alpha factors   | source ZERO, destination ONE or SRC_ALPHA_SATURATE, ADD,  |
|                 | which both give D.a                                       |
+-----------------+-----------------------------------------------------------+
| CLEAR 0 to 3    | alpha 255 - X for the four values of X of the round in    |
|                 | turn, and 255 in R, G and B                               |
+-----------------+-----------------------------------------------------------+

S comes from the shading function of the model, so the stimulus tries tags
and blend indices, from a drawn tag, until the shaded pixel meets a wanted
S.a. Each quad covers one pixel, and no pixel of a tile is written twice, so
D is always the clear value. A destination factor f then gives
m(255, f) = f in R, G and B. A source factor shows directly only where S.c is
255, so each wanted S.a is met once in each color channel with S.c = 255.
Pixels 0 and 2 of a quad blend in product lane 0 and pixels 1 and 3 in lane
1, and every wanted S.a is met in both lanes, as a source and as a
destination factor. rop_top_tb sends the same targets to every slice.

In the design files of both releases the run follows another in the same
simulation, by the plusarg then, because the sign-off command takes twelve
runs of a bench at most. It follows +test=ring_reset_commit in release 1.1
and +test=constant_boundary in release 1.2. The plusarg then, which was
part of the testbench patch of rop_top_tb, is therefore now in the
testbench of release 1.1, and rop_slice_tb takes it in the same way. A run
that leaves l2_ready with drops cannot come first, because the latency
registers keep their largest value into the second run. Behind +test=random
+seed=2 the latency check reported "slice 0 flush latency last 9 max 33,
expected 9". The slice's configuration of release 1.1 runs
+test=saturate_window of rop_slice_tb alone as its ninth run, and that of
release 1.2 joins it to +test=constant_boundary, its twelfth.

The run passed in a Verilator build like that of section 5 on the RTL of
both releases. The table gives what it carried and its CPU time.

+-----------------------+---------+------------------------------------------+--------+
| Testbench             | Release | Carried                                  | CPU s  |
+=======================+=========+==========================================+========+
| rop_top_tb            | 1.1     | 16 tiles, 1024 lines, 12067 requests     | 1.38   |
+-----------------------+---------+------------------------------------------+--------+
| rop_top_tb            | 1.2     | 16 tiles, 1024 lines, 12069 requests     | 1.62   |
+-----------------------+---------+------------------------------------------+--------+
| rop_slice_tb          | 1.1     | 16 slots, 1494 requests, 512 flush reads | 0.11   |
+-----------------------+---------+------------------------------------------+--------+
| rop_slice_tb          | 1.2     | 16 slots, 1510 requests, 512 flush reads | 0.14   |
+-----------------------+---------+------------------------------------------+--------+

Joined as in the design files, +test=ring_reset_commit
+then=saturate_window took 2.99 s and +test=constant_boundary
+then=saturate_window 2.75 s, and both passed. The bench checks of rop_top
and rop_slice (signoff run CONFIG --only lock,design,bench -j 4) passed all
twelve runs with the joined run, which took 2.50 and 1.77 s of the 9.3 and
8.1 s that their runs took in all. The bench checks of rop_slice_eco1 and
rop_top_eco1 passed all twelve runs as well, with +test=constant_boundary
+then=saturate_window in 1.9 s. With rop_slice_tb's runs in the slice's
configurations, coverage stayed at 100% of lines and branches at both
releases, and the slice's mutation check left the survivors 25 and 101 of
section 7.2 at both releases.

Mutant 2 of rop_top_eco1 (section 10.6) was tried in the check's own
mutated design, built again with the testbench of release 1.2. With
+signoff_mutant=2 the run failed with the first report below, a G channel
of 0x08 where SRC_ALPHA_SATURATE gives 0x01. With +signoff_mutant=150,
which selects no mutant, it passed (1.96 s). The joined run of the design
file failed in the same way on tile 6. The mutated design of rop_top
(release 1.1) has no mutant in the saturate logic, and the run passed in it
without a mutant.

.. code-block:: text

   BENCH FAIL at 2292612: tile 0 (392, 667) line 3 quad 1 pixel 0: expected fe010101, got fe010801 (configuration 1 of 1 to 1)

Faults of the same kind were then put one at a time into copies of the RTL
of both releases outside the project, each in one factor select of one
channel, and rop_slice_tb was simulated with all its runs. The table gives
the runs that failed and the pixel of the first report of
+test=saturate_window. A fault names the pixel of the blend beat, and a
report the pixel of the quad, so pixel 0 of the beat is pixel 0 or 2 of the
quad. On the unchanged RTL every run passed.

+-----------------------------------+---------------------------+------------------------------+
| Fault                             | Runs that failed          | First report, 1.1 and 1.2    |
+===================================+===========================+==============================+
| bit 3 of 255 - D.a stuck at 1 in  | saturate_window           | G of pixel 2 reads 0x08, and |
| the compare, destination factor,  |                           | G of pixel 0 0x04, where     |
| G of pixel 0 (mutant 2)           |                           | 0x01 is due                  |
+-----------------------------------+---------------------------+------------------------------+
| the same in G of pixel 1          | saturate_window           | G of pixel 3 reads 0x08 and  |
|                                   |                           | 0x02 where 0x01 is due       |
+-----------------------------------+---------------------------+------------------------------+
| the same in the source factor, B  | saturate_window, and      | B of pixel 0 reads 0x05 and  |
| of pixel 0                        | random +seed=4 (1.1) or   | 0x02 where 0x01 is due       |
|                                   | reset_ring (1.2)          |                              |
+-----------------------------------+---------------------------+------------------------------+
| bit 6 of 255 - D.a stuck at 0,    | saturate_window           | R of pixel 3 reads 0x40      |
| destination factor, R of pixel 1  |                           | where 0x00 is due            |
+-----------------------------------+---------------------------+------------------------------+
| bit 0 of S.a stuck at 1, source   | saturate_window           | B of pixel 3 reads 0x01      |
| factor, B of pixel 1              |                           | where 0x00 is due            |
+-----------------------------------+---------------------------+------------------------------+

10.10 Proofs of the slice's survivors
-------------------------------------

make survivor-proofs puts mutants 25 and 101 into copies of
rop_tile_buffer.sv of each release, as the mutation check describes them
(write_beat inverted when product_valid is low, and write_addr loaded in
every cycle), and proves each copy equal to the unchanged unit. The miter
starts both from the same state, with every register at 0, and leaves every
input free, resets included. Every output must be equal, and the write
address, data and mask of a register file whenever its write enable is
high. The clock gates of the four clear registers are modelled as the
free-running clock. The registers then load active_clear in every cycle,
which feeds nothing else, so every value sequence of the gated design stays
possible. A third case plants a write enable without write_valid, and the
target fails unless that case gives a counterexample.

The proofs ran by property-directed reachability in the open formal tools
on commit ab0ba83's RTL and its release 1.2 patch, and gave the results
below in about three minutes for both releases side by side. Given an RTL
copy in which the lines to change differ, the target failed with "the line
to change is not found once", and given no RTL it ended with exit 2. CI
runs the target after the function checks of rop_top.

+--------------------+-------------------+-------------------+
| Case               | Release 1.1       | Release 1.2       |
+====================+===================+===================+
| survivor_25        | proved equal      | proved equal      |
+--------------------+-------------------+-------------------+
| survivor_101       | proved equal      | proved equal      |
+--------------------+-------------------+-------------------+
| planted_enable     | counterexample    | counterexample    |
+--------------------+-------------------+-------------------+

11 Release 1.3: the 950 MHz grade
=================================

11.1 Sources and runs
---------------------

The grade's RTL is release 1.2's with the L2 output stage
(grade950/rop_top_950_rtl.patch), and its testbench is release 1.2's,
locked. From commit c51536c the locked testbench carries the watchdog fix
of section 11.6. The design files of rop_slice_950 and rop_top_950 carry the twelve
runs of rop_slice_eco1 and rop_top_eco1, and the slice's configuration the
twelve runs of rop_slice_tb of release 1.2. The sign-off command adds the
first clock's period, 1.052 ns, to every run.

11.2 The watchdog at 1.052 ns
-----------------------------

One run fails on the grade: +test=reset_ring +then=ring_reset_commit, at
29,225,086 ps, with "watchdog: no beat or line for 20000 cycles, 4 tiles
outstanding". The design is idle as specified at that edge. Probes in a
scratch copy of the testbench showed the last line of reset_ring taken at
clk cycle 5,987, the ring-only work of walk_shadows and of
ring_reset_commit's setup_config after it (the commit handshake completed
normally within it), and the four tiles queued at cycle 27,780, 21,793
cycles later. The watchdog fired at the next clk edge, with every slot
free, the commit state idle and no beat presented. The testbench restarts
its watchdog only on a beat, a line or a clk reset, so it counts the cycles
in which nothing is outstanding, while section 3 of this document defines
it over cycles with tiles outstanding. The stretch is fixed in time, so it
grows in cycles as the period shrinks.

+-----------+------------------------------+------------------------------+
| Period    | Idle cycles, release 1.2 RTL | Run                          |
+===========+==============================+==============================+
| 1.000 ns  | 22,940                       | fails                        |
+-----------+------------------------------+------------------------------+
| 1.052 ns  | 21,793                       | fails                        |
+-----------+------------------------------+------------------------------+
| 1.140 ns  | 20,060                       | fails                        |
+-----------+------------------------------+------------------------------+
| 1.145 ns  | 19,953                       | passes                       |
+-----------+------------------------------+------------------------------+
| 1.176 ns  | 19,429                       | passes                       |
+-----------+------------------------------+------------------------------+

The same run fails on release 1.1's RTL below about 1.06 ns, and passes on
both releases' RTL at every period tried from 1.145 to 1.200 ns. Each half
passes alone at 1.052 ns, and the chain in the other order,
+test=ring_reset_commit +then=reset_ring, passes. A copy of the testbench
that restarts the watchdog when a tile is queued with nothing outstanding
passed every period from 1.0 to 1.2 ns on the grade's RTL, but the
testbench is locked and keeps its fault. At 1.176 ns the release 1.2 run
passes with 571 cycles to spare.

Until commit c51536c the run, its two gate-level runs, and the coverage and
mutation checks that stop on it stood in signoff/pending, and make
function-950-reordered stood in for the last two: it ran bench, coverage
and mutants of both grade configurations with the one chain reversed, and
CI ran the same. The lock then took the testbench with the fix of section
11.6, and commit e724e02 removed the rows, the stand-in target and its CI
steps. The run passes at 1.052 ns in the release run (section 11.7).

11.3 Results
------------

The table gives the results of the function checks on the grade, from the
runs of commit 9e2206e's sources, with the locked testbench as it was before
the watchdog fix. Section 11.7 gives those of the release run.

+---------------------------------------+---------------------------+---------------------------+
| Check                                 | rop_slice_950             | rop_top_950               |
+=======================================+===========================+===========================+
| Bench, locked run list                | 15 of 16, the pending one | 16 of 17, the pending one |
|                                       | fails                     | fails                     |
+---------------------------------------+---------------------------+---------------------------+
| Bench, chain reversed                 | 16 of 16                  | 17 of 17                  |
+---------------------------------------+---------------------------+---------------------------+
| Pixels a cycle, flush latency         | 16, 9 in every slice      | 16, 9 in every slice      |
+---------------------------------------+---------------------------+---------------------------+
| Coverage, lines and branches, chain   | 100% and 100%             | 100% and 100%             |
| reversed                              |                           |                           |
+---------------------------------------+---------------------------+---------------------------+
| Mutants, all and control, chain       | 29 of 30, 19 of 20        | 29 of 30, 19 of 20 (3     |
| reversed                              |                           | proved equal)             |
+---------------------------------------+---------------------------+---------------------------+

The slice's survivors are 25 and 101 of section 7.2, in rop_tile_buffer.sv,
whose text the grade does not change, so the proofs of section 10.10 on
release 1.2's RTL hold for the grade. The top's survivors are 15, the write
clock of a register file inverted, which section 7.1 covers with the
register-file assertion and static timing, and 112, product_valid stuck at
1 as the condition of the tile buffer's write in u_slice_2, the same
statement as the slice's survivor 101. Two of the top's mutants fell in the
output stage (a pin mux input stuck at 1, caught by the workload, and the
age saturation of the latency monitor stuck, caught by ready_drops), and
three in the scheduler, all caught or proved equal.

11.4 Faults of the output stage
-------------------------------

make stage-faults writes nine copies of the grade's rop_flush_gather.sv,
each with one fault in the output stage (tests/cases/make_stage_faults.py),
and runs the locked testbench on each with the grade's runs. A fault counts
as caught when a run fails. The unchanged stage goes through the same steps
first and must come out not caught. Until commit e724e02 the ring reset run
of section 11.2 was left out of the judgement, since it failed on the
unchanged stage. The table gives the runs that caught each fault in make
stage-faults THREADS=4 on commit e724e02 (1,282 s, beside a make signoff of
8 threads), where the unchanged stage passed all 17 items of the bench and
came out not caught, and every fault was caught. Every run means all
twelve runs, the ring reset run included. The same runs, less that one,
caught each fault on commit 0848848's sources.

+-------------------+--------------------------------------------+------------------------------+
| Fault             | Change                                     | Caught by                    |
+===================+============================================+==============================+
| select_frozen     | the select copies do not move on a pop     | every run                    |
+-------------------+--------------------------------------------+------------------------------+
| write_when_full   | an entry is written while the stage is     | ready_drops, random +seed=2  |
|                   | full                                       |                              |
+-------------------+--------------------------------------------+------------------------------+
| push_meets_pop    | a push in the cycle of a pop is not        | ready_drops, random_masks,   |
|                   | counted                                    | random, constant_factors     |
+-------------------+--------------------------------------------+------------------------------+
| select_copy_reset | one select copy leaves reset on the other  | every run                    |
|                   | entry                                      |                              |
+-------------------+--------------------------------------------+------------------------------+
| valid_withdrawn   | l2_valid falls while a line waits          | ready_drops, random_masks,   |
|                   |                                            | random, constant_factors     |
+-------------------+--------------------------------------------+------------------------------+
| full_at_one       | the stage counts itself full with one line | every run                    |
+-------------------+--------------------------------------------+------------------------------+
| credit_early      | the credit returns when a line shows       | ready_drops                  |
+-------------------+--------------------------------------------+------------------------------+
| credit_lost       | the credit of a line that empties the      | every run                    |
|                   | stage is lost                              |                              |
+-------------------+--------------------------------------------+------------------------------+
| monitor_missed    | the latency monitor misses a line that     | ready_drops, random +seed=2  |
|                   | shows behind a pop                         |                              |
+-------------------+--------------------------------------------+------------------------------+

credit_early is caught by the FIFO overflow assertion of the patch. In a
run of the same steps before the script was written, with that assertion
taken out of the faulty copy, ready_drops still failed on a line out of
order.

11.5 CI
-------

CI runs lock, design, bench, coverage and mutants at both grade
configurations, through the sign-off command's own bench. Until commit
e724e02 the grade's steps ran lock, design and bench, where the watchdog
run left the verdict open, and bench, coverage and mutants with the chain
reversed (section 11.2). The released configurations run lock, design,
bench and coverage without mutants. Their sources are locked, the lock
check in the same run holds them to the files that their mutants were run
on at release (sections 7 and 10.6). The last CI run with the four released
mutant checks took 1,060 s (section 10.8), so six of them would not end
within 20 minutes. CI on a clean clone of commit f83f488 with 15 threads
passed all 15 steps in 739 s. On a clean clone of commit e724e02, with 15
threads and a make signoff of 8 threads running beside it, it passed all
13 steps in 916 s, and the grade's steps read: rop_top_950 bench 17 of 17,
coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (3
proved equivalent); rop_slice_950 bench 16 of 16, coverage 100% and 100%,
mutants 29 of 30 and 19 of 20 over both benches, and 90% and 85% by the
design's own bench alone, which is what binds at a release.
From commit b156b12 CI also applies the two testbench patches of section
11.8 and sees a spoiled copy of each refused (make skew-bound
SKEW_STEPS=apply). On a clean clone of commit 6037dbd with 15 threads it
passed all 14 steps in 902 s, with the grade's configurations OPEN on the
rows of signoff/pending.

11.6 Watchdog fix
-----------------

This section records make watchdog-fix, which ran from commit 546f613 until
commit e724e02 removed it with its patch once the lock had taken the same
change (commit c51536c). The patch was tbfix/rop_tb_watchdog.patch and the
runs were scripts/watchdog_runs.sh, both in the history of those commits.

tbfix/rop_tb_watchdog.patch makes both testbench watchdogs count only the
cycles with work outstanding, as sections 3 and 9.1 define them. In
rop_top_tb the watchdog restarts in every clk cycle in which no tile and no
beat is outstanding. Its limit of 20,000 cycles, its condition and its
message are unchanged, and the patch adds four lines before the check.

rop_slice_tb has the same fault in a smaller measure, so the patch changes
it too. Its watchdog is checked only inside wait_idle, at each falling edge
while the bench waits for work, but it measures from the last record,
request, answer or report, or from the end of a clk reset. The first checks
after a stretch of ring words or other idle cycles therefore count that
stretch as well. The patch restarts it in every clk cycle in which busy()
is false, the rule of rop_top_tb. A scratch copy of the grade's testbench
with a probe on both counts gave, over the twelve runs of rop_slice_tb, at
most 526 cycles at a check with the locked rule (constant_register at
1.052 ns) and 194 with the patched one (markers), against 5,000, so no run
has failed on it. The same probe gave at most 3,155 cycles with tiles
outstanding in the grade's twelve runs of rop_top_tb with the patch
(constant_refused at 1.052 ns), and 1,560 in +test=reset_ring
+then=ring_reset_commit.

The patch applies without fuzz to tb/, to release 1.2's testbench after
eco/rop_slice_eco1_tb.patch (build/eco1/src/tb, with an offset of one line
in rop_slice_tb.sv) and to the grade's (build/g950/src/tb), which
grade950/rop_top_950_rtl.patch leaves as release 1.2's. make watchdog-fix
applies it with patch -F0 to copies of all three under
build/watchdog_fix/src and never to tb/. Before that it applies a copy of
the patch with one context line changed to another copy of tb/, which must
be refused. Given a stale copy of the patch (WATCHDOG_PATCH), the target
stopped at once with "FAIL watchdog_fix: ... does not apply to tb" and make
failed.

The design file of each configuration gives the period of clk, and the
sign-off command adds it to every run as +period_ns. For every configuration
and period, the target writes a copy of the configuration and its design
file with the patched testbench and the period (scripts/grade_benches.py
--tb and --period) and runs signoff run CONFIG --only bench with a folder
of its own under build/signoff/watchdog_fix_*. The bench check does not run
the extra bench of a slice configuration, so a second copy makes
rop_slice_tb the design's bench (--slice-bench). The target prints one line
for each configuration and period, and fails when any run fails. The
patched testbench was run on RTL only, not on the netlists.

The table gives the results of make watchdog-fix THREADS=4 on the working
tree of commit 45de837 (1,378 s, with the machine carrying other jobs).

+----------------+----------+-----------------+-------------------+---------------+
| Configuration  | Period   | rop_top_tb runs | rop_slice_tb runs | Result        |
+================+==========+=================+===================+===============+
| rop_slice_950  | 1.052 ns | 12 of 12        | 12 of 12          | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_top_950    | 1.052 ns | 12 of 12        | none              | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_slice      | 1.052 ns | 11 of 12        | 9 of 9            | fails, hazard |
+----------------+----------+-----------------+-------------------+---------------+
| rop_top        | 1.052 ns | 11 of 12        | none              | fails, hazard |
+----------------+----------+-----------------+-------------------+---------------+
| rop_slice_eco1 | 1.052 ns | 12 of 12        | 12 of 12          | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_top_eco1   | 1.052 ns | 12 of 12        | none              | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_slice_950  | 1.176 ns | 12 of 12        | 12 of 12          | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_top_950    | 1.176 ns | 12 of 12        | none              | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_slice      | 1.176 ns | 12 of 12        | 9 of 9            | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_top        | 1.176 ns | 12 of 12        | none              | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_slice_eco1 | 1.176 ns | 12 of 12        | 12 of 12          | passes        |
+----------------+----------+-----------------+-------------------+---------------+
| rop_top_eco1   | 1.176 ns | 12 of 12        | none              | passes        |
+----------------+----------+-----------------+-------------------+---------------+

+test=reset_ring +then=ring_reset_commit, the run of signoff/pending,
passes at both periods in the grade's and release 1.2's configurations.
The two rows that fail are release 1.1 at 1.052 ns, which is not a period of
that release, and make watchdog-fix therefore fails. Their one failing run
is +test=hazard, with "15.979 pixels a cycle with three quads of one slice
in a beat, below the sustained 16". The locked testbench fails it in the
same way (scripts/grade_benches.py signoff/rop_top.toml
build/watchdog_fix/locked_rop_top_1052 --period 1.052, then signoff run of
the written configuration --only bench), so the patch does not cause it.
One tile boundary of the skewed tiles took 194 cycles instead of 192. The
rate of the skewed tiles depends on the stimulus, and the period moves the
cycle at which they start. With +test=hazard built as in section 5,
release 1.1 read 15.979 pixels a cycle for seeds 2 to 8 at 1.176 ns, and
the grade for seeds 2, 4, 5, 6 and 8 at 1.052 ns and 2 and 4 to 8 at
1.176 ns. Seed 1, the one in the run lists, gave 16.000 for release 1.1 at
1.176 ns and for the grade at both periods. The cause has not been found,
and it stands as a miss of this target.

Each watchdog still fires on a hang. The target plants credit_lost of
section 11.4 in the grade's gather, so that the output FIFO runs out of
credits and tiles stay outstanding, and requests_stopped, written by
tests/cases/make_hang_faults.py, in the grade's rop_reorder.sv, so that
sh_req_valid never rises and no quad reaches its core. It runs the patched
testbench on each at 1.052 ns. A fault passes when the bench check fails
and the named run fails on the watchdog's message rather than on its run
limit. The same judgement on the grade's unchanged workload run above must
fail, and did. The table gives the results of the same make watchdog-fix.

+------------------+-----------------+-------------+------------------------------------------+
| Fault            | Bench           | Runs ended  | Report of the named run                  |
|                  |                 | by the      |                                          |
|                  |                 | watchdog    |                                          |
+==================+=================+=============+==========================================+
| credit_lost      | rop_top_tb on   | 11 of 12    | workload at 23,896,706 ps, "watchdog: no |
|                  | rop_top_950     |             | beat or line for 20000 cycles, 16 tiles  |
|                  |                 |             | outstanding"                             |
+------------------+-----------------+-------------+------------------------------------------+
| requests_stopped | rop_slice_tb on | 10 of 12    | flush at 5,874,368 ps, "watchdog: no     |
|                  | rop_slice_950   |             | progress for 5000 cycles, 0 records, 24  |
|                  |                 |             | requests, 1 reports, 0 flushes waiting"  |
+------------------+-----------------+-------------+------------------------------------------+

With credit_lost, constant_refused failed at its end on two tiles not
flushed. With requests_stopped, markers and constant_refused reached the
100 us limit of the run instead, because they wait for requests outside
wait_idle.

The lock took the patched testbench at commit c51536c, unchanged, with
eco/rop_slice_eco1_tb.patch's hunks moved by four lines so that it applies
to the fixed testbench without an offset. The testbench that release 1.2
and the grade build from it equals the one that make watchdog-fix ran.
The hazard rate above is not removed with the target: it stays an open
weakness of every release, and its cause is still to be found.

11.7 The skewed tiles of +test=hazard
-------------------------------------

The rate that section 11.6 found to depend on the seed and the period is
traced to its cause in the run record "The skewed tiles of +test=hazard":
one blend slot lost by the slice that finishes a tile last, when a response
first comes later than the slice's lead, with the grade retiring every quad
at the first slot that the retire rule allows (make hazard-trace). The
specification's section on the sustained rate states the condition under
which 16 pixels a cycle holds.

From commit 8074d1f the grade's design files run +test=hazard behind two
runs of their lists, so that the skewed tiles start where a slot of a last
slice is lost, without changing the stimulus of the runs in front:

+----------------------------------------------+------------------------------+
| Run                                          | Result on the grade, 1.052 ns|
+==============================================+==============================+
| +test=random +seed=2 +then=hazard            | fails, 15.979 pixels a cycle |
+----------------------------------------------+------------------------------+
| +test=constant_factors +then=hazard          | fails, 15.979 pixels a cycle |
+----------------------------------------------+------------------------------+

Both fail at rop_top_950 and rop_slice_950 in the sign-off command's bench
(``signoff run --only lock,design,bench,coverage,mutants`` on commit
8074d1f's design files: 15 of 17 items at the top, 14 of 16 at the
slice), and in gate-level simulation of
the release build's synthesized and final netlists (20 of 24 items at each
level). The coverage and mutant checks stop on the first of them. All of
these stand in signoff/pending until the bound is settled. Of the other
chains tried with +then=hazard at 1.052 ns on the bench of the release
build, those behind random_masks +seed=1, ready_drops, constant_register
and constant_refused failed the same way, and the one behind commit
passed.

The trace finds that the test's bound asks more than the retire rule gives.
Section 11.8 corrects the bound in a testbench patch for the lock to take.
Until it does, the new runs fail on the locked testbench as listed.

11.8 Corrected check of the skewed tiles
----------------------------------------

tbfix/rop_top_tb_skew_bound.patch replaces the bound of run_skew in
rop_top_tb. The skewed tiles are judged from their start, after the idle
drain of the hazard tiles before them, by three rules of the
specification, with the reasons written beside the code:

* Input. rast_ready must equal, in every cycle of the skewed tiles, the
  steer's rule (spine microarchitecture, sections 3.1 to 3.3) applied by a
  model that follows the beats and the tile entries that the design takes:
  the queue-space rule Q(s) + B(s) + P(s) + 4 <= 8 for every slice, and a
  tile entry remaining (two for a beat that begins a tile). A beat taken at
  the pins is in the beat register in the next cycle and in the quad
  queues in the one after, and each slice's dispatcher sends one record a
  cycle: its begin marker once the tile has begun, its quads of that tile,
  then its end marker once the tile's last beat has left the beat register.
  The model takes the slots and the dispatch credits as free: the
  specification's credits never limit the dispatch rate (section 2.2), and
  four slots hold four tiles of 192 cycles while one flushes in 128.
* Request. Every request of the skewed tiles must be taken in the cycle
  that the allocation rule gives from the model's send of its record. A
  record sent in cycle c reaches the slice's input register in edge 2 + r
  for row r (spine microarchitecture, section 2) and the head of the
  ingress FIFO one edge later, so its quad is allocated in cycle c + 4 + r
  at the earliest, one allocation a cycle, one cycle later when retire
  reads the same dispatch word in that cycle, and its request is taken two
  cycles after the allocation with the core always ready (slice
  microarchitecture, section 5). The retires are those of the next rule.
* Retire. The window, from the first line of the second skewed tile to
  that of the tenth, may be at most one cycle longer than the retire rule
  gives. The rule (interface specification, section 6.2) is applied to the
  cycle of each response at the shader port, in request order: a quad
  retires in the first phase-0 cycle of its slice at or after both the
  response cycle plus two and the retire before it plus two. A slice's
  phase follows the release of rst_n at its row (slice microarchitecture,
  section 2; spine microarchitecture, sections 1 and 9). The latest last
  retire over the slices ends each tile, and the flush's two-cycle grid can
  add one cycle to the distance of two first lines.

The run prints both rates, for example "skewed beats: 15.979 pixels a
cycle over 1538 cycles, 15.979 over 1538 cycles by the retire rule".

In scratch runs of the grade at seeds 1, 2 and 4 at 1.052 ns and of release
1.1 at seed 1 at 1.176 ns, the steer held the rasterizer in three cycles of
the skewed tiles: the first two, while the first tile entry enters, and one
at the boundary into the fourth skewed tile, where its heavy slice 7 still
had a quad in its queue and one in the beat register when its three quads
came to the pins, as a probe of the steer's counts showed. A scratch copy
of the grade's bench with the retire trace of section 11.7 and a print of
each modelled retire gave, at seeds 1, 2 and 4 at 1.052 ns, the traced
retire cycle for all 7,680 quads of each seed. A second scratch copy with
the trace showed at seed 2 that every quad was allocated 4 + r cycles after
the model's send of its record and requested two cycles after that. The
patched bench found no cycle in which rast_ready and the model differed,
and no request away from the allocation rule, in those runs or in any run
of make skew-bound on the unchanged designs.

tbfix/rop_top_tb_latency_chain.patch corrects check_latency. It required
LATENCY_MAX to read 9 after any run that kept l2_ready high, but the figure
holds the largest latency since the clk reset (spine microarchitecture,
section 7), and a chain has no clk reset between its runs. With the
corrected bound, +test=random +seed=2 +then=hazard failed on it: the
random run's waits left a max of 25 in slice 0. The patch keeps the count
of line waits at the last release of rst_n; a run that kept l2_ready high
must read 9 as its last figure, and 9 as its max only when no line has
waited since that release.

make skew-bound (scripts/skew_bound_runs.sh) applies both patches with
patch -F0 to copies of tb/, of release 1.2's testbench and of the grade's,
never to tb/, after a copy of each with one context line changed has been
refused. It then runs, through the sign-off command with a configuration
written by scripts/grade_benches.py --tb, every bench run of the six
configurations at their own periods, the slice configurations' extra bench
included; coverage and mutants of both grade configurations and the
mutants of rop_top; +test=hazard on the mutant check's own build of rop_top
with mutants 22 and 29 of section 7.1 and with none; and the grade's top
bench on two reorder units written by tests/cases/make_skew_faults.py:
late_retire, in which every slice loses the slot after the retire of entry
64, must fail every run with skewed tiles on the retire bound, and
late_allocation, in which the quad for entry 40 waits one cycle before its
allocation, on the request rule, neither on the steer rule. The target
fails when any step does not give its expected result. CI applies the
patches and the spoiled copies (make skew-bound SKEW_STEPS=apply).

The table gives the results of make skew-bound THREADS=8 on commit ebcec56
(40 minutes, with a gate-level run of 6 threads beside it for part of the
time), in which both spoiled copies were refused and every step gave its
expected result. The same target on commit 88800f0, before the request
rule, gave the same results for the steps that it had.

+--------------------------------+-------------------------------------------------------+
| Step                           | Result                                                |
+================================+=======================================================+
| rop_slice, rop_top, 1.176 ns   | rop_top_tb 12 of 12 at each; rop_slice_tb 9 of 9      |
+--------------------------------+-------------------------------------------------------+
| rop_slice_eco1, rop_top_eco1,  | rop_top_tb 12 of 12 at each; rop_slice_tb 12 of 12    |
| 1.176 ns                       |                                                       |
+--------------------------------+-------------------------------------------------------+
| rop_slice_950, rop_top_950,    | rop_top_tb 12 of 12 at each, the two hazard runs of   |
| 1.052 ns                       | section 11.7 included; rop_slice_tb 12 of 12          |
+--------------------------------+-------------------------------------------------------+
| rop_top_950 coverage, mutants  | lines 892 of 892, branches 373 of 373; 29 of 30 and   |
|                                | 19 of 20 (3 proved equivalent)                        |
+--------------------------------+-------------------------------------------------------+
| rop_slice_950 coverage,        | lines 400 of 400, branches 188 of 188; 29 of 30 and   |
| mutants                        | 19 of 20                                              |
+--------------------------------+-------------------------------------------------------+
| rop_top mutants                | 29 of 30 and 20 of 20 (3 proved equivalent); mutant   |
|                                | 22 caught first by hazard, 29 by workload             |
+--------------------------------+-------------------------------------------------------+
| +test=hazard, rop_top, mutant  | fails: rast_ready differs from the steer's rule in 64 |
| 22                             | cycles, first at cycle 5,791; 15.673 pixels a cycle,  |
|                                | 15.673 by the retire rule                             |
+--------------------------------+-------------------------------------------------------+
| +test=hazard, rop_top, mutant  | fails: rast_ready differs in 6 cycles, first at cycle |
| 29                             | 6,183; 15.917 pixels a cycle, 15.917 by the retire    |
|                                | rule                                                  |
+--------------------------------+-------------------------------------------------------+
| +test=hazard, rop_top, no      | passes: 16.000 pixels a cycle, 15.990 by the retire   |
| mutant                         | rule                                                  |
+--------------------------------+-------------------------------------------------------+
| late_retire, rop_top_tb on     | 8 of 12 runs pass; the three runs with skewed tiles   |
| rop_top_950                    | fail on the retire bound (15.876 pixels a cycle over  |
|                                | 1,548 cycles against 1,537 or 1,538), none on the     |
|                                | steer rule; workload fails at 15.876                  |
+--------------------------------+-------------------------------------------------------+
| late_allocation, rop_top_tb on | 9 of 12 runs pass; the three runs with skewed tiles   |
| rop_top_950                    | fail on the request rule (85 to 93 requests one cycle |
|                                | late), none on the steer rule; their windows read     |
|                                | the retire rule's rate (15.979 over 1,538 cycles in   |
|                                | +test=hazard +then=empty_tiles), which the retire     |
|                                | bound alone would pass                                |
+--------------------------------+-------------------------------------------------------+

The skewed tiles read as below in the ten bench runs that have them. The
grade's two runs of section 11.7 read the rate that the retire rule gives,
and the bench's own hazard run reads 16.000 where the rule gives 1,537
cycles, one more than the tiles took.

+------------------------------------------+----------------+--------------------------+
| Run                                      | Configurations | Window; by the rule      |
+==========================================+================+==========================+
| +test=random +seed=2 +then=hazard        | grade, both    | 15.979; 15.979           |
+------------------------------------------+----------------+--------------------------+
| +test=constant_factors +then=hazard      | grade, both    | 15.979; 15.979           |
+------------------------------------------+----------------+--------------------------+
| +test=hazard +then=empty_tiles           | grade, both    | 16.000; 15.990           |
+------------------------------------------+----------------+--------------------------+
| +test=hazard +then=empty_tiles           | release 1.2,   | 16.000; 16.000           |
|                                          | both           |                          |
+------------------------------------------+----------------+--------------------------+
| +test=hazard                             | release 1.1,   | 16.000; 15.990           |
|                                          | both           |                          |
+------------------------------------------+----------------+--------------------------+

The target runs the patched testbench on RTL. On the release build's
netlists (the clean build of commit e724e02, with the grade's design files
of commit 8074d1f, which equal those of commit ebcec56), the sign-off
command's gate-level check with the grade's testbench and both patches of
commit ebcec56 passed 24 of 24 items at rop_top_950 (238 s) and at
rop_slice_950 (284 s), the two hazard runs on both netlists included, with
the rates above. That run is not part of make skew-bound. The released
configurations were not run at gate level with the patches.

Known weaknesses of the corrected check:

* The request rule assumes a core that is always ready, which the skewed
  tiles keep (the check fails, unjudged, if the core holds a request), and
  it takes the allocation's wait for a full queue or request FIFO as never
  due, which the always-ready core and the 128 entries give.
* The steer model takes the slots and the dispatch credits as free. A
  design that held the rasterizer for want of either would fail the check
  as a difference from the rule, which then needs a look at the slots.
* The input rule is checked only in the skewed tiles, and the check reads
  the rate of the window against the rule's; it does not state 16 pixels a
  cycle, which the specification does not promise for these tiles.


12 Release 1.4: the spine repairs
=================================

12.1 Runs
---------

Release 1.4 and the grade carry two repairs of rop_spine_config
(eco2/rop_top_eco2_rtl.patch), and eco2/rop_top_eco2_tb.patch adds a run
of rop_top_tb for each. Both run lists already hold twelve runs, so the new
runs follow +test=constant_register and +test=constant_refused in the same
simulation (section 10.3). Both runs use ring edges counted from the edge
that takes the COMMIT write (edge 0), and read COMMIT or another register at
every ring edge.

+test=commit_clk_reset writes blend state 0 (ONE, ONE, ADD) and clear color
0 into every slice, commits them and lets rst_n fall 1.2 to 1.7 ns ahead of
ring edge 25, 28, 29 or 30, for 12 clk cycles, and ahead of edge 28 for 30.
It reads COMMIT at edges 1 to 48 and needs 48 answers. The answer at the
third edge after the fall decides the case (interface specification,
section 2): if COMMIT still reads pending there, the tile that follows the
reset must blend and flush with the committed configuration in every
slice, and otherwise with the reset one. The case at edge 25 falls while
the request is still unacknowledged. COMMIT must clear in every case, and
every flushed line is compared with the reference model's line for the
configuration that the case demands.

+test=ring_reset_held opens a tile and holds back its last beat, writes 16
shadow registers, takes the COMMIT write at edge 0, and reads a different
node and register at every edge up to F + 44. ring_rst_n is low at edge F =
50 for 1 or 2 edges with the last beat at F + 7 to F + 13, and for 4 edges
with it at F + 10 to F + 13 (18 cases). The commit waits for the tile
boundary, so the ring reset is held until the clk side acknowledges. Every
word taken from F - 14 up to the second ring edge after the last beat must
be dropped: F - 14 is the first word that would leave ring_out after F + 4,
two edges past the root's synchronizer, and the acknowledge cannot cross
back earlier than two ring edges after the last beat. The ring must answer
again after the reset, every later word must come back, every read must
return the register's value (the reset value for the 16 shadows written
before it), COMMIT must clear, and the next tile must use the committed
configuration.

make eco2-tests runs both in the four-state simulator on four copies (the
sources of release 1.4 and of the grade, each without and with the
repair, eco2/rop_top_eco2_rtl.patch) at 1.176 and 1.052 ns. Each run must
end in BENCH FAIL without the repair and in BENCH PASS with it.

12.2 Results
------------

make eco2-tests on commit 330621e passed all 16 runs. Without the repair
the two runs read as below, on both sources and at both periods (the time
of the first failure in ps differs with the period).

* +test=commit_clk_reset: "after a clk reset that fell ahead of ring edge
  28, with COMMIT pending at edge 30, the commit must be carried out again
  and the tile must use configuration 6, not the reset one (5)", the first
  pixel 00000000 where 22334455 was due. COMMIT read 1 up to edge 30 and 0
  from edge 31.
* +test=ring_reset_held: "ring word ... taken at F-5 left ring_out at F+14
  while the ring was held in reset, which must drop every word taken from
  F-14 to F+8", followed by the words taken at F - 3, F - 1 and F + 1.

With the repair all 16 runs end in BENCH PASS. Without it, 17 of the 18
cases of +test=ring_reset_held leak words; the case of two edges with the
last beat at F + 7 leaks none at the beat's time within the cycle that the
run uses, which catches the most cases, and no single time catches all 18.
The run fails on its first case in either event.

On the netlists, the sign-off command's gate-level check ran both chained
runs on configurations written by scripts/grade_benches.py with --runs.
On release 1.2's top (release 1.1's layout) at 1.176 ns and on the grade's
top before the repair (a build of commit bfc75ee) at 1.052 ns, all four
items failed from all four starts, with the reasons above. In the release
run of commit 330621e both passed on the synthesized and the final netlist
of rop_top_eco2 (24 of 24 items, run T42) and of the grade's top (run T44),
from all four starts (run record: spine repairs).

12.3 Coverage and misses
------------------------

With the two runs, rop_top_eco2 reads 100% of lines and 99.73% of branches
(370 of 371) in run T42, and its mutant check catches 29 of 30 mutants and
20 of 20 in control logic. The branch not reached is the repair's step
from REQUEST to WAIT, which needs the acknowledge and the clk reset to be
seen in the same ring cycle. No run gives a reset of clk at that point, so
no simulation checks that step. Both resets together over a
pending commit (interface specification, section 2) have no run of their
own.

