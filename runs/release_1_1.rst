Release 1.1: the clock tree within its slew limit
=================================================

Release 1.0 (run eco 8, flow of commit 2f73b53) passed the sign-off command,
but the project's own clock check found 4 clock tree pins over the kit's
60 ps clock-pin limit at SS and 2 at FF, so ``make signoff`` exited 1. The
flow of commit 9e2f94b builds the tree to that limit at the tree step and at
global route, and checks the routed repair's clock edits on the extraction
(`clock tree build record <clock_tree_build.rst>`_). Release 1.1 is the
first whole build of that flow. The RTL is the frozen RTL of commit 03ef583,
and the limits are the locked ones.

Runs
----

Run "release 1.1" is three commands on one set of results:

1. ``make signoff NUM_CORES=8 "SIGNOFF_ARGS=--record --release"`` from a
   clean clone of commit da7c28f, with ``build`` a link to an empty folder,
   on this machine (15 cores, 47 GB). It built every stage from synthesis
   to the hand-off views in 3 h 52 min and exited 1. The sign-off command
   refused the pair of options at once (``SIGNOFF ERROR: CI and releases
   compare figures with the record; write it in a run of your own``), so it
   judged nothing. Of the own checks, the floorplan check, ``make vt-mix``,
   ``make clock-check`` (all four sessions) and the 24 random-start reset
   runs passed. ``make four-state`` and ``make scan-shift`` failed at
   elaboration of the final netlist: the flow had stepped lane 0's clock
   gate up to ``ICGx2_ASAP7_75t_SL``, and the simulation cell models
   (``tb/asap7_cells.v``) held only ``ICGx1``. Commit 9d2b973 models every
   gate size that the tree step may choose (``ICGx1`` to ``ICGx5`` in each
   flavour), and both checks then passed on the same final netlist (four
   states: both netlists, 3,700 shift cycles on the final one; scan shift:
   8 chains of 2,758 flops, 2,858 shift cycles, 0 errors).
2. ``signoff run signoff/pupuke_dbf.toml --release -j 7 --out
   build/signoff/release`` on those results, from the main checkout at
   commit da7c28f, where the ``lock`` check compares the locked limits (in
   the clone it found nothing to compare). Its ``record`` check compared
   with the record of release 1.0, since this build's record had not been
   written yet.
3. ``make signoff NUM_CORES=8 "SIGNOFF_ARGS=--record -j 7"`` in the main
   checkout at commit 9d2b973, on the same build folder. Every stage's stamp
   matched its inputs, so nothing was rebuilt, and ``make`` ran the sign-off
   command with ``--record`` beside all own checks. Runs 2 and 3 ran side by
   side, 7 cores each.

