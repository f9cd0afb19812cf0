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
register nearest to it, and the slice alone sees it from its own clock pins.

A budget is a contract that each side meets alone. For every port group,
direction and mode it has a maximum and a minimum:

- The top's side must stay within the maximum at setup and at or above the
  minimum at hold, in every one of the eight placed contexts.
- The slice must close its own sign-off with the maximum and the minimum as
  its outside delays. Its side then fits within the rest of the cycle at
  setup and is at least the negated minimum at hold.

A negative minimum lets the top's side end before the slice's reference
edge, and the slice holds the port against it with delay of its own. The
shader, dispatch, flush, done and ring ports have such minima, because the
top's clock tree reaches the slice's pins with 30 to 40 ps between its early
and late arrival at FF, which falls on the top's side of a hold path.

The budgets of the spine edge allow 60 ps of clock skew between the slice's
port registers and the row registers of the spine that face them. The same
60 ps bound the skew among the clk port registers within each level.

2 Budgets
=========

The budgets are listed in Table 1, as constraints/rop_slice_func.sdc and
constraints/rop_slice_shift.sdc set them and the port entries of
signoff/rop_slice.toml hold them. Every input is driven by BUFx4_ASAP7_75t_L,
and every output drives 4 fF. Times are in ps.

+-----------------------------------+-----+-------+----------+-------+-------+
| Ports                             | Dir | Mode  | Clock    | Max   | Min   |
+===================================+=====+=======+==========+=======+=======+
| sh_*                              | in  | func  | clk      | 640   | -30   |
+-----------------------------------+-----+-------+----------+-------+-------+
| sh_*                              | out | func  | clk      | 750   | -20   |
+-----------------------------------+-----+-------+----------+-------+-------+
| disp_*                            | in  | func  | clk      | 588   | -5    |
+-----------------------------------+-----+-------+----------+-------+-------+
| disp_*                            | out | func  | clk      | 588   | -40   |
+-----------------------------------+-----+-------+----------+-------+-------+
| flush_*                           | in  | func  | clk      | 588   | -5    |
+-----------------------------------+-----+-------+----------+-------+-------+
| flush_*                           | out | func  | clk      | 690   | -20   |
+-----------------------------------+-----+-------+----------+-------+-------+
| done_*                            | out | func  | clk      | 588   | -35   |
+-----------------------------------+-----+-------+----------+-------+-------+
| rst_n                             | in  | func  | clk      | 588   | 0     |
+-----------------------------------+-----+-------+----------+-------+-------+
| ring_*                            | in  | func  | ring_clk | 5000  | 0     |
+-----------------------------------+-----+-------+----------+-------+-------+
| ring_*                            | out | func  | ring_clk | 5000  | 0     |
+-----------------------------------+-----+-------+----------+-------+-------+
| scan_*                            | both| func  | clk      | none  | none  |
+-----------------------------------+-----+-------+----------+-------+-------+
| sh_*                              | in  | shift | scan_clk | 5180  | -25   |
+-----------------------------------+-----+-------+----------+-------+-------+
| sh_*                              | out | shift | scan_clk | 5270  | -25   |
+-----------------------------------+-----+-------+----------+-------+-------+
| disp_*                            | in  | shift | scan_clk | 5000  | -5    |
+-----------------------------------+-----+-------+----------+-------+-------+
| disp_*                            | out | shift | scan_clk | 5000  | -40   |
+-----------------------------------+-----+-------+----------+-------+-------+
| flush_*                           | in  | shift | scan_clk | 5000  | -5    |
+-----------------------------------+-----+-------+----------+-------+-------+
| flush_*                           | out | shift | scan_clk | 5000  | -20   |
+-----------------------------------+-----+-------+----------+-------+-------+
| done_*                            | out | shift | scan_clk | 5000  | -35   |
+-----------------------------------+-----+-------+----------+-------+-------+
| rst_n                             | in  | shift | scan_clk | 5000  | 0     |
+-----------------------------------+-----+-------+----------+-------+-------+
| ring_*                            | in  | shift | scan_clk | 5000  | -15   |
+-----------------------------------+-----+-------+----------+-------+-------+
| ring_*                            | out | shift | scan_clk | 5000  | 0     |
+-----------------------------------+-----+-------+----------+-------+-------+
| scan_*                            | in  | shift | scan_clk | 6010  | 0     |
+-----------------------------------+-----+-------+----------+-------+-------+
| scan_*                            | out | shift | scan_clk | 5800  | 0     |
+-----------------------------------+-----+-------+----------+-------+-------+

