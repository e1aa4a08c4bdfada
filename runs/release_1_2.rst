Release 1.2: hold and data slew margins in a signed-off build
=============================================================

Release 1.1 (clean ``make signoff`` of commit c581d9c) passed the sign-off
command with worst hold +1.7 ps at FF and worst data slew 319.5 ps at SS
against Liberty's 320 ps. Release 1.2 is the first whole build of the flow
that aims at the margins stated in the plan (Hold margin, Data slew
margin): 10 ps of hold in both modes at every corner, and data slew under
288 ps. It meets the hold margin (+11.0 ps at FF) and not the data slew bar
(292.7 ps at SS, 304.6 ps at FF). It changes no RTL (commit 03ef583) and no limit. The flow changes
since commit c581d9c, each tried first on a copy of a build (see the
records named), are:

* the routed repair ends with check rounds on the extraction
  (``flow/eco_finish.tcl``): each round mends clock pins over the target
  and buffers functional endpoints under 10 ps of hold, in one incremental
  route, and the last round only checks (`routed repair in fewer routes
  <repair_rounds.rst>`_, `extracted hold <extracted_hold.rst>`_);
* before each route of the repair, the wires of nets that meet a pin
  outside its access point's routing worker are taken off, the cause of
  the DRT-1231 stops (`routed repair in fewer routes <repair_rounds.rst>`_);
* the Vt recovery ends with a data slew pass, and reads every worst slack
  after a full required search (`data slew <data_slew.rst>`_);
* global route repairs data loads to 220 ps on the guides (`data slew at
  global route <grt_slew.rst>`_);
* scan chains are stitched clock gate by clock gate (`scan order
  <scan_order.rst>`_);
* the RTL bench checks that no SRAM is accessed during the core reset, and
  holds the workload run to a regression bound (tests only).

Run
---

Run "release 1.2" is two commands on one set of results:

1. ``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record -j 7"`` in a clean
   clone of commit 81ac98b beside the main checkout, so that the ``lock``
   check compares, with ``build`` a link to an empty folder, on this
   machine (15 cores, 47 GB). It started at 08:46:48, reached the views at 13:21 (4 h 35 min), ran the
   sign-off command with ``--record`` beside every own check, and exited 0
   at 15:05 after 6 h 18 min 41 s.
2. ``signoff run signoff/pupuke_dbf.toml --release -j 7 --out
   build/signoff/release`` in the same clone, started by a watcher as soon
   as run 1 started its sign-off command, so that both ran side by side
   (13:21 to 15:05). Its ``record`` check compared with release 1.1's
   record, since run 1 wrote this build's record only as it ended.

Run 2 ended::

  SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` 2 of 2 and ``record`` 20 of 20 (every main figure within 2%
of release 1.1's). Run 1's sign-off command ended ``SIGNOFF PASS
pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` and wrote its figures to ``runs/signoff.csv``, and every
own check passed: the floorplan check, ``make vt-mix`` (159,414 cells, 7.2%
SLVT, 91.7% RVT), ``make clock-check`` in both modes at SS and FF (worst
tree pin 51.3 ps at SS, 45.1 ps at FF), ``make four-state``, ``make
scan-shift`` and the 24 random-start reset runs (24 passed). Both runs read
the same figures: worst setup +6.2 ps (``func``, SS), worst hold +11.0 ps
(FF, both modes).

Stage times
-----------

