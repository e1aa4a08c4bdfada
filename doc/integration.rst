Pupuke-DBF integration notes
============================

Pupuke-DBF is the in-loop deblocking filter of the loop-filter spine. It
takes reconstructed blocks from reconstruction, returns final blocks towards
SAO and ALF, keeps the bottom block row of each CTU row in the shared line
store, and takes its slice settings from the chip's register ring. It is
delivered as one flat hardened block on ASAP7. Its ports, formats and
registers are given in the interface specification, and these notes say what
you must provide around it.

The settings rules and the measured figures in these notes are those of the
current RTL (commit e269cef), which gives each half of a CTU row four set
numbers of its own, eight in all, and takes the LADF table with the picture
fields. Release 1.3 (commit e8411cc) has four set numbers and other software
rules, so it must not be integrated with these notes.

The figures come from run "release 1.4", the layout of the current RTL, which
is signed off. One ``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record -j 7"``
was run in a clean clone of commit e81e8e7, with the build of run release 1.4
in its build folder. No stage input had changed since e269cef, so no stage was
built again. The run ended ``SIGNOFF PASS pupuke_dbf: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and the
release run on the same results, ``signoff run signoff/pupuke_dbf.toml
--release``, ended ``SIGNOFF PASS pupuke_dbf: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. Every own
check of the block passed on the same results, among them the floorplan
check, both Vt reports, the clock check in both modes at SS and FF, the
four-state run, the scan shift and the 24 reset runs from a random start
state. Setup, hold and port skew are met in both modes at every corner. The
worst setup slack is 3.8 ps (SS, mode ``func``) and the worst hold slack
10.0 ps (FF, both modes).

Each table names its run ("release 1.4, e269cef") and the report that its
figures were read from. One figure is not reported for release 1.4, the
setup margin of ``filt_ready``, which is named under Port budgets with its
release 1.0 value. Figures that rest on the SRAM models are estimates, because the kit's
SRAM views are typical only.

Outline and pins
----------------

The die is 235.224 um wide and 293.49 um tall (69,036 um2), with the long
edge west, and it was fixed at RTL freeze. Signals use M1 to M7 only. The M8
and M9 straps over the block are its supply pins and belong to the top's
mesh, so the top routes only power over the block on those layers.

The 784 pins of the wide interfaces lie on the west edge in the order of the
loop-filter spine, and the 40 clock, reset, ring and scan pins on the south
edge. Every bus runs from bit 0, and each interface puts its handshake pins
first. West pins alternate between M4 and M6 at a pitch of 0.370 um, and
south pins between M5 and M7 at 0.5 um. The order was frozen with the RTL
and is the same in every later run.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 22 26

   * - Edge
     - Pins, in order
     - Count
     - Position (um)
     - Run
   * - West
     - ``recon_valid``, ``recon_ready``, ``recon_data[0:159]``,
       ``recon_tag[0:15]``
     - 178
     - y = 291.5 down to 226.1
     - release 1.4, e269cef, LEF view
   * - West
     - ``param_valid``, ``param_ready``, ``param_data[0:63]``
     - 66
     - y = 225.7 down to 201.7
     - release 1.4, e269cef, LEF view
   * - West
     - ``ls_rd_valid``, ``ls_rd_ready``, ``ls_rd_addr[0:17]``
     - 20
     - y = 201.3 down to 194.3
     - release 1.4, e269cef, LEF view
   * - West
     - ``ls_rdata_valid``, ``ls_rdata_ready``, ``ls_rdata[0:159]``
     - 162
     - y = 193.9 down to 134.4
     - release 1.4, e269cef, LEF view
   * - West
     - ``ls_wr_valid``, ``ls_wr_ready``, ``ls_wr_addr[0:17]``,
       ``ls_wr_data[0:159]``
     - 180
     - y = 134.0 down to 67.8
     - release 1.4, e269cef, LEF view
   * - West
     - ``filt_valid``, ``filt_ready``, ``filt_data[0:159]``,
       ``filt_tag[0:15]``
     - 178
     - y = 67.5 down to 2.0
     - release 1.4, e269cef, LEF view
   * - South
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0:7]``, ``ring_out_valid``, ``ring_out_data[0:7]``,
       ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``,
       ``core_rst_n``
     - 39
     - x = 2.0 to 21.0, west to east
     - release 1.4, e269cef, LEF view
   * - South
     - ``core_clk``, between the south bank pairs
     - 1
     - x = 122.6
     - release 1.4, e269cef, LEF view

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Pin
     - Function
     - Shift
     - Notes
   * - ``core_clk``
     - 1.125 GHz (889 ps)
     - 100 MHz
     - Timed with a BUFx4 driving the pin
   * - ``ring_clk``
     - 200 MHz (5.0 ns)
     - 100 MHz
     - Asynchronous to ``core_clk``, timed with a BUFx2 driving the pin