The scan ports carry no data in mode func. scan_en is held low there, so
every scan flop selects its data input and scan_in is never captured, and
scan_out is read only in mode shift. Their paths within clk are false in the
slice's functional constraints, and the first chain's ring_clk flops are
bounded from scan_in like a crossing, to one clk period. The input and
output delays of half the period stay on the scan ports only to keep them
clocked. The top bounds its scan ports to one clk period without clock
latency (integration notes, section 8).

The input side is proved. ``make slice-final-equivalence`` compares the
routed slice netlist with the RTL, which does not read scan_in, with
scan_en held at 0 and the four scan_in bits among the 231 free inputs; it
found every output but scan_out and every pin of the register files equal
(EQUIVALENT, 1,046 points compared, in the build of runs S11 and T16). So
no value on scan_in reaches a functional output or a register file in mode
func. The output side is not proved by a run of the project's own: each
slice's scan_out continues its chain into the top's scan flops, whose scan
inputs are not selected while scan_en is low, or to the top's scan_out
pins, and sign-off's comparison of the top's routed netlist with its RTL,
register by register with scan_en held at 0, passed in runs T14 and T16.
The top's scan_out pins keep the bound of one clk period.

2.1 Derivation
--------------

Each budget is derived from the top's side measured by flat timing in the
eight contexts, on the build of runs S9 and T14 split as section 3 states.
The maximum is the largest top's side at SS plus 45 ps, rounded up to 10 ps,
and the minimum is the smallest top's side at FF less 15 ps, rounded down to
5 ps and never above 0. Where the earlier budget (500 ps for the shader
ports, 588 ps for the spine edge, half the period for the ring and for mode
shift) already covers the maximum, it stands.

The margins cover a rebuild of the top after the slice has changed. The
same inputs rebuild exactly: runs S7 to S9 gave the slice the same figures
(+84.8 ps of setup, +8.2 ps of hold), and runs T13 and T14 gave the same
routed top, byte for byte. Runs T7 to T12 each changed the top's flow (the
port guard, the scan ends, the hold margin), and its sign-off slack moved
from +1.2 to +61.7 ps at setup and from -0.6 to +6.2 ps at hold
(runs table). No port table of flat timing was kept from those runs, so
their spread at the slice's pins is not measured and the margins do not
rest on it. A rebuild after a change moves a port path by
the buffers that repair adds or removes. The hold buffer that the top put
on every sh_req_ready in T14 took 30 to 41 ps at SS, and one hold buffer
takes 13 to 14 ps at FF (those on sh_rsp_data[40] inside the slice), so the
margins are one such buffer, 45 ps at SS and 15 ps at FF. The spread across
the eight contexts is taken whole, since each budget comes from the worst
context: at SS it is 9 ps on the shader inputs and up to 455 ps on the
flush outputs, and at FF 9 to 89 ps.

+---------+-----+-------+-----------------+--------+-----------------+--------+
| Ports   | Dir | Mode  | Top's side, max | Max    | Top's side, min | Min    |
+=========+=====+=======+=================+========+=================+========+
| sh_*    | in  | func  | 591.4           | 640    | -12.2           | -30    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| sh_*    | out | func  | 701.6           | 750    | -3.9            | -20    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| disp_*  | in  | func  | 277.5           | 588    | 14.4            | -5     |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| disp_*  | out | func  | 101.4           | 588    | -22.0           | -40    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| flush_* | in  | func  | 303.7           | 588    | 14.1            | -5     |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| flush_* | out | func  | 642.5           | 690    | -0.1            | -20    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| done_*  | out | func  | 210.3           | 588    | -17.1           | -35    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| rst_n   | in  | func  | 331.4           | 588    | 28.6            | 0      |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| ring_*  | in  | func  | 761.4           | 5000   | 24.5            | 0      |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| ring_*  | out | func  | 820.0           | 5000   | 58.7            | 0      |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| sh_*    | in  | shift | 5134.8          | 5180   | -9.9            | -25    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| sh_*    | out | shift | 5223.3          | 5270   | -8.6            | -25    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| disp_*  | in  | shift | 284.7           | 5000   | 13.4            | -5     |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| disp_*  | out | shift | 98.8            | 5000   | -23.8           | -40    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| flush_* | in  | shift | 310.9           | 5000   | 13.1            | -5     |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| flush_* | out | shift | 639.8           | 5000   | -1.9            | -20    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| done_*  | out | shift | 207.7           | 5000   | -18.9           | -35    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| rst_n   | in  | shift | 338.5           | 5000   | 27.6            | 0      |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| ring_*  | in  | shift | 754.1           | 5000   | 3.8             | -15    |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| ring_*  | out | shift | 839.7           | 5000   | 72.2            | 0      |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| scan_*  | in  | shift | 5960.7          | 6010   | 53.6            | 0      |
+---------+-----+-------+-----------------+--------+-----------------+--------+
| scan_*  | out | shift | 5747.4          | 5800   | 39.4            | 0      |
+---------+-----+-------+-----------------+--------+-----------------+--------+

