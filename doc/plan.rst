Pupuke-DBF design plan
======================

Pupuke-DBF deblocks 128x128 CTUs of 10-bit luma and 4:2:0 chroma under HEVC
and VVC Main 10 rules, one stripe of 16 luma columns at a time. Reconstructed
4x4 blocks are written into eight skewed single-port banks, filtered in place
by a vertical pass and then a horizontal pass, and read out once no edge can
change them. The block is one flat level on ASAP7 at 1.125 GHz. The ports,
formats, orders and registers are given in the interface specification, and
this plan gives the structure behind them, its budgets, the floorplan and the
clocking.

Passes
------

The vertical pass V(k) filters the luma edges x = 16k and x = 16k+8 and the
chroma edge at chroma x = 8k of stripe k. The horizontal pass H(k) filters
every horizontal edge over luma columns 16k-8 to 16k+7 and chroma columns
8k-4 to 8k+3. It trails V(k) by half a stripe because V(k+1) still changes
the right half of stripe k. H(0) of a CTU therefore finishes the right half of
the last stripe of the CTU to its left, and a flush pass finishes it at the
end of a CTU row. Windows outside the picture are skipped, so a partial last
CTU row or column needs no pass of its own.

The top edge of a CTU needs the bottom block row of the CTU above. The P side
at a horizontal CTU boundary is limited as the interface specification's
Legal parameters section states, so one block row is enough. That row goes to
the line store after the H pass that finishes it, and it comes back as above
context for the CTU below.

Units
-----

Every module is in its own file. SRAMs, clock gates and synchronizers are
used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Module
     - Count
     - Function
   * - ``pupuke_dbf``
     - 1
     - Top level, wiring only
   * - ``dbf_pkg``
     - package
     - ``LANES``, widths, tag, parameter word, settings and segment types
   * - ``dbf_input_writer``
     - 1
     - Takes ``recon_`` blocks, checks the tag against its own count,
       computes bank and word, queues up to three blocks in order and offers
       each to its bank through one write register per bank pair (banks b and
       b+4). Latches the picture registers at a picture start.
   * - ``dbf_param_writer``
     - 1
     - Takes ``param_`` transfers and writes each word when its macro has a
       free cycle. Owns both parameter macro ports.
   * - ``dbf_param_ram``
     - 2
     - ``fakeram7_256x32`` and its clock gate, one per direction
   * - ``dbf_bank_ram``
     - 8
     - ``fakeram7_64x256``, its clock gate and its read register. Bits 255:160
       are written 0.
   * - ``dbf_bank_arbiter``
     - 1
     - Grants one access per bank per cycle in the order that the interface
       specification's Requests that meet section gives
   * - ``dbf_stripe_scheduler``
     - 1
     - Sequences the V, H and flush passes, issues windows, keeps the
       in-flight scoreboard, reads the parameter words and signals final
       half-stripes and retired CTUs
   * - ``dbf_read_rotate``
     - 1
     - 1,280 bits from bank order into window order, as a three-level
       rotation by the bank of the window's first block and one fixed choice
       for chroma vertical windows
   * - ``dbf_edge_lane``
     - ``LANES``
     - Filters one segment at a time, with the decisions first and then one
       line per cycle, for HEVC and VVC luma (short and long filters) and
       chroma, clipped to 0 to 1023. Holds the segment in a four-line shift
       register.
   * - ``dbf_tc_beta_table``
     - ``LANES``
     - tc and beta tables of both standards, one inside each lane
   * - ``dbf_window_merge``
     - 1
     - Puts the lanes' filtered lines back into the window's blocks
   * - ``dbf_write_rotate``
     - 1
     - 1,280 bits from window order into bank order by the inverse rotation,
       into the write register beside each bank
   * - ``dbf_output_unit``
     - 1
     - Reads final blocks ahead of the port into a four-entry reorder
       buffer, sends them with their tags, and sends the bottom block row to
       the line store. ``filt_`` and the line-store write share one data
       register.
   * - ``dbf_line_store_if``
     - 1
     - Above-context reads, their returns into bank writes, and bottom-row
       writes
   * - ``dbf_ring_node``
     - 1
     - Ring node on ``ring_clk`` with the working registers and the eight
       committed copies
   * - ``dbf_settings_cdc``
     - 1
     - Settings store on ``core_clk``, four-phase handshake, status back to
       the ring
   * - ``dbf_reset_sync``
     - 2
     - Two-flop reset synchronizer per domain, bypassed by ``test_mode``
   * - ``dbf_sync``
     - one per bit
     - Two-flop synchronizer for each bit that crosses
   * - ``dbf_clock_gate``
     - 18 + ``LANES``
     - One per bank macro, bank read register, parameter macro and lane

Size
----

The RTL synthesizes to 148,984 cells in the flow, which are 148,974 standard
cells and the ten macros, at ``LANES`` = 4, the smallest lane count that the
specification allows (synthesis of run "release 1.4", RTL of commit e269cef).
The sign-off size check counts 139,276 of them, buffers and ties aside,
against its 150,000. Release 1.3, whose RTL keeps four set numbers and 150
bits in every settings copy, synthesized to 148,738 standard cells. These
figures replace the specification's first estimate of about 50,000 placed
cells (47,000 at synthesis, from about 10,900 named flops).

