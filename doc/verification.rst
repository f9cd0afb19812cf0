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
stands, as u_slice_0 to u_slice_7 of dut, so it has no bench of its own.
Everything the bench checks comes from the Damghan ROP interface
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

The clock gate model stands in for the kit cell that rop_clock_gate
instantiates. It is found through bench.f only. The sign-off command brings
its own cell models and must not be given it.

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
in control logic at each level, and the bench must catch 26 and 14 of them.
rop_slice has no bench of its own, so its check puts the mutant into every
slice of dut and runs the same twelve runs.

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

Before the register walk of +test=reset_ring and the marker backlog of
+test=empty_tiles were added, the slice's check caught 24 of the 30 mutants
drawn over all modules and 17 of the 20 in control logic. It left the nine
survivors below. With the additions, the same draw caught 25 and 17.

+-----+---------------------------------------------+------------------------------+
| No  | Mutant                                      | Now                          |
+=====+=============================================+==============================+
| 0   | one bit of the shadow blend states stuck at | reset_ring, BLEND 1 of slice |
|     | 1 in the ring read-back multiplexer         | 0 reads bit 12 set           |
+-----+---------------------------------------------+------------------------------+
| 6   | read enable of u_tile_ram_1 stuck at 1      | not observable               |
+-----+---------------------------------------------+------------------------------+
| 9   | write coverage of pixel 1 of each beat      | not observable               |
|     | stuck at 1                                  |                              |
+-----+---------------------------------------------+------------------------------+
| 15  | u_shaded_ram_1 read in beat 1 as well as in | not observable               |
|     | beat 0                                      |                              |
+-----+---------------------------------------------+------------------------------+
| 25  | write_beat inverted in cycles without a     | not observable               |
|     | valid product                               |                              |
+-----+---------------------------------------------+------------------------------+
| 26  | bit 21 of the reset value of the clear      | not observable               |
|     | value of slot 1 inverted                    |                              |
+-----+---------------------------------------------+------------------------------+
| 101 | write_addr loaded in cycles without a valid | not observable               |
|     | product                                     |                              |
+-----+---------------------------------------------+------------------------------+
| 102 | room in the marker FIFO stuck at 1          | not observable               |
+-----+---------------------------------------------+------------------------------+
| 105 | product_valid without its reset             | not observable               |
+-----+---------------------------------------------+------------------------------+

Survivor 0 passed because no earlier read of the affected register found
that bit clear. The walk now gives every bit of every shadow register both
values and reads each register back.

The other eight never change a port of any slice in these runs. Every run was
repeated with each of them and without a mutant, with all outputs of the
eight slices and their ring words recorded at every change, and the records
were identical. A copy of the bench with counters on the RTL, not kept in the
project, shows that the condition of each mutant arises and that nothing
that feeds an output uses what it changes. The counts below are summed over
the eight slices and the twelve runs.

+----------+---------------------------------------+---------+----------------------------------+------+
| Survivor | Condition                             | Count   | Use of the change                | Uses |
+==========+=======================================+=========+==================================+======+
| 6        | rst_n high and no read of             | 800,536 | data of such a cycle taken by    | 0    |
|          | u_tile_ram_1                          |         | the hold register or the flush   |      |
|          |                                       |         | output                           |      |
+----------+---------------------------------------+---------+----------------------------------+------+
| 15       | hold register in beat 1               | 86,552  | beat 1 source data without a     | 0    |
|          |                                       |         | read in the cycle before         |      |
+----------+---------------------------------------+---------+----------------------------------+------+
| 25, 101  | no valid product                      | 773,160 | write in the cycle after one     | 0    |
+----------+---------------------------------------+---------+----------------------------------+------+
| 105      | reset with the destination stage      | 8       | reset of one cycle at a slice    | 0    |
|          | valid                                 |         |                                  |      |
+----------+---------------------------------------+---------+----------------------------------+------+
| 9        | write of a beat whose pixel 1 is      | 56,946  | written value that differs from  | 0    |
|          | uncovered                             |         | the value that the pixel shows   |      |
+----------+---------------------------------------+---------+----------------------------------+------+
| 26       | use of the clear value of slot 1      | 35,518  | use before a begin marker of     | 0    |
|          |                                       |         | slot 1 since reset               |      |
+----------+---------------------------------------+---------+----------------------------------+------+
| 102      | marker FIFO of slice 0 full, in       | 475     | marker waiting at the ingress    | 0    |
|          | +test=empty_tiles                     |         | head while it is full            |      |
+----------+---------------------------------------+---------+----------------------------------+------+

The reasons are these.

* Survivors 6 and 15 add macro reads. The tile buffer uses the data of
  u_tile_ram_1 only in the cycle after a blend or flush read, and the shaded
  source of beat 1 only in the cycle after beat 0 has read it. The design
  makes those reads itself, so the extra ones are never used.
* Survivors 25 and 101 change write-back registers that are only used in a
  cycle that follows a valid product, in which they load as designed. Until
  then they change only the write pins of an idle macro.
* Survivor 105 lets product_valid stay high for the first cycle of a reset,
  while the write stage is held in reset. It could write only after a reset
  of one cycle, but every reset reaches a slice stretched by 8 cycles
  (interface specification, section 2), and the shortest seen at a slice
  lasted 9.
* Survivor 9 also writes pixels 1 and 3 when they are uncovered. An
  uncovered pixel keeps its destination, which the pipeline forwards as for
  a covered one, so the write stores the value that the pixel already shows
  and sets its written bit. A flush then returns the stored clear value in
  place of the slot's clear value, which is the same, and clears the bit
  before the slot's next begin marker.
* Survivor 26 changes the reset value of a slot's clear value, which every
  tile replaces at its begin marker before any quad or flush read of the slot
  (interface specification, section 6.4).
* Survivor 102 would let a ninth marker overwrite the 8-entry marker FIFO.
  Four slots bound the markers behind one unanswered quad to eight: the end
  marker of its tile, one copy marker, because the next commit waits for
  this slice's copy, and a begin and an end marker for each of the three
  other slots. +test=empty_tiles builds exactly that backlog.

With the inputs of a slice free, each of the eight does reach a port, for
example through a flush read of a slot that no begin marker opened, a reset
of one cycle or a ninth marker. The check therefore can neither prove them
equivalent nor set them aside, while rop_top never drives a slice that way.
With this draw the slice's check stays at 25 of the 30 mutants over all
modules, one short of its 26, and passes in control logic with 17 of 20.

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
* A commit that is pending when rst_n alone falls is not tried, because the
  specification does not say whether a commit that clk has already
  acknowledged is carried out again.
