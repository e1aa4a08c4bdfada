Runs
====

Flow runs, in the order they were made. Slack is at the slow corner (setup)
and the fast corner (hold) at the last stage reached, with scan flops, clock
gates, 5% derates and the specification's uncertainty. Placement runs have
ideal clocks and placement parasitics, tree runs a built tree, and the global
route its own parasitics. Route 1 gives the sign-off command's figures on the
extracted layout. Area is the design area that the placer reports, macros
included.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - place 1
     - d8aabb2
     - detailed placement
     - -559
     - -387.1
     - not read
     - not routed
     - not routed
     - 207,213
     - 40,405
   * - place 2
     - a6324ea
     - detailed placement
     - -137.4
     - -50.8
     - +3.5
     - not routed
     - not routed
     - 202,995
     - 40,981
   * - place 3
     - fdd1828 with port work in progress
     - detailed placement
     - -159.9
     - -45.0
     - +3.3
     - not routed
     - not routed
     - 202,334
     - not read
   * - place 4
     - 73edb78
     - detailed placement
     - -41.6
     - -5.6
     - +3.4
     - not routed
     - not routed
     - 195,698
     - 40,303
   * - tree 3
     - 73edb78
     - clock tree and repair
     - -103.1
     - -7.18
     - +19.5
     - not routed
     - not routed
     - not read
     - not read
   * - global route 1
     - 73edb78
     - global route and repair (on tree 3)
     - -85.6
     - -0.218
     - +17.5
     - 0
     - not routed
     - not read
     - not read
   * - tree 5
     - 73edb78
     - clock tree and repair, chains stitched
     - -68.8
     - -1.146
     - -4.56
     - not routed
     - not routed
     - not read
     - not read
   * - tree 6
     - 03ef583 (frozen)
     - clock tree and repair, chains stitched
     - -34.2
     - -0.434
     - -28.6
     - not routed
     - not routed
     - not read
     - not read
   * - global route 2
     - 03ef583 (frozen)
     - global route, setup repair (hold repair not finished)
     - -4.9
     - -0.0085
     - not read
     - 0
     - not routed
     - not read
     - not read

   * - tree 7
     - 03ef583 (frozen)
     - clock tree, setup repair; hold repair stalled and stopped
     - -50.6
     - -0.113
     - -45.2
     - not routed
     - not routed
     - not read
     - not read
   * - global route 3
     - 03ef583 (frozen)
     - global route, setup and bounded hold repair, hold mending (on tree 6)
     - -9.07
     - -0.092
     - +0.50
     - 0
     - not routed
     - not read
     - not read
   * - route 1
     - 03ef583 (frozen)
     - detailed route, final report, GDS, views, whole sign-off run
     - -23.8
     - -0.351
     - -37.6
     - 0
     - 0 (router); sign-off DRC clean on 144 of 720 windows
     - 164,613
     - 21,804 cells, 13,151 macros
   * - eco 4
     - 03ef583 (frozen)
     - routed repair of route 1 and a full detailed route, before recovery
     - -175.1
     - -0.669
     - -7.6
     - 0
     - 0 (router)
     - not read
     - not read
   * - tree 10
     - 03ef583 (frozen)
     - balanced tree with SLVT buffers on route 1's placement, and repair
     - -2.66
     - -0.004
     - +15.5
     - not routed
     - not routed
     - not read
     - not read
   * - global route 4
     - 03ef583 with the new synthesis settings
     - synthesis to global route with the balanced tree and scan heads
     - -9.62
     - -0.044
     - +10.89
     - 0
     - not routed
     - 141,703 synthesized
     - 33,110 at the floorplan
   * - route 2
     - 03ef583 with the new synthesis settings (flow 24e6305)
     - detailed route of global route 4 by the flow's route stage, extracted by hand
     - -22.3
     - -0.215
     - +9.65
     - 0
     - 0 (router)
     - not read
     - not read
   * - eco 6
     - 03ef583 with the new synthesis settings (flow 26a1df8)
     - routed repair of route 2 with incremental routing, Vt recovery, final report, GDS, views, whole sign-off run
     - +4.47 (flow's final report); met at every corner and mode (sign-off)
     - 0
     - +8.38 (flow's final report, func); -14.1 in shift mode at FF (sign-off)
     - 0
     - 0 (router); sign-off DRC clean on 144 of 720 windows; 55 nets open (see the routed repair record)
     - 166,293
     - not read
   * - eco 6, recovery 2
     - 03ef583 with the new synthesis settings (flow 7baa76d)
     - recovery of eco 6 built again with the setup loop and the slew guard, final report, GDS, views, whole sign-off run (SIGNOFF OPEN)
     - +4.63 (flow's final report); +4.6 at SS (sign-off)
     - 0
     - +8.31 (flow's final report, func); -13.7 in shift mode at FF (sign-off)
     - 0
     - 0 (router); sign-off DRC, LVS and routing clean
     - 166,293
     - not read
   * - eco 7
     - 03ef583 with the new synthesis settings (flow 7fac2bf)
     - routed repair with the shift-mode hold step and the port register moves, recovery, final report, GDS, views; the whole sign-off run was cut off by a machine shutdown after ``gatesim``
     - +5.1 before recovery (recovery stage's log); final figures lost
     - 0
     - +5.3 (recovery stage's log)
     - 0
     - 0 (router)
     - not read
     - not read
   * - eco 8
     - 03ef583 with the new synthesis settings (flow 2f73b53)
     - clean rebuild on a new machine: routed repair with the shift-mode hold step and the port register moves, Vt recovery, final report, GDS, views, whole sign-off run (SIGNOFF FAIL on two stale pending rows only), then the release run on the same results (SIGNOFF PASS, 29 checks)
     - +6.39 (flow's final report); +6.4 at SS (sign-off)
     - 0
     - +5.06 (flow's final report, func); +5.1, met in func and shift at every corner (sign-off)
     - 0
     - 0 (router); sign-off DRC, LVS and routing clean
     - 166,300
     - 22,025 cells (sign-off)
   * - eco 9
     - 03ef583 with the new synthesis settings (trial flow, not in main)
     - eco 8's route with the repair's changed nets routed on M4 to M7, recovery, final report; stopped while writing the views
     - +4.82 (flow's final report)
     - 0
     - +5.95 (flow's final report, func)
     - 0
     - 0 (router)
     - not read
     - not read
   * - eco 10
     - 03ef583 with the new synthesis settings (trial flow, not in main)
     - eco 9 with each clock twin at the centre of its loads; stopped during recovery
     - +5.1 (recovery's first setup round)
     - 0
     - +5.9 (recovery's first setup round)
     - 0
     - 0 (router)
     - not read
     - not read
   * - tree 11
     - 03ef583 with the new synthesis settings (trial flow, not in main)
     - tree step with the builder and every estimate on the fitted clock figure; stopped during its repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - tree 12
     - 03ef583 with the new synthesis settings (trial flow, commit 77c05ce)
     - tree held to 48 ps on each net's own layer figure, port registers given their own leaves; detailed route, extraction; no routed repair
     - -11.5 (global route)
     - -0.050 (global route)
     - +13.3 (global route)
     - 0
     - 0 (router)
     - not read
     - not read
   * - tree 13
     - 03ef583 with the new synthesis settings (flow 9e2f94b)
     - tree 12 with driver outputs judged and clock drivers resized to 56 ps on the guides; detailed route, routed repair with its check on the extraction, recovery, final report, GDS, views and the own clock check; no sign-off run
     - +7.47 (flow's final report)
     - 0
     - +1.74 (flow's final report)
     - 0
     - 0 (router)
     - not read
     - not read
   * - release 1.1
     - 03ef583 with the new synthesis settings (flow 9e2f94b, built from da7c28f)
     - clean build of trial 3's flow to GDS and views; own checks; the release run and the recorded sign-off run on the same results (see its record)
     - +7.47 (flow's final report); +7.5 at SS (sign-off)
     - 0
     - +1.74 (flow's final report); +1.7, met in func and shift at every corner (sign-off)
     - 0
     - 0 (router); sign-off DRC, LVS and routing clean
     - 164,047 standard cells
     - 21,863 cells (sign-off)

   * - release 1.1, clean make signoff
     - 03ef583 (flow 9e2f94b, built from c581d9c)
     - one uninterrupted ``make signoff NUM_CORES=8 "SIGNOFF_ARGS=--record -j 7"`` from a clean clone, exit 0 in 5 h 39 min (see the release 1.1 record)
     - +7.47 (flow's final report); +7.5 at SS (sign-off)
     - 0
     - +1.74 (flow's final report); +1.7 (sign-off)
     - 0
     - 0 (router); sign-off DRC, LVS and routing clean
     - 164,047 standard cells
     - 21,863 cells (sign-off)
   * - extracted hold 1
     - 03ef583, with the hold step on the extraction
     - release 1.1's build folder from the routed repair's clock check on: hold step (9 endpoints, 9 buffers, routed), recovery, final report, the sign-off command's timing checks (see its record)
     - +7.47 (flow's final report); +7.5 at SS (sign-off)
     - 0
     - +10.00 (flow's final report); +10.0, met in func and shift at every corner (sign-off)
     - 0
     - 0 (router)
     - not read
     - not read
   * - data slew 1
     - 03ef583, with the hold step and the recovery's slew pass
     - extracted hold 1's routed repair database: recovery with the slew pass (12 drivers swapped), final report, the sign-off command's timing checks (see its record)
     - +7.47 (flow's final report); +7.5 at SS (sign-off)
     - 0
     - +10.00 (flow's final report); +10.0 at FF (sign-off)
     - 0
     - 0 (router)
     - not read
     - not read
   * - data slew 2
     - 03ef583, with the hold step, the slew pass and its worst slack read after a full required search
     - extracted hold 1's routed repair database: recovery only, with the same 12 slew swaps and the same cells as data slew 1 (see its record)
     - +7.47 (recovery session and a fresh session on its database)
     - 0
     - +10.00 (recovery session and a fresh session on its database)
     - not read
     - not read
     - not read
     - not read
   * - repair rounds 1
     - 03ef583, with the routed repair's contact check before each route and the check rounds on the extraction (646b95d)
     - release 1.1's routed database: ``make eco`` (three routes, no DRT-1231 stop, see its record)
     - not read
     - not read
     - +10.0 (round 3 on the extraction)
     - 0
     - 0 (router)
     - not read
     - not read
   * - gate order 1
     - 03ef583, with the scan chains stitched gate by gate and the global route's data slew margin
     - global route (``make grt NUM_CORES=4`` from global placement)
     - -8.56
     - -0.138
     - +17.91
     - 0
     - not routed
     - 166,228 after the tree step
     - not read
   * - rehearsal 1.2
     - 03ef583, with every flow change of this release candidate (scan order, global route slew margin, repair rounds, recovery readings)
     - gate order 1's global route: detailed route (59 min), routed repair to its second check round; unfinished when recorded
     - not read
     - not read
     - +6.5 (round 2 on the extraction, one endpoint, being mended)
     - 0
     - 0 (router)
     - not read
     - not read
   * - release 1.2
     - 03ef583 (flow of commit 81ac98b)
     - one uninterrupted ``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record -j 7"`` from a clean clone, exit 0 in 6 h 19 min, and the release run beside it (see the release 1.2 record)
     - +6.42 (flow's final report); +6.2 at SS (sign-off)
     - 0
     - +11.02 (flow's final report); +11.0 at FF, met in func and shift at every corner (sign-off)
     - 0
     - 0 (router); sign-off DRC, LVS and routing clean
     - 159,414 standard cells
     - 21,567 cells (sign-off)
   * - grt fanout 1
     - 03ef583, with ``set_max_fanout 32`` before the global route's slew repair (branch grt-fanout, not in the flow)
     - release 1.2's tree database: global route, stopped during the setup repair (see the data slew at global route record)
     - -351.5 before the setup repair, -134.8 when stopped
     - -388.4 before the setup repair
     - not read
     - not read
     - not routed
     - not read
     - not read
   * - vt report 1
     - 03ef583, with the Vt report before recovery (branch vt)
     - global placement (``make place-checks NUM_CORES=4``), then ``make vt-mix-eco`` on that database (see the Vt mix record)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 148,737 standard cells (``scripts/vt_mix.tcl``)
     - not read
   * - release 1.3 try 1
     - 52687a1 (two settings copies)
     - ``make signoff NUM_CORES=14`` from a clean clone, stopped in the tree step on ``[ERROR EST-0104] inconsistent parasitics state`` (see the settings copies record)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 149,878 at synthesis
     - not read
   * - release 1.3 try 2
     - 52687a1, with the tree step's estimate before the halfway buffers (ef29842)
     - placement, then stopped in the tree step once an own timing report of the placement read -222.8 ps into the settings store (see the settings copies record)
     - -222.8 at placement (own report, placement parasitics)
     - not read
     - not read
     - not routed
     - not routed
     - 149,878 at synthesis
     - not read
   * - release 1.3
     - e8411cc (settings store judged over two registered cycles)
     - ``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record -j 7"`` from a clean clone: every stage to the views in 4 h 24 min, then stopped during the sign-off command; on the same results the sign-off command with ``--record`` passed (28 checks) and the release run passed (29 checks) (see the release 1.3 record)
     - -2.19 after the tree step, -16.35 after global route, +13.0 after the routed repair's edits (estimate), +6.84 final (flow's reports)
     - -0.156 after global route, 0 final
     - +15.59 after the tree step, +2.08 after global route, +10.5 after the repair's second check round (extracted), +11.56 final
     - 0 after global route
     - 0 (router)
     - 148,748 at synthesis, 165,547 after global route, 165,560 standard cells final
     - 22,421 cells final (flow's report, without taps and fill)
   * - release 1.4
     - e269cef (eight settings sets, LADF with the picture fields)
     - ``make views NUM_CORES=12`` from a clean clone, on a copied synthesis of the same commit: every stage to the views in 4 h 17 min; then ``make signoff`` of e81e8e7 on the same results, no stage rebuilt: SIGNOFF PASS, 28 passed, every own check passing (see the release 1.4 record)
     - -1.11 after the tree step, -7.05 after global route, +7.0 after the routed repair's edits (estimate), +3.77 final (flow's reports)
     - -0.039 after global route, 0 final
     - +19.13 after the tree step, +2.29 after global route, +10.0 after the repair's second check round (extracted), +10.02 final
     - 0 after global route
     - 0 (router)
     - 148,984 at synthesis, 165,890 standard cells final
     - 22,439 cells final (flow's report, without taps and fill)

Records
-------

* `Gated clocks and event order in the bench <bench_clock_gate_race.rst>`_
* `Reset tests against the requirements <reset_tests.rst>`_
* `First synthesis and the lane count <synthesis_lanes.rst>`_
* `Placed timing closed to the 5% bar <placement_timing.rst>`_
* `Static IR drop on the placed database <ir_placed.rst>`_
* `Cells by unit <unit_cells.rst>`_
* `Clock tree and global route on the unreduced design <clock_tree_trials.rst>`_
* `Clock tree on the frozen RTL <frozen_tree.rst>`_
* `Clock tree with repeaters and balanced gated branches <clock_balance_trial.rst>`_
* `Global and detailed route of the frozen RTL <frozen_route.rst>`_
* `Vt mix and leakage of route 1 <vt_mix.rst>`_
* `Layout pictures by unit and clock branch <images/README.rst>`_
* `Wire parasitics at global route against extraction <parasitic_correlation.rst>`_
* `Synthesis that keeps the RTL's registers <rtl_check.rst>`_
* `Clock tree balanced on the trunk <clock_tree_balance.rst>`_
* `Repair on the routed database <routed_repair.rst>`_
* `Clock tree built to its slew limit <clock_tree_build.rst>`_
* `Release 1.1: the clock tree within its slew limit <release_1_1.rst>`_
* `Release 1.2: hold and data slew margins in a signed-off build <release_1_2.rst>`_
* `Hold on the extracted wires after the routed repair <extracted_hold.rst>`_
* `Data slew in the threshold recovery <data_slew.rst>`_
* `Data slew at global route <grt_slew.rst>`_
* `Scan chains stitched clock gate by clock gate <scan_order.rst>`_
* `Routed repair in fewer routes <repair_rounds.rst>`_
* `Settings copies bound per stripe <settings_copies.rst>`_
* `Release 1.3: two settings copies per set, laid out, not signed off <release_1_3.rst>`_
* `Release 1.4: eight settings sets, laid out and signed off <release_1_4.rst>`_
* `Line-store read hold <line_store_read_hold.rst>`_
