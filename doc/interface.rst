..  ---------------------------------------------------------------------------
..  interface.rst : ports, records, registers and ordering rules
..  ---------------------------------------------------------------------------

=====================================
Damghan ROP interface specification
=====================================

1 Conventions
=============

Every transfer is sampled at the rising edge of its clock. A valid and ready
pair transfers a beat at an edge where both are high. Once valid is high, the
sender holds valid and the payload stable until the beat transfers. Ready may
fall and rise in any cycle, including the cycle after a transfer. Inputs that
are named ready drive the load enable of the sending register directly, so a
beat is never sent twice or lost when ready drops for a single cycle.

Pixels are RGBA8 UNORM. A pixel word is 32 bits, with R in bits 7:0, G in
15:8, B in 23:16 and A in 31:24. A quad is 2 x 2 pixels, and pixel p of a quad
has x offset p[0] and y offset p[1]. A quad word is 128 bits, with pixel p in
bits 32p+31:32p. Coverage bit p and channel mask bit c select pixel p and
channel c (R = 0, G = 1, B = 2, A = 3).

A tile is 32 x 32 pixels, 16 x 16 quads at quad coordinates (qx, qy). Quad
(qx, qy) belongs to slice s = {qy[0], qx[1], qx[0]} and sits at local index
{qy[3:1], qx[3:2]} of that slice. A tile-buffer word is {slot, local index}.

2 Clocks and resets
===================

The clocks are listed in the table below. They are asynchronous to each other.

+----------+----------+---------+-------------------------------------------+
| Clock    | Port     | Period  | Use                                       |
+==========+==========+=========+===========================================+
| clk      | clk      | 1.176 ns| every interface except the ring, mode func|
+----------+----------+---------+-------------------------------------------+
| ring_clk | ring_clk | 10 ns   | ring and shadow registers, mode func      |
+----------+----------+---------+-------------------------------------------+
| scan_clk | scan_clk | 10 ns   | every register, mode shift (rop_top only) |
+----------+----------+---------+-------------------------------------------+

In mode shift (test_mode = 1, scan_en = 1) a clock mux at the root of each
functional tree of rop_top selects scan_clk. rop_slice has no test_mode port,
and its clk and ring_clk ports carry scan_clk in mode shift.

rst_n and ring_rst_n are asynchronous, active low. Each is synchronized in its
own domain by two registers and then held for 8 more cycles after it is
released, so that every stage of the spine leaves reset in the same cycle
relative to its distance from the north end. The RTL uses synchronous resets
only.

The table below gives what a reset of one domain alone does.

+--------------------+-------------------------------------------------------+
| Reset              | Effect                                                |
+====================+=======================================================+
| rst_n alone        | Clears the ingress FIFOs, reorder queues, blend       |
|                    | pipelines, written bits, slot clear values, slots,    |
|                    | credits, output FIFO and latency monitor. Returns the |
|                    | active blend states, clear colors and blend constant  |
|                    | of every slice to their reset values. The shadow      |
|                    | registers keep their values, and a new commit is      |
|                    | needed before the next tile is blended with them. A   |
|                    | commit that still reads pending at the third ring     |
|                    | edge after rst_n falls, or later, is carried out      |
|                    | again once clk leaves reset.                          |
+--------------------+-------------------------------------------------------+
| ring_rst_n alone   | Drops ring words and returns the root and the shadow  |
|                    | registers to their reset values. If a commit request  |
|                    | has crossed into clk and is not yet acknowledged, the |
|                    | ring stays in reset after ring_rst_n rises, dropping  |
|                    | every word, and the request and every shadow register |
|                    | keep their values until the clk side has acknowledged |
|                    | the commit or is itself in reset. Only then do they   |
|                    | take their reset values and the reset ends. A commit  |
|                    | still in its 24-cycle wait is dropped. The active     |
|                    | copies are unchanged.                                 |
+--------------------+-------------------------------------------------------+

When both resets overlap by at least 4 ring cycles, a pending commit is
cancelled. A shorter overlap may also let it be carried out.

