..  ---------------------------------------------------------------------------
..  spine.rst : spine microarchitecture datasheet
..  ---------------------------------------------------------------------------

=====================================
Damghan ROP spine microarchitecture
=====================================

1 Design
========

The spine is the logic of rop_top outside the eight slices. It steers the
rasterizer's quads into per-slice streams, keeps the four tile slots, issues
the flush reads, merges the flushed quads into lines for the L2 port and runs
the root of the configuration ring. It contains the units below, each one
module with its own instance.

+-------------+--------------------+------------------------------------------+
| Instance    | Module             | Contents                                 |
+=============+====================+==========================================+
| u_steer     | rop_steer          | beat register, per-slice quad queues,    |
|             |                    | marker insertion, credits, rast_ready    |
+-------------+--------------------+------------------------------------------+
| u_scheduler | rop_tile_scheduler | tile list queue, slot states, done       |
|             |                    | collection, flush read issue, copy       |
|             |                    | acknowledge                              |
+-------------+--------------------+------------------------------------------+
| u_row_0 to  | rop_spine_row      | one register stage a row for dispatch,   |
| u_row_3     |                    | flush requests, reset, credits, done     |
|             |                    | reports and flush data                   |
+-------------+--------------------+------------------------------------------+
| u_gather    | rop_flush_gather   | line address delay, output FIFO, L2 port |
|             |                    | registers, latency monitor               |
+-------------+--------------------+------------------------------------------+
| u_config    | rop_spine_config   | ring root, COMMIT and latency registers, |
|             |                    | commit and latency handshakes            |
+-------------+--------------------+------------------------------------------+

Slice s sits in row r = {s[2], s[0]} on side s[1] (0 west, 1 east). Inside
the rows, the messages of the slices are kept in row order, and index
k = 2 (r - r0) + side names slice {r[1], side, r[0]} in a row bundle that
starts at row r0.

2 Message flow
==============

Every message between the spine and a slice crosses one register in each row
that it passes, so a slice in row r is r + 1 register stages from the north
units, in both directions. The messages are listed below with the edges at
which they are registered. Edge 0 is the register of the sending unit.

+-----------------+----------------+--------------+-------------------------------+
| Message         | From, to       | Edges        | Rule                          |
+=================+================+==============+===============================+
| beat            | rasterizer,    | 0 (beat      | taken whole when rast_ready is|
|                 | u_steer        | register)    | high and a lane valid or      |
|                 |                |              | rast_last is high             |
+-----------------+----------------+--------------+-------------------------------+
| tile entry      | tile list,     | 0            | taken when tile_ready is high |
|                 | u_scheduler    |              |                               |
+-----------------+----------------+--------------+-------------------------------+
| dispatch record | u_steer,       | 0 steer,     | one a cycle a slice, only     |
| (quad, begin,   | slice s        | 1 to 1 + r   | while the slice's credit count|
| end, copy)      |                | rows, 2 + r  | is above 0                    |
|                 |                | slice        |                               |
+-----------------+----------------+--------------+-------------------------------+
| credit          | slice s,       | slice, then  | one pulse for each record that|
|                 | u_steer        | 1 + r rows   | leaves the ingress FIFO       |
+-----------------+----------------+--------------+-------------------------------+
| done (slot)     | slice s,       | slice, then  | after an end marker, once     |
|                 | u_scheduler    | 1 + r rows   | every earlier quad is written |
+-----------------+----------------+--------------+-------------------------------+
| done (copy)     | slice s,       | slice, then  | after a copy marker has       |
|                 | u_scheduler    | 1 + r rows   | copied the shadows            |
+-----------------+----------------+--------------+-------------------------------+
| flush read      | u_scheduler,   | 0, 1 + r     | one line every two cycles, on |
|                 | slices of side | row, 2 + r   | the reset-aligned phase, with |
|                 | lx[0]          | slice        | an output FIFO entry reserved |
+-----------------+----------------+--------------+-------------------------------+
| flush data      | slice s,       | 4 + r slice, | three cycles after the read at|
|                 | u_gather       | 5 + r to 8   | the slice pins                |
|                 |                | rows, 9 L2   |                               |
+-----------------+----------------+--------------+-------------------------------+
| FIFO credit     | u_gather,      | gather, then | one pulse for each line that  |
|                 | u_scheduler    | rows 3 to 0  | enters the L2 output register |
+-----------------+----------------+--------------+-------------------------------+
| commit request  | u_config ring  | four-phase,  | raised 24 ring cycles after   |
|                 | side, clk side | two-register | the COMMIT write was taken    |
|                 |                | synchronizer |                               |
+-----------------+----------------+--------------+-------------------------------+
| commit          | u_scheduler,   | four-phase,  | raised after done_copy from   |
| acknowledge     | u_config       | two-register | all eight slices              |
|                 |                | synchronizer |                               |
+-----------------+----------------+--------------+-------------------------------+