Each clock has its own tree inside the block. The insertion delay below is
the delay from the clock pin to the clock pins of the block's registers, with
extracted parasitics. It is taken midway between the early and the late
arrival under the 5% on-chip variation, as the sign-off port-budget check
takes it, and the SRAM clock pins are left out. Modes ``func`` and ``shift``
give the same figures. The ``core_clk`` registers include the scan lockup
latch.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 12 12 28

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Run
   * - ``core_clk``
     - SS
     - 21,803
     - 343.0
     - 375.4
     - 427.4
     - release 1.4, e269cef, sign-off timing
   * - ``core_clk``
     - TT
     - 21,803
     - 270.5
     - 296.8
     - 335.1
     - release 1.4, e269cef, sign-off timing
   * - ``core_clk``
     - FF
     - 21,803
     - 232.5
     - 256.8
     - 288.8
     - release 1.4, e269cef, sign-off timing
   * - ``ring_clk``
     - SS
     - 1,180
     - 148.7
     - 153.7
     - 160.2
     - release 1.4, e269cef, sign-off timing
   * - ``ring_clk``
     - TT
     - 1,180
     - 115.6
     - 120.4
     - 126.1
     - release 1.4, e269cef, sign-off timing
   * - ``ring_clk``
     - FF
     - 1,180
     - 98.1
     - 102.8
     - 108.0
     - release 1.4, e269cef, sign-off timing

The port budgets count from the mean. You must balance the clock at the
neighbours' port registers against this block's mean insertion delay at each
corner (the Mean column above), so that a neighbour's register and this
block's registers see the same edge. The specification's target puts the
block's port registers within 5% of the period (44.45 ps) of the mean, and
every port register meets it on release 1.4. The farthest of the 661
``core_clk`` port registers in mode ``func``
(``g_bank[2].u_bank.read_data[146]``) is 31.0 ps from the mean at SS,
26.0 ps at TT and 23.7 ps at FF, and the 986 ``ring_clk`` port registers are
all within 6.5 ps of their mean at every corner.

The slew at the register clock pins is at most 47.0 ps at TT on release
1.4, against the kit's 60 ps. The block's own clock check
(``scripts/clock_check.tcl``) reads every pin of both trees with the
hand-off SPEF in both modes, and on release 1.4 no pin of either tree is
over 60 ps at SS or FF. The two modes give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree, own clock check
     - Worst pin at SS (ps)
     - Worst pin at FF (ps)
     - Run
   * - ``core_clk`` (25,004 pins)
     - 53.0
     - 48.7
     - release 1.4, e269cef, own clock check
   * - ``ring_clk`` (1,331 pins)
     - 39.2
     - 31.6
     - release 1.4, e269cef, own clock check

Port budgets
------------

Every data port is registered next to its pin, and no output depends
combinationally on an input. The budgets below give each side of a
boundary its own share of the cycle. The input delay is the time that the
neighbour may take from its clock edge to this block's pin, and the output
delay is the time that this block leaves to the neighbour from the pin to
its register, both counted from the mean clock arrival above. Hold is timed
with external delays of 0 in both directions, so the neighbour needs no
minimum delay on its outputs, and this block's outputs change no earlier
than their hold slack after the mean clock edge. The neighbour must
register its side of every handshake as well, and drive each input at least
as strongly as the cell named.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 14 14 24

   * - Interface
     - Budget, in and out
     - Driver and load
     - Setup slack at SS, in / out (ps)
     - Hold slack at FF, in / out (ps)
     - Run
   * - ``recon_``
     - 355 ps
     - BUFx4, 5 fF
     - 220.7 / 260.5
     - 14.7 / 92.4
     - release 1.4, e269cef, sign-off timing
   * - ``filt_``
     - 355 ps
     - BUFx4, 5 fF
     - not reported / 112.0
     - 26.4 / 78.2
     - release 1.4, e269cef, sign-off timing
   * - ``param_``
     - 400 ps
     - BUFx4, 5 fF
     - 173.2 / 185.3
     - 19.4 / 102.4
     - release 1.4, e269cef, sign-off timing
   * - ``ls_``
     - 445 ps
     - BUFx4, 10 fF
     - 5.8 / 21.6
     - 13.7 / 60.3
     - release 1.4, e269cef, sign-off timing
   * - ``ring_in_``, ``ring_out_``
     - 2.5 ns on ``ring_clk``
     - BUFx2, 5 fF
     - 1,338.0 / 1,775.9
     - 25.8 / 70.1
     - release 1.4, e269cef, sign-off timing
   * - ``scan_in``, ``scan_out``
     - 445 ps in ``func``, 2.0 ns in ``shift``
     - BUFx2, 5 fF
     - 119.7 / 11.5
     - 20.2 / 109.4
     - release 1.4, e269cef, sign-off timing