While a domain is in reset, every port behind it refuses transfers:
rast_ready, tile_ready, sh<s>_req_valid, sh<s>_rsp_ready and l2_valid are low,
no credit or done report is sent, and ring words are dropped. A reset of clk
reaches the ports through the synchronizer, the row stages and the slice's
input register, so they may still show transfers in the first 10 clk cycles
after rst_n falls, however short the pulse. The rasterizer, tile list, cores
and L2 port take none of them: they are held in reset for at least those 10
cycles. A reset of clk assumes that the rasterizer, the tile list, the shader
cores and the L2 port are reset with it, so no response is expected for a
request made before it. The first cycle after a reset ends is an ordinary
cycle: a port that shows ready in it accepts the beat. Software learns that a
ring reset has ended when a word that it sends is answered.

3 rop_top ports
===============

The ports of rop_top are listed by interface below.

+----------------------------+-----+--------+----------------------------------+
| Port                       | Dir | Edge   | Description                      |
+============================+=====+========+==================================+
| clk, ring_clk, scan_clk    | in  | north  | clocks                           |
+----------------------------+-----+--------+----------------------------------+
| rst_n, ring_rst_n          | in  | north  | asynchronous resets, active low  |
+----------------------------+-----+--------+----------------------------------+
| scan_en, test_mode         | in  | north  | 0 in func, 1 in shift            |
+----------------------------+-----+--------+----------------------------------+
| scan_in[39:0]              | in  | north  | chain inputs, chains 4s to 4s+3  |
|                            |     |        | through slice s, 32 to 39 spine  |
+----------------------------+-----+--------+----------------------------------+
| scan_out[39:0]             | out | north  | chain outputs                    |
+----------------------------+-----+--------+----------------------------------+
| rast_valid[3:0]            | in  | north  | lane valid, lane 0 oldest        |
+----------------------------+-----+--------+----------------------------------+
| rast_record[127:0]         | in  | north  | lane i in bits 32i+31:32i        |
+----------------------------+-----+--------+----------------------------------+
| rast_last                  | in  | north  | this beat ends the tile          |
+----------------------------+-----+--------+----------------------------------+
| rast_ready                 | out | north  | beat accepted                    |
+----------------------------+-----+--------+----------------------------------+
| tile_valid, tile_ready     | io  | north  | tile list handshake              |
+----------------------------+-----+--------+----------------------------------+
| tile_x[9:0], tile_y[9:0]   | in  | north  | tile position in tiles           |
+----------------------------+-----+--------+----------------------------------+
| tile_clear[1:0]            | in  | north  | clear color index of the tile    |
+----------------------------+-----+--------+----------------------------------+
| ring_in[43:0]              | in  | north  | ring word into the root          |
+----------------------------+-----+--------+----------------------------------+
| ring_out[43:0]             | out | north  | ring word out of the last node   |
+----------------------------+-----+--------+----------------------------------+
| l2_valid, l2_ready         | io  | south  | L2 write handshake               |
+----------------------------+-----+--------+----------------------------------+
| l2_addr[25:0]              | out | south  | line address in 64-byte units    |
+----------------------------+-----+--------+----------------------------------+
| l2_data[511:0]             | out | south  | line, quad q in bits             |
|                            |     |        | 128q+127:128q                    |
+----------------------------+-----+--------+----------------------------------+
| sh<s>_req_valid, _ready    | io  | west   | shader request handshake of core |
|                            |     | or east| s, west for s = 0, 1, 4, 5       |
+----------------------------+-----+--------+----------------------------------+
| sh<s>_req_index[6:0]       | out |        | reorder entry of the request     |
+----------------------------+-----+--------+----------------------------------+
| sh<s>_req_record[31:0]     | out |        | slice record of the quad         |
+----------------------------+-----+--------+----------------------------------+
| sh<s>_rsp_valid, _ready    | io  |        | shader response handshake        |
+----------------------------+-----+--------+----------------------------------+
| sh<s>_rsp_index[6:0]       | in  |        | entry that the response answers  |
+----------------------------+-----+--------+----------------------------------+
| sh<s>_rsp_data[127:0]      | in  |        | shaded quad word                 |
+----------------------------+-----+--------+----------------------------------+

4 Records
=========

4.1 Rasterizer record
---------------------

Each lane of rast_record carries one quad in the format below.

