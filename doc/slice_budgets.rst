..  ---------------------------------------------------------------------------
..  slice_budgets.rst : port budgets of the hardened slice
..  ---------------------------------------------------------------------------

==============================
rop_slice port budgets
==============================

1 Basis
=======

Every slice output is driven by a register next to its pin, and every input
is captured by one, except that sh_req_ready drives the load enable of the
request register directly. A budget is the outside delay that the slice's
constraints give a port, counted from the mean clock arrival at the slice's
registers. The constraints take that mean through a reference pin, the
register nearest to it. The slice must close against its budgets in every
one of its eight placed contexts, and the top must fit its own side of each
path within them.

The budgets of the spine edge allow 60 ps of clock skew between the slice's
port registers and the row registers of the spine that face them. The same
60 ps bound the skew among the clk port registers within each level.

2 Budgets
=========

The budgets as constraints/rop_slice_func.sdc and
constraints/rop_slice_shift.sdc state them are listed in Table 1. Every
input is driven by BUFx4_ASAP7_75t_L, and every output drives 4 fF.

+------------------------------------------+-------+----------+-------------+-----------+
| Ports                                    | Mode  | Clock    | Max delay   | Min delay |
+==========================================+=======+==========+=============+===========+
| sh_*                                     | func  | clk      | 500 ps      | 0 ps      |
+------------------------------------------+-------+----------+-------------+-----------+
| rst_n, disp_*, flush_*, done_*           | func  | clk      | 588 ps      | 0 ps      |
+------------------------------------------+-------+----------+-------------+-----------+
| scan_en, scan_in, scan_out               | func  | clk      | 588 ps      | 0 ps      |
+------------------------------------------+-------+----------+-------------+-----------+
| ring_rst_n, ring_in, ring_out            | func  | ring_clk | 5000 ps     | 0 ps      |
+------------------------------------------+-------+----------+-------------+-----------+
| every port but clk and ring_clk          | shift | scan_clk | 5000 ps     | 0 ps      |
+------------------------------------------+-------+----------+-------------+-----------+

The port budgets of the slice's sign-off configuration
(signoff/rop_slice.toml) are the same. They give 0.500 ns to sh_*, 0.588 ns
to rst_n, disp_*, flush_* and done_*, half the period to ring_* and scan_*
in mode func, and half the period to every port in mode shift, each with a
minimum of 0.

The values come from the top. The shader ports face the core across the
top's outer edge, where the top gives them 470 ps outside its pins. The port
buffer that sign-off asks for at every switching port and about 3 um of wire
in the edge strip lie between the top's pin and the slice's outer edge, and
about 30 ps were allowed for them. The dispatch, flush, done and reset ports
run register to register through one row stage of the spine (u_row_r), and
take half the clk period, so that the slice keeps the larger share of the
cycle, as its context is fixed and the top's is not. The ring ports take
half the ring_clk period, as at the top. The scan ports carry no data in
mode func and take half the clk period there, and in mode shift every port
takes half the scan_clk period.

3 Measurement
=============

``make flat-timing`` times rop_top flat with the routed netlists and the
extracted parasitics of both levels, at SS in one session and at FF in
another (Damghan ROP own checks, section 6). For every port group of
Table 1 and every context u_slice_0 to u_slice_7 it takes the worst path
through the group's slice pins in each mode, at setup and at hold, and
splits it at the slice's edge. Each corner writes one table,
build/flat/ports_SS.txt and build/flat/ports_FF.txt, and the paths behind
its rows in ports_func.rpt and ports_shift.rpt of the corner's folder.

The split counts the way the slice's constraints count:

- The boundary is the first point of the path inside the instance on the
  way in, and the last point inside on the way out. The timer keeps no
  arrival at a hierarchical pin, so the wire that crosses the edge counts
  on the top's side. The slice's own stretch of it, from its pin to its port
  buffer, is a few micrometres.
- Times count from the mean clock arrival at the registers of that slice
  instance, for the clock of the slice's register on the path (clk or
  ring_clk in mode func, scan_clk in mode shift). The register files are
  not counted. The timer takes the reference pin of an outside delay late
  where the outside delay launches at setup and early where it captures,
  and the reverse at hold, so the mean late or the mean early arrival is
  used in the same way.
