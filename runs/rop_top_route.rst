..  ---------------------------------------------------------------------------
..  rop_top_route.rst : clock tree and routing runs of the top
..  ---------------------------------------------------------------------------

==================================
rop_top clock tree and route runs
==================================

1 Runs
======

The table lists the runs of the top from placement to the final database.
Slacks are the flow's own at SS in the functional mode, hold the worst of
SS and FF, after the last repair of the stage reached. Area is the cell area
with the slices, in a core of 95,843 um2.

+-----+-------------------------------+---------+--------+---------+----------+-----+-----------+
| Run | Change                        | Reached | WNS    | TNS     | Hold     | DRC | Area      |
+=====+===============================+=========+========+=========+==========+=====+===========+
| 1   | first tree, placed slice view | tree    | -803   | -35,768 | -467 ps  | -   | -         |
|     |                               | (cut)   | ps     | ps      |          |     |           |
+-----+-------------------------------+---------+--------+---------+----------+-----+-----------+
| 2   | view of the slice with a tree | tree    | -0.5   | -0.5 ps | -30 ps   | -   | 68,487    |
|     |                               |         | ps     |         |          |     | um2       |
+-----+-------------------------------+---------+--------+---------+----------+-----+-----------+
| 3   | flops kept LVT, chains by     | final   | +3.7   | 0       | +6.5 ps  | 0   | 68,766    |
|     | clock gate, routed slice view | (0 OF)  | ps     |         |          |     | um2       |
+-----+-------------------------------+---------+--------+---------+----------+-----+-----------+
| 4   | clock trunks on M6 and M7     | final   | +45.5  | 0       | +6.7 ps  | 0   | -         |
|     |                               | (0 OF)  | ps     |         |          |     |           |
+-----+-------------------------------+---------+--------+---------+----------+-----+-----------+
| 5   | shift mode in repair, trees   | final   | +19.2  | 0       | +5.1 ps  | 0   | 69,111    |
|     | and slices aligned, scan      | (0 OF)  | ps     |         |          |     | um2       |
|     | bounds                        |         |        |         |          |     |           |
+-----+-------------------------------+---------+--------+---------+----------+-----+-----------+

OF is the overflow left by global routing. Run 4 was a trial from the tree
of run 3 with a later slice, so its area was not recorded.

2 Records
=========

2.1 View of the placed slice
----------------------------

The first tree was built against the view of the placed slice. Its clock
pin had no insertion delay and carried the slice's whole clock net:

.. code-block:: text

   capacitance : 1324.3239;                       (rop_slice_SS.lib, pin clk)
   [INFO CTS-0901]  Latency 37.4 - 1081.7 ps, skew 1044.3 ps,
                    largest slew at a register 2554.9 ps

The slice's clock pins stood at 1.1 ns and the run was stopped in repair.
The abstract was then written from the slice with its tree, and from the
routed slice once that existed, with the clock pin at 7 fF and an insertion
delay of 114 to 180 ps at SS. The tree then spread the registers over 157 ps
by the timer, derates included.

2.2 Hold of the scan chains
---------------------------

With the spine's chains stitched by place alone, 4,158 ends missed the 5 ps
hold margin at FF after the tree, and hold repair stopped at its buffer
limit after 12,510 buffers (RSZ-0060). Nearly all were shift paths of the
gather unit, between flops behind different entry gates:

.. code-block:: text

   3078    -18.3  u_gather/QN -> u_gather/SI      (fast, count and worst)
   -26.3  clock reconvergence pessimism            (common point above the gates)

The chains were then ordered by the cell that drives each flop's clock pin
before the serpentine. The same tree left 587 ends under the 5 ps margin at
FF, and the next full run's repair took 1,170 buffers.

2.3 Flops in RVT
----------------

After timing-driven placement 9,272 of the 10,348 flops were RVT.
Non-LVT flops are now barred in every stage, and placement met the clock
with 85 to 108 ps to spare in the runs that followed.

2.4 Slack without wires
-----------------------

The first route stage reported -1.1 ps of setup and -12.4 ps of hold at FF
after extraction, while the repair on extracted wires saw +3.7 ps and
+6.5 ps and changed nothing. extract_parasitics had not been given
-for_timing, so the reports timed no wires at all. With it both views agree.

2.5 Clock layers
----------------

Routed without a layer range of their own, the clock nets of run 3 took
9 mm of M3. From one tree, the split of trunks onto M6 and M7 and leaves
onto M4 and M5 gave the figures below before repair.

+--------------------+----------------+----------------+
| Routed, SS         | Without split  | With split     |
+====================+================+================+
| Setup              | +22.4 ps       | +45.2 ps       |
+--------------------+----------------+----------------+
| Hold at SS / FF    | +16.9 / +1.5   | -0.9 / +0.2    |
+--------------------+----------------+----------------+

2.6 First sign-off of the routed top
------------------------------------

signoff run signoff/rop_top.toml --only timing on run 3 (with a later slice)
failed these items:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_clk, scan_in[39]
   fail output_setup/func/SS: -0.80991 ns, u_slice_6/scan_out[3] to scan_out[27]
   fail setup/func/SS: -0.51862 ns, scan_in[24] to u_slice_6/scan_in[0]
   fail hold/shift/SS: -0.13096 ns, u_config.latency_request$_DFFE_PP_/QN to
        u_config.u_latency_request_sync.stage_1$_DFF_P_/D
   fail output_hold/shift/FF: -0.013778 ns, u_config.ring_out[28]$_DFF_P_/QN to ring_out[28]

The functional setup of every other path met, with 37.7 ps at SS on the
l2_ready path. The fixes were these:

- scan_clk gets a port buffer of its own, and the chains' port buffers are
  kept through repair (repair at the tree had removed scan_in[39]'s).
- The functional bound on the scan ports is one clk period without clock
  latency. A slice takes some 400 ps from its clock to scan_out, and its
  scan pins lie up to 320 um from the ports.
- The ring_clk tree, about 105 ps shallower than the clk tree at SS, gets delay buffers
  behind its mux, and the shift mode is timed in the flow's repair.

The slices' registers were also clocked about 40 ps ahead of the spine's on
average, because the tree builder aims a slice pin at the latest register
inside. One to three buffers in front of each slice clock pin now align the
slice's mean with the spine's (section 7.2 of the integration notes).

3 Unchecked
===========

Flat timing across both levels was not run. The slice figures rest on the
slice's Liberty views, in which the register files have a typical view only.