The order of one slice's dispatch stream is fixed by the rules below, and the
slices' streams are independent of each other.

* A tile is sent as its begin marker, then its quads for the slice in
  rasterizer order (beat order, then lane 0 to 3), then its end marker. Every
  slice gets the begin and end markers of every tile, also of a tile that has
  no quad for it.
* Tiles are sent in rasterizer order. A slice starts the begin marker of a
  tile only after the end marker of the previous tile.
* A copy marker is placed between the end marker of the last tile that began
  before the commit request was seen and the begin marker of the next tile.
  It is sent even when no further tile comes.

3 Steer
=======

3.1 Beat register and rast_ready
--------------------------------

A beat is captured whole into the beat register together with its tile slot,
and is written into the quad queues in the next cycle. The front of the steer
keeps whether a tile is open after the beats taken so far. A beat taken while
no tile is open begins a tile, and its slot is the scheduler's allocation
pointer. The scheduler applies the allocation (slot state, tile entry, done
bits) from the beat register one cycle later, and meanwhile shows the steer
the free slots and tile entries that remain after it.

rast_ready is a register. It is set for the next cycle only if both conditions
below hold.

+--------------------+--------------------------------------------------------+
| Condition          | Rule                                                   |
+====================+========================================================+
| queue space        | for every slice s, Q(s) + B(s) + P(s) + 4 <= 8, with   |
|                    | Q(s) the quads in its queue, B(s) the quads of the beat|
|                    | register for it, and P(s) the quads for it at the pins |
|                    | in a cycle with rast_ready high                        |
+--------------------+--------------------------------------------------------+
| tile resources     | a tile stays open after the current beat, or a free    |
|                    | slot and a tile entry remain after this cycle's        |
|                    | allocation and the one in the beat register            |
+--------------------+--------------------------------------------------------+

The term 4 keeps room for one more beat of up to four quads to one slice,
because that beat is taken before the register can fall. Q(s) + B(s) is turned
into room flags from registers, so the rasterizer inputs (lane valid bits,
qx[1:0], qy[0] and rast_last) pass a slice decode and a few gates before the
rast_ready register. rast_ready never depends on the inputs of the cycle in
which it is high.

3.2 Quad queues
---------------

Each slice has a queue of 8 quad entries of 30 bits ({tag, blend, coverage,
index} and the slot). Markers take no entry, because their records follow
from the slot state and are built at dispatch. A beat writes up to four quads
of one slice in one cycle, the j-th at write pointer + j, so entry e takes its
data from bank (e mod 4), and each bank is fed by one 4-to-1 select of the
lane of rank (e - write pointer) mod 4. Each entry has its own clock gate.
The head is read through a one-hot read pointer.

The depth follows from the rule in 3.1. With the beat register and the beat
at the pins each bringing one quad to a slice, which is the most that a
rasterizer walking rows or 2 x 2 blocks of quads brings, rast_ready stays high
while the queue holds two quads or fewer. A slice receives 0.5 quads a cycle
on average, and its link carries one record a cycle, so the queue drains
between bursts.

3.3 Dispatch state
------------------

Each slice has a dispatcher with a current slot cs, an in-tile flag and the
per-slot bits below. The per-tile bits are written by the beat register
stage in the same edge as the quads of that beat.