- The launch side is read from the path, from its launch edge and the mean
  to the boundary, and the capture side is the rest. The clock uncertainty
  (35 ps at setup, 10 ps at hold) counts on the slice's side, as the slice's
  constraints apply it at every port.

At setup, the top's side, the slice's side and the slack add up to the
cycle, so the top's side is the outside delay that the top presents and
is held against the budget, and the slice's side is held against the
rest of the cycle. At hold, the two sides add up to the slack, and each of
them must be at least the minimum delay of 0 ps. In mode func the flat run
bounds the scan ports only by set_max_delay without clock latency, so their
split counts from the launch edge, and their hold is not timed.

4 Results
=========

Table 2 gives the binding context of each group: at SS setup the one with
the largest top's side, and at FF hold the one with the least. The column
Pin names the slice pin of that path.

..  Table 2 is generated by scripts/context_tables.py (table ports) from the
..  port tables of flat timing.

Table 2 was printed from the build tree of runs S9 and T14 of the runs
table (commit b6f171b).

The figures below come from ``make flat-timing`` at commit b6f171b, run
2026-12-23 00:26 UTC (PASS flat SS; PASS flat FF), read from ports_SS.txt
and ports_FF.txt. Times are in ps.

+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| Group   | Mode  | Check        | Context   | Pin              | Top    | Top's share | Slice | Slice's share | Slack  |
+=========+=======+==============+===========+==================+========+=============+=======+===============+========+
| sh_*    | func  | SS setup     | u_slice_6 | sh_req_ready     | 537.4  | 500         | 437.3 | 676           | 201.3  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| sh_*    | func  | FF hold      | u_slice_6 | sh_rsp_data[40]  | 18.9   | 0           | -8.2  | 0             | 10.7   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| sh_*    | shift | SS setup     | u_slice_6 | sh_req_ready     | 5064.3 | 5000        | 450.8 | 5000          | 4484.9 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| sh_*    | shift | FF hold      | u_slice_6 | sh_rsp_data[40]  | 18.0   | 0           | -6.6  | 0             | 11.4   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | func  | SS setup     | u_slice_1 | disp_valid       | 222.1  | 588         | 353.2 | 588           | 600.7  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | func  | FF hold      | u_slice_4 | disp_credit      | 9.3    | 0           | 19.6  | 0             | 28.9   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | shift | SS setup     | u_slice_1 | disp_valid       | 213.9  | 5000        | 361.4 | 5000          | 9424.7 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | shift | FF hold      | u_slice_4 | disp_credit      | 17.2   | 0           | 11.8  | 0             | 28.9   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | func  | SS setup     | u_slice_6 | flush_data_valid | 588.9  | 588         | 226.7 | 588           | 360.4  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | func  | FF hold      | u_slice_7 | flush_data[24]   | 32.0   | 0           | -6.3  | 0             | 25.7   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | shift | SS setup     | u_slice_6 | flush_data_valid | 592.7  | 5000        | 222.9 | 5000          | 9184.4 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | shift | FF hold      | u_slice_7 | flush_data[24]   | 39.1   | 0           | -13.5 | 0             | 25.7   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | func  | SS setup     | u_slice_4 | done_valid       | 155.0  | 588         | 226.4 | 588           | 794.7  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | func  | FF hold      | u_slice_6 | done_slot[1]     | 14.0   | 0           | 6.3   | 0             | 20.3   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | shift | SS setup     | u_slice_4 | done_valid       | 158.7  | 5000        | 222.6 | 5000          | 9618.7 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | shift | FF hold      | u_slice_6 | done_slot[1]     | 21.5   | 0           | -1.2  | 0             | 20.3   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | func  | SS setup     | u_slice_2 | rst_n            | 276.5  | 588         | 481.1 | 588           | 418.4  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | func  | FF hold      | u_slice_1 | rst_n            | 60.0   | 0           | 23.7  | 0             | 83.7   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | shift | SS setup     | u_slice_2 | rst_n            | 269.0  | 5000        | 488.6 | 5000          | 9242.4 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | shift | FF hold      | u_slice_1 | rst_n            | 55.7   | 0           | 28.0  | 0             | 83.7   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | func  | SS setup     | u_slice_7 | ring_out[40]     | 761.8  | 5000        | 245.1 | 5000          | 8993.2 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | func  | FF hold      | u_slice_0 | ring_in[27]      | 57.4   | 0           | 13.0  | 0             | 70.4   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | shift | SS setup     | u_slice_5 | ring_rst_n       | 761.9  | 5000        | 176.9 | 5000          | 9061.2 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | shift | FF hold      | u_slice_4 | ring_out[30]     | 61.1   | 0           | 33.2  | 0             | 94.3   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | func  | SS max_delay | u_slice_7 | scan_in[1]       | 901.2  | 588         | 131.7 | 588           | 143.1  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | func  | FF hold      | untimed   | -                | -      | -           | -     | -             | -      |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | shift | SS setup     | u_slice_7 | scan_in[1]       | 5889.9 | 5000        | 257.1 | 5000          | 3853.0 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | shift | FF hold      | u_slice_2 | scan_in[0]       | 134.6  | 0           | -65.3 | 0             | 69.4   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+

