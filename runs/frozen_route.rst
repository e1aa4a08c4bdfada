Global and detailed route of the frozen RTL
===========================================

Runs
----

``make grt NUM_CORES=8`` and then ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` on commit 9c178c4 (RTL of 03ef583, frozen outline),
from the clock-tree database of tree 6. Global route and its repair took
44 minutes (5.3 GB).

Global route
------------

Two earlier global-route runs were stopped in their hold repair. The stock
step's repair and, in the second, ``repair_timing -hold -max_iterations 300``
both kept adding buffers with the worst endpoint at -29.2 ps and the hold TNS
at -267.7 ps, past 600 iterations in the first case and 890 in the second::

     220 |  0 |  602 |  0 | +0.1% | -29.182 | -267.705 | u_input_writer.pair_data[1][62]$_DFFE_PP_/SI
     ...
     890 |  0 | 1626 |  0 | +0.3% | -29.182 | -267.705 | u_input_writer.pair_data[1][62]$_DFFE_PP_/SI

``flow/grt_finish.tcl`` now bounds that repair by a buffer budget of 0.4% of
the instances (690 buffers) and then runs ``flow/hold_mend.tcl``, which puts
BUFx2 buffers at the load pins of the misses left. The 28 misses left, all
scan inputs, took 44 buffers, the worst (-29.2 ps) three::

  hold_mend: u_input_writer.pair_data[1][62]$_DFFE_PP_/SI hold -29.2 ps, setup 612.9 ps, 3 buffers
  hold_mend: round 1, 28 of 28 misses mended, 44 buffers in all, worst hold now 0.9 ps

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - Value
   * - Overflow
     - 0 (M3 49.4%, M2 45.4%)
   * - Wire length
     - 1,805,478 um
   * - Setup WNS / TNS, slow corner
     - -9.07 ps / -91.7 ps
   * - Hold WNS / TNS, fast corner
     - +0.50 ps / 0
   * - Register clock arrival, slow corner
     - 268.8 to 603.2 ps, mean 488.8 ps
   * - SRAM clock arrival, slow corner
     - 551.1 to 611.3 ps
   * - Register and SRAM clock pins over 60 ps
     - 100, worst 134.6 ps (bank 7 read registers)
   * - Other tree pins over 60 ps
     - 72, worst 195.6 ps (ring clock root input)

Detailed route and final report
-------------------------------

Detailed routing took 51 minutes at 8 threads and 27.4 GB. The violation
count went 40,456, 6,220, 5,048, 193, 1 and 0 over six iterations, and
``check_antennas`` found no violation, so no antenna repair ran. The routed
wire is 1,522,318 um long with 1,693,038 vias, on M2 to M7 only.

The final report (``flow/final_finish.tcl``, extracted parasitics in each
corner) read:

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Value
   * - Setup WNS / TNS, slow corner
     - -23.8 ps / -0.351 ns
   * - Hold WNS / TNS
     - -55.9 ps / -0.148 ns
   * - Register clock arrival, slow corner
     - 226.2 to 576.7 ps, mean 471.3 ps
   * - SRAM clock arrival, slow corner
     - 531.0 to 587.0 ps
   * - Register and SRAM clock pins over 60 ps
     - 51, worst 114.3 ps (bank 0 read registers)
   * - Other tree pins over 60 ps
     - 50, worst 145.1 ps (ring clock root input)

The worst setup paths end at the write rotation's registers::

  u_write_rotate.filter_write_data[39]$_DFFE_PP_/D  1315.32  1339.16  -23.84 (VIOLATED)
  u_write_rotate.filter_write_data[864]$_DFFE_PP_/D 1309.25  1330.96  -21.71 (VIOLATED)
  g_lane[0].u_lane.slots[0][100]$_DFF_P_/D          1210.90  1229.95  -19.05 (VIOLATED)

and the worst hold paths at lane 3's scan inputs::

  g_lane[3].u_lane.slots[2][155]$_DFF_P_/SI  306.51  281.16  -25.36 (VIOLATED)
  g_lane[3].u_lane.slots[3][29]$_DFF_P_/SI   313.81  304.60   -9.21 (VIOLATED)

Setup came out 15 ps worse than at global route, not better, and the scan
inputs that global route had mended by 1 ps lost it again to the extracted
wires. Both want a repair on the routed database, which has not been run.

Whole sign-off run
------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran ``signoff run
signoff/pupuke_dbf.toml --record`` on the final database, GDS and views of
this run. It took 6,195 s and wrote ``runs/signoff.csv``. Each check's line,
as printed::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 82 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 101 s
  PASS  coverage     3 of 3 items passed, 193 s
  PASS  mutants      2 of 2 items passed, 325 s
  PASS  crossings    6 of 6 items passed, 343 s
  PASS  equiv        6 of 6 items passed, 346 s
  PASS  gatesim      24 of 24 items passed, 480 s
  PASS  lvs          7 of 7 items passed, 616 s
  PASS  drc          3 of 3 items passed, 918 s
  FAIL  rtl          4 of 6 items passed, 950 s
  PASS  grid         7 of 7 items passed, 1172 s
  PASS  placement    4 of 4 items passed, 1443 s
  PASS  power        4 of 4 items passed, 1894 s
  PASS  macros       11 of 11 items passed, 2451 s
  FAIL  electrical   7 of 13 items passed, 2855 s
  PASS  parasitics   3 of 3 items passed, 2860 s
  OPEN  slack        29 of 36 items passed, 2866 s
  PASS  corners      11 of 11 items passed, 2866 s
  PASS  constrained  19 of 19 items passed, 5450 s
  FAIL  clocks       12 of 16 items passed, 5450 s
  PASS  exceptions   3 of 3 items passed, 5451 s
  PASS  sdc          21 of 21 items passed, 5452 s
  PASS  ir           2 of 2 items passed, 5687 s
  PASS  routing      5 of 5 items passed, 6195 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pupuke_dbf (not signed off): 24 passed; failed: rtl, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failed items, with their figures::

  fail registers: 3534 of 21869 registers' next states differ from the RTL: g_lane[0].u_lane.blend_p_four[10], g_lane[0].u_lane.blend_p_four[11], g_lane[0].u_lane.blend_p_four[12], g_lane[0].u_lane.blend_p_four[13], g_lane[0
  fail macros: 80 of 2206 macro inputs differ from the RTL: u_param_writer.u_vertical_ram.u_ram/addr_in[0], u_param_writer.u_vertical_ram.u_ram/addr_in[1], u_param_writer.u_vertical_ram.u_ram/addr_in[2], u_param_writer.u_ver
  fail slew/func/SS: 99 pins over; worst _216693_/B1 0.3807 ns (at most 0.32), _216748_/A 0.3806 ns (at most 0.32)
  fail slew/func/TT: 50 pins over; worst _216693_/B1 0.3785 ns (at most 0.32), _216748_/A 0.3783 ns (at most 0.32)
  fail slew/func/FF: 71 pins over; worst _216693_/B1 0.3874 ns (at most 0.32), _216748_/A 0.3873 ns (at most 0.32)
  fail slew/shift/SS: 99 pins over; worst _216693_/B1 0.3807 ns (at most 0.32), _216748_/A 0.3806 ns (at most 0.32)
  fail slew/shift/TT: 50 pins over; worst _216693_/B1 0.3785 ns (at most 0.32), _216748_/A 0.3783 ns (at most 0.32)
  fail slew/shift/FF: 71 pins over; worst _216693_/B1 0.3874 ns (at most 0.32), _216748_/A 0.3873 ns (at most 0.32)
  fail setup/func/SS: -0.023841 ns (at least 0), u_merge.control[18]$_SDFF_PP0_/QN to u_write_rotate.filter_write_data[39]$_DFFE_PP_/D; 40 of 44965 endpoints miss, by 0.3506 ns in all
  fail hold/func/SS: -0.03764 ns (at least 0), scan_in[5] to g_lane[3].u_lane.slots[2][155]$_DFF_P_/SI; 1 of 44948 endpoints miss, by 0.03764 ns in all
  fail hold/func/TT: -0.025661 ns (at least 0), scan_in[5] to g_lane[3].u_lane.slots[2][155]$_DFF_P_/SI; 2 of 44948 endpoints miss, by 0.02701 ns in all
  fail hold/func/FF: -0.020878 ns (at least 0), scan_in[5] to g_lane[3].u_lane.slots[2][155]$_DFF_P_/SI; 26 of 44948 endpoints miss, by 0.1433 ns in all
  fail hold/shift/SS: -0.03764 ns (at least 0), scan_in[5] to g_lane[3].u_lane.slots[2][155]$_DFF_P_/SI; 2 of 44951 endpoints miss, by 0.04245 ns in all
  fail hold/shift/TT: -0.025661 ns (at least 0), scan_in[5] to g_lane[3].u_lane.slots[2][155]$_DFF_P_/SI; 3 of 44951 endpoints miss, by 0.02916 ns in all
  fail hold/shift/FF: -0.020878 ns (at least 0), scan_in[5] to g_lane[3].u_lane.slots[2][155]$_DFF_P_/SI; 27 of 44951 endpoints miss, by 0.1467 ns in all
  fail port_skew/func/SS/core_clk: 0.056661 ns (at most 0.04445), u_read_rotate.window[628]$_DFFE_PP_/CLK at 0.5058, mean 0.4491; 59 of 661 port registers over
  fail slew/func/TT: 110.79 ps (at most 60), g_bank[0].u_bank.read_data[74]$_DFF_P_/CLK; 26 of 21757 pins over
  fail port_skew/func/TT/core_clk: 0.046727 ns (at most 0.04445), u_read_rotate.window[628]$_DFFE_PP_/CLK at 0.3744, mean 0.3276; 17 of 661 port registers over
  fail slew/shift/TT: 110.79 ps (at most 60), g_bank[0].u_bank.read_data[74]$_DFF_P_/CLK; 26 of 21757 pins over

``slack`` was open under the row that the tree run had left; ``rtl``,
``clocks`` and ``electrical`` had no row and failed. All four now stand in
``signoff/pending`` with these figures. A second run to show that the same
layout then ends ``SIGNOFF OPEN`` has not been made. Not run or not judged: the DRC deck ran on 144 of the die's
720 windows, 78,522 markers in 16 rules that stock blocks also break were not
judged, LVS traced metal to cell pins without a device deck, power and IR
drop take the SRAMs from their Liberty and ``[power]`` figures, and no
``[[fault]]`` is listed.

Own checks
----------

``make signoff`` then ran the project's own checks on the same database.
``make check`` (floorplan and chains) and ``make vt-mix`` passed. The Vt mix
before any recovery::

  vt_mix: SLVT     17968    10.9%  at most 35%
  vt_mix: LVT      16695    10.1%
  vt_mix: RVT     129950    78.9%  at least 35%
  vt_mix: leakage total            2.551 mW (SS)
  vt_mix: leakage macro            1.289 mW (SS)

``make clock-check`` failed, as listed in ``signoff/pending``::

  clock_check: core_clk 20673 flops, insertion delay 400.5 to 576.7 ps, mean 483.6 ps, skew 176.2 ps
  clock_check: core_clk 100 pins over 60.0 ps
  clock_check: ring_clk 1206 tree pins, 1083 sinks, port slew 101.1 ps, worst slew 145.1 ps at clkbuf_0_ring_clk/A

``make four-state`` and ``make scan-shift`` first failed on the final
netlist because the project's cell models lacked OR2x4 and OR3x2. With the two
models added to ``tb/asap7_cells.v``, both passed when run again by hand on the
same netlist::

  four_state: scan_out 00110100 after 3700 shift cycles
  four_state: passed
  scan_shift: 100 bits checked per chain at least, 0 errors
  scan_shift: passed
