..  ---------------------------------------------------------------------------
..  design_review.rst : review findings, fixes and covers
..  ---------------------------------------------------------------------------

==========================
Damghan ROP design review
==========================

1 Findings
==========

The plan was reviewed before design work from the requirements and the plan
alone, and each finding below comes with the case that fails. Findings D1 to D10 come from that review, R1 to R5 from the review of
the interface specification against the plan, and M1 and M2 from the
protocol models (specification, section 6). The findings of the release 1.2
review, E1 to E3, are in section 4, and those of the release 1.3 review,
F1 to F4, in section 5. A cover marked run has been seen
to pass, and one marked planned has not run yet. The testbench runs are those
of the Damghan ROP verification document, section 4, and a model cover names its
run in model/run.sh and the property that it checks.

The findings are listed below.

+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| Id  | Failing case                    | Severity | Fix, or reason for none          | Cover                            |
+=====+=================================+==========+==================================+==================================+
| D1  | Line A waits with l2_valid      | serious  | l2_ready and sh_req_ready drive  | +test=ready_drops and            |
|     | high. l2_ready is low at one    |          | the load enable of the           | +test=random (run); STA of       |
|     | edge and high at the next, so a |          | registered output beat and the   | l2_ready at SS, 376 ps           |
|     | flop holding ready acts one     |          | pop behind it directly.          | (planned)                        |
|     | edge late, sends A twice and    |          |                                  |                                  |
|     | drops a later line. On          |          |                                  |                                  |
|     | sh_req_ready it loses a         |          |                                  |                                  |
|     | request, and retire stops.      |          |                                  |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D2  | A shadow write one ring cycle   | serious  | One commit register, crossing    | messages_traffic and             |
|     | after a commit is copied at a   |          | into clk by a four-phase         | messages_resets, one             |
|     | tile boundary much later, or    |          | handshake; a copy marker in      | configuration a tile (run);      |
|     | sampled while it switches, so   |          | every slice's stream at the next | bug_copy_in_tile and             |
|     | slices copy at different times  |          | tile boundary; shadow writes     | bug_write_pending fail (run);    |
|     | and one tile is blended with    |          | refused while pending.           | +test=commit, reset_clk,         |
|     | two configurations.             |          |                                  | reset_ring, ring_reset_commit    |
|     |                                 |          |                                  | (run)                            |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D3  | A commit between a tile's blend | serious  | A begin marker latches the clear | messages_traffic, clear value    |
|     | and its flush gives the tile two|          | value of its slot at retire, and | (run); bug_clear_at_flush fails  |
|     | clear colors: blended pixels    |          | that value serves blend reads    | (run); +test=clear_change (run)  |
|     | over red, unwritten neighbours  |          | and the flush.                   |                                  |
|     | flushed blue.                   |          |                                  |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D4  | End markers took blend slots:   | serious  | Markers are kept in flops and    | +test=workload reads             |
|     | 64 quads and a marker in 130    |          | retire in cycles that no quad    | pixels_per_cycle 16.000 (run)    |
|     | cycles give 15.75 pixels a      |          | needs, with no record read and   |                                  |
|     | cycle.                          |          | no blend slot.                   |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D5  | After slot reuse a quad with    | serious  | Where the written bit seen after | pipeline_2, data (run);          |
|     | write mask RGB over a cleared   |          | forwarding is clear, every       | bug_masked_first fails (run);    |
|     | pixel keeps the old tile's      |          | channel of a covered pixel is    | +test=random_masks (run);        |
|     | alpha, which the written bit    |          | written, masked channels with    | four-state simulation of l2_data |
|     | then exposes at flush.          |          | the clear color.                 | after reset (planned)            |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D6  | Two 128x64 macros and the 64x64 | serious  | Three macro columns, the         | slice floorplan script, CI       |
|     | macro stack to 95.2 um, more    |          | dispatch macro in its own column | placement check, signoff run     |
|     | than a 78 um slice.             |          | beside the shaded pair.          | --early on rop_slice (planned)   |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D7  | A one-cycle reset pulse lets a  | moderate | Each synchronized reset is held  | +test=reset_pulse (run);         |
|     | credit leave a stage in its     |          | for at least 8 cycles.           | bug_extra_credit fails on        |
|     | only reset cycle, and the steer |          |                                  | ingress overflow (run)           |
|     | counts 17 credits for 16        |          |                                  |                                  |
|     | entries.                        |          |                                  |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D8  | With scan_en held at 1 in the   | moderate | The flow's repair constraints    | sign-off hold in mode shift at   |
|     | flow, clock gates pass no edge  |          | leave scan_en free, and only the | FF at both levels and flat; scan |
|     | and shift paths get no hold     |          | sign-off modes hold it.          | shift simulation through every   |
|     | repair.                         |          |                                  | chain (planned)                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D9  | A 40 um spine cannot take 540   | moderate | North and south strips across    | pin placement of rop_top and the |
|     | L2 pins and the 8-line FIFO     |          | the full width, L2 pins on M5    | global-route congestion of the   |
|     | (about 1,600 um2).              |          | and M7.                          | south end (planned)              |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| D10 | Top-level shader ports have no  | moderate | A strip of cell rows about 3 um  | signoff run --only timing on     |
|     | room for port buffers, because  |          | wide with its own taps at each   | rop_top, CI floorplan check      |
|     | the slice's outer edge is the   |          | side edge; 30 ps more in the     | (planned); checks-port-budgets   |
|     | die edge.                       |          | slice's shader budgets, later    | (run)                            |
|     |                                 |          | derived from the eight contexts  |                                  |
|     |                                 |          | (640 ps in, 750 ps out).         |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| R1  | A COMMIT write is taken while a | serious  | Pending is set at once, and the  | messages_traffic, one            |
|     | shadow write to slice 7 is      |          | request is raised into clk only  | configuration a tile (run);      |
|     | still on the ring. The request  |          | 24 ring cycles later, after any  | bug_commit_early fails with a    |
|     | crosses first, and slice 7      |          | earlier word has passed the last | delay of 0 (run); +test=commit,  |
|     | copies its old shadow.          |          | node.                            | write one ring cycle ahead of a  |
|     |                                 |          |                                  | commit (run)                     |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| R2  | The dispatch port did not say   | moderate | A beat is an edge with           | messages_traffic, deadlock       |
|     | how a tile without quads ends.  |          | rast_ready and any rast_valid    | (run); bug_last_only deadlocks   |
|     | A beat with rast_last alone,    |          | bit or rast_last. A beat with    | (run); +test=empty_tiles (run)   |
|     | if ignored, leaves the          |          | rast_last alone opens a slot if  |                                  |
|     | scheduler waiting for a tile    |          | needed and ends the tile.        |                                  |
|     | that never comes.               |          |                                  |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| R3  | A ring reset while a commit is  | serious  | The shadows and the request are  | messages_resets, one             |
|     | pending resets the shadows      |          | held until the clk side          | configuration a tile (run);      |
|     | after slice 0 has copied and    |          | acknowledges or is in reset.     | bug_ring_reset fails (run);      |
|     | before slice 1 has, so one tile |          |                                  | +test=ring_reset_commit (run)    |
|     | mixes configurations.           |          |                                  |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| R4  | Retire and allocation can       | serious  | The allocation waits one cycle;  | register-file assertion in       |
|     | access one u_dispatch_ram word  |          | rop_slice asserts that no word   | rop_slice during every testbench |
|     | in one cycle, and the macro     |          | of a register file is read and   | run (run); fires on an RTL copy  |
|     | gives undefined data.           |          | written in one cycle.            | without the wait (run)           |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| R5  | The active configuration after  | moderate | A reset of clk returns it to its | messages_resets (run);           |
|     | a reset of clk alone was        |          | reset values, and a new commit   | bug_active_undef fails on an     |
|     | undefined.                      |          | is needed.                       | undefined configuration (run);   |
|     |                                 |          |                                  | +test=reset_clk (run)            |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| M1  | At BLEND_PIXELS = 1 two quads   | moderate | Quads retire only on a grid of   | pipeline_1_free fails and        |
|     | to one word retire 6 cycles     |          | four cycles from reset, so two   | pipeline_1_grid passes (run);    |
|     | apart (trace in section 2).     |          | reads of one word are 4 or at    | +test=hazard built at            |
|     | The younger reads pixels 2 and  |          | least 8 cycles apart. Open: the  | BLEND_PIXELS = 1 with a 6-cycle  |
|     | 3 before the older writes them, |          | slice RTL still allows 6.        | retire distance (planned)        |
|     | and no forwarding rule applies. |          | BLEND_PIXELS = 2 is not affected.|                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| M2  | A ring reset in the return      | moderate | The root raises a request only   | messages_resets, commit copied   |
|     | phase of a commit (request low, |          | while it sees the acknowledge    | (run); bug_request_on_ack fails  |
|     | acknowledge still high),        |          | low.                             | (run); +test=ring_reset_commit   |
|     | followed by a new commit, lets  |          |                                  | with a ring reset in the return  |
|     | the old acknowledge complete    |          |                                  | phase (planned)                  |
|     | the new commit with no copy.    |          |                                  |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+

