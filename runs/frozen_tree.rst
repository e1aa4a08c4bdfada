Clock tree on the frozen RTL
============================

Run
---

``make grt NUM_CORES=8`` on commit 7648d4d (RTL of 03ef583, frozen outline
235.224 x 293.49 um), from the globally placed database of the CI flow
step. Placement repair and detailed placement took about 3 minutes, and the
tree with its repair 16 minutes 17 seconds (3.4 GB). Figures are at the slow
corner for setup and the fast corner for hold, with placement parasitics on
the built tree, from ``flow/cts_finish.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS
     - -276.9 ps
     - -34.2 ps
   * - Setup TNS
     - -67.8 ns
     - -0.434 ns
   * - Hold WNS
     - -102.8 ps
     - -28.6 ps
   * - Hold TNS
     - -42.4 ns
     - -1.020 ns
   * - Register clock arrival
     - 263.8 to 583.6 ps, mean 498.6
     - 263.8 to 562.9 ps, mean 481.5
   * - SRAM clock arrival
     - 548.3 to 595.1 ps
     - 548.4 to 595.3 ps
   * - Register and SRAM clock pins over 60 ps
     - 23, worst 99.6 ps
     - 23, worst 99.6 ps
   * - Other tree pins over 60 ps
     - 49, worst 186.2 ps
     - 49, worst 186.2 ps

Repair inserted 14,864 hold buffers. The worst setup endpoints are again the
lane clock gates' enables::

  g_lane[1].u_lane.u_clock_gate/ENA (ICGx1_ASAP7_75t_R)  933.41  967.59  -34.18 (VIOLATED)
  g_lane[2].u_lane.u_clock_gate/ENA (ICGx1_ASAP7_75t_R)  952.98  980.71  -27.73 (VIOLATED)
  u_output_unit.count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1271.90 1284.86  -12.96 (VIOLATED)

and the worst hold endpoints are scan inputs of shift paths::

  u_output_unit.filt_data[146]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  353.50  324.93  -28.58 (VIOLATED)
  u_scheduler.segment_fields[1504]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  316.23  296.65  -19.59 (VIOLATED)

Diagnosis
---------

A lane gate sits near the root of its branch, about 300 ps ahead of its
registers, while its enable is an OR of several lane registers, so the
enable path has about a third of the cycle less than a register path. A
register for each gate's enable, placed beside the gate, would leave only
the clock-to-output and the wire. The hold misses are shift paths between
neighbouring scan flops whose clock arrivals differ by up to 300 ps. The
slew misses are at the ring clock's root, which the port drives over a long
wire, and at leaf nets of the bank read registers.

Vt mix before recovery
----------------------

``make vt-mix-placed`` on the placed database of the same run (before the
tree) counted 146,415 standard cells, taps, fill and macros left out::

  vt_mix: SLVT     16036    11.0%  at most 35%
  vt_mix: LVT      16308    11.1%
  vt_mix: RVT     114071    77.9%  at least 35%
  vt_mix: leakage total            2.408 mW (SS)
  vt_mix: leakage macro            1.289 mW (SS)

The macro leakage comes from the SRAMs' typical-only Liberty and is an
estimate. No recovery has been run, so this is the baseline.

Own checks on the tree
----------------------

``make clock-check-cts`` read the tree in one session for each mode and
corner, with placement parasitics, and failed, as the limits below say.
Func and shift mode gave the same figures.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Insertion at the flops
     - Skew
     - Tree pins over 60 ps
     - Worst slew
   * - ``core_clk``, slow
     - 446.7 to 666.1 ps
     - 219.4 ps
     - 79
     - 214.7 ps at bank 4's macro gate clock pin
   * - ``core_clk``, fast
     - 288.3 to 445.9 ps
     - 157.6 ps
     - 58
     - 213.7 ps at the same pin
   * - ``ring_clk``, slow
     - 274.3 to 287.9 ps
     - 13.6 ps
     - 2
     - 215.6 ps at the root buffer input
   * - ``ring_clk``, fast
     - 157.9 to 169.4 ps
     - 11.5 ps
     - 1
     - 164.8 ps at the root buffer input

The macros' clock pins arrive at 599.5 to 696.4 ps at the slow corner. The
script counts 23,766 ``core_clk`` tree pins, more than the flow's stage
report, which reads only register and SRAM clock pins and the buffers'
inputs, so the two counts of pins over 60 ps differ.

The netlist of this database was written with ``write_verilog`` and
``scripts/scan_shift.sh`` shifted through all eight chains at once (2,719 or
2,720 flops each, chain 7 through the lockup latch), with no error in 2,820
shift cycles. Four cell models that this netlist uses (AND4x2, AND5x2, OR4x2,
OR5x2) were added to ``tb/asap7_cells.v`` for it.

Global route
------------

Global routing followed in the same command, with the layer settings of
``flow/grt_layers.tcl``. It ended with no overflow on any layer, 1,805,478 um
of wire and 164,818 nets, the most used layers being M3 (49.4%) and M2
(45.4%)::

  M2              935716        424374           45.35%             0 /  0 /  0
  M3             1778249        878863           49.42%             0 /  0 /  0
  Total          8004912       2632612           32.89%             0 /  0 /  0

Setup repair on the global-route parasitics took the slow corner from
-33.5 ps (1,350 failing endpoints) to -4.9 ps, with an endpoint TNS of
-8.5 ps at 4 endpoints::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      final |      14 |    1761 |      563 |     30 |   507 |    +0.2% |   -4.890 |     -840.4 |       -8.5 |      4 | g_lane\[0\].u_lane.delta_four\[9\]$_DFF_P_/D

The hold repair that follows was still running when this record was
written, at -29.2 ps on a scan input (``u_input_writer.pair_data[1][62]``),
so the stage's final figures and its database are not recorded here.