Each unit was synthesized alone by ``scripts/unit_cells.sh`` with the flow's
cell choices, which gave the figures below. The ring node, the settings
store, the scheduler, the input writer and the parameter writer were run on
the RTL of commit e269cef, and the other units on the RTL of release 1.2,
which no later commit changed. The units add up to 167,586 cells. The flat
synthesis removes or shares about 18,600 of them across unit boundaries,
such as the constant upper 96 bits of every bank word.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 10 48

   * - Unit
     - Count
     - Cells each
     - Flops each
     - What sets the size
   * - ``dbf_edge_lane``
     - 4
     - 16,069
     - 2,356
     - A segment of four lines of 16 pixels (640 flops), and a five-stage
       filter that carries about 150 bits of each line from stage to stage.
       Decisions, the long, strong and normal filters of both standards,
       the tc and beta tables, the luma-adaptive QP table and one clip per
       pixel position are built once per lane.
   * - ``dbf_write_rotate``
     - 1
     - 21,537
     - 1,336
     - A six-way one-hot select for each of the 1,280 bits of the eight
       bank write registers, and those registers with their enables
   * - ``dbf_read_rotate``
     - 1
     - 19,326
     - 960
     - An eight-way one-hot select for each of the 960 bits of the window
       register, and the four-way choice of direction and component that
       cuts two segments of 640 bits from the window
   * - ``dbf_stripe_scheduler``
     - 1
     - 14,142
     - 2,429
     - State of the eight H columns and their bank addresses (964 flops),
       window control and segment fields carried along the 13-cycle
       pipeline, the scoreboard, the staged parameter words and the choice
       among sixteen slice-field copies for each segment
   * - ``dbf_window_merge``
     - 1
     - 9,580
     - 1,449
     - Filtered lines of up to 24 pixels held until the last of a window's
       four lines returns, then placed into six blocks
   * - ``dbf_output_unit``
     - 1
     - 7,408
     - 1,211
     - Four reorder entries of 160-bit blocks with their tags and the one
       output register shared by ``filt_`` and the line-store write
   * - ``dbf_input_writer``
     - 1
     - 7,657
     - 1,580
     - The port register, three queue entries and one write register per
       bank pair, 160 bits each, and the 119-bit picture register
   * - ``dbf_ring_node``
     - 1
     - 6,162
     - 1,177
     - 28 working registers of 8 bits, four committed copies of the 150-bit
       settings set and four of the 31 slice-field bits, and the copy that
       crosses
   * - ``dbf_bank_arbiter``
     - 1
     - 4,884
     - 0
     - Six requesters onto eight bank ports, with 160-bit data and 6-bit
       addresses
   * - ``dbf_settings_cdc``
     - 1
     - 6,698
     - 1,234
     - Two copies of the 31 slice-field bits of each of the eight sets, one
       copy of the 119 picture-field bits of sets 0 to 3, the incoming copy
       and its compare with the current one, and the synchronizers
   * - ``dbf_param_writer``
     - 1
     - 1,907
     - 391
     - The 64-bit port register and a short word queue per macro
   * - ``dbf_line_store_if``
     - 1
     - 1,345
     - 247
     - One 160-bit above block and the line-store addresses
   * - ``dbf_bank_ram``
     - 8
     - 333
     - 163
     - The 160-bit read register, whose clock gate saves an enable per bit

Three properties of the kit and the design make the size about three times
the first estimate. Every flop of the kit is a DFFHQNx1, with no enable and
only an inverted output, so a register with an enable costs about three
cells. The design holds 21,756 flops, twice the estimate, mostly in the
lanes' five filter stages, the port buffers and the committed settings
copies. The wide one-hot selects of the rotations and the merge map to many
two-input gates. The first synthesis gave 196,778 cells, and narrower lanes
and smaller port buffers brought it to the frozen figure without removing
any function.

Global placement removes the 8,867 buffers that synthesis inserted, tie
cells are added, and repair, the clock tree and the port buffers then add
about 33,000 cells. Route 1 holds:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cells
     - Count
   * - Synthesized cells and tie cells
     - 131,731
   * - Hold buffers (repair and mending)
     - 15,598
   * - Repair buffers and cloned gates of placement and global route
     - 14,694
   * - Clock tree buffers and loads
     - 1,648
   * - Port and long-wire buffers
     - 915
   * - Scan buffers, lockup latch and SRAM clock buffers
     - 27
   * - Placed standard cells
     - 164,613

Pixel banks
-----------

A block of component c at block column gx of the picture and block row gy of
the CTU is stored in bank ``(gx + gy + 4*cr) mod 8``, where cr is 1 for Cr
and 0 otherwise. For chroma, gx counts chroma block columns. The above row is
gy = -1. Any eight consecutive blocks of one row or one column then lie in
eight different banks, so neither pass needs a transpose.

Storage is managed in half-stripes. A half-stripe is 8 luma columns of one
CTU row (luma block columns 2h and 2h+1, Cb and Cr block column h), 96 blocks
in all. Its slot is its sequence number from the picture start modulo 5, and
every unit computes the slot itself. Five slots hold the right half of stripe
k-1, stripe k and stripe k+1. They are filled and freed in order, and the
input writer waits for ``slot_release`` before it reuses one.

Each slot takes 12 words in every bank, starting at word 12s for slot s. In
each word the eight blocks fall in eight different banks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Blocks
   * - 12s + lc*4 + gy/8
     - Luma blocks of local column lc (0 or 1), one word for each group of
       eight block rows
   * - 12s + 8 + gy/8
     - Cb blocks, one word for each group of eight block rows
   * - 12s + 10 + gy/8
     - Cr blocks, in the same way
   * - 60 + 2*(h mod 2)
     - Above context, both luma blocks of half-stripe h of the row
   * - 61 + 2*(h mod 2)
     - Above context, Cb and Cr blocks of half-stripe h of the row

The five slots use words 0 to 59 and the above context uses 60 to 63. Half-
stripes h and h+4 of a row would put their above blocks into the same banks
and words, so at most four consecutive half-stripes of above context are held
at once. The line-store interface writes the four above blocks of a half-
stripe ahead of its H pass and signals ``above_written``, and the output unit
frees them with ``above_release`` once they have left.

Windows
-------

Each window that the scheduler issues reads up to six banks in one cycle and
sends its two segments to two lanes. A segment is four lines across one edge.

.. list-table::
   :header-rows: 1
   :widths: 8 12 38 20 9 13

   * - Pass
     - Component
     - Window
     - Segments
     - Blocks
     - Words read
   * - V
     - luma
     - one block row, block columns -2 to 3 of the stripe
     - x = 0 and x = 8
     - 6
     - 1
   * - V
     - chroma
     - one block row of Cb and of Cr, block columns -1 and 0
     - Cb and Cr
     - 4
     - 2
   * - H
     - luma
     - one block column, rows 4j-2 to 4j+3
     - y = 16j and 16j+8
     - 6 (5 at the CTU top)
     - 1
   * - H
     - chroma
     - one block column, rows 4j-1 to 4j+2
     - two edges
     - 4
     - 2