2 Counterexample M1
===================

The trace below is the pipeline model's counterexample at BLEND_PIXELS = 1,
with quads A and B to one tile-buffer word and R the cycle in which A
retires. Both retire in phase 0. The stage table is that of the slice
microarchitecture, section 3.1.

+---------+-----------------------------------------------------------------+
| Cycle   | Event                                                           |
+=========+=================================================================+
| R       | A retires.                                                      |
+---------+-----------------------------------------------------------------+
| R + 2   | A reads the word.                                               |
+---------+-----------------------------------------------------------------+
| R + 6   | B retires, one blend slot after the one that the retire gap     |
|         | skips.                                                          |
+---------+-----------------------------------------------------------------+
| R + 8   | B reads the word. A writes pixel 2 into u_tile_ram_1 at the     |
|         | same word, so that macro's read_enable is dropped, and the      |
|         | written bits that B registers miss pixels 2 and 3 of A.         |
+---------+-----------------------------------------------------------------+
| R + 9   | A writes pixel 3.                                               |
+---------+-----------------------------------------------------------------+
| R + 11  | B's pixel 2 is in D. The previous-write register holds the beat |
|         | written in R + 10, and no beat of A is in W, so neither         |
|         | forwarding rule applies. B takes the clear color in place of    |
|         | A's result.                                                     |
+---------+-----------------------------------------------------------------+
| R + 12  | B's pixel 3 is in D, with the same outcome.                     |
+---------+-----------------------------------------------------------------+