The shader ports face the core across the top's outer edge, where the
specification gives 470 ps outside the top's pins. The earlier budget of
500 ps added 30 ps for the port buffer and the wire in the edge strip. It
left out the difference between the early and late arrival of the top's
clock at the slice's pin, about 55 ps at SS, which the top's side of a
setup path carries, and the hold buffer that the top's repair placed behind
the port buffer. In mode shift the top's own constraints give its scan and
shader pins half the scan_clk period before the wire to the slice begins,
so those maxima lie above 5000 ps.

The slice keeps the larger share of the cycle wherever it can, as its
context is fixed and the top's is not. With these budgets its side at setup
needs at most 460 ps of the 536 ps that the shader inputs leave it, and
less than 440 ps elsewhere.

3 Measurement
=============

``make flat-timing`` times rop_top flat with the routed netlists and the
extracted parasitics of both levels, at SS in one session and at FF in
another (Damghan ROP own checks, section 6). For every port group of
Table 1, direction and context u_slice_0 to u_slice_7 it takes the worst
path through the group's slice pins in each mode, at setup and at hold, and
splits it at the slice's edge. Each corner writes one table,
build/flat/ports_SS.txt and build/flat/ports_FF.txt, and the paths behind
its rows in ports_func.rpt and ports_shift.rpt of the corner's folder.
``make checks-port-budgets`` holds both sides of every row to Table 1.

The split counts the way the slice's constraints count:

- The boundary is the first point of the path inside the instance on the
  way in, and the last point inside on the way out. The wire that crosses
  the edge counts on the top's side.
- The reference is the mean clock arrival at the instance's registers,
  counted from the slice's clock pin through which each register is
  clocked, placed on the arrival at that pin. The pin's arrival is taken
  late where the slice's register captures at hold or launches at setup,
  and early otherwise, as the top's timing of the slice's view takes it.
  The mean itself is taken early or late as the timer takes the reference
  pin of an outside delay. The register files are not counted.
- The launch side runs from the launch edge and the reference to the
  boundary, and the capture side is the rest. The clock uncertainty (35 ps
  at setup, 10 ps at hold) counts on the slice's side.

At setup the top's side, the slice's side and the slack add up to the cycle,
and at hold the two sides add up to the slack. In mode func flat timing
bounds the scan ports by the top's set_max_delay without clock latency, so
those rows count from the launch edge, and hold is not timed there.

3.1 Why the reference is the slice's clock pin
----------------------------------------------

Until runs S9 and T14 the split counted from the mean arrival of the
instance's registers over the whole tree, from the top's root. At FF hold it
then gave the slice's side as negative in several groups (-8.2 ps on
sh_rsp_data, -65.3 ps on scan_in in mode shift), while the slice's own
sign-off passed hold at +8.2 ps against minima of 0. The two counted from
different references. On u_slice_6, sh_rsp_data[40], flat timing at FF gave

::

   276.91  276.91   clock network delay (propagated)
    11.63  303.41 v u_slice_6/input152/Y (BUFx2_ASAP7_75t_L)
          348.61   data arrival time
   321.89  321.89   clock network delay (propagated)
           10.71   slack (MET)

and the slice timed alone, with the database, libraries, parasitics and
functional constraints of its sign-off, gave for the same port