+--------+----------+--------------------------------------------------+
| Bits   | Field    | Meaning                                          |
+========+==========+==================================================+
| 3:0    | qx       | quad x in the tile                               |
+--------+----------+--------------------------------------------------+
| 7:4    | qy       | quad y in the tile                               |
+--------+----------+--------------------------------------------------+
| 11:8   | coverage | covered pixels; a quad with none is still blended|
|        |          | and changes nothing                              |
+--------+----------+--------------------------------------------------+
| 14:12  | blend    | blend state index                                |
+--------+----------+--------------------------------------------------+
| 30:15  | tag      | passed to the shader core unchanged              |
+--------+----------+--------------------------------------------------+
| 31     | reserved | ignored                                          |
+--------+----------+--------------------------------------------------+

4.2 Slice record
----------------

The spine turns each quad and each marker into a slice record. The same
format is sent to the shader core on sh<s>_req_record for quads.

+--------+----------+--------------------------------------------------+
| Bits   | Field    | Meaning                                          |
+========+==========+==================================================+
| 1:0    | type     | 0 quad, 1 begin, 2 end, 3 copy                   |
+--------+----------+--------------------------------------------------+
| 3:2    | slot     | tile slot (quad, begin, end)                     |
+--------+----------+--------------------------------------------------+
| 8:4    | index    | local quad index; for begin, bits 1:0 hold the   |
|        |          | clear color index and bits 4:2 are 0             |
+--------+----------+--------------------------------------------------+
| 12:9   | coverage | quad only, else 0                                |
+--------+----------+--------------------------------------------------+
| 15:13  | blend    | quad only, else 0                                |
+--------+----------+--------------------------------------------------+
| 31:16  | tag      | quad only, else 0                                |
+--------+----------+--------------------------------------------------+

5 Rasterizer dispatch and tile list
===================================

A beat is an edge at which rast_ready is high and either a rast_valid bit or
rast_last is high. The valid lanes of a beat are taken in lane order, from
lane 0, and any subset of lanes may be valid. rast_ready never depends on the
current beat, so a beat is taken whole.

The first beat after reset, and the first beat after a beat with rast_last,
begins a tile. Beginning a tile takes one tile list entry and one free slot,
and rast_ready stays low until both are held. After a reset of clk the first
tile takes slot 0, and later tiles take the slots in round-robin order. A beat
with rast_last ends the tile after its valid lanes. A beat with rast_last and
no valid lane ends the current tile, or begins and ends an empty tile, which
is flushed entirely in its clear color.

The tile list gives one entry for each tile, in the order in which the
rasterizer sends the tiles. tile_ready is registered, and the spine takes
entries ahead of the tiles that use them.

The spine sends a begin marker to every slice when a tile begins, then each
quad to its owning slice, then an end marker to every slice when the tile
ends. Begin markers carry the tile's clear index and slot. A copy marker goes
to every slice between tiles, as section 8 describes.

6 Slice ports
=============

Every slice output is driven by a register, and every input is captured by a
register, except that sh_req_ready drives the load enable of the request
register directly.

+--------------------------+-----+---------------------------------------------+
| Port                     | Dir | Description                                 |
+==========================+=====+=============================================+
| clk, ring_clk            | in  | clocks (scan_clk in mode shift)             |
+--------------------------+-----+---------------------------------------------+
| rst_n, ring_rst_n        | in  | synchronous resets, active low, from the    |
|                          |     | spine                                       |
+--------------------------+-----+---------------------------------------------+
| scan_en                  | in  | scan shift enable, clock gates' test enable |
+--------------------------+-----+---------------------------------------------+
| scan_in[3:0],            | io  | chain ends                                  |
| scan_out[3:0]            |     |                                             |
+--------------------------+-----+---------------------------------------------+
| disp_valid,              | in  | one slice record a cycle at most            |
| disp_record[31:0]        |     |                                             |
+--------------------------+-----+---------------------------------------------+
| disp_credit              | out | one-cycle pulse for each record that leaves |
|                          |     | the 16-entry ingress FIFO                   |
+--------------------------+-----+---------------------------------------------+
| flush_valid,             | in  | flush read of one quad                      |
| flush_slot[1:0],         |     |                                             |
| flush_index[4:0]         |     |                                             |
+--------------------------+-----+---------------------------------------------+
| flush_data_valid,        | out | the quad, three cycles after the request    |
| flush_data[127:0]        |     |                                             |
+--------------------------+-----+---------------------------------------------+
| done_valid,              | out | one-cycle report: slot done, or copy done   |
| done_slot[1:0],          |     | when done_copy is 1                         |
| done_copy                |     |                                             |
+--------------------------+-----+---------------------------------------------+
| ring_in[43:0],           | io  | ring node                                   |
| ring_out[43:0]           |     |                                             |
+--------------------------+-----+---------------------------------------------+
| sh_req_*, sh_rsp_*       | io  | shader link, as sh<s>_* of rop_top          |
+--------------------------+-----+---------------------------------------------+