A's result for pixels 2 and 3 is lost. The same happens with A's written
bits set from an earlier quad, and then B uses the undefined read data. The
retire gap of the slice lets a quad take any phase 0 cycle at least four
cycles after the last, so distances of 4, 6 and more occur. Distance 4 is
covered by the previous-write register, and 8 or more by the macro.

3 Model counterexamples as testbench cases
==========================================

Every fault switch of the models gives a short failing trace, and each trace
is a testbench case. The cases and the runs that carry them are listed
below.

+----------------------+-----------------------------------------------+--------------------------------+
| Model run            | Case                                          | Testbench run                  |
+======================+===============================================+================================+
| bug_commit_early     | shadow write to the last slice one ring cycle | +test=commit                   |
|                      | ahead of COMMIT                               |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_write_pending    | shadow write right behind COMMIT              | +test=commit                   |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_copy_in_tile     | commit request while a tile is open in one    | +test=clear_change             |
|                      | slice's stream                                |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_clear_at_flush   | new clear color committed while a tile waits  | +test=clear_change             |
|                      | for its barrier                               |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_done_early       | end marker right behind a quad whose write is | +test=hazard                   |
|                      | in flight, flush at once                      |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_free_at_issue    | slot reused while the last flush read is      | +test=random_masks             |
|                      | still on its way to row 3                     |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_extra_credit     | ingress FIFO full with one more record sent   | +test=reset_pulse              |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_last_only        | empty tile ended by a beat with rast_last     | +test=empty_tiles              |
|                      | alone                                         |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_ring_reset       | ring reset after one slice copied             | +test=ring_reset_commit        |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_active_undef     | reset of clk alone, then a tile               | +test=reset_clk                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_request_on_ack   | ring reset in the return phase of a commit,   | new case in                    |
|                      | then a new commit at once                     | +test=ring_reset_commit        |
+----------------------+-----------------------------------------------+--------------------------------+
| pipeline_1_free      | two quads to one word 6 cycles apart at       | +test=hazard at                |
|                      | BLEND_PIXELS = 1                              | BLEND_PIXELS = 1 (new)         |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_no_bypass,       | quads to one word at 2 and 4 cycles, partial  | +test=hazard                   |
| bug_no_previous,     | coverage                                      |                                |
| bug_oldest_first     |                                               |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_read_while_write | quads to one word 4 cycles apart              | +test=hazard, register-file    |
|                      |                                               | assertion                      |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_masked_first     | masked first write after slot reuse           | +test=random_masks             |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_state_at_retire  | copy marker in the cycle of the quad behind   | +test=commit                   |
|                      | it                                            |                                |
+----------------------+-----------------------------------------------+--------------------------------+
| bug_done_delay       | flush right after a done report that came 4   | none: the spine's path adds    |
|                      | cycles after the end marker                   | more cycles than the margin    |
+----------------------+-----------------------------------------------+--------------------------------+