Wall clock from the log files' times. Release 1.1's are those of its clean
``make signoff`` (8 threads, other jobs sharing the cores); release 1.2's
ran at 14 threads with no other flow job (two probe sessions of about five
minutes each shared one core during placement, and the pictures' layout
tables about two minutes during the sign-off).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (min)
     - Release 1.2 (min)
     - Why it moved
   * - synthesis, floorplan
     - 3
     - 5
     - not traced
   * - global placement
     - 10
     - 12
     - the gate-by-gate scan order runs in this stage; not timed on its own
   * - placement
     - 3
     - 3
     -
   * - tree
     - 17
     - 21
     - not traced; the tree step's hold repair put in 3,810 buffers
       against 7,989
   * - global route
     - 38
     - 46
     - the data slew repair to 220 ps (287 s) and the setup repair (1,172 s)
   * - detailed route and fill
     - 44
     - 35
     - 14 threads against 8
   * - routed repair
     - 73
     - 96
     - three routes (19, 19 and 18 min), each after a round of edits; see
       below
   * - recovery
     - 33
     - 34
     - not timed by step
   * - final report and GDS
     - 13
     - 14
     -
   * - views
     - 7
     - 9
     -
   * - to the views
     - 241
     - 275 (4 h 35 min)
     -
   * - sign-off command beside the own checks
     - 98
     - 104
     - run side by side with the release run (7 jobs each)
   * - whole ``make signoff``
     - 339
     - 379 (6 h 19 min)
     -

The whole run took 6 h 19 min, so the aim of a whole run within 5 hours is
not met. The build to the views took 34 minutes longer than release 1.1's
at more threads: the routed repair made three routes, since the port
register move and the hold endpoints that the first extraction found each
cost one, and global route and the tree step took 8 and 4 minutes more.
The sign-off command took 104 minutes beside the release run.

Routed repair
-------------