6.1 Dispatch and credits
------------------------

The spine holds 16 credits for each slice after reset and sends a record only
while it holds one. The slice returns a credit on disp_credit for each record
that leaves its ingress FIFO, so the FIFO never overflows.

6.2 Reorder, shader link and retire
-----------------------------------

The slice allocates the 128 entries of its reorder queue in order, from entry
0 after a reset of clk. A quad record is written into u_dispatch_ram at its
entry and requested from the core on sh_req_* with that entry as sh_req_index.
Markers take no reorder entry. They wait in an 8-entry marker FIFO, each
tagged with the entry of the next quad, and are never sent to the core. The
core answers each request once, in any order, with the same index on
sh_rsp_index. sh_rsp_ready is high whenever clk is out of reset. The response
is written into u_shaded_ram_0 (pixels 0 and 1) and u_shaded_ram_1 (pixels 2
and 3) and makes the entry ready.

The spine never sends more than eight markers behind an unanswered quad. A
marker that finds the marker FIFO full waits at the head of the ingress FIFO,
and every record behind it waits too, until a marker retires. Nothing is lost,
and the waiting records return their credits only when they leave the ingress
FIFO.

Entries retire in order. A quad retires into the blend pipeline in a blend
slot of the tile-buffer read port. A marker retires once every older quad has
retired, one marker a cycle, and takes no blend slot. It acts at the end of
its cycle, so a quad that retires behind it in the same cycle already sees
its effect. Two markers fit between two quads at full rate, so only a tile
boundary that carries a copy marker as well costs one blend slot. A core must
not answer, after a reset of clk, a request made before it. Two dispatch
records share each word of
u_dispatch_ram. An allocation whose word is read by retire in the same cycle
waits one cycle, because the macro gives no defined data for a word that is
read while it is written.

6.3 Blend
---------

The blend state used by a quad is the active copy of its blend index at the
time the quad retires, and the blend constant C is the active copy of
BLEND_CONSTANT (section 8.2) at the same time. For each covered pixel the
destination d is the pixel in the tile buffer if its written bit is set, else
the slot's clear value. The source s is the shaded pixel. For each channel c
the result is blend(s, d) if bit c of the state's channel mask is set, else d.
Every channel of a covered pixel is written, and its written bit is set.
Uncovered pixels are left alone.

The blend state word is listed below.

+--------+-----------------+-------------------------------------+
| Bits   | Field           | Reset                               |
+========+=================+=====================================+
| 3:0    | src color factor| ONE                                 |
+--------+-----------------+-------------------------------------+
| 7:4    | dst color factor| ZERO                                |
+--------+-----------------+-------------------------------------+
| 10:8   | color operation | ADD                                 |
+--------+-----------------+-------------------------------------+
| 15:12  | src alpha factor| ONE                                 |
+--------+-----------------+-------------------------------------+
| 19:16  | dst alpha factor| ZERO                                |
+--------+-----------------+-------------------------------------+
| 22:20  | alpha operation | ADD                                 |
+--------+-----------------+-------------------------------------+
| 27:24  | channel mask    | 1111                                |
+--------+-----------------+-------------------------------------+
| others | reserved        | 0, ignored                          |
+--------+-----------------+-------------------------------------+

The color fields apply to R, G and B, the alpha fields to A. The factors are
listed below, with S and D the source and destination pixel and C the blend
constant. In the color column, c is the channel being blended (R, G or B).