The line-store budget is the largest because its path crosses the spine.
The input slack is that of the worst register input whose worst path starts
at one of the interface's pins, and the output slack that of the worst
output pin, both in mode ``func``. The line-store input figure is that of
``ls_wr_ready``, on its path to ``u_output_unit.filt_data[42]``, so that pin
fails at SS if it arrives more than that margin after its budget. The other
line-store inputs have at least 90.8 ps. At SS the worst setup path of the
block runs from ``u_merge.control[16]`` to
``u_write_rotate.filter_write_data[518]`` (3.8 ps) and touches no port. At
TT and FF the worst setup path of the block starts at ``ls_wr_ready`` and
ends at ``u_output_unit.filt_data[25]``, with 112.9 ps and 168.3 ps.

The setup margin of ``filt_ready`` is not reported for release 1.4. None of
the registers that it reaches has its worst setup path starting at that pin
at any corner, and the timing report lists only each register's worst
path.
On release 1.0 (eco 8, 2f73b53) it had 15.7 ps at SS.

Every port meets hold in both modes at every corner. In mode ``func`` the
least margin at a pin is that of ``ls_rdata[61]`` at FF (the line-store
input figure in the table, 13.7 ps). The hold check of ``core_rst_n`` is
dropped in mode ``func``, because the pin is asynchronous. In mode
``shift`` its first synchronizer stage has 11.0 ps at FF, the least margin
at a pin in that mode. The worst hold path of the block lies inside the
core and touches no port. It runs from ``u_scheduler.segment_fields[1439]``
to lane 3's ``ladf[38]`` (``g_lane[3].u_lane.ladf[38]``), with 10.0 ps at
FF in both modes.

Resets
------

You can assert and release either reset at any time, because each is
synchronized in its own domain. Both clocks must run while ``core_rst_n`` is
low, since its minimum length includes one pass of the settings handshake on
``ring_clk``. The lengths are derived in the design plan, section Resets.
Tie ``scan_en`` and ``test_mode`` to 0 in functional operation. With
``test_mode`` at 1 the reset pins act directly, without their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Sequence
     - Minimum length
     - Steps
   * - Power-up
     - 64 ``core_clk`` cycles (56.9 ns) and 16 ``ring_clk`` cycles (80 ns)
     - Start both clocks. Hold ``core_rst_n`` and ``ring_rst_n`` low for at
       least their lengths and release them in any order. Load the settings
       sets over the ring (below) before the first picture that names
       them. The block holds ``recon_ready`` low at a picture start until
       the set that it names has arrived.
   * - Core reset alone
     - 64 ``core_clk`` cycles
     - Keep both clocks running. Clear the line store's read queue for this
       port with the same reset, so that no read accepted before the reset
       returns after it. Restart the reconstruction and parameter sources at
       a picture start. The block drops everything in flight in the core and
       reloads the committed settings from the ring node without software.
       ``RETIRED`` restarts at 0.
   * - Ring reset alone
     - 16 ``ring_clk`` cycles
     - The core keeps running on the copies that it holds. The ring
       registers return to their reset values and the committed copies
       become invalid, so write and commit every set again at once, as the
       section Settings over the register ring says.
   * - Both resets
     - Both lengths
     - As at power-up: write and commit every set before the first picture
       that names it.

While a domain is in reset, none of its ports accepts a transfer. The ports
open in the first cycle after the synchronized reset ends, a few cycles
after the pin is released, as the design plan's section Resets counts them.

Neighbours
----------

The block relies on these rules from its neighbours.

* The line store must complete an accepted write before it answers a later
  read of the same address, because the write channel has no response. The
  block can read an address back within a few cycles of writing it.
* The line store must return read data in request order, and the core reset
  of this block must also clear the line store's read queue for this port. A
  read accepted before the reset must not return after it.