::

     1.39   75.88 ^ u_tile_buffer.state[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.00   75.88 v input external delay
    11.25   87.73 v input152/Y (BUFx2_ASAP7_75t_L)
           138.39   data arrival time
     1.36   94.80 ^ u_reorder.response_data[40]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            27.67   slack (MET)

Alone, 18.9 ps lie between the reference register's early arrival and the
capture register's late one, all in the slice's own tree. In context the
old split put 37.4 ps there, between the early mean (284.5 ps) and the late
capture (321.9 ps). The difference is the top's tree: the slice's clk pin
(clkbuf_0_clk/A) sees the clock at 203.4 ps early and 234.5 ps late, and
those 31.1 ps fell on the slice's side. Counted from the pin, late for the
capture, the slice's side of the path is +22.9 ps, within 5 ps of the slice
alone (the top's port buffer drives input152 with another slew than the
driving cell of the slice's constraints), and the top's side is -12.2 ps.
So the slice did close against its minimum in its own terms. The top's side
was below 0 in every context, between -12.2 and -3.7 ps on the shader
inputs, and the top's sign-off passed only with the slice's inside margin,
which its timing view carries. The negative minima of Table 1 state that.

In mode shift the split mixed the slice's two trees: the scan chains that
start on ring_clk flops take scan_clk through the ring_clk pin, which the
top's tree reaches 49 ps after the clk pin in u_slice_6 (258.2 against
208.9 ps early at FF). Counted from the ring_clk pin, the slice's side of
scan_in is +13.9 to +19.3 ps in that build.

4 Results
=========

Table 2 gives the binding context of each group, direction and mode: at SS
setup the one with the largest top's side, and at FF hold the one with the
least. The column Pin names the slice pin of that path, and Meets counts the
contexts in which both sides keep to their shares.

..  Table 2 is generated by scripts/context_tables.py (table ports) from the
..  port tables of flat timing.

Table 2 was printed from the build tree of runs S11 and T16 (commit
14c9154, release 1.1).

The figures below come from ``make flat-timing`` at commit 14c9154, run
2026-12-23 04:25 UTC (PASS flat SS; PASS flat FF), read from ports_SS.txt
and ports_FF.txt. Times are in ps. Meets counts the contexts in which both
sides keep to their shares.

+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| Group   | Dir | Mode  | Check        | Context   | Pin               | Top    | Top's share | Slice | Slice's share | Slack  | Meets   |
+=========+=====+=======+==============+===========+===================+========+=============+=======+===============+========+=========+
| sh_*    | in  | func  | SS setup     | u_slice_7 | sh_rsp_valid      | 554.9  | 640         | 459.4 | 536           | 161.7  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| sh_*    | in  | func  | FF hold      | u_slice_0 | sh_rsp_data[98]   | -22.9  | -30         | 45.8  | 30            | 22.9   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| sh_*    | in  | shift | SS setup     | u_slice_7 | sh_rsp_valid      | 5099.6 | 5180        | 455.7 | 4820          | 4444.7 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| sh_*    | in  | shift | FF hold      | u_slice_0 | sh_rsp_data[98]   | -21.5  | -25         | 43.7  | 25            | 22.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| sh_*    | out | func  | SS setup     | u_slice_0 | sh_req_record[29] | 533.0  | 750         | 237.9 | 426           | 405.1  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| sh_*    | out | func  | FF hold      | u_slice_7 | sh_req_record[9]  | 6.1    | -20         | 40.2  | 20            | 46.3   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| sh_*    | out | shift | SS setup     | u_slice_0 | sh_req_record[29] | 5063.6 | 5270        | 241.2 | 4730          | 4695.2 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| sh_*    | out | shift | FF hold      | u_slice_7 | sh_req_record[9]  | 0.6    | -25         | 42.6  | 25            | 43.1   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | in  | func  | SS setup     | u_slice_2 | disp_record[12]   | 405.9  | 588         | 164.6 | 588           | 605.5  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | in  | func  | FF hold      | u_slice_1 | disp_record[1]    | 25.0   | -5          | 40.2  | 5             | 65.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | in  | shift | SS setup     | u_slice_2 | disp_record[12]   | 413.1  | 5000        | 157.4 | 5000          | 9429.5 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | in  | shift | FF hold      | u_slice_1 | disp_record[1]    | 25.0   | -5          | 40.2  | 5             | 65.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | out | func  | SS setup     | u_slice_4 | disp_credit       | 93.0   | 588         | 257.0 | 588           | 826.0  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | out | func  | FF hold      | u_slice_7 | disp_credit       | 6.1    | -40         | 67.7  | 40            | 73.8   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | out | shift | SS setup     | u_slice_4 | disp_credit       | 89.7   | 5000        | 260.3 | 5000          | 9650.0 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| disp_*  | out | shift | FF hold      | u_slice_7 | disp_credit       | 3.8    | -40         | 70.0  | 40            | 73.8   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | in  | func  | SS setup     | u_slice_0 | flush_slot[1]     | 271.9  | 588         | 188.4 | 588           | 715.7  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | in  | func  | FF hold      | u_slice_4 | flush_slot[1]     | 4.4    | -5          | 55.9  | 5             | 60.3   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | in  | shift | SS setup     | u_slice_0 | flush_slot[1]     | 279.1  | 5000        | 181.2 | 5000          | 9539.7 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | in  | shift | FF hold      | u_slice_4 | flush_slot[1]     | 4.4    | -5          | 56.0  | 5             | 60.3   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | out | func  | SS setup     | u_slice_7 | flush_data_valid  | 573.7  | 690         | 190.4 | 486           | 411.9  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | out | func  | FF hold      | u_slice_1 | flush_data[107]   | 2.7    | -20         | 27.9  | 20            | 30.6   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | out | shift | SS setup     | u_slice_7 | flush_data_valid  | 570.4  | 5000        | 193.7 | 5000          | 9235.9 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| flush_* | out | shift | FF hold      | u_slice_1 | flush_data[107]   | 0.3    | -20         | 30.2  | 20            | 30.6   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| done_*  | out | func  | SS setup     | u_slice_4 | done_slot[0]      | 99.5   | 588         | 249.5 | 588           | 826.9  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| done_*  | out | func  | FF hold      | u_slice_7 | done_valid        | 3.7    | -35         | 57.5  | 35            | 61.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| done_*  | out | shift | SS setup     | u_slice_4 | done_slot[0]      | 96.3   | 5000        | 252.8 | 5000          | 9650.9 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| done_*  | out | shift | FF hold      | u_slice_7 | done_valid        | 1.4    | -35         | 59.8  | 35            | 61.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| rst_n   | in  | func  | SS setup     | u_slice_0 | rst_n             | 287.5  | 588         | 399.6 | 588           | 488.9  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| rst_n   | in  | func  | FF hold      | u_slice_7 | rst_n             | 23.1   | 0           | 45.3  | 0             | 68.4   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| rst_n   | in  | shift | SS setup     | u_slice_0 | rst_n             | 294.6  | 5000        | 392.4 | 5000          | 9312.9 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| rst_n   | in  | shift | FF hold      | u_slice_7 | rst_n             | 23.0   | 0           | 45.4  | 0             | 68.4   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | in  | func  | SS setup     | u_slice_7 | ring_rst_n        | 872.3  | 5000        | 214.3 | 5000          | 8913.4 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | in  | func  | FF hold      | u_slice_0 | ring_in[27]       | 38.5   | 0           | 44.4  | 0             | 82.8   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | in  | shift | SS setup     | u_slice_7 | ring_rst_n        | 854.4  | 5000        | 232.2 | 5000          | 8913.4 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | in  | shift | FF hold      | u_slice_0 | ring_in[27]       | 17.6   | -15         | 65.2  | 15            | 82.8   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | out | func  | SS setup     | u_slice_7 | ring_out[22]      | 765.2  | 5000        | 216.6 | 5000          | 9018.2 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | out | func  | FF hold      | u_slice_0 | ring_out[6]       | 44.8   | 0           | 47.4  | 0             | 92.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | out | shift | SS setup     | u_slice_7 | ring_out[22]      | 789.8  | 5000        | 191.9 | 5000          | 9018.2 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| ring_*  | out | shift | FF hold      | u_slice_0 | ring_out[6]       | 62.3   | 0           | 29.8  | 0             | 92.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | in  | func  | SS max_delay | u_slice_5 | scan_in[0]        | -      | -           | -     | -             | 245.5  | no data |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | in  | func  | FF hold      | untimed   | -                 | -      | -           | -     | -             | -      | no data |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | in  | shift | SS setup     | u_slice_5 | scan_in[0]        | 5839.0 | 6010        | 169.6 | 3990          | 3991.3 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | in  | shift | FF hold      | u_slice_2 | scan_in[0]        | 31.1   | 0           | 21.1  | 0             | 52.2   | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | out | func  | SS max_delay | u_slice_7 | scan_out[0]       | -      | -           | -     | -             | 353.4  | no data |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | out | func  | FF hold      | untimed   | -                 | -      | -           | -     | -             | -      | no data |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | out | shift | SS setup     | u_slice_7 | scan_out[0]       | 5644.3 | 5800        | 249.1 | 4200          | 4106.6 | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+
| scan_*  | out | shift | FF hold      | u_slice_2 | scan_out[3]       | 78.0   | 0           | 61.3  | 0             | 139.2  | 8 of 8  |
+---------+-----+-------+--------------+-----------+-------------------+--------+-------------+-------+---------------+--------+---------+

In the build of release 1.1 every row with a budget keeps both sides within
their shares in all eight contexts and both modes, and
``make checks-port-budgets`` passed on it. The scan ports in mode func have
no budget: flat timing bounds their paths by the top's set_max_delay of one
clk period, which they meet by 245.5 ps on scan_in and 353.4 ps on
scan_out, and does not time their hold. The least room is on the shader
inputs at FF hold, 7.1 ps above the minimum of -30 ps in u_slice_0.

5 Causes in the top
===================

sh_req_ready. In run T14 the top's hold repair put one buffer on every
sh<s>_req_ready behind the port buffer, of 30 ps at SS in six contexts and
41 ps in u_slice_5 and u_slice_7. The slice's hold margin on that pin was
the least of the shader inputs (+20.2 ps alone, against +27.7 ps on
sh_rsp_data[40]), and in context the top's tree takes 31 ps of early and
late difference at the slice's pin, which left the path below the top's
repair margin of 8 ps. With the minimum of -30 ps the slice repairs that
margin inside, where the shader inputs have 150 ps of setup to spare. In
the release build the top's port buffer drives each slice's sh_req_ready
directly, and the top's netlist holds 7,012 hold buffers, against 8,148 in
T14.

flush_data_valid. In each row the east slice's flush_data_valid selects
which slice's quad enters the row's merge registers (a 128-bit select), and
the valid of both slices enables the clock gate of those 512 registers. The
enable of the clock gate hangs at the far end of the select's buffer tree,
through two inverters and up to eight buffers in T14. The clock gate sits at
the root of its branch, about 190 ps ahead of the registers, and its gating
check takes some 44 ps of setup, so this path leaves the top less of the
cycle than any other port of the spine edge, and it binds in the east slice
of every row. The select is in the frozen RTL, and the path meets setup by
400 ps or more in every context. The maximum of 690 ps takes that path as
it is built. In run T16 the path from u_slice_7 passes two inverters, six
buffers and the OR2 ahead of the enable, the clock gate is clocked 215 ps
ahead of the slice's launching register, and the top's side is 573.7 ps at
SS against the maximum of 690 ps, with 411.9 ps of slack.

6 Release 1.2, a second measured build
======================================

Release 1.2 changes the slice by a functional ECO on its routed database
and keeps the top of release 1.1, so the top's side of each port can
change only through the slice's new timing views, and the slice's side
only through the cells that the ECO added. Table 3 compares the flat runs
of both releases in the build of the clean release run (commit 6ab771c, runs
S16 and T19 for release 1.1, S17 and T20 for release 1.2). For each
budgeted row it gives the worst of the eight contexts on each side before
and after the ECO, the change, and the room that each side has left to its
share after it.

..  Table 3 is generated by scripts/context_tables.py (table ports_change)
..  from the port tables of the two flat runs.

The figures below compare ``make flat-timing`` at commit 6ab771c, run
2026-12-23 12:12 UTC (PASS flat SS; PASS flat FF), with the run at commit
6ab771c, run 2026-12-23 13:31 UTC (PASS flat SS; PASS flat FF). Each side is
the worst of the eight contexts, and its room is what is left to its share
in the worst context. Times are in ps.

+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| Group   | Dir | Mode  | Check    | Top before | Top after | Change | Slice before | Slice after | Change | Top's room | Slice's room | Holds |
+=========+=====+=======+==========+============+===========+========+==============+=============+========+============+==============+=======+
| sh_*    | in  | func  | SS setup | 554.9      | 556.2     | 1.3    | 459.5        | 479.8       | 20.3   | 83.8       | 56.2         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| sh_*    | in  | func  | FF hold  | -22.9      | -23.6     | -0.7   | 45.8         | 51.0        | 5.2    | 6.4        | 21.0         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| sh_*    | in  | shift | SS setup | 5099.6     | 5098.2    | -1.4   | 455.8        | 476.0       | 20.2   | 81.8       | 4344.0       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| sh_*    | in  | shift | FF hold  | -21.5      | -20.7     | 0.8    | 43.7         | 48.9        | 5.2    | 4.3        | 23.9         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| sh_*    | out | func  | SS setup | 533.0      | 541.0     | 8.0    | 237.9        | 237.5       | -0.4   | 209.0      | 188.5        | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| sh_*    | out | func  | FF hold  | 6.1        | 5.6       | -0.5   | 40.2         | 39.8        | -0.4   | 25.6       | 19.8         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| sh_*    | out | shift | SS setup | 5063.6     | 5056.7    | -6.9   | 241.2        | 240.9       | -0.3   | 213.3      | 4489.1       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| sh_*    | out | shift | FF hold  | 0.6        | 1.2       | 0.6    | 42.6         | 42.2        | -0.4   | 26.2       | 17.2         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | in  | func  | SS setup | 405.9      | 405.6     | -0.3   | 310.6        | 313.2       | 2.6    | 182.4      | 274.8        | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | in  | func  | FF hold  | 25.0       | 24.3      | -0.7   | 38.0         | 38.8        | 0.8    | 29.3       | 33.8         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | in  | shift | SS setup | 413.1      | 412.9     | -0.2   | 303.4        | 305.9       | 2.5    | 4587.1     | 4694.1       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | in  | shift | FF hold  | 25.0       | 24.3      | -0.7   | 38.1         | 38.7        | 0.6    | 29.3       | 33.7         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | out | func  | SS setup | 93.0       | 94.9      | 1.9    | 259.7        | 263.9       | 4.2    | 493.1      | 324.1        | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | out | func  | FF hold  | 6.1        | 7.3       | 1.2    | 66.5         | 67.9        | 1.4    | 47.3       | 27.9         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | out | shift | SS setup | 89.7       | 91.5      | 1.8    | 263.0        | 267.3       | 4.3    | 4908.5     | 4732.7       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| disp_*  | out | shift | FF hold  | 3.8        | 4.9       | 1.1    | 68.9         | 70.3        | 1.4    | 44.9       | 30.3         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | in  | func  | SS setup | 271.9      | 269.7     | -2.2   | 242.9        | 247.1       | 4.2    | 318.3      | 340.9        | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | in  | func  | FF hold  | 4.4        | 3.4       | -1.0   | 44.4         | 44.6        | 0.2    | 8.4        | 39.6         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | in  | shift | SS setup | 279.1      | 277.1     | -2.0   | 235.7        | 239.8       | 4.1    | 4722.9     | 4760.2       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | in  | shift | FF hold  | 4.4        | 3.5       | -0.9   | 44.4         | 44.5        | 0.1    | 8.5        | 39.5         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | out | func  | SS setup | 573.7      | 575.6     | 1.9    | 194.3        | 193.1       | -1.2   | 114.4      | 292.9        | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | out | func  | FF hold  | 2.7        | 3.8       | 1.1    | 27.0         | 26.2        | -0.8   | 23.8       | 6.2          | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | out | shift | SS setup | 570.4      | 572.2     | 1.8    | 197.6        | 196.6       | -1.0   | 4427.8     | 4803.4       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| flush_* | out | shift | FF hold  | 0.3        | 1.4       | 1.1    | 29.3         | 28.6        | -0.7   | 21.4       | 8.6          | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| done_*  | out | func  | SS setup | 99.5       | 101.5     | 2.0    | 263.1        | 262.9       | -0.2   | 486.5      | 325.1        | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| done_*  | out | func  | FF hold  | 3.7        | 4.9       | 1.2    | 56.8         | 61.5        | 4.7    | 39.9       | 26.5         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| done_*  | out | shift | SS setup | 96.3       | 98.0      | 1.7    | 266.3        | 266.3       | 0.0    | 4902.0     | 4733.7       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| done_*  | out | shift | FF hold  | 1.4        | 2.5       | 1.1    | 59.1         | 63.9        | 4.8    | 37.5       | 28.9         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| rst_n   | in  | func  | SS setup | 287.5      | 285.4     | -2.1   | 406.8        | 412.8       | 6.0    | 302.6      | 175.2        | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| rst_n   | in  | func  | FF hold  | 23.1       | 22.1      | -1.0   | 41.7         | 44.1        | 2.4    | 22.1       | 44.1         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| rst_n   | in  | shift | SS setup | 294.6      | 292.7     | -1.9   | 399.6        | 405.4       | 5.8    | 4707.3     | 4594.6       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| rst_n   | in  | shift | FF hold  | 23.0       | 22.1      | -0.9   | 41.7         | 44.1        | 2.4    | 22.1       | 44.1         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | in  | func  | SS setup | 872.3      | 870.5     | -1.8   | 214.5        | 216.3       | 1.8    | 4129.5     | 4783.7       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | in  | func  | FF hold  | 38.5       | 37.3      | -1.2   | 41.7         | 41.1        | -0.6   | 37.3       | 41.1         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | in  | shift | SS setup | 854.4      | 852.5     | -1.9   | 232.6        | 234.5       | 1.9    | 4147.5     | 4765.5       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | in  | shift | FF hold  | 17.6       | 16.3      | -1.3   | 62.6         | 62.1        | -0.5   | 31.3       | 47.1         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | out | func  | SS setup | 765.2      | 766.6     | 1.4    | 220.7        | 231.5       | 10.8   | 4233.4     | 4768.5       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | out | func  | FF hold  | 44.8       | 44.4      | -0.4   | 45.4         | 44.6        | -0.8   | 44.4       | 44.6         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | out | shift | SS setup | 789.8      | 791.5     | 1.7    | 195.9        | 206.5       | 10.6   | 4208.5     | 4793.5       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| ring_*  | out | shift | FF hold  | 62.3       | 61.9      | -0.4   | 27.9         | 27.2        | -0.7   | 61.9       | 27.2         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| scan_*  | in  | shift | SS setup | 5839.0     | 5837.7    | -1.3   | 189.9        | 191.1       | 1.2    | 172.3      | 3798.9       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| scan_*  | in  | shift | FF hold  | 31.1       | 31.7      | 0.6    | 15.6         | 13.2        | -2.4   | 31.7       | 13.2         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| scan_*  | out | shift | SS setup | 5644.3     | 5649.5    | 5.2    | 263.8        | 265.1       | 1.3    | 150.5      | 3934.9       | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+
| scan_*  | out | shift | FF hold  | 78.0       | 78.6      | 0.6    | 52.0         | 51.3        | -0.7   | 78.6       | 51.3         | yes   |
+---------+-----+-------+----------+------------+-----------+--------+--------------+-------------+--------+------------+--------------+-------+

Every budgeted row still holds on both sides in all eight contexts and both
modes, and ``make checks-port-budgets`` passed on the release 1.2 build.
The slice's side grew on the shader inputs at SS setup by about 20 ps and
at FF hold by about 5 ps: the ECO's hold repair buffered the shader
response data inside the slice (ECO run record, section 4), which delays
them at both corners. No other slice side moved by more than 6 ps. The
top's side changed by at most 8 ps, through the new timing views alone,
since the top's netlist and parasitics are those of release 1.1. The least
room is still on the shader inputs at FF hold, where the top's side is
-23.6 ps against the minimum of -30 ps, 0.7 ps less room than in release
1.1, and the margins of one repair buffer held through a change of the
slice.

7 950 MHz grade
===============

The grade's budgets are derived by the method of section 2.1 from flat
timing of the grade's first routed pass (build of commit e50b2d5, runs S22
and T27), in its eight contexts. The earlier budget of each row is release
1.2's, with half of 1,052 ps, 526 ps, for the rows that were half a period.
Every earlier maximum covers the largest top's side at SS plus 45 ps, so it
stands. Each minimum is the smallest top's side at FF less 15 ps, rounded
down to 5 ps and never above 0. The table below gives the rows of mode func,
in ps.