+------+----------------------------+--------------------+----------------+
| Code | Factor                     | R, G, B            | A              |
+======+============================+====================+================+
| 0    | ZERO                       | 0                  | 0              |
+------+----------------------------+--------------------+----------------+
| 1    | ONE                        | 255                | 255            |
+------+----------------------------+--------------------+----------------+
| 2    | SRC_COLOR                  | S.c                | S.a            |
+------+----------------------------+--------------------+----------------+
| 3    | ONE_MINUS_SRC_COLOR        | 255 - S.c          | 255 - S.a      |
+------+----------------------------+--------------------+----------------+
| 4    | DST_COLOR                  | D.c                | D.a            |
+------+----------------------------+--------------------+----------------+
| 5    | ONE_MINUS_DST_COLOR        | 255 - D.c          | 255 - D.a      |
+------+----------------------------+--------------------+----------------+
| 6    | SRC_ALPHA                  | S.a                | S.a            |
+------+----------------------------+--------------------+----------------+
| 7    | ONE_MINUS_SRC_ALPHA        | 255 - S.a          | 255 - S.a      |
+------+----------------------------+--------------------+----------------+
| 8    | DST_ALPHA                  | D.a                | D.a            |
+------+----------------------------+--------------------+----------------+
| 9    | ONE_MINUS_DST_ALPHA        | 255 - D.a          | 255 - D.a      |
+------+----------------------------+--------------------+----------------+
| 10   | SRC_ALPHA_SATURATE         | min(S.a, 255 - D.a)| 255            |
+------+----------------------------+--------------------+----------------+
| 11   | CONSTANT_COLOR             | C.c                | C.a            |
+------+----------------------------+--------------------+----------------+
| 12   | ONE_MINUS_CONSTANT_COLOR   | 255 - C.c          | 255 - C.a      |
+------+----------------------------+--------------------+----------------+
| 13   | CONSTANT_ALPHA             | C.a                | C.a            |
+------+----------------------------+--------------------+----------------+
| 14   | ONE_MINUS_CONSTANT_ALPHA   | 255 - C.a          | 255 - C.a      |
+------+----------------------------+--------------------+----------------+
| 15   | reserved                   | 0                  | 0              |
+------+----------------------------+--------------------+----------------+

Codes 11 to 14 are the constant factors of release 1.2. In release 1.1 they
are reserved like code 15 and give the factor 0.

A product of a channel value x and a factor f, both 0 to 255, is
m(x, f) = (t + (t >> 8)) >> 8 with t = x * f + 128, which is x * f / 255
rounded to the nearest integer. The operations are listed below, with
sf and df the source and destination factors of the channel.

+------+-------------------+------------------------------------------------+
| Code | Operation         | Result                                         |
+======+===================+================================================+
| 0    | ADD               | min(255, m(s, sf) + m(d, df))                  |
+------+-------------------+------------------------------------------------+
| 1    | SUBTRACT          | max(0, m(s, sf) - m(d, df))                    |
+------+-------------------+------------------------------------------------+
| 2    | REVERSE_SUBTRACT  | max(0, m(d, df) - m(s, sf))                    |
+------+-------------------+------------------------------------------------+
| 3    | MIN               | min(s, d), factors ignored                     |
+------+-------------------+------------------------------------------------+
| 4    | MAX               | max(s, d), factors ignored                     |
+------+-------------------+------------------------------------------------+
| 5-7  | reserved          | as ADD                                         |
+------+-------------------+------------------------------------------------+

6.4 Tile buffer and flush
-------------------------

The tile-buffer read port is shared in fixed slots. Let c0 be the first cycle
in which rst_n is high at the slice's pin. The spine drives flush_valid high
only in cycles c0 + 2k + 1, at most once every two cycles, and the slice
answers with flush_data_valid and flush_data three cycles later. Blend reads
use the other slots, so neither stream stalls the other. Each pixel of the
answer is the stored pixel if its written bit is set, else the clear value
that the slot's begin marker latched. The flush read clears the quad's
written bits.

A begin marker latches the value of the active clear color that it names as
the slot's clear value at retire. That value serves blend reads and the flush
of the tile, whatever is committed later.