4 Release 1.2
=============

Release 1.2 adds the constant blend factors to the slice by a functional ECO
(specification, section 7). The change was reviewed in the same way, from
the requirements, the plan of the change and the built design of release
1.1. Every functional case that was worked through held, among them a commit at a tile boundary with quads in
flight, so the findings concern how the change is built. They are listed
below, with covers marked as in section 1. The constant runs are those that
the release 1.2 patch adds to both testbenches.

+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| Id  | Failing case                    | Severity | Fix, or reason for none          | Cover                            |
+=====+=================================+==========+==================================+==================================+
| E1  | A quad with source factor 11    | serious  | The patch is cut at nets that    | ECO run record: the cut, 1,053   |
|     | and C.r = 128 gives s x 0 + 128 |          | both netlists share: the 128     | cells added and none removed     |
|     | in 1.1 and s x 128 + 128 in     |          | factor bits at the multiplier    | against the patch's 768 (run);   |
|     | 1.2, so all 256 product         |          | operands, found in release 1.1's | sign-off's equiv, [frozen] and   |
|     | register bits change their next |          | netlist by simulation, the ring  | goals of rop_slice_eco1 (run)    |
|     | state. Copying their fan-in     |          | output register's data inputs    |                                  |
|     | cones rebuilds the 16           |          | and the outputs of the registers |                                  |
|     | multipliers, with about 1,900   |          | that the patch reads. Codes 11   |                                  |
|     | cells added and as many         |          | to 14 give the factor 0 in 1.1,  |                                  |
|     | removed, each removal a         |          | so the patch joins its terms by  |                                  |
|     | [frozen] placement failure, and |          | OR and removes no cell. The      |                                  |
|     | the new cells placed at         |          | resynthesis of the 1.2 RTL       |                                  |
|     | synthesis sizes inside the      |          | builds its operators as 1.1's    |                                  |
|     | forwarding loop.                |          | did.                             |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| E2  | Each shadow register has its    | moderate | BLEND_CONSTANT gets its own      | +test=constant_register,         |
|     | own clock gate, opened only by  |          | gate, enabled by the ring reset  | constant_factors,                |
|     | a write to its own address. A   |          | or a write to 0x0C, with a clock | constant_refused and             |
|     | BLEND_CONSTANT placed under an  |          | buffer behind it as every shadow | constant_boundary in rop_top_tb  |
|     | existing gate is never written, |          | gate has. Its pipeline copies    | and rop_slice_tb, in sign-off's  |
|     | reads back 0 and blends a       |          | are 96 enable flops beside those | bench and gatesim of             |
|     | factor-11 quad as ZERO. The     |          | of the state, 160 new flops in   | rop_slice_eco1 and rop_top_eco1  |
|     | record stage has no gate,       |          | all.                             | (run); scan shift simulation     |
|     | because the state travels in    |          |                                  | through the restitched chains    |
|     | enable registers.               |          |                                  | (run)                            |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| E3  | The 32 new paths from the       | moderate | The ECO round places the patch   | sign-off of rop_slice_eco1:      |
|     | shadow to the active copy run   |          | with the start cells locked,     | routing, LVS, and hold in mode   |
|     | from ring_clk to clk flops. In  |          | restitches the chains, repairs   | shift at FF (run)                |
|     | mode shift, where both take     |          | setup and hold in both modes at  |                                  |
|     | scan_clk, the ring_clk tree     |          | SS and FF, legalizes, then       |                                  |
|     | arrives about 50 ps early, so   |          | routes the changed nets          |                                  |
|     | they need hold buffers, and a   |          | incrementally and fills last. It |                                  |
|     | repair after the incremental    |          | added 264 hold buffers, 19 of    |                                  |
|     | route leaves them unlegalized   |          | them on the active copy's data   |                                  |
|     | and unrouted.                   |          | inputs.                          |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+