A pass has 32 luma and 16 chroma windows, so a stripe has 96 windows and 192
segments, and a CTU 768 windows and 1,536 segments.

Pipeline
--------

The window pipeline is fixed. Clock edge 0 is the end of the cycle in which
the filter read is granted.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock edge
     - Stage
   * - 0
     - Bank read, address and enable sampled by the macro
   * - 1
     - Read register beside each bank (218 ps of SRAM read plus the route)
   * - 2
     - Read rotation into the window register
   * - 3
     - Segment registers of the lane
   * - 4 to 8
     - Decision terms of one line per cycle, tc and beta from the parameter
       word through a three-stage table pipeline, and the decisions of each
       unit ready at edge 7 (luma and the first chroma unit) or 9 (the second
       chroma unit)
   * - 4 to 11
     - Lines 0 to 3, one per cycle, through a five-stage filter (pair sums,
       middle sum and delta, blend, filter values, clip). Line i leaves the
       lane at edge 8 + i.
   * - 12
     - Merge and write rotation into the write register beside each bank
   * - 13
     - Bank write

A bank read therefore reaches its filtered write in 13 cycles, within the
specification's 14. The RTL asserts this against
``dbf_pkg::READ_TO_WRITE_CYCLES``, and the testbench prints it as
``FIGURE read_to_write_cycles``.

The latency must be odd. Windows are issued only on even cycles, so every
write-back falls on an odd cycle and never meets a window read on the same
bank. A filter write has the highest priority and a filter read the next, and
with an even latency the two would meet and one window would have to slip,
which the fixed pipeline cannot absorb. Input, output and above-context
accesses take the banks that a cycle leaves free.

A lane takes a segment at edge 3, and its next segment can arrive at edge 7.
The lane holds the segment in a four-line shift register, from which line i
enters the filter at edge 3 + i, so every line has left the register before
the next segment is loaded and no second segment buffer is needed. The plan
first had decisions at edges 4 and 5, a three-stage filter and two buffers
used in turn; that version missed 889 ps by 100 to 150 ps at every stage in
a lane-level synthesis, so the filter was lengthened to five stages.

The lines pass through the five filter stages with only the values that a
later stage still needs registered beside them: the long filter's middle sum,
the middle and side references and each side's blend base and step, then the
seven long, six strong and four normal results of each side. The luma and
chroma strong filters share their pair sums and adders, and one clip per
pixel position serves the long, strong and normal filters under a per-segment
plan of filter type and clip radius. Decision values are saturated to the
widths that their tests need. Nine lines are in flight in a lane at once (four
in the shift register, four in the stages and one at the output), which is the
least that a line leaving 5+i cycles after the load allows.

Schedule
--------

The scheduler starts V(k) once ``stripe_written`` and
``param_stripe_written`` show that the stripe's blocks and parameter words are
in. H(k) follows V(k), and in CTU rows after the first it also waits for
``above_written``. The flush pass at a row end is an H pass with no V pass
before it. After the H pass over a half-stripe has written back its last
window, the scheduler raises ``half_final``, and the output unit may then read
that half-stripe and its above blocks out.

V windows of one stripe touch disjoint blocks. Consecutive H windows of one
column overlap by two blocks, and a bank word has no write mask, so the later
window must read what the earlier one wrote. A write sampled at the end of
cycle t+13 is seen by a read sampled at the end of cycle t+14, so dependent
windows must be issued at least 14 cycles apart.

The scheduler keeps a scoreboard of the windows issued in the last 13 cycles
(at most six) and never issues a window that reads a block one of them will
write. In the H pass it visits the four luma and the four chroma columns in
turn, which spaces windows of one column 16 cycles apart. Near the end of a
pass only luma columns remain, the spacing drops to 8 cycles, and the
scoreboard holds the window. V(k+1) windows, which touch none of the same
blocks, fill those cycles. The same scoreboard covers H(k) starting while
the last V(k) windows are in flight.

This relies on the edges of one direction being independent, which the
interface specification's Legal parameters section requires of the parameter
words. The block does not check it.

Parameter words
---------------

Each ``param_`` transfer carries the vertical and the horizontal word of one
index i, and the parameter writer writes them at the same address of the two
macros.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Macro address
     - ``64*(stripe sequence mod 4) + i``, the stripe sequence counting
       stripes from the picture start
   * - Vertical words of stripe k
     - Read by V(k), then released with ``vertical_words_release``
   * - Horizontal words of stripe k
     - Read by the right half of H(k) and the left half of H(k+1) or of the
       flush pass, then released with ``horizontal_words_release``
   * - Write rule
     - A scheduler read wins the macro, and the write waits for a free cycle
   * - Back-pressure
     - ``param_ready`` is low while the target region is still in use in
       either macro

Because horizontal words are indexed by the block columns that they belong
to, the flush pass finds its words in the last stripe's transfers and no word
is dead at the start of a row. A luma window reads one word and a chroma
window two, so a pass reads its macro in 64 of its 96 cycles and the writer
has the remaining cycles and the other macro. The scheduler drives the macro
address in cycle t and registers the word in cycle t+1, ahead of the decision
stages.

Settings sets
-------------

A parameter word names the set of the slice that holds its q0 samples with
its two bits 31:30 and the half of the CTU row in which those samples lie, so
each 64-row half of a stripe has four set numbers of its own and a stripe can
hold eight slices. The scheduler takes the half from the word's macro address
(bit 4 for a vertical word, bit 2 for a horizontal one), so the word and the
macros keep their width. A half of a 16-column stripe holds at most four
CTBs of 16x16, and slices hold whole CTBs, so every HEVC and VVC Main 10
slice layout fits.