A reset of clk sets the clear value of every slot to 0 and clears every
written bit. A slot that no begin marker has opened since then therefore
flushes as 0 in every pixel that no quad has written, and a quad sent to it
blends against 0. Written bits are cleared only by a flush read of their word
and by a reset of clk, and a begin marker changes only the clear value. A slot
that is begun again before it is flushed keeps the pixels written since their
last flush read and shows the new clear value in the others. A second flush
read of a word returns the clear value in every pixel.

A quad reads its slot's clear value two cycles after it retires, while a begin
marker acts at the end of its own cycle. A begin marker must therefore not
follow a quad of its own slot with no other marker between them, because it
would change the clear value that the quad reads. The spine always sends the
slot's end marker between them.

6.5 Done reports
----------------

An end marker is reported as done_valid with its slot once every write of an
earlier quad has been written into the tile buffer. A copy marker is reported
as done_valid with done_copy high once its copy has been made. Reports leave
in marker order, one a cycle at most.

6.6 Reset at the slice pins
---------------------------

The slice registers rst_n and ring_rst_n once, in the domain of each. Let L be
the first cycle in which rst_n is low at the pin and H the first cycle in
which it is high again. The table below gives what the pins of the clk domain
show. A reset of one cycle (H = L + 1) is a full reset, and the slice behaves
after it as after a longer one.

+------------------+---------------------------------------------------------+
| Cycle            | Behaviour                                               |
+==================+=========================================================+
| L                | disp_valid is not taken, and every register-file enable |
|                  | is low. Outputs still show transfers as in any other    |
|                  | cycle (sh_req_valid, disp_credit, done_valid,           |
|                  | flush_data_valid), and sh_rsp_ready is still high.      |
+------------------+---------------------------------------------------------+
| L + 1            | Outputs may still show a transfer from before the       |
|                  | reset. sh_rsp_ready is low. Every register with a reset |
|                  | value is cleared at the end of each cycle from L + 1 to |
|                  | H.                                                      |
+------------------+---------------------------------------------------------+
| L + 2 to H       | sh_req_valid, disp_credit, done_valid and               |
|                  | flush_data_valid are low, and so is sh_rsp_ready.       |
+------------------+---------------------------------------------------------+
| H                | A record on disp_valid is taken. flush_valid is first   |
|                  | allowed in H + 1 (c0 = H in section 6.4).               |
+------------------+---------------------------------------------------------+
| H + 1            | sh_rsp_ready is high.                                   |
+------------------+---------------------------------------------------------+

The spine and the core treat cycles L and L + 1 as reset cycles. They take no
request, credit, report or flush answer in them, and the core answers no
request made before H. Every quad, marker and flush read that the slice held
when rst_n fell is dropped.

ring_rst_n acts in the same way in ring_clk. A ring word sampled while
ring_rst_n is low is dropped, ring_out is 0 from the second cycle after
ring_rst_n falls to the first cycle after it rises, the shadow registers take
their reset values, and the word sampled in the first cycle high is taken.

6.7 Register files
------------------

The power and IR-drop figures take 1.0 mW for each register file at full
access, and a register file gives no defined data for a word that is read
while it is written. Its read data stays at its output until the next read.
The slice keeps to the rules below at the pins of all five register files
(u_dispatch_ram, u_shaded_ram_0, u_shaded_ram_1, u_tile_ram_0 and
u_tile_ram_1) in functional operation. While scan_en is high the enables
carry chain data, and the register files take whatever accesses result.

+------------------------------------------+--------------------------------------+
| Rule                                     | Reason                               |
+==========================================+======================================+
| Both enables are low in every cycle in   | No access before the slice's state   |
| which rst_n is low at the pin.           | is known.                            |
+------------------------------------------+--------------------------------------+
| A word is never read in the cycle in     | The data would be undefined.         |
| which it is written.                     |                                      |
+------------------------------------------+--------------------------------------+
| A word is never read in two consecutive  | The second read would return the     |
| cycles.                                  | data already at the output.          |
+------------------------------------------+--------------------------------------+

7 Flush and L2 write
====================