+---------------------+---------------------------------------------------------+
| State               | Meaning                                                 |
+=====================+=========================================================+
| pending[s][p]       | the tile in slot p has begun, and slice s has not sent  |
|                     | its end marker                                          |
+---------------------+---------------------------------------------------------+
| ended[p]            | the tile in slot p has had its last beat, so every quad |
|                     | of it is in the queues (shared by the slices)           |
+---------------------+---------------------------------------------------------+
| clear_index[p]      | clear color index of the tile in slot p                 |
+---------------------+---------------------------------------------------------+
| copy_due[s]         | a copy marker is owed to slice s                        |
+---------------------+---------------------------------------------------------+
| copy_wait[s][p]     | copy_due[s] waits for the end marker of slot p          |
+---------------------+---------------------------------------------------------+
| credit[s]           | 0 to 16, ingress FIFO entries free at slice s           |
+---------------------+---------------------------------------------------------+

In each cycle in which credit[s] is above 0, the dispatcher sends at most one
record, chosen by the first row of the table below that applies. The record
is registered (edge 0) and enters u_row_0.

+-----------+----------------------------------------+-----------+-----------------------------+
| In tile   | Condition                              | Record    | Update                      |
+===========+========================================+===========+=============================+
| no        | copy_due[s] and copy_wait[s] all clear | copy      | copy_due[s] cleared         |
+-----------+----------------------------------------+-----------+-----------------------------+
| no        | pending[s][cs]                         | begin cs, | in tile                     |
|           |                                        | clear     |                             |
|           |                                        | index     |                             |
+-----------+----------------------------------------+-----------+-----------------------------+
| yes       | queue head is a quad of slot cs        | quad      | queue popped                |
+-----------+----------------------------------------+-----------+-----------------------------+
| yes       | ended[cs] and the head is not a quad   | end cs    | pending[s][cs] and          |
|           | of slot cs                             |           | copy_wait[s][cs] cleared,   |
|           |                                        |           | not in tile, cs = cs + 1    |
+-----------+----------------------------------------+-----------+-----------------------------+