* After a core reset, the reconstruction and parameter sources must restart
  at a picture start. The first block then carries ``picture_start``, and the
  parameter stream starts with the first stripe of that picture.
* CTUs must arrive in picture raster order. A decoder that reconstructs in
  tile scan must reorder CTUs before this block.
* VVC also filters luma transform edges on the 4-sample grid (intra
  sub-partitions, sub-block transforms, blocks four samples wide). This block
  filters only the 8x8 grid, so those edges must be handled outside it.
* The parameter source must deliver only words that obey the interface
  specification's Legal parameters section. The block does not check them.

The line-store address range of each picture is given in the interface
specification's Neighbours section.

Settings over the register ring
-------------------------------

The block answers ring packets for node address 0x5D. Each byte leaves on
``ring_out_`` one ``ring_clk`` cycle after it entered, so the block adds one
cycle to the ring. The register map and packet format are in the interface
specification's Register ring section.

A settings set holds the slice fields of a slice (CONTROL bit 1 and the six
offset registers) and, for sets 0 to 3, the picture fields (CONTROL bit 0,
the LADF registers, ``WIDTH8``, ``HEIGHT8`` and ``LS_BASE``). A picture takes
its picture fields from the set that its first block names, and each edge
takes the slice fields of the set that its parameter word names. A word
names number set_id in the upper 64 rows of the CTU row and set_id + 4 in
the lower 64 rows, so give the slices whose q0 samples lie in the upper half
of a stripe numbers 0 to 3, and those in the lower half numbers 4 to 7. A
slice that reaches into both halves takes one number in each, with the same
slice fields.

To load a settings set n (0 to 7), software must do these steps in order:

1. Write the registers 0x00 to 0x1B with the values for n. For n of 4 or
   more only CONTROL bit 1 and 0x01 to 0x06 are kept.
2. Write n to ``COMMIT`` (0x1C), before the first transfer of the first
   stripe that needs the new contents.
3. Poll ``STATUS`` (0x1D) until ``commit_busy`` (bit 0) is 0. A commit with
   new contents can stay busy until the stripes that use the older copy of n
   have left the block. A commit with unchanged contents needs no wait.
4. Release the first stripe that needs the new contents, that is, let the
   parameter source deliver it. A picture start that names n may come
   earlier when the core does not hold n yet, because the block then holds
   ``recon_ready`` low until the set has arrived.

Before you commit n again with other contents, release at least one more
stripe after step 3, and wait until every released stripe whose words name
n has had its first transfer taken and every released picture start block
that names n has been taken. Release that stripe's blocks before you poll
for the second commit. The interface specification's Settings sets
section gives these rules. Commit each number at most once before each
stripe, so that the eight numbers hold the slices of that stripe's two
halves. ``VALID`` (0x1F) shows which of the eight sets hold a committed
copy. ``RETIRED`` (0x1E) is not needed for settings.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - After
     - Software action
   * - Core reset alone
     - None for the settings. The ring node sends every valid committed copy
       to the core again.
   * - Ring reset alone
     - The core keeps its copies, but the ring registers are at their reset
       values and the ring node holds no valid copy, so a later core reset
       would wait for a commit. Write and commit the sets again at once. A
       set committed again with unchanged contents needs no wait.
   * - Both resets
     - Write and commit every set before the first picture that names it.

Power and IR drop
-----------------

The power was computed by the sign-off command at the typical corner (TT,
0.7 V) in mode ``func``, with the activity of the testbench's sustained
workload run (21,607 ns, 1,779.0 nJ) and the extracted parasitics. Glitch
power is left out. Each bank is charged 2.0 mW and each parameter macro
0.8 mW on top of what its Liberty gives, as the specification requires.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Power on the workload
     - mW
     - Run
   * - Total (117.6 mA at 0.7 V)
     - 82.3
     - release 1.4, e269cef, sign-off power
   * - Clock tree
     - 14.1
     - release 1.4, e269cef, sign-off power
   * - Flops and latches
     - 23.0
     - release 1.4, e269cef, sign-off power
   * - Combinational cells
     - 16.1
     - release 1.4, e269cef, sign-off power
   * - Eight banks (9.7 from Liberty, 16.0 added)
     - 25.7
     - release 1.4, e269cef, sign-off power
   * - Two parameter macros (1.8 from Liberty, 1.6 added)
     - 3.4
     - release 1.4, e269cef, sign-off power
   * - Leakage, included above
     - 1.5
     - release 1.4, e269cef, sign-off power