The scheduler flushes a slot when all eight slices have reported it done. It
reads the slot's 64 lines in order of ly, then lx, one line every two cycles,
and only while an entry of the 8-line output FIFO is reserved for the line.
Line (lx, ly) holds the quads with qx = 2lx + a and qy = 2ly + b, and quad
{b, a} of the line is the one from row {b, a}, placed in l2_data bits
128q+127:128q with q = {b, a}. l2_addr is {tile_y, tile_x, ly, lx}.

l2_valid, l2_addr and l2_data are driven by registers, and l2_ready drives
their load enable and the FIFO pop directly. Lines leave in the order in which
the slots were flushed, which is the order of the tiles. With the FIFO empty
and l2_ready high, a line is at the pins 9 cycles after the scheduler's read,
for every slice. A slot returns to free once its last flush read has passed
every tile buffer.

8 Ring
======

8.1 Ring word
-------------

The ring runs on ring_clk. A ring word is 44 bits.

+--------+----------+--------------------------------------------------+
| Bits   | Field    | Meaning                                          |
+========+==========+==================================================+
| 31:0   | data     | write data, or read data on the way back         |
+--------+----------+--------------------------------------------------+
| 37:32  | register | register address in the node                     |
+--------+----------+--------------------------------------------------+
| 41:38  | hop      | nodes still to pass before the target            |
+--------+----------+--------------------------------------------------+
| 42     | write    | 1 write, 0 read                                  |
+--------+----------+--------------------------------------------------+
| 43     | valid    | 0 for an idle word                               |
+--------+----------+--------------------------------------------------+

The nodes are the root u_config (hop 0 at ring_in) and slices 0 to 7 (hop
s + 1), in that order, and ring_out follows slice 7. Each node passes one word
a cycle in order. A node that receives a valid word with hop 0 takes it: a
write sets the register, a read replaces data with the register's value, and
either leaves the node with hop 15. Any other valid word leaves with hop
decremented. A word taken by node n therefore reaches ring_out with hop 7 + n,
and a word sent with hop 9 or more is taken by no node. Reads of an address
that a node lacks return 0, and writes to it are ignored. An idle word leaves
every node unchanged.

8.2 Registers
-------------

The root's registers are listed below.

+-----------+--------+--------------------------------------------------+
| Address   | Access | Meaning                                          |
+===========+========+==================================================+
| 0x00      | R/W    | COMMIT: a write requests a commit; a read returns|
|           |        | the pending bit in bit 0                         |
+-----------+--------+--------------------------------------------------+
| 0x10+s    | R      | LATENCY_LAST of slice s, in clk cycles, reset 0  |
+-----------+--------+--------------------------------------------------+
| 0x18+s    | R      | LATENCY_MAX of slice s since clk reset, reset 0  |
+-----------+--------+--------------------------------------------------+

Each slice's registers are listed below. They are shadow registers, copied
into the active copies in clk by a commit.

+-----------+--------+--------------------------------------------------+
| Address   | Access | Meaning                                          |
+===========+========+==================================================+
| 0x00+n    | R/W    | BLEND n, blend state n (n = 0 to 7)              |
+-----------+--------+--------------------------------------------------+
| 0x08+n    | R/W    | CLEAR n, clear color n as a pixel word (n = 0 to |
|           |        | 3), reset 0                                      |
+-----------+--------+--------------------------------------------------+
| 0x0C      | R/W    | BLEND_CONSTANT, blend constant C as a pixel word,|
|           |        | reset 0                                          |
+-----------+--------+--------------------------------------------------+

One blend constant serves all eight blend states of the slice. BLEND_CONSTANT
is added in release 1.2. In release 1.1 the slice has no register at 0x0C, so
a read of it returns 0 and a write to it is ignored.

8.3 Commit
----------

A write to COMMIT sets the pending bit at once, if it is clear. The root
raises a new request only while it sees the acknowledge of the last one low,
so a ring reset during the return phase of a handshake cannot complete the
next commit without a copy. While pending
is set, the root refuses every write to a slice: the word leaves the root with
write cleared and hop 15, so it returns unchanged with write 0 and hop 7, and
no register changes. The commit request crosses into clk 24 ring cycles after
the write was taken, which is longer than any earlier word needs to reach the
last slice node. The request crosses by a four-phase handshake.