The binding context follows from the placement:

- The ring ports bind in row 3. In mode func the binding path leaves
  ring_out of u_slice_7, the last node of the ring, which returns its words
  to u_config in the north strip, and the top's side is 762 ps. ring_rst_n
  also leaves u_config for every slice, and its top's side grows with the
  distance to the north edge, from 388 ps in row 1 to 528 ps in row 2 and
  703 ps in u_slice_5. The scan inputs in mode func grow in the same way
  from the scan_in pins at the north edge, up to 901 ps in u_slice_7.
- flush_data_valid binds in the east slice of row 2, u_slice_6, with 589 ps
  on the top's side. It steers the merge of its quad into the row's 512
  merge registers, which spread across the spine, through two inverters and
  eight buffers of a buffer tree in this context. Mirroring puts the pins of
  both slices of a row on the same tracks, but the row's merge logic is
  placed once for both, and in every row the east slice's flush outputs
  need more of the top than the west slice's (366 against 249 ps in row 0,
  493 against 213 ps in row 1, 589 against 183 ps in row 2 and 542 against
  185 ps in row 3).
- The shader inputs bind on sh_req_ready in every context, with 528 to
  537 ps on the top's side, the most in u_slice_6. Behind the port buffer
  (about 31 ps at SS) the top's hold repair put one buffer on every
  sh<s>_req_ready, of 30 ps in six contexts and 41 ps in u_slice_5 and
  u_slice_7, which the 30 ps allowed for the edge strip does not cover.
- The top's side of the dispatch, done and reset ports stays below 280 ps
  in every context, since each meets a row register beside the slice. The
  reset has the largest slice side of the spine edge, up to 493 ps of its
  588 ps, because rst_n reaches the read enables of the register files.

5 Budgets against the measurement
=================================

At SS setup the dispatch, done, reset and ring ports fit their budgets in
every context, on both sides. The flush ports fit them as well, except
flush_data_valid of u_slice_6, whose top's side is 0.9 ps over its 588 ps.
That path still meets setup by 360 ps, because the slice needs 227 ps of its
588 ps. The scan ports in mode func take more than 588 ps on the top's side
in five of the eight contexts, up to 901 ps in u_slice_7, but carry no data
in that mode, and the top bounds them by one clk period without clock
latency.

The shader ports do not fit. The top's side of sh_req_ready exceeds the
500 ps budget in every context in this run, by 28 to 37 ps, which is about
the hold buffer on each of them. The path still meets setup, because the
slice needs at most 441 ps of its 676 ps. In mode shift the top's side of
the shader and scan inputs exceeds 5000 ps, because the top's own shift
constraints give its pins half the scan_clk period before the wire to the
slice begins. Those paths keep more than 3800 ps of slack.

At FF hold the top's side is positive for every group and context, so the
minimum budget of 0 ps holds on the top's side. The slice's side is
negative for several groups, by up to 19 ps on the shader, flush, done and
ring ports and by up to 69 ps on the scan inputs in mode shift. In context,
the slice's registers see the variation of the whole clock path from the
top's root, and the scan chains that start on ring_clk flops see the skew
between the top's two trees in mode shift. These paths meet hold only with
the top's side, which the budget of 0 ps does not promise.

The budgets in the constraints and in the sign-off configuration are left
as Table 1 states them. The shader budget, the flush budget in u_slice_6
and the minimum delays are the open items that this measurement raises.