5 Release 1.3
=============

Release 1.3 is a 950 MHz speed grade of release 1.2's function
(specification, section 8). The plan of the grade was reviewed against the
budgets from the requirements, the plan and the measured figures of release
1.2. The period arithmetic, the macro power of 1.12 mW, the IR estimates,
the credit loop, the flush latency and the cell ceilings held. The findings
are listed below, with covers marked as in section 1. Figures of a run name
it in the runs table.

+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| Id  | Failing case                    | Severity | Fix, or reason for none          | Cover                            |
+=====+=================================+==========+==================================+==================================+
| F1  | With the port budgets scaled to | serious  | The budgets keep 765, 590 and    | Locked testbench with ready      |
|     | 65% of 1.052 ns, the L2 budget  |          | 470 ps. The spine gets a         | drops, flush latency 9 in every  |
|     | is 684 ps, 81 ps short of the   |          | two-entry L2 output stage in     | slice, 16 pixels a cycle (run);  |
|     | flight across the shader array. |          | which l2_ready moves only the    | nine faulty stages each caught   |
|     | Held at 765 ps, the block keeps |          | select copies, l2_valid and the  | by the testbench (run); sign-off |
|     | 252 ps, and l2_ready to the 538 |          | full flag, with the line at the  | timing of rop_top_950 on l2_*    |
|     | L2 load enables, about 306 ps   |          | pins at edge 9.                  | and flat timing (run, missed by  |
|     | flat at 850 MHz, ends near -54  |          |                                  | the first pass, met at runs T35  |
|     | ps.                             |          |                                  | and T36)                         |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| F2  | The slice's shader budget of    | serious  | The slice's budgets are derived  | checks-port-budgets in all eight |
|     | 421 ps plus about 30 ps lay     |          | from the grade's own eight       | contexts and flat timing of the  |
|     | below the top's side measured   |          | contexts by release 1.1's        | grade (run)                      |
|     | at 850 MHz (554.9 ps against    |          | method, and the slice's side of  |                                  |
|     | 470 ps outside), so it fails in |          | sh_* inputs is a closure target. |                                  |
|     | all eight contexts.             |          |                                  |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| F3  | Release 1.1's outline holds the | moderate | The slice keeps its height and   | checks-utilization and the       |
|     | grade near 58% before sizing    |          | every pin's layer and height,    | die-size goals of rop_slice_950  |
|     | for speed, and a bound of 10%   |          | and its width comes from the     | and rop_top_950 (run)            |
|     | over release 1.2 allows about   |          | grade's measured area at 53%.    |                                  |
|     | 64%, against the 53% that the   |          | The top die widens by twice the  |                                  |
|     | specification sets at the       |          | growth. Both outlines are goals  |                                  |
|     | grade's RTL freeze.             |          | of the grade's configurations.   |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
| F4  | An SLVT flop launches about 7   | minor    | Flops, latches, clock gates and  | Sign-off hold in mode shift at   |
|     | ps earlier at FF, which its     |          | clock-tree cells stay LVT. SLVT  | FF at both levels and the scan   |
|     | scan hop takes from hold        |          | goes on combinational cells, and | shift simulation of the grade    |
|     | margins of 7.3 ps (top) and 8.2 |          | hold repair at FF in both modes  | (run)                            |
|     | ps (slice).                     |          | follows every setup repair.      |                                  |
+-----+---------------------------------+----------+----------------------------------+----------------------------------+