+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| Ports   | Dir | Top's side, max | + 45  | Max    | Top's side, min | Min, 1.2  | Min       |
+=========+=====+=================+=======+========+=================+===========+===========+
| sh_*    | in  | 563.5           | 608.5 | 640    | -18.9           | -30       | -35       |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| sh_*    | out | 532.8           | 577.8 | 750    | 2.1             | -20       | -15       |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| disp_*  | in  | 205.9           | 250.9 | 526    | 13.6            | -5        | -5        |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| disp_*  | out | 87.5            | 132.5 | 526    | 1.5             | -40       | -15       |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| flush_* | in  | 256.9           | 301.9 | 526    | 2.6             | -5        | -15       |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| flush_* | out | 413.3           | 458.3 | 690    | -8.7            | -20       | -25       |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| done_*  | out | 81.1            | 126.1 | 526    | -4.6            | -35       | -20       |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| rst_n   | in  | 363.4           | 408.4 | 526    | 23.1            | 0         | 0         |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| ring_*  | in  | 677.2           | 722.2 | 5000   | 13.9            | 0         | -5        |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+
| ring_*  | out | 814.0           | 859.0 | 5000   | 58.3            | 0         | 0         |
+---------+-----+-----------------+-------+--------+-----------------+-----------+-----------+

In mode shift the maxima stand in the same way, and the minima become -35
ps on the shader inputs, -20 ps on disp_credit, -15 and -30 ps on the flush
inputs and outputs, -25 ps on the done outputs and -20 ps on the ring
inputs. constraints/rop_slice_950_func.sdc and
constraints/rop_slice_950_shift.sdc set them, and the port entries of
signoff/rop_slice_950.toml hold them.

On the shader inputs the top's side at SS took 563.5 ps in u_slice_6 and
the slice's side 384.7 ps, which left 103.7 ps of slack, so the plan's
estimate of about 38 ps across both levels was pessimistic by the slice's
faster side. With the maximum of 640 ps the slice keeps 377 ps for that side,
which its sign-off run met (rop_slice_950, setup +14.9 ps at SS over every
path in the first pass).