A set holds slice fields (the deblocking disable flag and the six offsets,
31 bits), which differ from slice to slice, and picture fields (the VVC flag,
the LADF table, ``width8``, ``height8`` and ``ls_base``, 119 bits), which
hold for a picture. The LADF table is a sequence-level table in H.266, so it
is taken once per picture with the other picture fields. Numbers 0 to 3 carry
both kinds, and numbers 4 to 7 carry slice fields alone. The ring node keeps
one committed copy of each number. The core keeps two copies of the slice
fields of each number, sixteen in all, so that the stripes in the block can
keep a number's older contents while its new contents arrive, and one copy
of the picture fields of numbers 0 to 3, which only a picture start reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Action
   * - Working registers
     - Software writes them over the ring. Nothing reaches the core yet.
   * - Commit n
     - The ring node copies the working registers into committed copy n, the
       slice fields alone for n of 4 or more, and sets its valid bit.
       Commits are queued and sent in set-number order.
   * - Transfer
     - The copy crosses to ``core_clk`` over the four-phase handshake. A copy
       equal to the current contents of n in the core changes nothing; for n
       of 4 or more only the slice fields are compared. Otherwise it
       replaces the older slice copy of n, and the picture fields of n, once
       no stripe bound to that copy has vertical or horizontal words left in
       the block, and ``STATUS.commit_busy`` stays 1 until then.
   * - Binding
     - When a stripe's first parameter transfer is taken, each of its words is
       bound to the current contents of the number that it names. A number
       that the core does not hold yet is bound to its first commit.
   * - Use
     - A window waits until the copy bound to its word has arrived. A picture
       start waits until the set named by ``recon_tag[15:14]`` (0 to 3) has
       arrived, and takes that set's picture fields for the whole picture
       when the block is accepted. The lanes take the LADF table from the
       picture register.

A commit therefore takes effect from the first stripe whose first transfer is
taken after the commit has replaced its copy, and never within a stripe. The
ring node keeps the committed copies, so a reload after a core reset sends
exactly what was committed and never the working registers. The rules that
software follows are in the interface specification's Settings sets section.

Throughput
----------

The specification requires one CTU in at most 16,384/``LANES`` cycles, which
is 4,096 at the planned four lanes. For 8K at 120 Hz, a 7680x4320 picture
holds 7680/128 = 60 CTU columns and 4320/128 = 33.75 CTU rows, or 2,025 CTUs.
At 120 pictures per second that is 243,000 CTUs per second, and 1.125 GHz
gives 1,125,000,000/243,000 = 4,630 cycles per CTU. Counted as 34 whole CTU
rows (2,040 CTUs) it is 4,596. The specification's figure of 4,590 is below
both, and at four lanes the bound of 4,096 is tighter still.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Work
     - Per stripe
     - Per CTU
   * - Windows
     - 96
     - 768
   * - Segments
     - 192
     - 1,536
   * - Filter reads and writes
     - 1,016
     - 8,128
   * - Input writes
     - 192
     - 1,536
   * - Output reads, with the above blocks of rows after the first
     - 200
     - 1,600
   * - Above-context writes
     - 8
     - 64
   * - Bank accesses
     - 1,416
     - 11,328

A segment holds a lane for 4 cycles, so four lanes accept one window (two
segments) every 2 cycles. That is also the rate that the banks allow,
because a window's write-back takes the odd cycle. At that rate a CTU takes
768 x 2 = 1,536 cycles, and a stripe's 1,416 accesses use about 92% of its
192 x 8 = 1,536 bank cycles. While luma windows stream, only two banks are
free in each cycle, so input and output accesses wait for their banks. The
three-entry input queue with its bank-pair write registers and the
four-entry output reorder buffer absorb this, at some cost in rate. The
workload run (``FIGURE cycles_per_ctu``) measures it, and the measured
figures are recorded in the run records.

The buffer depths were chosen by that figure. A 16-entry reorder buffer gave
2,741 cycles per CTU, four entries give about 2,920 and three about 3,120, so
four entries are kept as the smallest depth that leaves a wide margin below
the 4,096 of four lanes. Three input queue entries are the fewest that still
take one block per cycle with a registered ``recon_ready``.

The workload run measures 2,918 cycles per CTU, and the testbench fails it
above 2,925. That bound is not a requirement but a regression bound on the
measured rate, with a margin of 7 cycles (0.24%). An output read that waits
for a bank cycle that it did not need costs about 12 cycles per CTU, which
the 4,096 of four lanes would never show. The figure came out the same from
random, all-zero and all-one start states, with other seeds and with a 1 ns
clock. If you change the design or the workload case, measure it again and
move the bound with it.

More lanes do not raise the window rate, which gives about 2,920 cycles per
CTU at four lanes and at eight. At ``LANES`` of 6 to 8 the bounds are 2,731,
2,341 and 2,048 cycles, which can be met only by cutting bank traffic, for
example by carrying the two overlap blocks of an H window inside the lane.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``core_clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - Everything but the ring node
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - Ring node and its side of the crossing

