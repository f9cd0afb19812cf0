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

The figures below come from ``make flat-timing`` at commit c62e8fa, run
2026-12-22 21:45 UTC (PASS flat SS; PASS flat FF), read from ports_SS.txt
and ports_FF.txt. Times are in ps.

+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| Group   | Mode  | Check        | Context   | Pin              | Top    | Top's share | Slice | Slice's share | Slack  |
+=========+=======+==============+===========+==================+========+=============+=======+===============+========+
| sh_*    | func  | SS setup     | u_slice_5 | sh_req_ready     | 638.1  | 500         | 444.9 | 676           | 93.0   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| sh_*    | func  | FF hold      | u_slice_0 | sh_req_ready     | 22.6   | 0           | -11.0 | 0             | 11.7   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| sh_*    | shift | SS setup     | u_slice_5 | sh_req_ready     | 5166.8 | 5000        | 456.2 | 5000          | 4377.0 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| sh_*    | shift | FF hold      | u_slice_0 | sh_req_ready     | 20.5   | 0           | -9.0  | 0             | 11.5   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | func  | SS setup     | u_slice_1 | disp_valid       | 205.4  | 588         | 344.3 | 588           | 626.3  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | func  | FF hold      | u_slice_5 | disp_record[1]   | 23.9   | 0           | -1.2  | 0             | 22.8   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | shift | SS setup     | u_slice_1 | disp_valid       | 195.8  | 5000        | 353.9 | 5000          | 9450.3 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| disp_*  | shift | FF hold      | u_slice_5 | disp_record[1]   | 21.8   | 0           | 1.0   | 0             | 22.8   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | func  | SS setup     | u_slice_7 | flush_data_valid | 510.3  | 588         | 223.8 | 588           | 441.9  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | func  | FF hold      | u_slice_7 | flush_data[51]   | 21.0   | 0           | -5.5  | 0             | 15.5   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | shift | SS setup     | u_slice_7 | flush_data_valid | 514.4  | 5000        | 219.7 | 5000          | 9265.9 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| flush_* | shift | FF hold      | u_slice_5 | flush_index[4]   | 19.3   | 0           | 4.3   | 0             | 23.6   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | func  | SS setup     | u_slice_5 | done_slot[1]     | 39.0   | 588         | 252.7 | 588           | 884.3  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | func  | FF hold      | u_slice_3 | done_slot[0]     | 34.0   | 0           | -5.2  | 0             | 28.8   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | shift | SS setup     | u_slice_5 | done_slot[1]     | 42.5   | 5000        | 249.2 | 5000          | 9708.3 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| done_*  | shift | FF hold      | u_slice_3 | done_slot[0]     | 41.2   | 0           | -12.4 | 0             | 28.8   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | func  | SS setup     | u_slice_6 | rst_n            | 203.1  | 588         | 494.3 | 588           | 478.6  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | func  | FF hold      | u_slice_5 | rst_n            | 63.7   | 0           | 9.8   | 0             | 73.5   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | shift | SS setup     | u_slice_6 | rst_n            | 194.0  | 5000        | 503.4 | 5000          | 9302.6 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| rst_n   | shift | FF hold      | u_slice_5 | rst_n            | 61.6   | 0           | 11.9  | 0             | 73.5   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | func  | SS setup     | u_slice_7 | ring_rst_n       | 994.7  | 5000        | 236.4 | 5000          | 8768.9 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | func  | FF hold      | u_slice_0 | ring_in[28]      | 55.5   | 0           | 13.1  | 0             | 68.6   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | shift | SS setup     | u_slice_7 | ring_rst_n       | 1062.3 | 5000        | 168.8 | 5000          | 8768.9 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| ring_*  | shift | FF hold      | u_slice_4 | ring_out[4]      | 55.8   | 0           | 32.4  | 0             | 88.2   |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | func  | SS max_delay | u_slice_5 | scan_in[3]       | 894.6  | 588         | 137.5 | 588           | 143.8  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | func  | FF hold      | untimed   | -                | -      | -           | -     | -             | -      |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | shift | SS setup     | u_slice_5 | scan_in[3]       | 5882.4 | 5000        | 269.5 | 5000          | 3848.1 |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+
| scan_*  | shift | FF hold      | u_slice_0 | scan_out[0]      | 123.3  | 0           | 6.8   | 0             | 130.1  |
+---------+-------+--------------+-----------+------------------+--------+-------------+-------+---------------+--------+

The binding context follows from the placement:

- The ring ports bind in row 3. ring_rst_n leaves u_config in the north
  strip for every slice, and the top's side grows with the distance to the
  north edge, from 400 to 450 ps in row 0 to about 990 ps for both slices
  of row 3. The scan inputs in mode func grow in the same way from the
  scan_in pins at the north edge.
- flush_data_valid binds in the east slice of row 3, u_slice_7. It steers
  the merge of its quad into the row's 512 merge registers, which spread
  across the spine, through a buffer tree and five hold buffers in this
  context. Mirroring puts the pins of both slices of a row on the same
  tracks, but the row's merge logic is placed once for both, and in every
  row the east slice needs more than the west one.
- The shader inputs bind in u_slice_5. Its registers see clk about 21 ps
  later at FF than those of the other seven slices, and the top's hold
  repair put four buffers on sh5_req_ready (two on sh2_req_ready, none in
  the other six contexts). In those six the top's side is 509 to 516 ps,
  the top's 470 ps with the port buffer and its wire.
- The top's side of the dispatch, done and reset ports stays below 210 ps
  in every context, since each meets a row register beside the slice. The
  reset has the largest slice side of the spine edge, up to 494 ps of its
  588 ps, because rst_n reaches the read enables of the register files.

5 Budgets against the measurement
=================================

At SS setup the dispatch, flush, done, reset and ring ports fit their
budgets in every context, on both sides. The scan ports in mode func take
more than 588 ps on the top's side in five of the eight contexts, up to
895 ps in u_slice_5, but carry no data in that mode, and the top bounds
them by one clk period without clock latency.

The shader ports do not. The top's side of sh_req_ready exceeds the 500 ps
budget in every context in this run, by 9 to 16 ps in the six contexts
without hold buffers, by 80 ps in u_slice_2 and by 138 ps in u_slice_5. The
path still meets setup, because the slice needs at most 445 ps of its
676 ps. In mode shift the top's side of the shader and scan inputs exceeds
5000 ps, because the top's own shift constraints give its pins half the
scan_clk period before the wire to the slice begins. Those paths keep more
than 3800 ps of slack.

At FF hold the top's side is positive for every group and context, so the
minimum budget of 0 ps holds on the top's side. The slice's side is
negative for several groups, by up to 21 ps on the shader, flush, done and
ring ports and by up to 69 ps on the scan inputs in mode shift. In context,
the slice's registers see the variation of the whole clock path from the
top's root, and the scan chains that start on ring_clk flops see the skew
between the top's two trees in mode shift. These paths meet hold only with
the top's side, which the budget of 0 ps does not promise.

The budgets in the constraints and in the sign-off configuration are left
as Table 1 states them. The shader budget and the minimum delays are the
open items that this measurement raises.