The Vt mix and its leakage are read from the two Vt reports (see Physical
hand-off), which classify 165,890 standard cells and 10 macros and leave
out the well taps and fillers. The final database
meets the specification's Vt bars. The macros leak 1.289 mW at SS, an
estimate, because the kit's SRAM views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 17 10 14

   * - Database
     - SLVT cells
     - LVT cells
     - RVT cells
     - Leakage at SS, standard cells / total (mW)
     - Leakage at TT, total (mW)
     - Run
   * - Routed and repaired, before recovery
     - 19,090 (11.5%)
     - 17,722 (10.7%)
     - 129,078 (77.8%)
     - 1.538 / 2.826
     - 1.511
     - release 1.4, e269cef, ``make vt-mix-eco``
   * - Final, after recovery
     - 11,617 (7.0%)
     - 2,044 (1.2%)
     - 152,229 (91.8%)
     - 1.068 / 2.356
     - 1.442
     - release 1.4, e269cef, ``make vt-mix``

The drop is static, with the workload power and with ideal supplies at the 33 M9 pin
shapes of each net. In a hierarchy the drops of the levels add, and the
specification allows 3% in all. What the block does not use is left to the
top's mesh, measured to the block's M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Rail
     - Block's worst drop
     - Left to the top of the 3% (21 mV)
     - Run
   * - VDD
     - 7.42 mV (1.06%)
     - 13.6 mV (1.94%)
     - release 1.4, e269cef, sign-off ir
   * - VSS
     - 6.28 mV (0.90%)
     - 14.7 mV (2.10%)
     - release 1.4, e269cef, sign-off ir

The worst point of each rail is a ``core_clk`` tree buffer. On VDD it is
``clkbuf_4_9_0_core_clk_regs`` at (38.3, 178.5) um, and on VSS
``clkbuf_leaf_233_core_clk_regs`` at (52.8, 251.1) um.

Scan
----

In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. Drive ``ring_clk`` in phase with ``core_clk`` while you
shift, because the shift mode is timed that way. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, so a full load takes 2,873 shift cycles.
Chain 7 ends with the ring flops, behind a lockup latch that is transparent
while ``core_clk`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 28 28

   * - Chains
     - Flops each
     - Clock
     - Content
     - Run
   * - 0 to 5
     - 2,873
     - ``core_clk``
     - Core flops of one strip of the die each
     - release 1.4, e269cef, final netlist
   * - 6
     - 2,872
     - ``core_clk``
     - Core flops of one strip of the die
     - release 1.4, e269cef, final netlist
   * - 7
     - 2,872
     - ``core_clk``, then ``ring_clk``
     - 1,692 core flops, the lockup latch ``scan_lockup_7``, then 1,180
       ``ring_clk`` flops
     - release 1.4, e269cef, final netlist

The chains hold all 22,982 flops. On release 1.4, ``make scan-shift``
followed each chain back from its ``scan_out`` pin through the buffers and
inverters that repair added in the final netlist.
It found the lengths and the order of the stitching list of the same
build, with the one lockup latch in chain 7, and shifted 2,973 cycles
through every chain with no error. The split of chain 7 by clock is read
from the stitching list and the ``ring_clk`` registers of the sign-off
timing.

Physical hand-off
-----------------

The block is delivered with these views, which the repository's Makefile
builds from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Final routed layout. The kit's fakeram macros have no layout, so they
       appear as empty cells of their LEF size.
   * - LEF
     - Abstract with the outline, the pins and the M8 and M9 supply pins.
       Every metal layer from M1 to M9 is obstructed over the whole block,
       so the top connects to the supply pins and routes nothing else over
       it.
   * - Liberty
     - Timing model at the slow corner (SS, 0.63 V, 100 C) and at the fast
       corner (FF, 0.77 V, 0 C), one file per corner
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the final layout at both corners
   * - SDC
     - Constraints for modes ``func`` and ``shift``
   * - Vt mix and leakage
     - Two reports of ``scripts/vt_mix.tcl`` at SS and TT, which ``make
       signoff`` writes beside the views. ``make vt-mix-eco`` reports the
       routed and repaired database from which the recovery to RVT starts
       (``pupuke_dbf_vt_mix_before_recovery.txt``), and ``make vt-mix`` the
       final database (``pupuke_dbf_vt_mix_after_recovery.txt``). Only the
       final database is held to the specification's bars. Its figures
       are given under Power and IR drop.