The two clocks are asynchronous. The settings handshake is the only data
crossing. The SDC bounds it with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` and uses no clock groups. Mode ``func`` holds
``scan_en`` and ``test_mode`` at 0, and mode ``shift`` holds both at 1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Input and output delay
     - Clock
   * - ``recon_``, ``filt_``
     - 355 ps
     - ``core_clk``
   * - ``param_``
     - 400 ps
     - ``core_clk``
   * - ``ls_``
     - 445 ps
     - ``core_clk``
   * - ``ring_in_``, ``ring_out_``
     - 2.5 ns
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 445 ps in ``func``, 2.0 ns in ``shift``
     - ``core_clk`` (``scan_out[7]`` on ``ring_clk``)
   * - ``core_rst_n``, ``ring_rst_n``
     - at most 889 ps to the first synchronizer stage in ``func``, 2.0 ns
       in ``shift``
     - own domain

Every data port is registered next to its pin, because the budgets leave
only 417 to 507 ps of the period inside the block after uncertainty. The
first pipeline stage has about 240 ps of derated SRAM read against the
862 ps left after uncertainty.
The SRAM views are typical only, so their paths carry a 10% derate and their
figures are estimates.

Synthesis maps the logic onto all three Vt flavours of the kit, and repair
may pick any of them, while every flop and clock gate is RVT and the clock
tree buffers are SLVT. The synthesized netlist is 15.5% SLVT and the routed layout of route 1
10.9%. At sign-off SLVT must be at most 35% and RVT at least 35% of cells.
After routing, the flow repairs the extracted design once more (slew, setup
and hold, with the clock fixes of the Clock tree section), routes it again
and then swaps every SLVT and LVT cell off the clock network to its RVT twin
where setup keeps 8 ps at every corner. The twins share their footprint and
pins, so the swap changes no wire. A driver whose loads then read over
288 ps (Liberty's 320 ps less 10%) takes its LVT twin, or SLVT where LVT is
not enough, if hold through it keeps 10 ps. ``scripts/vt_mix.tcl`` reports
the mix and the leakage of any database.

The flow's own SDC reads the ``func`` constraints and then frees
``scan_en``, with a 445 ps input budget and a 9 ns bound, so that repair
buffers the scan enable tree and repairs hold on the shift paths. The
sign-off modes hold it by case analysis.

Clock gating
------------

Each bank has two ``dbf_clock_gate`` instances, one for its macro and one
for its read register, and each parameter macro and each lane has one, 22
in all at ``LANES`` = 4. Each wraps the kit's integrated clock gate cell
(ICGx1), with its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enable
   * - Bank macro
     - ``chip_enable`` of the bank, or ``core_reset``
   * - Bank read register
     - A read of the bank in the cycle before, or ``core_reset``
   * - Parameter macro
     - A read or a write of that macro, or ``core_reset``
   * - Lane
     - A segment arriving or held in the lane, or a line leaving it, or
       ``core_reset``

Reset opens every gate because flops are reset through their D input (ASAP7
has no scan flop with an asynchronous reset), and a flop behind a closed gate
would otherwise keep its old state.

A macro's ``ce_in`` is high only in a cycle with a granted access, so a bank
draws its access power only for scheduled accesses. During core reset the
gate is open but ``ce_in`` is low, and no macro is read or written. This rule
is seen only at the macro pins and in the power figure, never at a port of
the block, so the testbench checks it through the SRAM models, which count
every clock edge at which ``ce_in`` is high. Every run fails if a macro is
accessed from the fifth ``core_clk`` edge after ``core_rst_n`` falls until
the synchronized reset ends. The fourth edge is left out, because an access
granted in the cycle before the reset acts still reaches its macro there.

Clock tree
----------

Each clock has its own tree, built after placement. The root buffer is a
BUFx16f, the trunks are BUFx12f and the leaf buffers BUFx8, all SLVT, with
sink clusters of at most 20 registers within 40 um. SLVT buffers take about a
quarter off the insertion delay of the thirteen levels that the ungated
registers need. The builder estimates clock wires on M5, where the global
router puts the trunks (M4 to M7).

These are the tree's targets, with the figures of the last whole build
(release 1.0, run eco 8, and release 1.1, whose build repeated trial 3 of the clock tree build record) at the slow corner on extracted parasitics unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 26 16 22 36

   * - Figure
     - Target
     - Measured
     - Held by
   * - Slew at every pin of the tree
     - 60 ps at SS and FF
     - release 1.0: 62.2 ps at SS and 61.8 ps at FF (4 and 2 pins over). Release 1.1: 51.9 ps at SS and 47.7 ps at FF, none over.
     - ``make clock-check``, which fails above the limit. The tree step
       holds 48 ps and global route 56 ps (below).
   * - Port registers from the mean arrival
     - 44.45 ps
     - release 1.0: 39.3 ps at SS. Release 1.1: 30.6 ps at SS (sign-off), with no register moved.
     - The sign-off ``clocks`` check (the specification's bar, 5% of the
       period).
   * - Other registers
     - no bar
     - release 1.0: 111.4 ps of skew at SS and 85.1 ps at FF. Release 1.1: 92.5 ps at SS and 70.7 ps at FF.
     - Setup and hold, which are timed on these arrivals in every mode and
       corner.
   * - Mean of each gated branch from the ungated mean
     - no bar
     - release 1.1: -15.6 to +2.8 ps at SS and -22.8 to -3.0 ps at FF.
     - Reported by ``make clock-check``.
   * - Mean insertion delay
     - about 400 ps
     - release 1.0: 367.5 ps for ``core_clk`` at SS, midway between early and late (sign-off timing). Release 1.1: 377.2 ps at SS and 258.5 ps at FF on the same reading, and 404.8 ps and 276.7 ps on the clock check's latest arrival.
     - Reported by ``make clock-check``.

The first plan held every register within 44.45 ps of the mean (88.9 ps of
global skew) and each gated branch within 10 ps. Neither is a bar of the
specification, which asks it of the port registers only, and no build met
them: release 1.0 read 111.4 ps of skew at SS and 85.1 ps at FF. Setup and
hold are timed on the arrivals that the tree gives, so a register far from
the mean costs slack on its own paths and nowhere else, and the figures are
reported, not held. The port registers keep their bar because the top
budgets every port from one latency.

Slew targets
~~~~~~~~~~~~

The tree is judged three times before the extraction, each time on the
best estimate that the stage has, and each target leaves room for the
spread between that estimate and the extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Stage
     - Estimate
     - Target
   * - Tree
     - Trunk nets on M5's figure, nets that reach registers or macros on the
       clock figure fitted to the extraction (``flow/clock_wire_rc.tcl``),
       since the router puts those on the signal layers, mostly M2 and M3
     - 48 ps. On trial 2 of the clock tree build record, the extraction read at
       most 1.25 times the tree step's slew at the 99th percentile of the
       pins between 45 and 50 ps, and 48 ps times 1.25 is 60 ps
   * - Global route
     - The guides, with the platform's layer figures
     - 56 ps. The guides read the clock nets about 5% heavy on average, and
       for the pins over 50 ps on the guides the extraction read at most
       1.09 times as much
   * - Routed repair
     - The extraction
     - 54 ps for the repair, and the check that follows it fails above
       60 ps

A few nets fall outside both ratios, because the router takes a longer
path than the estimate assumes. Where such a net's driver is already at
BUFx24, only a buffer on the wire helps, so the routed repair and its check
put one halfway to the loads that are over.

The cluster limits stay at 20 registers within 40 um. On trial 2, 22 of the 22,065 register clock pins read over
48 ps extracted, and all but 8 under 50 ps. Those 8 hang on one leaf of bank
7's register clock (up to 61.4 ps), and that was its route: it read 39.8 ps
at the tree step and 67.4 ps on the guides. Smaller clusters would have added a level to every branch for one
leaf, so such leaves are caught by their drivers at global route instead.

Tree step
~~~~~~~~~

The builder would put the ten SRAM clock pins on a tree of their own and
clock them far from their registers. The flow therefore takes each macro's
clock gate off the net before the tree is built and places it 1 um outside
the macro edge that holds the clock pin, with a BUFx8 after it, because an
ICGx1 alone gives about 360 ps of slew into the 25 fF pin at the slow
corner. Once the register tree is built, it hangs each gate on the net one
level above the register leaf buffer nearest to it, so that the gate and its
buffer stand in for that leaf buffer's delay.

The flow then puts a BUFx12f at each clock pin, because the port's driver
alone reaches the root buffer over a long wire (the ``core_clk`` port's own
net read 86.1 ps on release 1.0), and splits each net that the builder left
over 55 ps on its own estimate with a BUFx12f at the centre of its sinks.
Every clock net over the 48 ps target then has its driver stepped up in
SLVT, BUFx24 at most for buffers and ICGx5 for clock gates. A buffer still
over at BUFx24 gets a twin beside it on the same input net for the farther
half of its loads, so that no load gains a level, and a net with fewer than
four loads gets a BUFx12f halfway to the loads that are still over. Each
round judges trunk nets before leaf nets, and the rounds repeat until no
net changes.

The lane gates and the bank read-register gates stay on the register tree,
and the tree below each of them is built with the rest. The builder leaves
the lanes about 50 ps early at the slow corner, so the flow then moves each
of these gates onto the trunk net within 60 um whose arrival brings the mean
of its registers closest to the mean of the ungated registers, and repairs
the slew again.

Port registers last: the registers of one leaf that lie more than 41.45 ps
(the bar less 3 ps) from the mean get a leaf buffer of their own on the
net of their branch within 60 um from which they arrive closest to the
mean, or their whole leaf is hung there where they are all its loads. This
uses the builder's estimate, whose mean insertion delay came within 3 ps of
the extraction on release 1.0. The slew is repaired once more, the SDC is
read again so that the port budgets count from the mean clock arrival, and
only then are setup and hold repaired. The flow skips the stock repair after
the tree and repairs in its own step instead.

At global route, the clock drivers whose nets the guides leave over 56 ps
are stepped up before the repair of the data nets, and the incremental route
that follows legalizes them and routes their nets again. Hold repair there
is bounded by a budget of 0.4% of the instances in buffers, and the misses
that it leaves are mended with buffers at the failing pins.

The data nets are repaired there to 220 ps of load slew on the guides. On
release 1.1, loads whose slew the wire sets (FF at 85% of SS or more) and
that read 220 to 290 ps on the guides read up to 1.31 times as much on the
extraction, and 288 ps over 1.31 is 220 ps. Such a net is best split at
this step. The routed repair finds its loads on the extraction but places
buffers by its own estimate from placement, which read the 49 loads of
``place38099`` at 197 ps at most against 319 ps extracted, so it left that
net whole, and a faster twin does not shorten the wire.

The routed repair still holds every clock net to 54 ps on the extraction
and keeps its port-register move for a register over the bar. Its changed
trunk nets are guided on the clock layers, M4 to M7, like the first route,
and its changed leaf nets on the signal layers, because the global router
gives a net that reaches a register clock pin the signal range in both the
full and the incremental route. A trunk net that the repair routes again can
still come out slower than its repair judged it. On release 1.1,
``clknet_6_30_0_core_clk_regs`` read 52.5 ps on its old wire once its driver
was stepped up, and 60.7 ps on its new route, whose guides held 66 um of M4
against 40 um in the first route.

The repaired database is therefore routed and extracted, and then checked
in rounds. Each round steps up the drivers of clock nets over 54 ps on the
extracted wires, puts a BUFx12f halfway to the loads of a net still over at
BUFx24, times hold again with those edits, and gives every functional
endpoint under the hold margin a ``BUFx2`` RVT at its pin for each 10 ps
that it lacks, where setup keeps 20 ps a buffer. An endpoint that was under
the margin before the clock edits keeps that reading, because the edited
clock nets are only estimated until they are routed. One incremental route
serves both kinds of edit. A round with nothing to mend ends the stage, and
the third round only checks: the stage fails if a clock pin is over 60 ps
or hold is negative on the extracted wires.

Before each of these routes, the nets whose wire meets a pin only inside a
router worker (7 by 7 global-route cells) without one of the pin's access
points lose their wires and are routed again. The router's first pass on a
routed database reads every routed net in every worker and stops
(DRT-1231) at such a pin. On release 1.1 the planar M2 wire of two scan
enable nets met the bar of an SDFHx1 pin at a worker edge, 1 um from the
pin's access point.

Hold margin
~~~~~~~~~~~

The block is closed to 10 ps of hold at SS, TT and FF in both modes, in the
sign-off command's slack figures. These already include the 8 ps hold
uncertainty and the 5% early derate on cells and nets of the SDC, so the
10 ps is kept for what the block's own timing does not see:

* coupling on short hold paths, since no crosstalk analysis is run, and a
  neighbour switching the other way speeds a victim up;
* the chip's extraction of the block's nets, with its own routing and power
  straps over the block, against the block's extraction alone;
* the difference between flat timing at the top and the block's timing,
  which has read hold inside an ASAP7 block 4 to 6 ps worse at the top than
  alone (the sign-off command's notes on closing, ASAP7 at 20,000 cells and
  more).

The flow repairs hold with 20 ps on estimates at the tree and global-route
steps, mends the shift mode to 10 ps on the extraction before the routed
repair, and holds functional hold to 10 ps on the extraction of the routed
result in the check rounds above. The shift paths are timed there too,
because the flow's SDC leaves ``scan_en`` free.

Data slew margin
~~~~~~~~~~~~~~~~

Data pins are held to 288 ps, 10% under Liberty's 320 ps, at SS, TT and FF
in the sign-off command's figures. The 10% covers the difference between
the block's extraction and the chip's, whose routing and straps pass over
the block. Three steps hold the bar. Global route repairs loads to
220 ps on the guides, which read wire-bound loads up to 1.31 times fast
(above). The routed repair repairs slew with a 10% margin on the extraction,
and the threshold recovery ends by giving a driver whose loads still read
over 288 ps its LVT or SLVT twin, where hold through it keeps 10 ps.
Release 1.4 meets the bar at every corner, with 287.2 ps at SS
(`release 1.4 record <../runs/release_1_4.rst>`_). None of the three steps
splits a net whose load alone sets the slew, and the recovery's last step
looks only at RVT and LVT drivers, so an SLVT driver of many inputs (release
1.3 missed the bar on one ``BUFx5`` with 70 inputs) stays over. A split of
such nets at placement or global route is the step still missing (a limit of
32 on every net cost 300 ps of setup at global route).

Resets
------

Either reset pin may change at any time. Each pin is asserted and released
through a two-flop synchronizer in its own domain, and the reset acts
synchronously. The core reset passes a third flop, and the port units clear
their port flops from the second, one cycle ahead, so that no handshake
output runs through the reset net. ``test_mode`` selects the pin in place of
the synchronizer. The clocks must run during reset, because no flop is
cleared without a clock edge. The edges at which each reset acts and its
effects are in the interface specification's Resets section, and the minimum
lengths follow from these terms.

.. list-table::
   :header-rows: 1
   :widths: 58 24 18

   * - Term
     - Cycles
     - Time
   * - Reset synchronizer, two flops plus one cycle for the asynchronous pin
       edge, and on the core side the third flop
     - 4 ``core_clk`` or 3 ``ring_clk``
     - 3.6 ns or 15 ns
   * - Clock gates open, because the gate latches its enable
     - 1 ``core_clk``
     - 0.9 ns
   * - Window pipeline from bank read to bank write
     - 13 ``core_clk``
     - 11.6 ns
   * - Handshake on the core side, where the request's rise and fall each
       cross two flops plus the edge (3 cycles) and get a registered reply
       (1 cycle)
     - 8 ``core_clk``
     - 7.1 ns
   * - Handshake on the ring side, the same for the acknowledge's rise and
       fall
     - 8 ``ring_clk``
     - 40.0 ns
   * - One pass of the four-phase handshake
     - 8 + 8
     - 47.1 ns

The core reset must clear the gates and the pipeline, and it must let a
handshake that it interrupts finish its pass, so that neither side acts on a
request or acknowledge from before the reset. One pass is 47.1 ns, or 53
``core_clk`` cycles, and the 14 cycles of gates and pipeline run during it.
The core reset therefore needs 4 + 53 = 57 ``core_clk`` cycles (50.7 ns),
and the minimum is set at 64 ``core_clk`` cycles (56.9 ns).

The ring reset must let a transfer in progress finish or drop cleanly, which
again takes one handshake pass. One pass is 9.4 ``ring_clk`` cycles, so the
ring reset needs 3 + 10 = 13 ``ring_clk`` cycles (65 ns), and the minimum is
set at 16 ``ring_clk`` cycles (80 ns). Each reset has its own minimum when
both are asserted.

Scan
----

The design is full scan. After synthesis every flop is swapped for its scan
twin, with its shift input held on its own output, and after global
placement the flops are stitched into eight chains by location. The flops
are cut by x into eight strips of equal count, from west to east. Within a
strip the chain runs north along the west half and back south along the
east half, row by row in bins of 5 um, so that it starts and ends near the
south edge. Within each half the flops behind one clock gate (a lane, the
registers of a bank, or no gate) are taken together, with a row order of
their own, and the gates follow one another by their mean y. A shift link
between two gates sees the skew between two branches of the tree and the
on-chip variation of their unshared paths, so a chain passes from one gate
to the next only where a group ends. Chain 7 takes the westernmost strip,
which lies nearest the ring flops, and is shortened by their number so that
all chains stay within one flop of each other. A BUFx2 drives each chain
from its ``scan_in`` pin and another drives each ``scan_out`` pin, both on
the south edge.

In mode ``shift`` both clocks run at 100 MHz. The ring flops close chain 7
behind a lockup latch (DLLx1, clocked by the last core flop's clock) that is
transparent while ``core_clk`` is low, which keeps the shift from core flops
into ring flops free of a hold race between the two clock trees. No chain
ends on the first stage of a synchronizer, and the last flop of chain 7 is
a ring register. The chain lengths are given in the integration notes.

Floorplan
---------

The die is a rectangle whose height is 1.25 times its width, so that the west
edge, where every wide interface enters, is the long one. The core is sized
so that cells and macros fill 48% of it, which leaves room for the rotation
networks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Bank macro ``fakeram7_64x256`` (kit LEF)
     - 33.25 x 46.8 um, 1,556.1 um2
   * - Parameter macro ``fakeram7_256x32`` (kit LEF)
     - 8.36 x 42 um, 351.1 um2
   * - Macros, 8 banks and 2 parameter macros
     - 12,448.8 + 702.2 = 13,151 um2
   * - Standard cells of the frozen synthesis, scan flops included
     - 19,448.2 um2
   * - Core area, (19,448.2 + 13,151.0) / 0.48
     - 67,915 um2
   * - Core width, the square root of 67,915 / 1.25, in 0.054 um sites
     - 4,316 sites, 233.064 um
   * - Core height, 1.25 x 233.09, in 0.27 um rows
     - 1,079 rows, 291.33 um
   * - Die, with a 1.08 um margin on every side
     - 235.224 x 293.49 um, 69,036 um2

The outline was fixed at RTL freeze. The standard-cell area is that of the
synthesized netlist after the scan flops replace the plain flops (17,504.5
um2 before the swap), because those are the cells that the floorplan starts
with. The core is 1.2500 times as high as it is wide and its starting
utilization is 48.0%. With the margins the die is 1.2477 times as high as it
is wide.

Both macros have every pin on one long edge on M4, with the read outputs at
one end, the write data in the middle and the address, enables and clock at
the other end. Banks 0 to 3 stand along the north edge and 4 to 7 along the
south edge, flush with the core edge, in mirrored pairs (0 and 1, 2 and 3, 4
and 5, 6 and 7) whose pin edges face a shared channel of 12 um. In the north
row the west bank of a pair is placed MY and the east bank R0. In the south
row they are R180 and MX, so that in both rows the read outputs lie at the
channel mouth next to the centre band. A pair is 78.5 um wide. In each row
the west pair starts at the 10 um corridor and the east pair is flush with
the east edge, which leaves a gap of 66.1 um between the pairs. The centre
band between the bank rows is 197.7 um tall. Every macro has a halo of 2 um
that no row enters.

The two parameter macros stand one above the other at the west of the
centre band, 10 um apart about its middle, with the horizontal macro above.
Their west edge is 40 um in from the core edge, which leaves the 10 um
corridor and a 30 um strip for the port logic. Both are placed MY, so that
their pins face east. The scheduler's word registers are their only
readers, and they feed the lanes further east, while the parameter writer
drives the write ports from registered port data at the west edge and waits
for a free cycle. The read is the path that carries the SRAM's 10% derate
into logic, so the pins face the readers. In route 1 the reader flops lie
between 27 and 62 um from the west core edge, and the write and address
drivers near 15 um. The worst read path there has 196 ps of setup slack at
the slow corner and the worst write input 228 ps.

The flow places the standard cells with no region or bound, so the placer
decides where each unit lies. In route 1 the lanes lie across the middle of
the centre band, the read rotation and the read registers of banks 2 to 7
beside the south row, those of banks 0 and 1 about 60 um below their row,
and the write rotation, the merge and the write registers of all eight
banks beside the north row. The scheduler,
the settings store, the ring node and the output unit lie west of the lanes
near the parameter macros, and the port units along the west edge. The
read and write registers of a bank therefore do not sit at its channel
mouth, and the registers of the far row are up to about 190 um from their
macro.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Flops of (route 1)
     - x (um)
     - y (um)
   * - Lanes 0 to 3
     - 97 to 185
     - 136 to 145
   * - ``dbf_read_rotate``
     - 132
     - 55
   * - ``dbf_write_rotate``
     - 102
     - 239
   * - ``dbf_window_merge``
     - 127
     - 242
   * - ``dbf_stripe_scheduler``
     - 48
     - 158
   * - ``dbf_settings_cdc``
     - 44
     - 91
   * - ``dbf_ring_node``
     - 32
     - 82
   * - ``dbf_output_unit``
     - 48
     - 73
   * - ``dbf_input_writer``
     - 51
     - 233
   * - ``dbf_param_writer``
     - 15
     - 192
   * - ``dbf_line_store_if``
     - 9
     - 193

The figures are the mean placement of each unit's flops.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Edge
     - Pins
     - Order and layers
   * - West
     - 784
     - North to south in the order of the loop-filter spine: ``recon_``,
       ``param_``, ``ls_`` (read request, read return, write), ``filt_``.
       Each bus starts at bit 0, with its handshake first. Pins alternate
       between M4 and M6 at a pitch of 0.370 um, from 2 um below the north
       corner to 2 um above the south corner. The 293 um edge has about
       eight M4 tracks per pin.
   * - South
     - 40
     - ``core_clk`` in the middle of the gap between the south bank pairs
       (x = 122.6 um), and west of it, from x = 2 um at a pitch of 0.5 um
       and alternating between M5 and M7: ``ring_clk``, ``ring_rst_n``, the
       ring input and output, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` and ``core_rst_n``