A copy is issued when the commit request is seen, no tile is open at the beat
register stage and the copy of this request has not been issued. The issue
sets copy_due[s] of every slice and copies pending[s] (after this cycle's end
markers, before this cycle's begin) into copy_wait[s]. A tile that begins in
the same cycle therefore gets its begin marker after the copy. With tiles
sent back to back, the copy is issued in the cycle in which the first beat of
the next tile is in the beat register, so a commit costs the rasterizer no
cycle.

4 Tile slots
============

Slots are allocated in round-robin order and flushed in the same order, so
the free slots always follow the allocation pointer and lines leave in tile
order. The states and transitions of a slot are listed below. An event that
the table does not list for a state cannot occur, and a model of the protocol
treats it as an error.

+-------+------------------------------------+-------+--------------------------------------+
| State | Event                              | Next  | Action                               |
+=======+====================================+=======+======================================+
| FREE  | first beat of a tile (slot at the  | FILL  | tile entry taken, done bits cleared, |
|       | allocation pointer)                |       | pending[s][p] set for every slice,   |
|       |                                    |       | allocation pointer advanced          |
+-------+------------------------------------+-------+--------------------------------------+
| FREE  | first beat of a tile that is also  | DRAIN | as above, and ended[p] set           |
|       | its last                           |       |                                      |
+-------+------------------------------------+-------+--------------------------------------+
| FILL  | beat with rast_last leaves the     | DRAIN | ended[p] set, so every slice sends   |
|       | beat register                      |       | its end marker after its last quad   |
+-------+------------------------------------+-------+--------------------------------------+
| DRAIN | done from slice s for slot p       | DRAIN | done bit s set                       |
+-------+------------------------------------+-------+--------------------------------------+
| DRAIN | all eight done bits set, p at the  | FLUSH | line counter cleared                 |
|       | flush pointer, no flush running    |       |                                      |
+-------+------------------------------------+-------+--------------------------------------+
| FLUSH | read issued                        | FLUSH | line counter advanced, FIFO credit   |
|       |                                    |       | taken                                |
+-------+------------------------------------+-------+--------------------------------------+
| FLUSH | read of line 63 issued             | FLUSH | flush pointer advanced, release      |
|       |                                    |       | timer started                        |
+-------+------------------------------------+-------+--------------------------------------+
| FLUSH | release timer expired, 7 edges     | FREE  |                                      |
|       | after the last read                |       |                                      |
+-------+------------------------------------+-------+--------------------------------------+

The release timer lets the last read pass the tile buffers of row 3 (edge 6)
before a new tile can begin in the slot. A second done from one slice for one
slot, a done for a slot that is not in DRAIN, and a begin with no FREE slot
are errors.

The commit handshake on the clk side has the states below.

+-----------+--------------------------------------+-----------+--------------------------+
| State     | Event                                | Next      | Action                   |
+===========+======================================+===========+==========================+
| IDLE      | request seen high                    | WANTED    |                          |
+-----------+--------------------------------------+-----------+--------------------------+
| WANTED    | no tile open at the beat register    | SENT      | copy issued to every     |
|           | stage                                |           | slice, copy done bits    |
|           |                                      |           | cleared                  |
+-----------+--------------------------------------+-----------+--------------------------+
| SENT      | done_copy from slice s               | SENT      | copy done bit s set      |
+-----------+--------------------------------------+-----------+--------------------------+
| SENT      | all eight copy done bits set         | ACK       | acknowledge raised       |
+-----------+--------------------------------------+-----------+--------------------------+
| ACK       | request seen low                     | IDLE      | acknowledge lowered      |
+-----------+--------------------------------------+-----------+--------------------------+
| any       | clk reset                            | IDLE      | a request still high is  |
|           |                                      |           | served again after reset |
+-----------+--------------------------------------+-----------+--------------------------+

5 Flush
=======

5.1 Read issue and slot phase
-----------------------------

The scheduler flushes the slot at its flush pointer once the slot is in DRAIN
with all eight done bits set. It reads lines in order of ly, then lx, one line
every two cycles. A read is issued only in a cycle in which the phase
register is 0 and the FIFO credit count is above 0, and it takes one credit.
The phase register is cleared by the scheduler's reset and toggles in every
cycle, so the read register is valid only in cycles C + 2k + 1, with C the
first cycle out of reset at the scheduler. The reset reaches row r through
the same r + 1 registers as the read, so the read reaches the slice pins in
cycles c0 + 2k + 1 as the slot phase of the slice requires.

The read register holds flush_valid for each side (side lx[0]), the slot and
the line address {tile_y, tile_x, ly, lx}. The local index of the four quads
of a line is {ly, lx[2:1]}, the same in every row.

5.2 Stages
----------

The flush path has the same number of registers for every row, because both
the reads and the data travel south. The stages are listed below.

+--------+--------------------------------------------------------------+
| Edge   | Register                                                     |
+========+==============================================================+
| 0      | u_scheduler read register                                    |
+--------+--------------------------------------------------------------+
| 1 + r  | u_row_r request register, drives flush_* of both slices      |
+--------+--------------------------------------------------------------+
| 2 + r  | slice input register                                         |
+--------+--------------------------------------------------------------+
| 3 + r  | tile-buffer read                                             |
+--------+--------------------------------------------------------------+
| 4 + r  | slice output register                                        |
+--------+--------------------------------------------------------------+
| 5 + r  | u_row_r merge register, quads 0 to r                         |
+--------+--------------------------------------------------------------+
| 5 to 8 | u_gather address delay, from the row 3 request register      |
+--------+--------------------------------------------------------------+
| 9      | L2 output register, or the output FIFO when it is not empty  |
|        | or the L2 register is held                                   |
+--------+--------------------------------------------------------------+

Only the slice of side lx[0] answers a read, so a row takes the answering
quad by its flush_data_valid. Each row's merge register has one clock gate,
enabled when a slice of the row answers, because the quads of the rows to the
north arrive in the same cycle.

6 Gather and L2 port
====================

The output FIFO holds 8 lines of 538 bits (address and data). Each entry has
its own clock gate and takes the arriving line directly, so no entry has a
load multiplexer. An arriving line is written into the entry at the write
pointer, which is free because the scheduler holds a credit for the line, and
the write pointer advances unless the line goes straight to the L2 register.
The entry enables therefore do not depend on l2_ready.

The L2 registers load when l2_ready is high or l2_valid is low, from the FIFO
head if the FIFO holds a line and else from the arriving line, so a line
costs no cycle when the FIFO is empty. l2_ready drives only these load
enables and a final select of the FIFO pointers, whose next values with and
without a load are formed from registers. The L2 registers are on the ungated
clock and hold the complement of l2_valid, l2_addr and l2_data, so that the
inverted output of the kit's flops drives each pin directly. Both keep the
register-to-pin path within the 376 ps left after the 765 ps output delay and
the setup uncertainty.

The scheduler holds 8 FIFO credits. A credit is taken by each read and is
returned when its line enters the L2 register, through a register in u_gather
and the four rows, so the FIFO can never overflow. With the FIFO empty, a
credit taken for a read in cycle t can be taken again in cycle t + 15, which
is within the 16 cycles that 8 credits cover at one line every two cycles.
The flush therefore keeps its full rate while l2_ready is high.

7 Latency monitor
=================

u_gather keeps an 8-entry queue of read ages. A read enters it when it leaves
the row 3 request register, which holds it four edges after the read
register, and every entry ages by one each cycle up to 255. The entry is set
so that the oldest age equals the number of edges since the read register
was loaded. When a line enters the L2 register, the oldest age is taken as its
latency and recorded in the next cycle for the side lx[0] of the line. The
four slices of one side deliver every line of that side together, so one pair
of figures a side serves all four.

+----------------+-----------------------------------------------------+
| Figure         | Meaning                                             |
+================+=====================================================+
| last (side)    | latency of the last line of the side, 8 bits        |
+----------------+-----------------------------------------------------+
| max (side)     | largest latency of the side since clk reset, 8 bits |
+----------------+-----------------------------------------------------+

The latency is 9 for every line that finds the FIFO empty and l2_ready high.
A figure of 255 means 255 cycles or more.

u_config copies the four figures into the ring domain through a four-phase
handshake that restarts as soon as it returns to idle. The clk side loads a
snapshot register when it sees the request and holds it until the next
request, so the ring side samples only a stable value. LATENCY_LAST and
LATENCY_MAX of slice s read the figures of side s[1].

8 Ring root and commit
======================

The root is a register on ring_in, followed by node 0 and its output
register, which drives slice 0. Slices 0 to 7 are chained in order, and
ring_out is a register after slice 7. Node 0 handles a valid word as follows.

+--------------------------------------+-------------------------------------+
| Word at node 0                       | Leaves node 0 as                    |
+======================================+=====================================+
| hop 0, write, register COMMIT        | hop 15, pending set if it was clear |
+--------------------------------------+-------------------------------------+
| hop 0, read                          | hop 15, data from the register      |
|                                      | (0 where there is none)             |
+--------------------------------------+-------------------------------------+
| hop 0, write, other register         | hop 15, nothing changes             |
+--------------------------------------+-------------------------------------+
| hop 1 to 8, write, pending set       | hop 15, write cleared (refused)     |
+--------------------------------------+-------------------------------------+
| any other hop                        | hop - 1                             |
+--------------------------------------+-------------------------------------+

The ring side of the commit has the states below. pending reads as 1 in every
state except IDLE.

+-----------+--------------------------------------+-----------+--------------------------+
| State     | Event                                | Next      | Action                   |
+===========+======================================+===========+==========================+
| IDLE      | COMMIT write taken                   | WAIT      | counter cleared          |
+-----------+--------------------------------------+-----------+--------------------------+
| WAIT      | counter reaches 24 and acknowledge   | REQUEST   | request raised           |
|           | seen low                             |           |                          |
+-----------+--------------------------------------+-----------+--------------------------+
| REQUEST   | acknowledge seen high, clk reset not | RELEASE   | request lowered          |
|           | seen                                 |           |                          |
+-----------+--------------------------------------+-----------+--------------------------+
| REQUEST   | acknowledge seen high, clk reset     | WAIT      | request lowered          |
|           | seen                                 |           |                          |
+-----------+--------------------------------------+-----------+--------------------------+
| RELEASE   | clk reset seen                       | WAIT      |                          |
+-----------+--------------------------------------+-----------+--------------------------+
| RELEASE   | acknowledge seen low, clk reset not  | IDLE      |                          |
|           | seen                                 |           |                          |
+-----------+--------------------------------------+-----------+--------------------------+

A reset of clk clears the acknowledge and returns the active copies to their
reset values, so a copy that was made before it is lost. The root sees the
reset through its own two-register synchronizer, no later than it sees the
acknowledge fall. A commit that sees it once the acknowledge has been seen
high therefore returns to WAIT, whose counter has already reached 24, and
raises the request again as soon as the acknowledge is seen low. The copy is
made once clk leaves reset.

The request crosses into clk through a two-register synchronizer, and so does
the acknowledge back into ring_clk. Each slice node holds a word for two ring
cycles, so a shadow write taken before the commit has left slice 7 well
within the 24 cycles. A commit therefore takes 24 ring cycles,
two to three clk cycles of synchronization, the wait for the tile boundary,
the copy markers' way through the slices, the done reports, and two to three
ring cycles for each of the three remaining handshake edges.

9 Reset distribution
====================

rst_n and ring_rst_n are each synchronized in their own domain by
rop_reset_sync, which holds the reset for 8 cycles after release. The clk
reset of the north units (u_steer, u_scheduler, the clk side of u_config) is
the synchronizer's output register, stage 0. Row r registers the reset of row
r - 1 (row 0 that of stage 0), drives rst_n of its two slices from that
register, and resets its own stage registers with the reset that it receives,
so every register at stage r + 1 leaves reset in the same cycle. u_gather
takes the reset of row 3.

The ring reset of the root is the synchronizer's output. The ring reset of
the slices (their ring_rst_n) and of the commit state is held off while the
commit request is high, the acknowledge has not been seen and clk is not in
reset, because the request and the shadow registers must keep their values
until the clk side has taken the commit. A ring reset that arrives in that
time is applied when the hold ends, to the commit state for one cycle and to
the slices for two. A slice node clears its input register while its ring
reset is low and its output register one cycle later, so with a reset of one
cycle a word that moved into an output register at the first edge would
pass into the next node at the second.
The root drops every word from the start of the reset until the slices'
ring reset has ended.

+------------------+------------------------------------------------------+
| Reset            | Spine state returned to reset values                 |
+==================+======================================================+
| rst_n            | beat register, queues, credits (16 a slice), slots,  |
|                  | tile list queue, FIFO, FIFO credits (8), L2          |
|                  | registers, latency figures, copy handshake (clk      |
|                  | side)                                                |
+------------------+------------------------------------------------------+
| ring_rst_n       | ring registers, latency copies (ring side), commit   |
|                  | state and slice ring reset, the last two when the    |
|                  | hold above ends                                      |
+------------------+------------------------------------------------------+

10 Sizes
========

The main sizes of the spine and the rule behind each are listed below.

+---------------------------+---------+-----------------------------------------+
| Quantity                  | Value   | Reason                                  |
+===========================+=========+=========================================+
| quad queue, each slice    | 8       | room for the beat at the pins and one   |
|                           |         | more beat of four quads (3.1)           |
+---------------------------+---------+-----------------------------------------+
| dispatch credits, each    | 16      | ingress FIFO depth of the slice         |
| slice                     |         |                                         |
+---------------------------+---------+-----------------------------------------+
| tile list queue           | 4       | one entry for each slot                 |
+---------------------------+---------+-----------------------------------------+
| output FIFO, FIFO credits | 8       | credit loop of 15 cycles at one line    |
|                           |         | every two cycles (6)                    |
+---------------------------+---------+-----------------------------------------+
| slot release              | 7 edges | last read at the row 3 tile buffers at  |
|                           |         | edge 6                                  |
+---------------------------+---------+-----------------------------------------+
| commit delay              | 24 ring | more than the 16 ring cycles of the     |
|                           | cycles  | eight slice nodes                       |
+---------------------------+---------+-----------------------------------------+
| read age queue            | 8       | reads outstanding are bounded by the    |
|                           |         | FIFO credits                            |
+---------------------------+---------+-----------------------------------------+