Run 2 ended ``SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` after 84 minutes, with ``record`` 20 of 20
against release 1.0's record (every main figure within 2% of it). Run 3:
``make`` exited 0 after 87 minutes, its sign-off command ending ``SIGNOFF
PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (``record`` is not applicable in a run that
writes the record) and every own check passing. Its figures equal run 2's,
and it wrote them to ``runs/signoff.csv``.

The own checks inside run 3 (``make signoff`` at commit 9d2b973) all passed:
the floorplan check, ``make vt-mix``, ``make clock-check`` in ``func`` and
``shift`` at SS and FF, ``make four-state``, ``make scan-shift`` and the 24
random-start reset runs.

Stage times of the build (wall clock, 8 threads): synthesis and floorplan
4 min, placement 13 min, tree 17 min, global route 40 min, detailed route
41 min, routed repair with its two routes and the check on the extraction
69 min (the first route stopped once on DRT-1231 and ``make`` routed it
again with the two named pins' nets taken off), Vt recovery 29 min, final
report 11 min, GDS and views 7 min.

The build repeated trial 3 of the clock tree build record (run tree 13)
step for step: the tree step's and global route's log lines, the routed
repair's edits (2 clock drivers resized, 1 buffer halfway on the
``core_clk`` pin net, no twin, no port register moved, 30 new or resized
cells), the check on the extraction (round 1 mended
``clknet_6_30_0_core_clk_regs`` at 60.7 ps, round 2 passed), the recovery's
clock arrivals and the clock check's figures are the same.

Clean ``make signoff``
----------------------

Run 4 met the release criterion to the letter: ``make signoff NUM_CORES=8
"SIGNOFF_ARGS=--record -j 7"`` in a clean clone of commit c581d9c, placed
beside the main checkout so that the ``lock`` check compares, with
``build`` a link to an empty folder. The stage inputs of c581d9c equal
those of da7c28f. It started at 20:42 and exited 0 at 02:21, after 5 h
39 min. Stage times: synthesis 2 min, floorplan 1 min, global placement
10 min, placement 3 min, tree 17 min, global route 38 min, detailed route
44 min, routed repair 73 min (its first route again stopped once on
DRT-1231 and was routed again), recovery 33 min, final report and GDS
13 min, views 7 min; 4 h 1 min to the views. Other jobs shared the 15
cores during most of it. The sign-off command then ran for 98 minutes
beside the own checks and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1619 s
  PASS  slack        36 of 36 items passed, 3062 s
  PASS  routing      5 of 5 items passed, 5848 s
  SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (the floorplan check, ``make vt-mix`` with 164,047
cells, 7.0% SLVT and 91.8% RVT, ``make clock-check`` in both modes at SS
and FF with the worst tree pin at 51.9 ps, ``make four-state``, ``make
scan-shift`` and the 24 random-start runs). The record that it wrote left
``runs/signoff.csv`` unchanged, so every recorded figure (setup
+7.466 ps, hold +1.738 ps, cell area 21,863 um2, power 84.222 mW among
them) equals runs 2 and 3, and the build repeated run 1 step for step.

Release run, as printed
-----------------------

The check lines of run 2 (``signoff run signoff/pupuke_dbf.toml --release -j
7 --out build/signoff/release``), and the setup and hold items of mode
``func`` at SS and FF from its ``report.json``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 63 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 285 s
  PASS  equiv        6 of 6 items passed, 286 s
  PASS  coverage     3 of 3 items passed, 376 s
  PASS  placement    4 of 4 items passed, 401 s
  PASS  rtl          6 of 6 items passed, 441 s
  PASS  crossings    6 of 6 items passed, 456 s
  PASS  gatesim      24 of 24 items passed, 545 s
  PASS  mutants      2 of 2 items passed, 727 s
  PASS  grid         7 of 7 items passed, 1199 s
  PASS  electrical   13 of 13 items passed, 2082 s
  PASS  parasitics   3 of 3 items passed, 2088 s
  PASS  slack        36 of 36 items passed, 2092 s
  PASS  corners      11 of 11 items passed, 2092 s
  PASS  power        4 of 4 items passed, 2211 s
  PASS  drc          3 of 3 items passed, 2495 s
  PASS  lvs          7 of 7 items passed, 3161 s
  PASS  constrained  19 of 19 items passed, 3872 s
  PASS  exceptions   3 of 3 items passed, 3872 s
  PASS  clocks       16 of 16 items passed, 3872 s
  PASS  sdc          21 of 21 items passed, 3873 s
  PASS  macros       11 of 11 items passed, 4084 s
  PASS  ir           2 of 2 items passed, 4501 s
  PASS  routing      5 of 5 items passed, 5035 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  pass setup/func/SS: 0.007466 ns (at least 0), g_lane[1].u_lane.decision_from_slot_two$_DFF_P_/QN to g_lane[1].u_lane.measure_next[9]$_DFF_P_/D
  pass hold/func/SS: 0.031498 ns (at least 0), scan_in[1] to g_bank[5].u_bank.read_data[35]$_DFF_P_/SI
  pass setup/func/FF: 0.18038 ns (at least 0), ls_wr_ready to u_output_unit.filt_data[159]$_DFFE_PP_/D
  pass hold/func/FF: 0.001738 ns (at least 0), g_lane[0].u_lane.slots[0][124]$_DFFE_PP_/QN to u_scheduler.segment_chroma$_DFF_P_/SI
  pass hold/shift/FF: 0.001738 ns (at least 0), g_lane[0].u_lane.slots[0][124]$_DFFE_PP_/QN to u_scheduler.segment_chroma$_DFF_P_/SI



Before and after
----------------

Release 1.0 figures are eco 8's (flow of commit 2f73b53). Release 1.1
figures are this build's: sign-off figures from run 2, the release run
(``build/signoff/release``), tree pins and skew from ``make
clock-check`` (``scripts/clock_check.tcl`` on the final database with the
hand-off SPEF; ``func`` and ``shift`` gave the same figures), Vt mix and
leakage from ``make vt-mix``. Insertion delay is the sign-off timing's, taken
midway between the early and the late arrival as the port-budget check takes
it, registers only.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (eco 8)
     - Release 1.1
   * - Tree pins over 60 ps, worst, SS
     - 4, 62.2 ps
     - 0, 51.9 ps (``clkbuf_leaf_402_core_clk_regs/A``)
   * - Tree pins over 60 ps, worst, FF
     - 2, 61.8 ps
     - 0, 47.7 ps
   * - Register clock pin slew at TT (sign-off)
     - 50.0 ps
     - 47.1 ps, 0 of 22,065 pins over
   * - ``core_clk`` insertion at SS, first to last (mean)
     - 319.7 to 423.9 ps (367.5 ps)
     - 346.2 to 431.9 ps (377.2 ps)
   * - ``core_clk`` insertion at TT
     - 253.9 to 340.9 ps (290.9 ps)
     - 273.7 to 343.3 ps (298.7 ps)
   * - ``core_clk`` insertion at FF
     - 219.7 to 299.1 ps (251.6 ps)
     - 234.3 to 300.9 ps (258.5 ps)
   * - ``ring_clk`` insertion at SS
     - 143.7 to 154.4 ps (149.1 ps)
     - 150.9 to 161.3 ps (156.4 ps)
   * - ``ring_clk`` insertion at FF
     - 97.7 to 108.2 ps (103.1 ps)
     - 100.1 to 110.8 ps (105.6 ps)
   * - ``core_clk`` skew, own clock check (late arrival), SS and FF
     - 111.4 ps and 85.1 ps
     - 92.5 ps and 70.7 ps
   * - Gated branch means from the ungated mean, SS
     - not read
     - -15.6 to +2.8 ps
   * - Worst setup slack (sign-off)
     - +6.4 ps (``func``, SS)
     - +7.5 ps (``func``, SS)
   * - Worst hold slack (sign-off)
     - +5.1 ps (FF)
     - +1.7 ps (FF, ``func`` and ``shift``)
   * - Port registers from the mean arrival, ``core_clk`` (sign-off), SS / TT / FF
     - 39.3 / 36.2 / 35.4 ps
     - 30.6 / 27.4 / 26.5 ps
   * - Port registers from the mean arrival, ``ring_clk``
     - 5.5 ps
     - 5.5 ps
   * - Data slew, worst (limit 320 ps)
     - 318.4 ps at SS
     - 319.5 ps at SS
   * - Static IR drop, VDD / VSS
     - 0.78% / 0.76%
     - 0.80% / 0.78%
   * - Power on the workload
     - 84.3 mW
     - 84.2 mW
   * - Vt mix after recovery (``make vt-mix``)
     - 6.9% SLVT (11,498), 91.9% RVT (152,839) of 166,300 cells
     - 7.0% SLVT (11,528), 91.8% RVT (150,604) of 164,047 cells
   * - Leakage at SS, standard cells / total with macros
     - 1.050 mW / 2.339 mW
     - 1.055 mW / 2.344 mW
   * - Hold buffers from the tree step's repair
     - 9,853 (the same flow's clean rebuild of commit c45adc6)
     - 7,989
   * - Routed repair's clock edits
     - 10 drivers resized, 3 twins, the ``core_clk`` pin buffered, 2 port
       registers moved
     - 2 drivers resized and 1 buffer halfway; then 1 driver resized and 1
       buffer halfway by the check on the extraction
   * - ``make signoff``
     - exit 1 (own clock check)
     - exit 1 in the clean clone (the sign-off command refused ``--record`` with
       ``--release``, and the four-state and scan-shift runs lacked a clock
       gate model); run 3: exit 0, ``SIGNOFF PASS`` and every own check passed, on the same results; run 4 (clean clone of c581d9c, empty build folder): exit 0

What moved, and why
-------------------

* **Clock tree slew.** This is the change that the release was built for.
  No tree pin is over 60 ps at SS or FF; the worst are 51.9 ps and
  47.7 ps. The routed repair made no twin and moved no port register, and
  its check on the extraction mended the one net that the repair's own
  resize and reroute had taken over the limit.
* **Setup, +1.1 ps** (+6.4 to +7.5 ps). The worst path moved to lane 1
  (``decision_from_slot_two`` to ``measure_next[9]``). Its cause was not
  traced.
* **Hold, -3.4 ps** (+5.1 to +1.7 ps, at FF in both modes). The worst path
  runs from ``g_lane[0].u_lane.slots[0][124]`` to the scan input of
  ``u_scheduler.segment_chroma``, through two hold buffers. Its capture
  clock passes ``clkbuf_6_30_0_core_clk_regs``, then
  ``eco_clock_repeater_159385``, then ``clkbuf_leaf_400_core_clk_regs``.
  The repeater is the buffer that the check on the extraction put halfway on
  ``clknet_6_30_0_core_clk_regs``. That check runs after the routed
  repair's hold repair, and nothing times hold after it. The repeater's own delay
  is 21.0 ps at FF on the capture clock of that leaf's five registers. The
  leaf's arrival before that round was not read, so the net loss on this
  path is not known. The flow's final report reads the same
  +1.74 ps, and hold still passes. Release 1.0's worst hold path was not
  read again, so how much of its 5.1 ps came from the same endpoint is not
  known.
* **Insertion delay, +9.7 ps at SS and +6.9 ps at FF** on the ``core_clk``
  mean (367.5 to 377.2 ps, 251.6 to 258.5 ps), and +7.3 ps and +2.5 ps on
  ``ring_clk``. Its cause was not traced. On the hold path above, the
  ``core_clk`` pin buffer, the routed repair's halfway buffer on the pin
  net and a wire buffer take the clock to 48.1 ps at FF before the trunk's
  first delay buffer; release 1.0 had a pin buffer from the routed repair
  too, and its figure was not read. The spread between the first and the last
  register fell from 104.2 to 85.7 ps at SS and from 79.4 to 66.6 ps at FF.
* **Port registers, 39.3 to 30.6 ps at SS.** The tree step gives the late
  port registers a leaf of their own, and none was moved after routing.
* **Data slew, +1.1 ps** (318.4 to 319.5 ps at SS, limit 320 ps, at
  ``_206223_/A1``). Not traced. The margin to the limit is 0.5 ps.
* **Static IR drop, +0.02 points** on each rail (0.80% VDD, 0.78% VSS). The
  worst VDD point sits at a clock buffer (``clkbuf_6_14_0_core_clk_regs``).
  Not traced further.
* **Cells and area.** 2,253 fewer standard cells (166,300 to 164,047) and
  0.7% less cell area (22,025 to 21,863 um2). The tree step's hold repair
  put in 7,989 hold buffers, against 9,853 in the same step of release
  1.0's flow rebuilt from commit c45adc6. The smaller skew of the new tree
  is the likely cause; it was not tested on its own.
* **Vt mix and leakage.** 30 more SLVT cells and 2,235 fewer RVT cells.
  The tree step steps clock drivers up in SLVT, and the hold buffers are
  RVT, but the cells behind each difference were not listed. Standard-cell leakage at SS rose by 0.005 mW (0.5%), to
  1.055 mW.
* **Power on the workload**, 84.3 to 84.2 mW.

Open
----

* Hold has 1.7 ps of margin at FF, and the check on the extraction edits
  clock nets after the last hold repair without timing hold again. A round
  that times the hold paths into the registers below each net that it
  changes, and buffers those that fall short, is not part of this
  release (see the last item).
* The routed repair's incremental global route still puts the clock nets
  that it changes on the signal layers (M2 and M3), not on the clock
  layers. On this build that took ``clknet_6_30_0_core_clk_regs`` to
  60.7 ps, which the check on the extraction then mended.
* Data slew has 0.5 ps of margin at SS.
* The three mutant survivors of release 1.0 are unchanged (see the design
  review's survivor table).
* The strict form of the release criterion was met by run 4 (above).
* Later commits add a hold step on the extraction
  (`extracted hold record <extracted_hold.rst>`_), a data slew pass in the
  recovery (`data slew record <data_slew.rst>`_) and tests that catch
  mutants 11 and 104. These are not part of release 1.1.
