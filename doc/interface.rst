Pupuke-DBF interface
====================

Pupuke-DBF takes reconstructed 4x4 blocks of a picture, deblocks every edge
on the 8x8 luma grid and the 8x8 chroma grid under HEVC or VVC Main 10 rules,
and returns the final blocks. It sits between reconstruction and SAO/ALF. All
data interfaces run on ``core_clk`` and use valid/ready handshakes. The slice
settings arrive over the chip's register ring on ``ring_clk``.

This document specifies what you see at the ports and registers. The
deblocking arithmetic itself is defined by the C model in ``model/``, which
follows ITU-T H.265 *High efficiency video coding*, clause 8.7.2, and ITU-T
H.266 *Versatile video coding*, clause 8.8.3.

Ports
-----

Every handshake transfers on a rising edge of ``core_clk`` where valid and
ready are both high. A source must hold valid, data and tag stable until the
transfer, and must not wait for ready before raising valid. The block never
makes valid depend combinationally on ready.

The cycles in which the block raises or drops its ready and valid outputs
are not specified beyond the rules in this document and the rate in the
design plan's Throughput section. Order, data and tags are specified, and a
neighbour must not rely on any other timing.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.125 GHz (889 ps)
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - Register-ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - ``recon_valid``
     - in
     - 1
     - Reconstructed block offered
   * - ``recon_ready``
     - out
     - 1
     - Block accepted when valid is also high
   * - ``recon_data``
     - in
     - 160
     - Reconstructed block (see Block format)
   * - ``recon_tag``
     - in
     - 16
     - Position and picture start (see Tags)
   * - ``param_valid``
     - in
     - 1
     - Edge-parameter transfer offered
   * - ``param_ready``
     - out
     - 1
     - Transfer accepted when valid is also high
   * - ``param_data``
     - in
     - 64
     - One vertical and one horizontal parameter word
   * - ``filt_valid``
     - out
     - 1
     - Final block offered
   * - ``filt_ready``
     - in
     - 1
     - Block taken when valid is also high
   * - ``filt_data``
     - out
     - 160
     - Final block
   * - ``filt_tag``
     - out
     - 16
     - Position of the final block
   * - ``ls_rd_valid``
     - out
     - 1
     - Line-store read request
   * - ``ls_rd_ready``
     - in
     - 1
     - Read request accepted
   * - ``ls_rd_addr``
     - out
     - 18
     - Line-store block address to read
   * - ``ls_rdata_valid``
     - in
     - 1
     - Read data returned, in request order
   * - ``ls_rdata_ready``
     - out
     - 1
     - Read data taken
   * - ``ls_rdata``
     - in
     - 160
     - Returned block
   * - ``ls_wr_valid``
     - out
     - 1
     - Line-store write
   * - ``ls_wr_ready``
     - in
     - 1
     - Write accepted
   * - ``ls_wr_addr``
     - out
     - 18
     - Line-store block address to write
   * - ``ls_wr_data``
     - out
     - 160
     - Block to write
   * - ``ring_in_valid``
     - in
     - 1
     - Ring byte valid, on ``ring_clk``
   * - ``ring_in_data``
     - in
     - 8
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - Forwarded ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - Forwarded ring byte
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Selects the reset pins in place of the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` must be 0. The scan
chains are stitched in layout, so in the RTL ``scan_in`` is unread and
``scan_out`` is 0.

Block format
------------

A block holds 4x4 pixels of 10 bits. Pixel (x, y) of the block, with x the
column and y the row, is at bits ``[10*(4*y + x) + 9 : 10*(4*y + x)]``. Pixels
are unsigned, 0 to 1023.

Picture and CTU geometry
------------------------

A picture is cut into CTUs of 128x128 luma samples. Its width and height are
multiples of 8 luma samples and are given in 8-sample units by the settings
(``width8``, ``height8``). The last CTU column and row may be partial. A CTU
is cut into eight stripes of 16 luma columns (stripe k holds luma columns 16k
to 16k+15 and chroma columns 8k to 8k+7 of Cb and of Cr). A stripe holds 4 by
32 luma blocks and 2 by 16 blocks of each chroma component.

Block rows and columns in tags count within the CTU and stripe. Only blocks
that lie inside the picture are transferred, and only stripes that hold at
least one such block exist.

Block order in
--------------

Blocks enter in this order:

1. CTUs in picture raster order. A decoder that reconstructs in tile scan
   must reorder CTUs ahead of this block.
2. Within a CTU, stripes 0 to 7.
3. Within a stripe, luma blocks row by row (row 0 to 31, column 0 to 3 within
   each row), then Cb blocks row by row (row 0 to 15, column 0 to 1), then Cr
   blocks in the same order.

Blocks outside the picture are skipped in this order. The input writer
computes each block's position from its own count and compares it with
``recon_tag``. A mismatch sets the sticky ``tag_error`` status bit, and the
block is stored at the counted position.

Tags
----

``recon_tag``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - component
     - 0 luma, 1 Cb, 2 Cr
   * - 6:2
     - row
     - Block row within the CTU (0 to 31 luma, 0 to 15 chroma)
   * - 8:7
     - column
     - Block column within the stripe (0 to 3 luma, 0 to 1 chroma)
   * - 11:9
     - stripe
     - Stripe within the CTU
   * - 12
     - picture_start
     - 1 on the first block of a picture
   * - 13
     - reserved
     - 0
   * - 15:14
     - set_id
     - On the first block of a picture by count, the settings set (0 to 3)
       that gives the picture fields. Ignored on every other block

``filt_tag`` uses the same position fields, with these differences:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12
     - picture_start
     - 1 on the first final block of a picture
   * - 13
     - above
     - 1 when the block is the bottom block row of the CTU above the CTU whose
       position the stripe field gives (row is then 31 or 15)
   * - 14
     - picture_end
     - 1 on the last final block of a picture
   * - 15
     - reserved
     - 0

Block order out
---------------

A block leaves once no edge can change it. The bottom block row of every CTU
but those of the last CTU row first goes to the line store, and leaves on
``filt_`` after the CTU below has filtered its top edge. Blocks leave in
half-stripe order: for each CTU row, for each half-stripe h (8 luma columns,
h = 0 to ``width8`` - 1 along the picture row):

1. if the CTU row is not the first, the four blocks of the bottom block row of
   the CTU row above at h (luma column 0, luma column 1, Cb, Cr), tagged
   ``above``;
2. the luma blocks of h, row by row, left column first, down to row 30 (row
   31 in the last CTU row, or the last row inside the picture);
3. the Cb blocks of h, rows 0 to 14 (or to the last row, as for luma);
4. the Cr blocks of h in the same way.

Every block that enters leaves exactly once.

Line-store writes and ``filt_`` blocks are sent one at a time from one output
register. The line-store writes of half-stripe h leave after the ``filt_``
blocks of earlier half-stripes and before those of later ones, and their place
among the blocks of h is free. A block that waits on ``ls_wr_ready``
therefore holds back ``filt_`` too, and a block that waits on ``filt_ready``
holds back the next line-store write. Neither port can deadlock the other,
because the line-store return path does not wait on output progress.

Edge parameters
---------------

Each ``param_data`` transfer carries the vertical word (bits 31:0) and the
horizontal word (bits 63:32) of the same index i. Every stripe that exists
takes exactly 64 transfers, i = 0 to 63, stripes in the order of the block
order in. Words for edges that lie outside the picture, or on its left or top
boundary, are taken and ignored.

A word holds two 15-bit fields and a settings set number:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - field0
   * - 29:15
     - field1
   * - 31:30
     - set_id, which names the settings set of the slice that holds the q0
       samples of both fields, together with the half of the CTU row that
       holds them (Settings sets)

A field is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - bs
     - Boundary strength, 0 to 2
   * - 4:2
     - length_p
     - Largest number of P-side samples that may change: 0, 1, 3, 5 or 7
   * - 7:5
     - length_q
     - The same for the Q side
   * - 14:8
     - qp
     - Two's complement. Luma: qP, the rounded mean of the two QpY values.
       Chroma: QpC, computed upstream with the chroma QP table and offsets.

A length of 0 leaves that side unmodified (PCM with the loop filter off, or
lossless coding). Under HEVC a luma length is 0 or 3 and a chroma length is 0
or 1.

Word index i of stripe k:

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - i
     - Word
     - field0
     - field1
   * - 0 to 31
     - vertical luma, block row r = i
     - edge x = 16k, luma rows 4r to 4r+3
     - edge x = 16k+8, the same rows
   * - 32 to 63
     - vertical chroma, m = i - 32, block row r = m/2, Cb for even m and Cr
       for odd m
     - edge at chroma x = 8k, chroma rows 4r, 4r+1
     - the same edge, chroma rows 4r+2, 4r+3
   * - 0 to 31
     - horizontal luma, block column c = i/8, j = i mod 8
     - edge y = 16j, the four luma columns of block column c
     - edge y = 16j+8, the same columns
   * - 32 to 63
     - horizontal chroma, m = i - 32, Cb for m < 16 and Cr above, block
       column c = (m/8) mod 2, e = m mod 8
     - edge at chroma y = 8e, chroma columns 0 and 1 of block column c
     - the same edge, chroma columns 2 and 3

Under HEVC a chroma segment of four lines uses field0 alone, and field1 is
ignored.

Legal parameters
----------------

Edges of one direction are filtered in any order and at the same time, so no
sample may be changed by one edge and read by another of the same direction.
The standards' derivation of the filter lengths guarantees this; the block
relies on it and does not check it. Parameter words must obey:

* A side whose length is 5 or 7 faces, 8 samples further on that side, an
  edge whose bs is 0 for the same lines.
* Luma horizontal edges on a CTU's top row have a P length of at most 3, and
  chroma horizontal edges there have a P length of at most 1.
* Under HEVC, luma lengths are 0 or 3 and chroma lengths 0 or 1.

The C model rejects words that break these rules.

Edges handled
-------------

The block filters luma edges on the 8x8 grid and chroma edges on the 8x8
chroma-sample grid, in both directions. VVC also filters luma transform edges
on the 4-sample grid (intra sub-partitions, sub-block transforms, blocks four
samples wide) with a filter length of 1. Those edges are outside this block,
and a decoder that needs them must filter them elsewhere. Picture boundaries
are never filtered. A vertical edge is filtered with the settings set named
by its word, which is the set of the slice that holds its q0 samples.

Settings sets
-------------

A settings set holds slice fields, which apply to the edges of the words that
name the set, and picture fields, which apply to a whole picture:

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Fields
     - Registers
     - Taken from
   * - Slice fields
     - CONTROL bit 1, BETA_Y, TC_Y, BETA_CB, TC_CB, BETA_CR, TC_CR
     - The set that a parameter word names
   * - Picture fields
     - CONTROL bit 0, LADF_INTERVALS to LADF_BOUND4, WIDTH8, HEIGHT8,
       LS_BASE
     - The set that a picture's first block names

There are eight set numbers. Numbers 0 to 3 hold both kinds of field, and
numbers 4 to 7 hold slice fields only. A picture's first block names one of
the numbers 0 to 3 in ``recon_tag[15:14]``. A parameter word names number
set_id when the q0 samples of its edges lie in the upper half of the CTU row
(rows 0 to 63) and number set_id + 4 when they lie in the lower half (rows 64
to 127). By word index i, the words of the lower half are:

* the vertical words with i mod 32 of 16 or more (luma block rows 16 to 31,
  and chroma words m = 16 to 31)
* the horizontal words with i mod 8 of 4 or more (luma edges y = 64 to 112,
  and chroma edges at chroma y = 32 to 56)

Software writes the ring registers of a set and then writes its number n (0
to 7) to ``COMMIT``. The ring node copies the registers into its committed
copy of n, marks it valid and sends it to the core. For n of 4 or more it
keeps and sends the slice fields only.

The core holds two copies of the slice fields of each number, its current
contents and the contents before them, and the current picture fields of
numbers 0 to 3. When the first parameter transfer of a stripe is taken,
every word of the stripe is bound to the current contents of the number that
it names. A commit that arrives while a stripe is being delivered therefore
applies from the next stripe on. A number that the core does not hold yet is
bound to its first commit, and a window that needs it waits for it. A
picture's first block takes the current picture fields of its set when the
block is accepted, and ``recon_ready`` stays low at a picture start until that
set has arrived.

A commit of n whose contents equal the current contents of n in the core
changes nothing and needs no wait. For n of 4 or more only the slice fields
are compared. A commit with new contents replaces the older copy of n, and it
waits, with ``STATUS.commit_busy`` at 1, while a stripe whose first transfer
was taken when that copy was current still has words in the block, whether or
not its words name n. Commits queued in the ring node behind a waiting commit
wait with it. A stripe's vertical words leave the block after its V pass, and
its horizontal words after the H pass of the next stripe or the flush at the
row end.

You release a stripe when you let the parameter source deliver it. Software
must follow these rules:

a. Commit before the first transfer of the first stripe that needs the new
   contents, and release that stripe only after ``STATUS.commit_busy`` has
   returned to 0.
b. After ``commit_busy`` has returned to 0 for a commit of n, release at least
   one more stripe before you commit n again with other contents, and release
   that stripe's blocks before you wait for the second commit. Otherwise the
   second commit can wait for a stripe that a source holds back, and never
   end.
c. Do not commit n with other contents while a released stripe whose words
   name n has not had its first transfer taken, or while a released picture
   start block that names n has not been taken, because the binding would
   then depend on timing.
d. A commit with unchanged contents needs no wait and can come at any time,
   for example after a ring reset, when you do not know which commits reached
   the core.

Each half of the CTU row has its own four numbers, so the block serves every
slice layout in which the q0 samples of the upper or the lower half of a
16-column stripe belong to no more than four slices. A slice holds whole
CTBs, and one half of a stripe holds at most four CTBs of 16x16, so every
layout that HEVC and VVC Main 10 allow meets this. Before each stripe, commit
each number at most once, so that numbers 0 to 3 hold the slices of the
stripe's upper half and numbers 4 to 7 those of its lower half. A slice that
reaches into both halves takes one number in each. Software needs no
``RETIRED`` count for settings.

A new picture starts only after every block of the previous picture has left
the block, so ``recon_ready`` stays low at a picture start until then.

Register ring
-------------

The ring carries bytes on ``ring_clk``. Every byte with ``ring_in_valid`` high
is counted, and every three bytes form a packet:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Node address; this block answers to 0x5D
   * - 1
     - Bit 7: 1 write, 0 read. Bits 6:5: ignored. Bits 4:0: register index
   * - 2
     - Data: the value to write, or a placeholder for a read

Each byte leaves on ``ring_out_valid`` and ``ring_out_data`` one ``ring_clk``
cycle after it entered. Packets for other nodes pass unchanged. A write
packet for this node passes unchanged and updates the register on its third
byte. A read packet for this node leaves with byte 2 replaced by the
register's value. Writes to read-only or unused indexes are ignored, and
reads of unused indexes return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Index
     - Register
     - Reset
     - Content
   * - 0x00
     - CONTROL
     - 0
     - Bit 0: 1 for VVC, 0 for HEVC. Bit 1: deblocking disabled
   * - 0x01
     - BETA_Y
     - 0
     - Bits 4:0: beta offset div 2 for luma, two's complement
   * - 0x02
     - TC_Y
     - 0
     - tc offset div 2 for luma. Under HEVC it also serves chroma
   * - 0x03
     - BETA_CB
     - 0
     - beta offset div 2 for Cb (VVC)
   * - 0x04
     - TC_CB
     - 0
     - tc offset div 2 for Cb (VVC)
   * - 0x05
     - BETA_CR
     - 0
     - beta offset div 2 for Cr (VVC)
   * - 0x06
     - TC_CR
     - 0
     - tc offset div 2 for Cr (VVC)
   * - 0x07
     - LADF_INTERVALS
     - 0
     - Bits 2:0: number of luma-adaptive intervals, 0 (off) or 2 to 5
   * - 0x08 to 0x0C
     - LADF_QP_OFFSET0 to 4
     - 0
     - Bits 6:0: QP offset of each interval, two's complement; 0 is the
       lowest interval
   * - 0x0D to 0x14
     - LADF_BOUND1 to 4
     - 0
     - Lower bound of intervals 1 to 4, 10 bits each, low byte first (bound 1
       at 0x0D and 0x0E)
   * - 0x15, 0x16
     - WIDTH8
     - 0
     - Picture width in 8-sample units, 11 bits, low byte first
   * - 0x17, 0x18
     - HEIGHT8
     - 0
     - Picture height in 8-sample units, 11 bits
   * - 0x19 to 0x1B
     - LS_BASE
     - 0
     - Line-store base address, 18 bits, low byte first
   * - 0x1C
     - COMMIT
     - 0
     - Write: bits 2:0 name the set to commit. Read: the last number
       committed
   * - 0x1D
     - STATUS
     - 0
     - Read only. Bit 0 commit_busy: a committed copy still waits for, or is
       in, its transfer to the core, or waits for the older copy of its
       number in the core to be free. Bit 1 core_waiting: 1 from a core reset
       until the first settings set has arrived after it. Bit 2 tag_error
       (sticky in the core, cleared by the core reset). Bits 7:4: valid
       committed copies of sets 0 to 3, one bit per set
   * - 0x1E
     - RETIRED
     - 0
     - Read only. CTUs whose windows have all been written back since the
       core reset, modulo 256
   * - 0x1F
     - VALID
     - 0
     - Read only. Valid committed copies of sets 0 to 7, bit n for set n

Registers read back as written. The ring node keeps one committed copy and a
valid bit per set, and the copies of sets 4 to 7 hold the slice fields only,
with zero picture fields sent in their place. Only a commit loads a copy and
sets its bit, so the core never receives registers that were written after
the last commit. A commit
that arrives while another copy waits for its transfer is queued, and the
copies are sent in order of set number.

Clock domains
-------------

The settings copies cross to ``core_clk`` over a four-phase request and
acknowledge handshake. The copy is held stable while its request is high, and
request and acknowledge each pass a two-flop synchronizer. The status bits
and ``RETIRED`` (Gray-coded) pass to ``ring_clk`` through two-flop
synchronizers, one per bit. The core's "settings needed" level passes to the
ring through a two-flop synchronizer.

Resets
------

Either reset pin may change at any time. Each pin is asserted and released
through a two-flop synchronizer on its own clock, and the reset then acts
synchronously, so nothing clears without a clock edge. The core reset passes
one more flop, so that the port flops clear one cycle ahead of the rest of the
core and every handshake output comes straight from a flop. The core ports
take their last transfer on the third rising edge of ``core_clk`` that sees
``core_rst_n`` low, and the block drops a transfer on that edge with the
reset. The rest of the core clears on the fourth such edge. The ring domain
acts on the synchronizer's output directly, and the ring node forwards a byte
taken on the first rising edge of ``ring_clk`` that sees ``ring_rst_n`` low,
and none after it.

While a domain is in reset, none of its ports accepts a transfer:
``recon_ready``, ``param_ready`` and ``ls_rdata_ready`` are 0,
``filt_valid``, ``ls_rd_valid`` and ``ls_wr_valid`` are 0, and
``ring_out_valid`` is 0. The first transfer can happen in the first cycle
after the synchronized reset ends. On the core side that cycle ends on the
fourth rising edge of ``core_clk`` that sees ``core_rst_n`` high, and in it
``param_ready`` and ``ls_rdata_ready`` are 1. ``recon_ready`` rises only once
the settings that the next picture names have arrived. On the ring side the
first byte is taken on the third rising edge of ``ring_clk`` that sees
``ring_rst_n`` high. In ``test_mode`` both resets follow the pin.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Drops every block, parameter word and CTU in flight. Clears every
       settings copy in the core, the picture registers, ``tag_error`` and
       the retired count. The core then raises "settings needed", and the ring
       node sends every valid committed copy again. Input and parameters
       restart at a picture start.
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - Returns the ring registers to their reset values, clears the committed
       copies' valid bits and drops queued commits. The sets that the core
       holds stay in use. A transfer in progress is completed or dropped as
       the handshake allows; it never delivers a partial copy.
   * - both
     - both lengths
     - The core waits, with ``recon_ready`` low at the picture start, for a
       commit after reset.

The synchronized core reset opens every functional clock gate, so that every
flop behind a gate takes its reset value. The minimum lengths cover the
synchronizers, a full read-to-write pipeline, and one pass of the handshake.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two accesses to one bank in one cycle
     - Served in priority order: filter write, filter read, above-context
       write, output read, input write. The others wait.
   * - A filter window and a block still being filtered
     - The scheduler holds the window until the earlier write-back is done.
   * - Input write to a slot that still holds unsent blocks
     - Cannot happen: a slot is refilled only after every block in it has
       left.
   * - Parameter write and window read on one parameter macro
     - The read wins, and the write waits.
   * - Line-store write and a later read of the same address
     - The line store must complete an accepted write before it answers a
       later read of that address. The block can read an address back
       within a few cycles of writing it.
   * - Commit while a transfer is in progress
     - The commit is queued, and ``commit_busy`` stays 1 until every queued
       copy has arrived.
   * - Commit of n with the current contents of n in the core
     - Nothing changes in the core, and the commit needs no wait.
   * - Commit of n with new contents while a stripe taken when the older
       copy of n was current still has words in the block, whether or not
       its words name n
     - The commit waits, with ``commit_busy`` at 1, until that stripe's
       vertical and horizontal words have left the block.
   * - Commit of n while a stripe is being delivered
     - The stripe keeps the contents bound at its first transfer, and the
       commit applies from the next stripe on.
   * - Commit of n with new contents and the first transfer of a stripe
       whose words name n
     - The stripe takes the new contents only if the commit reached the core
       first. Rule c of Settings sets forbids this case.
   * - Commit of n and the acceptance of a picture's first block that names n
     - The block takes the current contents of n when it is accepted.
   * - Ring register write while its set is in transfer
     - The transfer sends the committed copy, which the write does not change.

Neighbours
----------

The integration must guarantee:

* The line store completes an accepted write before it answers a later read
  of the same address, because the write channel has no response.
* The line store returns read data in request order, and the core reset that
  resets this block also clears the line store's read queue for this port.
* The reconstruction and parameter sources restart at a picture start after
  a core reset.
* CTUs arrive in picture raster order, with any tile reordering done
  upstream.
* The line store reserves ``4 * width8`` block addresses from ``ls_base`` for
  each picture. Half-stripe h uses addresses ``ls_base + 4h`` (luma column
  0), ``+1`` (luma column 1), ``+2`` (Cb) and ``+3`` (Cr).