The routed repair of release 1.2 repeated the rehearsal (run "rehearsal
1.2" in the run table) line for line up to where the rehearsal stopped: the
same edits in ``flow/eco.tcl``'s log, the same 71.4 ps and 12 hold endpoints
in round 1, the same endpoint in round 2. The tree step's and global
route's logs also equal run "gate order 1"'s (3,810 and 669 hold buffers,
the same clock slew lines), although that run's global route ran at 4
threads.

* ``flow/shift_hold.tcl``: the two reset synchronizers' first stages under
  10 ps in ``shift`` (-4.9 and -3.2 ps), 2 buffers each, put in by
  ``flow/eco.tcl`` (4 hold buffers; release 1.1: the same two endpoints, 4
  buffers).
* ``flow/eco.tcl``: 1 clock driver resized, 1 far-sink buffer on a bank 6
  leaf, 24 port registers of ``u_output_unit.filt_data`` moved onto the net
  above their leaf buffer (34.5 to 37.7 ps after the mean 389.6 ps, over the
  44.45 ps limit less its 10 ps margin), 27 new or resized cells.
* Round 1 on the extraction: the net that took the 24 port registers read
  71.4 ps at 22 of their clock pins (its placement estimate had read
  20.4 ps, a probe of the rehearsal's database); a buffer halfway to 23 of
  its loads, and one on a bank 0 leaf at 56.2 ps; 12 hold endpoints under
  10 ps (worst 6.7 ps), 12 buffers. Route 2.
* Round 2: no clock pin over 54 ps; one hold endpoint at 6.5 ps
  (``g_bank[0].u_bank.read_data[55]`` SI, behind the bank 0 leaf of round
  1), 1 buffer. Route 3.
* Round 3: no clock pin over 54 ps, worst hold 10.3 ps on the extraction:
  passed.

No route stopped on DRT-1231. The port registers' move cost the two later
routes. On the rehearsal's database, the moved registers ended 24.8 to
28.8 ps after the mean after round 1's halfway buffer (before: 34.5 to
37.7 ps). The move is judged on the placement estimate, which read a
quarter of the extracted slew on that net; this is open (see Open).

Before and after
----------------

Release 1.1 figures are those of its clean ``make signoff`` (commit c581d9c,
build folder of that run); release 1.2 figures are run 1's. Both columns
come from ``python3 scripts/release_compare.py`` on the two build folders,
which reads the sign-off command's ``report.json`` and timing tables, the
own clock check's and ``make vt-mix``'s logs through
``scripts/release_figures.py``. Insertion delay is the sign-off timing's,
midway between the early and the late arrival, registers only.

.. Generated by scripts/release_compare.py; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - sign-off: verdict line
     - SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     -
   * - outline: placed_cells
     - 164,047 cells
     - 159,414 cells
     - -4,633 cells
   * - outline: cell_area_um2
     - 21,863.220 um2
     - 21,566.663 um2
     - -296.557 um2
   * - outline: utilisation_pct
     - 51.932 %
     - 51.495 %
     - -0.437 %
   * - slack: worst setup func SS
     - 7.5 ps
     - 6.2 ps
     - -1.3 ps
   * - slack: worst setup func TT
     - 122.5 ps
     - 122.6 ps
     - +0.1 ps
   * - slack: worst setup func FF
     - 180.4 ps
     - 175.8 ps
     - -4.6 ps
   * - slack: worst setup shift SS
     - 244.6 ps
     - 231.6 ps
     - -13 ps
   * - slack: worst setup shift TT
     - 431.4 ps
     - 415.2 ps
     - -16.2 ps
   * - slack: worst setup shift FF
     - 532.1 ps
     - 514.1 ps
     - -18 ps
   * - slack: worst hold func SS
     - 31.5 ps
     - 44.3 ps
     - +12.8 ps
   * - slack: worst hold func TT
     - 18.7 ps
     - 24.8 ps
     - +6.1 ps
   * - slack: worst hold func FF
     - 1.7 ps
     - 11.0 ps
     - +9.3 ps
   * - slack: worst hold shift SS
     - 31.5 ps
     - 44.3 ps
     - +12.8 ps
   * - slack: worst hold shift TT
     - 18.7 ps
     - 24.8 ps
     - +6.1 ps
   * - slack: worst hold shift FF
     - 1.7 ps
     - 11.0 ps
     - +9.3 ps
   * - data slew: worst func SS
     - 319.5 ps
     - 292.7 ps
     - -26.8 ps
   * - data slew: worst func TT
     - 303.3 ps
     - 291.9 ps
     - -11.4 ps
   * - data slew: worst func FF
     - 311.0 ps
     - 304.6 ps
     - -6.4 ps
   * - data slew: worst shift SS
     - 319.5 ps
     - 292.7 ps
     - -26.8 ps
   * - data slew: worst shift TT
     - 303.3 ps
     - 291.9 ps
     - -11.4 ps
   * - data slew: worst shift FF
     - 311.0 ps
     - 304.6 ps
     - -6.4 ps
   * - own clock check: core_clk func SS
     - 51.9 ps
     - 51.3 ps
     - -0.6 ps
   * - own clock check: core_clk func FF
     - 47.7 ps
     - 45.1 ps
     - -2.6 ps
   * - own clock check: ring_clk func SS
     - 34.7 ps
     - 30.7 ps
     - -4 ps
   * - own clock check: ring_clk func FF
     - 30.3 ps
     - 25.1 ps
     - -5.2 ps
   * - clock slew: register clock pins func TT
     - 47.116 ps (limit 60)
     - 42.828 ps (limit 60)
     - -4.288 ps
   * - port skew: core_clk func SS
     - 30.6 ps (limit 44.5 ps)
     - 35.1 ps (limit 44.5 ps)
     - +4.5 ps
   * - port skew: core_clk func TT
     - 27.4 ps (limit 44.5 ps)
     - 32.7 ps (limit 44.5 ps)
     - +5.3 ps
   * - port skew: core_clk func FF
     - 26.5 ps (limit 44.5 ps)
     - 32.3 ps (limit 44.5 ps)
     - +5.8 ps
   * - insertion: core_clk func SS, registers / min / mean / max
     - 21,019 / 346.2 ps / 377.2 ps / 431.9 ps
     - 21,019 / 318.9 ps / 363.0 ps / 426.5 ps
     -
   * - insertion: ring_clk func SS, registers / min / mean / max
     - 1,046 / 150.9 ps / 156.4 ps / 161.3 ps
     - 1,046 / 150.3 ps / 155.6 ps / 161.0 ps
     -
   * - insertion: core_clk func FF, registers / min / mean / max
     - 21,019 / 234.3 ps / 258.5 ps / 300.9 ps
     - 21,019 / 219.3 ps / 249.2 ps / 294.9 ps
     -
   * - insertion: ring_clk func FF, registers / min / mean / max
     - 1,046 / 100.1 ps / 105.6 ps / 110.8 ps
     - 1,046 / 100.1 ps / 104.7 ps / 109.6 ps
     -
   * - power: power_mw
     - 84.222 mW
     - 84.054 mW
     - -0.168 mW
   * - power: clock_power_mw
     - 13.852 mW
     - 13.852 mW
     - +0 mW
   * - power: leakage_power_mw
     - 1.464 mW
     - 1.462 mW
     - -0.002 mW
   * - vt mix: SLVT
     - 11,528 cells, 7.0%, 0.820 mW at SS
     - 11,424 cells, 7.2%, 0.813 mW at SS
     - -104 cells
   * - vt mix: LVT
     - 1,915 cells, 1.2%, 0.021 mW at SS
     - 1,839 cells, 1.2%, 0.020 mW at SS
     - -76 cells
   * - vt mix: RVT
     - 150,604 cells, 91.8%, 0.214 mW at SS
     - 146,151 cells, 91.7%, 0.211 mW at SS
     - -4,453 cells
   * - vt mix: total leakage
     - 2.344 mW at SS, 1.441 mW at TT
     - 2.333 mW at SS, 1.439 mW at TT
     - -0.011 mW
   * - ir drop: VDD
     - 5.57 mV (0.80%)
     - 8.74 mV (1.25%)
     - +3.17 mV
   * - ir drop: VSS
     - 5.46 mV (0.78%)
     - 9.48 mV (1.35%)
     - +4.02 mV

Other figures, read from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Hold buffers, tree step's repair
     - 7,989
     - 3,810
   * - Hold buffers, global route's repair
     - 688
     - 669 (stopped at its buffer limit, RSZ-0060, as before)
   * - Hold buffers, routed repair (shift-mode reset inputs)
     - 4
     - 4
   * - Hold buffers, check rounds on the extraction
     - none (no hold step)
     - 13 (12 in round 1, 1 in round 2)
   * - Routed repair's clock edits
     - 2 drivers resized, 1 buffer halfway; then 1 driver resized and 1
       buffer halfway by the check on the extraction
     - 1 driver resized, 1 far-sink buffer, 24 port registers moved; then
       2 buffers halfway in round 1
   * - Recovery's slew pass
     - none
     - 3 drivers over 288 ps, 3 swapped to SLVT, 1 still over (``place43873``,
       304.6 ps)
   * - Standard cells, cell area (sign-off)
     - 164,047, 21,863 um2
     - 159,414, 21,567 um2
   * - Wire length (sign-off)
     - 1,504 mm
     - 1,513 mm


What moved, and why
-------------------

* **Hold, +9.3 ps at FF** (+1.7 to +11.0 ps, both modes), and +12.8 ps at
  SS and +6.1 ps at TT. The plan's 10 ps margin is met in both modes at
  every corner in the sign-off command's figures. The check rounds time
  hold on the extraction after every clock edit and buffer what falls under
  10 ps (13 endpoints); the tree step's hold repair needed 3,810 buffers
  against 7,989, since chains now link flops behind one clock gate.
* **Setup, -1.3 ps** (+7.5 to +6.2 ps at SS in ``func``). The flow's final
  report reads +6.42 ps. The worst path is now the input ``ls_wr_ready`` to
  ``u_output_unit.filt_data[24]`` (release 1.1: 11.7 ps on that input, and
  the worst path was in lane 1 at 7.5 ps); the ``core_clk`` mean insertion
  fell by 14.2 ps, which moves the port budget's reference, but the path
  was not traced further. Setup in ``shift`` fell by 13 to 18 ps (231.6 ps at SS), with
  longer shift wires (chain heads up to 192 um from their ``scan_in``
  pins, see the scan order record); not traced further.
* **Data slew, -26.8 ps at SS** (319.5 to 292.7 ps), -11.4 ps at TT
  (291.9 ps), -6.4 ps at FF (304.6 ps), all at ``_244823_/A1``, a load of
  ``place43873``. **The plan's 288 ps bar is not met at any corner.**
  ``place43873`` is a ``BUFx10`` that drives 81 loads (AO21, NOR2, OAI21
  and AOI21 inputs, a few buffers) within 13 by 26 um. A probe session on
  the final database with the hand-off SPEF (``report_net`` and
  ``report_checks -through _244823_/A1``) reads at SS 83.5 fF on the net,
  of which 62.4 fF are pin capacitance and 21.2 fF wire; the driver's own
  output slew is 74.5 ps, and the far load reads 282.7 ps after 93.1 ps of
  wire delay (FF: 95.1 fF, 301.9 ps, since the pins' capacitance is larger
  there). The slew comes from the load count behind the net's wire
  resistance, not from the driver. The global route's repair to 220 ps on the
  guides left it, and the recovery's slew pass could only take it to SLVT,
  after which it read 304.6 ps. Splitting such nets by fanout at placement
  or at global route is the fix that it needs; it was not tried. Two
  attempts at the bar stand in this release (the recovery's twins, the
  global route's slew margin). A third, a fanout limit of 32 on every net
  at global route, was tried after the release on a copy (run "grt fanout
  1") and started the setup repair 300 ps worse; it is not in the flow.
* **Port registers, +4.5 ps at SS** (30.6 to 35.1 ps at
  ``u_output_unit.filt_data[26]``; +5.3 ps at TT, +5.8 ps at FF), within the
  specification's 44.45 ps. The routed repair moved 24 of the
  ``filt_data`` registers onto the net above their leaf, and round 1 put a
  buffer halfway on that net for their clock slew; the worst port register
  is now a register that was not moved, 35.1 ps after the mean. The
  ``core_clk`` mean insertion fell by 14.2 ps at SS (377.2 to 363.0 ps),
  which moves the mean nearer the early registers; not traced further.
* **Insertion delay**, ``core_clk`` mean -14.2 ps at SS and -9.3 ps at FF;
  ``ring_clk`` within 1 ps. Not traced.
* **Clock tree slew.** Worst tree pin 51.3 ps at SS and 45.1 ps at FF
  (51.9 and 47.7 ps), no pin over 60 ps.
* **Static IR drop, +0.45 points on VDD and +0.57 on VSS** (0.80% to 1.25%,
  0.78% to 1.35%), within the specification's 3%. The worst point of both
  rails is at ``clkbuf_4_9_0_core_clk_regs``, a ``BUFx16f`` at (37.7,
  184.1) um here, where release 1.1 had a ``BUFx12f`` 11 um away. Not traced
  further.
* **Cells and area.** 4,633 fewer standard cells (159,414) and 297 um2 less
  cell area (21,567 um2), mainly the tree step's 4,179 fewer hold buffers.
* **Vt mix and leakage.** SLVT 7.2% (11,424 cells), RVT 91.7%; leakage at
  SS 2.333 mW (-0.011 mW).
* **Power on the workload**, 84.2 to 84.1 mW.
* **Wire length**, +0.6% (1,504 to 1,513 mm), of which the scan order's
  longer shift wires are 14.5 mm on release 1.1's placement.

Open
----

* Data slew: the plan's 288 ps bar is missed at every corner by one net
  of 81 loads (292.7 ps at SS, 304.6 ps at FF; Liberty's 320 ps is met).
  The fix at its cause, a fanout split at placement or global route, is
  not tried.
* The whole run took 6 h 19 min against the aim of 5 hours.
* The routed repair's port register move judges the moved net's slew on
  its placement estimate (20.4 ps on the rehearsal's database, 71.4 ps once
  routed), and that cost a route; the cause of the gap is not traced.
* IR drop rose to 1.25% and 1.35% at one clock buffer; not traced.
* Mutant 100 still survives (see the design review's survivor table).
* The integration notes are brought to release 1.2 with
  ``scripts/release_figures.py``; the pin and scan figures equal release
  1.1's.