RTL freeze
----------

The RTL was frozen at commit 03ef583, once the lanes and port buffers had
been narrowed and the synthesized netlist (139,811 cells) passed the size
check. The outline above and the pin order in ``flow/pupuke_dbf.pins`` were
frozen with it. From then on every RTL change must cite its reason (a report,
a review finding or a failing test) in its commit, and line and branch
coverage run in CI. Three changes have come since, all in the settings
path. Commit 52687a1 gives each settings set two copies in the core, bound
to each stripe when its first parameter transfer is taken, and lets a chroma
window ignore the set of a word whose edge it does not filter. The bench
runs ``settings_order`` and ``picture_edges`` fail without it. Commit
e8411cc judges a commit over two registered cycles before it is stored.
Commit e269cef gives each half of a CTU row four set numbers of its own and
moves the LADF table to the picture fields, so that HEVC CTBs of 16x16 with
a slice per CTB row are served. The 16x16 pictures of ``hevc_slices`` need
it. Outline and pins are unchanged.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Standard-cell rails, on both layers along every row
   * - M5
     - 0.12
     - 5.4
     - Straps over the core, which also cross the banks' M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - Straps over the core
   * - M7
     - 0.544
     - 10.8
     - Straps joining M6 to the top's mesh
   * - M8, M9
     - 1.6
     - 21.6
     - Straps of the top's mesh over the block, which are also the block's
       supply pins

Each pitch holds one VDD and one VSS strap. The rails connect to M5 through
stacked vias. The cuts of the M6 to M7, M7 to M8 and M8 to M9 vias are set
at a pitch of 0.078, 0.078 and 0.114 um, wider than the tool's default,
because the default breaks the kit's via spacing rules. Over each macro the
M5 straps connect to the macro's M4 supply stripes.

Signals stop at M7. The straps are sized for 3% static drop per rail, which
is 21 mV at the typical 0.7 V. Sign-off adds 2.0 mW per bank and 0.8 mW per
parameter macro to the power that Liberty gives. Liberty's clock-pin energy
(1.345 pJ on each clock edge) alone is about 3 mW for a macro clocked in
every cycle, so the straps over the bank rows are sized for about 5 mW per
bank and 4 mW per parameter macro, 48 mW (69 mA) in all, plus the cells. The
drop on the routed layout of route 1, with the workload's power of 82.5 mW,
is 0.85% on VDD and 0.80% on VSS.