In clk, the spine sends a copy marker to every slice at the next tile
boundary, which is the first cycle in which no tile is open, ahead of any
begin marker of the next tile. Each slice copies all its shadow registers into
its active copies when the copy marker retires and reports done_copy. Once all
eight slices have reported, the clk side acknowledges, and pending clears when
the handshake has returned to idle. With no tile open and every slice idle,
pending clears at most 40 ring cycles after the COMMIT write is taken. Every
tile is therefore blended and flushed with one configuration.

The latency monitor pairs each flush read with its line at the L2 output
register and records, for each slice whose quad the line holds, the last and
the largest number of clk cycles between them. The ring side reads a fresh
copy of these figures by a four-phase handshake that runs continuously.

9 Ordering rules
================

The outcome wherever requests can meet on one address or resource is given
below.

+--------------------------------------+--------------------------------------+
| Case                                 | Outcome                              |
+======================================+======================================+
| Two quads on one tile-buffer word,   | Applied in rasterizer order. The     |
| any distance                         | younger reads the older's result,    |
|                                      | with its written bits, by forwarding;|
|                                      | no stall.                            |
+--------------------------------------+--------------------------------------+
| Blend read against flush read        | Fixed slots; neither waits.          |
+--------------------------------------+--------------------------------------+
| Flush read against blend write of    | Cannot meet: a slot is flushed only  |
| the same slot                        | after every slice reported it done.  |
+--------------------------------------+--------------------------------------+
| Marker against quads                 | Stream order at retire. A marker     |
|                                      | takes no blend slot. A begin marker  |
|                                      | must not directly follow a quad of   |
|                                      | its own slot (section 6.4).          |
+--------------------------------------+--------------------------------------+
| Ninth marker behind an unanswered    | Waits in the ingress FIFO (section   |
| quad                                 | 6.2).                                |
+--------------------------------------+--------------------------------------+
| Retire read against allocation write | The allocation waits one cycle.      |
| of one u_dispatch_ram word           |                                      |
+--------------------------------------+--------------------------------------+
| Read against write of one word of    | Never in one cycle (section 6.7).    |
| any register file                    |                                      |
+--------------------------------------+--------------------------------------+
| Commit against shadow writes         | Writes taken before the commit reach |
|                                      | their node before the request        |
|                                      | crosses; writes while pending are    |
|                                      | refused and returned.                |
+--------------------------------------+--------------------------------------+
| New clear color while a tile waits   | The tile keeps the clear value that  |
| for its barrier                      | its begin marker latched.            |
+--------------------------------------+--------------------------------------+
| Copy marker against quads in the     | Each quad blends with the constant   |
| blend pipeline, for the blend        | that is active at its retire, taken  |
| constant                             | with its blend state (section 6.3).  |
|                                      | A quad of the previous tile still in |
|                                      | the pipeline when the copy marker    |
|                                      | retires keeps the old constant.      |
+--------------------------------------+--------------------------------------+
| BLEND_CONSTANT write while a commit  | Refused and returned like every      |
| is pending                           | shadow write (section 8.3). The      |
|                                      | shadow keeps its value.              |
+--------------------------------------+--------------------------------------+
| BLEND_CONSTANT read                  | Returns the shadow, with every write |
|                                      | ahead of it on the ring, and not the |
|                                      | active copy.                         |
+--------------------------------------+--------------------------------------+
| Reset of one domain and the blend    | A reset of ring_clk alone returns    |
| constant                             | the shadow to 0 and keeps the active |
|                                      | copy. While a commit is pending, the |
|                                      | shadow is held as section 2          |
|                                      | describes. A reset of clk alone      |
|                                      | returns the active copy to 0 and     |
|                                      | keeps the shadow for the next        |
|                                      | commit.                              |
+--------------------------------------+--------------------------------------+
| Ring read and write of one register  | In ring order; a read sees every     |
|                                      | write ahead of it.                   |
+--------------------------------------+--------------------------------------+
| Reset of one domain alone            | Sections 2 and 6.6.                  |
+--------------------------------------+--------------------------------------+

The four rows on the blend constant apply from release 1.2. In release 1.1,
0x0C reads 0 and ignores writes, and codes 11 to 14 give the factor 0.
