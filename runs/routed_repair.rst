Repair on the routed database
=============================

Stages
------

Three stages now stand between the detailed route and the final report,
each in sessions of its own. ``flow/extract.tcl`` extracts the routed
database with the platform's OpenRCX rules and writes only a SPEF.
``flow/eco.tcl`` loads ``5_route.odb``, reads that SPEF into both corners
over placement estimates (so that new nets are estimated), takes out the
fillers and starts an incremental global route. It then repairs the clock
tree against a 54 ps slew target at the slow corner: each driver over it
steps up in SLVT (BUFx12f to BUFx16f to BUFx24, ICGx1 to ICGx2 and on), a
buffer still over it at its largest drive gets a twin on the same input net
for the farther half of its loads, so that no load gains a level, a clock
port over it gets a buffer at its pin, and register pins still over it get a
buffer halfway. Then ``repair_design`` (10% slew margin), setup repair by VT
swaps first (3 ps margin), hold repair (5 ps margin, at most 0.2% of the
instances in buffers) and hand mending. It keeps every unchanged cell locked
while it legalizes the new ones, takes the wires off the nets whose pins
changed or moved, ends the incremental global route so that only those nets
get new guides, and writes ``5_4_eco_edit.odb``. ``flow/eco_route.tcl``
runs the detailed router on it, which keeps the other wires, and repairs
antennas. ``flow/vt_recover.tcl`` reads a SPEF of the result, extracted in
its own session, and swaps cells to RVT (see the Vt mix record). ``make
signoff`` runs all of them.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Outcome
   * - eco 1
     - Repair and incremental detailed route in one session, wires taken
       off the 134 nets whose pins changed.
     - Stopped. The router rerouted every net and reached 37 GB at 70% of
       its first pass, with 3.57 million violations.
   * - eco 2
     - The route moved to a session of its own.
     - Stopped by a script error (``get_nets -of_objects`` on a port).
   * - eco 3
     - As eco 2, fixed.
     - The repair session ended at +6.0 ps setup and +5.2 ps hold with new
       wires not extracted (17 VT swaps, 35 slew buffers, 98 hold buffers,
       8 clock buffers, 162 cells). The router kept the old wires of the
       other nets, ended its first pass with 5.69 million violations, found
       2,646 nets broken and crashed.
   * - eco 4
     - Every wire taken off and the guides made again before the route.
     - Routed in 38 minutes at 8 threads, peak 29.5 GB, no violation and no
       antenna violation. Extracted, setup was -175.1 ps at bank 0's
       ``wd_in[18]`` and -121.5 ps at the input writer, and 11 register
       clock pins were still over 60 ps at the slow corner.
   * - eco 5
     - The dont-use list read again, and every net estimated from placement
       before the extracted wires are read.
     - The repair session ended at +6.0 ps setup and +5.2 ps hold (9 VT
       swaps, 41 slew buffers, 107 hold buffers, 8 clock buffers, 168 cells).
       Routed again (a 43-minute detailed route at 8 threads, peak 29.7 GB) with no violation. Extracted, setup was
       -114.2 ps (TNS -0.98 ns) at the input writer and hold -3.0 ps, with 13
       register clock pins over 60 ps at the slow corner.
   * - eco 6
     - On route 2. Extraction in a session of its own; clock drivers over
       54 ps at SS stepped up in SLVT, buffers at their largest drive given
       a twin for their far half, a buffer at the core_clk pin; setup by VT
       swaps first; incremental global route in the repair session, and a
       detailed route that keeps the other wires.
     - The first attempt extracted in the repair session and the router met
       3.6 million violations; it was stopped. The second: 11 clock drivers
       resized, 3 twins, 1 pin buffer, 18 slew buffers on 12 nets, 1 VT
       swap, 1 hold buffer (35 new or resized cells, wires taken off 30
       nets). The repair session ended at +8.4 ps setup and +5.7 ps hold
       with new wires estimated. 68 nets routed: pin access 6 minutes, then
       three router passes (655, 20, 7, 0 violations) in 14 minutes at 8
       threads, peak 26.9 GB, no antenna violation. Extracted (recovery
       session), setup was -25.9 ps at lane 0's slots and hold +8.2 ps; no
       register clock pin was over 60 ps at the slow corner, and 3 tree
       pins were, the worst 83.4 ps at the first twin's input. 17 SLVT
       swaps in the recovery session took setup to +5.1 ps.

Eco 4's setup misses came from the repair session, which did not read the
flow's dont-use list and so used HB1xp67 hold buffers, and which timed every
net that it made with no wire at all (``EST-0027``). A hold buffer on a long
net then cost up to 175 ps once routed. The recovery that followed eco 4
swapped 63,313 cells at its first threshold, fillers among them, and left
-1,053 ps, because each group's check missed the paths that later groups
slowed. It now skips cells without signal outputs and sweeps every swapped
cell after each threshold until none is under the floor.

Eco 1 to eco 5 read the router's failure as a limit of the tool, and eco 4
and eco 5 routed every net again, a 40-minute detailed route. The cause was
the extraction in the repair session (see below): with it moved out, eco 6
routed 68 nets in 14 minutes and kept every other wire.

Why the full route loses the repair
-----------------------------------

The worst path of eco 5 runs from a read-address flop through the input
writer's select logic. ``report_checks`` on the final database shows one net
of it, ``_073144_`` (an OA21x2 driving four NOR2 gates), at 41.7 fF with
344 ps of slew at the driver and 462 ps at the far load, which costs about
260 ps against route 1. The two extractions, read net by net with a short
script outside the repository, give:

.. list-table::
   :header-rows: 1

   * - Figure, 166,176 nets in both
     - Route 1
     - Eco 5
   * - Total net capacitance
     - 268.7 pF
     - 269.3 pF
   * - Median ratio of a net's capacitance, eco 5 over route 1
     - 1
     - 1.001
   * - 95th and 99th percentile of that ratio
     - 1
     - 1.25, 1.50
   * - Nets over twice their route 1 capacitance and over 5 fF
     - 0
     - 52
   * - ``_073144_``
     - 17.8 fF
     - 38.0 fF

A second full route gives the same wire on the whole but a different tail:
52 nets, among them bank write data and macro read nets, more than doubled
by detours. The repair was judged on route 1's wires, so it cannot foresee
them. A repair that needs new wires must therefore route only the changed
nets, or be followed by another repair on the new route. Setup misses of
route 1 size (-23.8 ps) were fixed by VT swaps alone (9 to 18 cells in each
attempt), which change no wire.

Eco 6's setup loss
------------------

The repair session read +8.4 ps and the extracted result -25.9 ps. The
worst path, from ``u_scheduler.segment_chroma`` to lane 0's
``slots[0][92]``, was read on route 2 and on eco 6 with the same script
(``report_checks -format full_clock_expanded`` at the slow corner, each
database with its own extraction):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Route 2
     - Eco 6
   * - Launch clock at the register (through ``clkbuf_6_30_0``, BUFx12f to
       BUFx24 in eco 6)
     - 427.4 ps
     - 433.0 ps
   * - Data path
     - 761.6 ps
     - 761.4 ps
   * - Lane 0 clock gate (ICGx1, RVT to SLVT in eco 6)
     - 46.4 ps
     - 30.2 ps
   * - Capture clock at the register
     - 350.2 ps after the edge
     - 331.1 ps after the edge
   * - Slack
     - -2.6 ps
     - -25.9 ps

The data wires did not change. The clock repair that cut the lane gate's
output slew from 63.8 to 45.0 ps also made lane 0's branch 19.1 ps earlier,
and the larger leaf driver made the launch 5.6 ps later. Why the repair
session did not see the loss has not been found: its clock nets were read
from the extraction of route 2, and its setup repair found only one
violating endpoint. A slew repair on a gated branch should keep the gate's
delay, for example by a smaller load behind it rather than a faster gate.

The whole sign-off run on eco 6
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on eco 6 with the
recovery of commit 26a1df8 (recovery, final report, GDS, views, then
``signoff run``, 1 hour 43 minutes). It ended ``SIGNOFF FAIL pupuke_dbf (not
signed off): 20 passed; failed: rtl, structure, routing, lvs, parasitics;
open: slack, clocks, electrical``. The flow's final report read +4.47 ps
setup and +8.38 ps hold, TNS 0. ``make vt-mix`` after recovery: SLVT 6.9%, LVT 1.2%, RVT 91.9%
of 166,293 cells, standard-cell leakage 1.049 mW at SS (1.531 mW before
recovery). Sign-off checks that failed or stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - ``lvs``, ``routing``, ``parasitics``
     - 55 of 168,634 nets open in the GDS and in the database, and the same
       55 without parasitics
     - The recovery session's setup step (``repair_timing -sequence
       vt_swap``, 17 swaps) ran with an incremental global route started,
       and the router took the wires off every net of each swapped cell.
       Nothing routes after recovery. The three nets read in the database
       had their wires on ``5_4_eco.odb`` and none on ``6_final.odb``.
   * - ``slack``
     - Setup met in both modes at every corner. Hold missed at one endpoint
       in ``shift`` mode only: ``core_rst_n`` to
       ``u_core_reset.u_sync.first_stage``, -4.2 ps at TT and -14.1 ps at FF.
     - The flow repairs hold in ``func`` mode, where the reset pins have no
       hold check; ``shift`` times them against the mean clock edge.
   * - ``electrical``
     - 95 pins over 320 ps at SS in both modes, worst 440.5 ps at
       ``_227269_/B`` (a net driven by the INVx1 ``_213095_``).
     - Not found. The repair session read 12 nets over the limit with a 10%
       margin on the flow's extraction and buffered them; the sign-off
       extraction reads more.
   * - ``clocks``
     - Clock pin slew at TT passed. Port skew in ``func`` at SS: 2 of 662
       port registers over 44.45 ps, worst ``u_read_rotate.window[433]`` at
       414.8 ps against a mean of 367.5 ps (47.3 ps).
     - The head of scan chain 4, chosen by its distance to ``scan_in[4]``.
   * - ``structure``
     - The allowance for ``filt_tag[15]`` as a constant output matched
       nothing.
     - With the synthesis that keeps every register, the bit comes from a
       register.
   * - ``rtl``
     - Every item passed; the check failed only because its pending row had
       nothing left to cover.
     - The layout comes from the synthesis that keeps every RTL register
       (see the RTL check record).

Recovery after eco 6's run
--------------------------

``flow/vt_recover.tcl`` was changed for the three recovery faults that the
run showed, and the recovery, final report and GDS were built again from
eco 6's ``5_4_eco.odb`` in a separate checkout of commit 7baa76d:

* The setup step is a loop of database swaps: each RVT or LVT data cell on
  the worst path to each endpoint under 5 ps takes its SLVT twin. One round
  swapped 212 cells and gave +5.1 ps setup and +8.2 ps hold. A second try,
  ``repair_timing`` with the parasitics marked as placement estimates and
  no incremental route, crashed in the router's callback as the first probe
  had.
* A recovered cell stays only if the loads of its outputs keep 10% under
  Liberty's 320 ps at every corner. The recovery then swapped 23,188 cells
  and put back 9,363 (eco 6's run: 23,046 and 9,136), ending at +4.6 ps
  setup and +8.3 ps hold, and every net kept its wire (the stage now stops
  if one does not).
* The final report of that database read +4.63 ps setup and +8.31 ps hold.

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in that checkout built the
views and ran ``signoff run`` (1 hour 36 minutes). It ended ``SIGNOFF OPEN
pupuke_dbf (not signed off): 25 passed; open: slack, clocks; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.
``lvs``, ``routing``, ``parasitics``, ``electrical`` (13 of 13) and
``structure`` now pass; setup is +4.6 ps. Both open checks are on the
pending list: the ``shift``-mode hold miss at ``core_rst_n`` (-4.2 ps at TT,
-13.7 ps at FF) and the port skew at SS (47.3 ps at the head of scan chain
4). ``lock`` was not applicable there because that checkout has no copy of
the locked limits beside it; ``signoff lock`` passes in the project's own
checkout. Its figures are in ``runs/signoff.csv``. The own checks that
``make signoff`` then ran on that database: ``check``, ``vt-mix``,
``four-state`` (synthesized and final netlists) and ``scan-shift`` passed;
``clock-check`` passed at the fast corner and failed at the slow corner in
both modes, on the same 3 tree pins as eco 6; ``make signoff`` exited 1.

Eco 7: shift-mode hold, port registers and the clock layers
-----------------------------------------------------------

Eco 7 (flow 7fac2bf) added three steps to the routed repair, each at the
cause that eco 6's whole run had named.

* Hold in ``shift`` mode. ``flow/shift_hold.tcl`` loads the routed database
  with the ``shift`` constraints and the extracted SPEF in a session of its
  own, as the extraction does, and writes each endpoint whose hold slack is
  under a 10 ps margin at either corner. The repair session reads that list
  and puts ceil((margin - slack) / 10 ps) buffers before each such endpoint
  (a BUFx2 in RVT gives at least 12.8 ps at FF in its Liberty table). On
  eco 7 it listed 2 endpoints of the core clock and 1 of the ring clock.
* Port register skew. The repair traces every data port to the registers
  that it reaches with no register between (662 of the core clock, 853 of
  the ring clock) and, for each one whose clock arrives more than 34.45 ps
  (the specification's 44.45 ps less a 10 ps margin) after the mean arrival
  at SS, moves its clock pin to the input net of its leaf buffer. On eco 7
  it moved two: ``u_read_rotate.window[116]`` and ``u_read_rotate.window[433]``
  (the head of scan chain 4, 47.3 ps after the mean in eco 6's run).
* The twin of a buffer at its largest drive now stands at the original's
  location, so that the net above gains a short stub only.

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` built eco 7 to its views
and started the whole sign-off run. The recovery stage read +5.1 ps of setup
before its swaps and +5.3 ps of hold. The sign-off run had passed ``lock``,
``design``, ``size``, ``structure``, ``bench``, ``coverage``, ``crossings``,
``placement``, ``equiv``, ``mutants``, ``rtl`` and ``gatesim`` when the
machine was shut down; its later checks and its record were lost with it.

Before that, the project's clock script read the final database at SS:
4 tree pins over 60 ps, worst 66.3 ps at ``clkload19/A`` on
``clock_split_net_745565`` (the net that took the two moved port
registers) and 61.7 ps on ``eco_clock_twin_net_1``. The repair session had
read 51.7 ps on the split net. Two causes, both read off that database:

* The incremental global route ran without the flow's layer settings
  (``flow/grt_layers.tcl``, which puts clock nets on M4 to M7), so the
  changed clock nets were guided onto the lower layers. The split net came
  back with 168 wire segments on M2 and 147 on M3, where its first route had
  run on M4 (63) and M5 (46); its extracted resistance rose from 3.8 kohm in
  58 resistor segments to 5.9 kohm in 116.
* The repair session reads the extracted SPEF of the route over placement
  estimates. A net whose pins the repair changes keeps its old extracted
  wire under its old name, which does not reach the new pins, so the session
  judged the split net on a wire that was too short.

The flow of commit 2f73b53 sources the layer settings before the
incremental route, gives each clock net whose pins the repair changes a new
name (so that it is judged on its placement estimate, and routed anew in
any case), and twins and resizes in up to two rounds on those estimates.
A repair session of that flow without the layer fix, run on eco 7's routed
database, read +6.3 ps setup and +5.8 ps hold, and put the moved port
registers 12.5 ps before the mean arrival.

Eco 8: the clock layer settings are not enough
----------------------------------------------

Eco 8 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 2f73b53 on a new machine, every stage built again. Its
repair session ended on the same figures as the trial session of that flow
on eco 7's routed database (below), which suggests that the stages before it
repeated; their databases were not compared. The repair session:

* moved the same two port registers, each 52.5 ps and 52.7 ps after the
  mean arrival of 406.5 ps at SS before the move and 12.5 ps before it on
  the placement estimate after; the farthest of the 853 ``ring_clk`` port
  registers was 6.1 ps from its mean;
* resized 10 clock drivers, twinned 3 buffers at their largest drive in
  the first round and none in the second, and buffered the ``core_clk``
  port, whose own net reached its loads at 86.1 ps;
* put 2 buffers before ``u_core_reset.u_sync.first_stage`` and 1 before
  ``u_ring_reset.u_sync.first_stage``, which the ``shift``-mode step had
  listed at -8.7 ps and +3.6 ps of hold against its 10 ps margin;
* ended with 42 new or resized cells, wires taken off 28 nets, and +6.3 ps
  setup and +5.8 ps hold on its estimates.

The detailed router routed those nets with no violation in 12 minutes 42
seconds. The recovery swapped 23,238 cells towards RVT and put back 9,369,
after 226 swaps to SLVT for setup, and ended at +6.4 ps setup and +5.1 ps
hold; the final report read +6.39 ps and +5.06 ps. Its register clock
arrival at SS, 155.3 to 454.2 ps (mean 383.4 ps), took the registers of both
clocks together, so its low end and its mean are those of no single clock.
The sign-off timing of the same results, taken midway between the early and
the late arrival, read ``core_clk`` from 319.7 to 423.9 ps (mean 367.5 ps)
and ``ring_clk`` from 143.7 to 154.4 ps (mean 149.1 ps) at SS (integration
notes, Clocks). The stage report now gives each clock its own figures. No
register or SRAM clock pin was over
60 ps (worst 52.8 ps). Tree pins still were: 4 over
60 ps at SS, worst 62.2 ps at ``clkload19/A`` on ``eco_clock_net_9`` (the
renamed split net with the two moved port registers), and 61.7 ps on
``eco_clock_twin_net_1``.

The whole sign-off run ended ``SIGNOFF FAIL pupuke_dbf (not signed off): 26
passed; failed: slack, clocks``. Every item under both passed (setup +6.4 ps
at SS, hold +5.1 ps at FF in both modes, port skew 39.3 ps at SS), and each
failed only on its pending row, which had nothing left under it. The own
checks that ``make signoff`` then ran: ``check`` (54 floorplan checks),
``vt-mix``, ``four-state`` on both netlists, ``scan-shift`` (8 chains of
2,758 flops, 2,858 cycles, no error) and ``bench-random`` (24 of 24 runs)
passed. ``clock-check`` failed in both modes, with 4 tree pins over 60 ps at
SS and 2 at FF (61.8 ps on the twin's net); ``make signoff`` exited 1.

With the two stale rows removed, ``signoff run signoff/pupuke_dbf.toml
--release --out build/signoff/release`` on the same results ended
``SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 1 hour 34 minutes, ``record`` included (20 of
20 figures within 2% of ``runs/signoff.csv``).

The layer settings had reached the router, but the changed clock nets were
still guided below the clock layers: ``eco_clock_net_9`` had 47.9 um of M2
and 62.7 um of M3 guides in ``5_4_eco_edit.odb``, and 24.8 um of M2 and
55.3 um of M3 wire after the detailed route, where its first route ran on M4
(75.6 um), M5 (65.4 um) and M6 (14.9 um). A probe on ``5_route.odb`` that
moved the same two clock pins to that net inside an incremental global
route gave:

.. list-table::
   :header-rows: 1

   * - Layer ranges during the incremental route
     - Guides of the split net after it (um)
   * - the flow's: signal M2 to M7, clock M4 to M7
     - M2 48.5, M3 40.5, M4 6.8, M5 36.5, M6 54.7
   * - signal M4 to M7
     - M4 41.0, M5 75.8, M6 66.7; M1 to M3 6.8 each (pin access)

So the incremental global route applies only the signal range to the nets
that it routes, clock nets included. A trial of the flow (eco 9, below, not
in ``main``) set the signal range to the clock's M4 to M7 for the repair's
incremental route (the few data nets that the repair changes then also run
on M4 to M7, with M1 to M3 for pin access), set the flow's ranges back after
it, and wrote each changed clock net's guides by layer to the log. In its
repair session every
changed clock net was guided on M4 and above beyond pin access:
``eco_clock_net_9`` on M4 61.0 um, M5 76.4 um and M6 41.6 um, with 6.8 um
on each of M1 to M3.

Eco 9: clock layers in the repair, and the slew that remains
------------------------------------------------------------

Eco 9 ran that trial from the repair stage on, with eco 8's stages up to
the route linked in unchanged. Its repair made
the same edits as eco 8's and ended at +6.4 ps setup and +5.8 ps hold on
its estimates. The detailed router took 17 minutes 27 seconds for 79 open
nets and ended with no violation. The recovery made 189 swaps to SLVT for
setup and ended at +4.8 ps setup and +5.9 ps hold; the final report read
+4.82 ps and +5.95 ps. The run was stopped while it wrote the views.

.. list-table::
   :header-rows: 1

   * - Final report, slow corner
     - Eco 8 (2f73b53)
     - Eco 9 (trial)
   * - Worst setup / hold (ps)
     - +6.39 / +5.06
     - +4.82 / +5.95
   * - Register clock arrival (ps)
     - 155.3 to 454.2, mean 383.4
     - 157.6 to 452.6, mean 380.8
   * - Tree pins over 60 ps, worst
     - 4, 62.2 ps at ``clkload19/A``
     - 6, 68.9 ps at ``clkbuf_4_6_0_g_bank[1].u_bank.register_clk/A``

The clock layers did not lower the worst pin. ``eco_clock_net_9`` now runs
on M4 to M6 (46.2, 68.7 and 41.5 um of wire), and its far load,
``clkload19/A`` 31 um north of the driver, still reads 62.2 ps at SS, with
36.0 ps at the driver's output (BUFx16f). ``eco_clock_twin_net_1`` got a
different route and reads 67.5 ps at the farthest of its 8 loads, 18 um
from a BUFx24 whose output has 27.2 ps. Both nets are short, yet the wire
adds 25 to 40 ps of slew, and the repair had judged each under its 54 ps
target on its placement estimate. The gap between that estimate and the
extraction for changed clock nets, not the layers, is what leaves the slew
over the limit. A second repair round on the extracted wires (resize or
twin the drivers of the few pins still over, then an incremental route)
would close it; it has not been written. The layer change is not in
``main``, since the worst pin got worse on this run and setup lost 1.6 ps.

What would close the slew
-------------------------

A what-if session on eco 8's final database with its hand-off SPEF at SS
(``replace_cell`` in timing only, wires unchanged) read:

.. list-table::
   :header-rows: 1

   * - Change
     - ``clkload19/A`` (ps)
     - Worst load of the twin (ps)
     - Twin input (ps)
   * - none (eco 8)
     - 62.2
     - 61.7
     - 58.0
   * - split buffer BUFx16f to BUFx24
     - 59.9
     - 61.7
     - 58.0
   * - and bank 1's register gate ICGx1 to ICGx2
     - 59.9
     - 60.7
     - 30.9
   * - and ICGx3 in its place
     - 59.9
     - 60.5
     - 22.9

Upsizing alone leaves no margin. The twin stands at the original buffer's
place, (77.7, 229.1), east of all its 8 loads, which lie between x = 57 and
72 um, so the twin shortens no wire: its farthest load is 28 um away and
reads 60.5 ps even with a 27 ps edge at the twin's output. The twin must
stand near its own loads, as eco 6 had placed it, with the gate upsized so
that the longer stub to it stays fast (eco 6's stub reached 83 ps behind an
ICGx1), and the result must be judged on extracted wires. That is the
second repair round named under Open.

Eco 10: the twin at its loads
-----------------------------

Eco 10 was a trial on top of eco 9: each twin placed at the centre of the
loads that it takes, with the driver above judged on its placement estimate
in the next round. The repair put the twin of bank 1's register-clock
buffer at (63.8, 227.9) and read the gate's output net at 50.0 ps after
stepping the gate from ICGx1 in RVT to SLVT. Extracted after the route, that
net read 82.5 ps at ``eco_clock_twin_1/A``, the worst of 4 tree pins over
60 ps at SS, as eco 6 had found with the same placement. The trial was
stopped during its recovery. The placement estimate of that short net from
a weak gate is 30 ps fast, which again points at a second repair round on
the extracted wires rather than at a better placement of the twin alone.

Why the repairs broke the wires
-------------------------------

Two probes on route 2 (the rebuilt design, flow 24e6305, routed by the
flow's own route stage with no violation) found the cause of eco 1's and
eco 3's millions of router violations and of eco 5's DRC failure.

* Incremental routing works when the guides match the wires. A session
  loaded route 2's ``5_route.odb`` (guides on 167,834 of 168,609 nets),
  took out the fillers, ran ``global_route -start_incremental``, put one
  BUFx2 before a write-rotation register, legalized it with every other cell
  locked, took the wires off its two nets, ran ``global_route
  -end_incremental`` and then ``detailed_route`` in the same session at 4
  threads. The router kept the other wires: its first pass ended with one
  violation, in 11 minutes at 27.6 GB. The probe was stopped in the second
  pass, which also takes about 11 minutes, since each pass visits the whole
  die. 402 of 3,372 sampled nets had new guides after the incremental step.
* The extractor rewrites the wires that it reads. On 4,195 routed nets of
  route 2, the wire records fell from 414,585 to 189,123 and the shapes from
  184,123 to 33,931 after ``extract_parasitics``. Every repair session so far
  extracted and then wrote its database: the router then met wires that were
  no longer its own (eco 1, eco 3, and the first session of eco 6 below,
  3.6 million violations at 60% of the first pass), and eco 5's GDS came
  from a recovery session that had extracted. That fits the 40,301
  V1.M2.EN.2 markers and the shapes missing from it, but eco 5's layout was
  not checked again to show it. Route 1's GDS, written by the flow's final
  stage before its extraction, passed.

Extraction now runs in a session of its own (``flow/extract.tcl``) that
writes only a SPEF, and the repair and recovery sessions read that SPEF.

Vt recovery on eco 5
--------------------

Recovery swapped 22,221 cells to RVT and put back 9,758 that later swaps
pushed under the 8 ps floor, in a 37-minute session at 8 threads that includes the extraction. Worst setup stayed
at -114.2 ps and worst hold at -3.1 ps, and setup TNS moved from -0.98 to
-1.03 ns. ``make vt-mix`` on the final database:

::

  vt_mix: group            cells   share  bar              SS mW     TT mW
  vt_mix: SLVT             10262    6.2%  at most 35%      0.541     0.089
  vt_mix: LVT               2209    1.3%                   0.025     0.003
  vt_mix: RVT             152301   92.4%  at least 35%     0.221     0.016
  vt_mix: standard cells   164772  100.0%                   0.788     0.108
  vt_mix: macros              10                           1.289     1.289
  vt_mix: total                                            2.076     1.397
  vt_mix: passed

Standard-cell leakage at SS fell from 1.262 mW (route 1) to 0.788 mW.

Eco 5's whole run
-----------------

A whole sign-off run on eco 5 was started by hand after ``make signoff`` had
built its stages and views, and stopped when that session ended. Its checks
read before then: ``slack`` open at -114.2 ps setup (SS, 106 endpoints) and
-3.1 ps hold (FF, 26 endpoints, lane 2 to lane 3 shift paths);
``electrical`` open with 123 pins over 320 ps at SS (worst 760.6 ps);
``lvs`` failed on 20 shapes missing from the GDS; ``drc`` failed with
40,301 markers of V1.M2.EN.2, 2,503 of M3.S.6, 473 of M2.S.6 and 20 of
V1.S.3; ``rtl`` open. The checks before them passed. The recovery session
that wrote eco 5's database had extracted it first (see above).

Open
----

* Clock tree slew (the project's own clock check): on eco 8, 4 tree pins
  over 60 ps at SS (worst 62.2 ps) and 2 at FF (61.8 ps, on the twin's
  net). The repair judges its changed clock nets on
  placement estimates that read them about 10 ps faster than the
  extraction; a second repair round on the extracted wires has not been
  written.
* The incremental global route applies only the signal layer range, so the
  repair's changed clock nets are routed on M2 and M3 in ``main``'s flow
  (see eco 8 and eco 9).
* Why the repair session read +8.4 ps where eco 6's extracted result read
  -25.9 ps has not been found. Eco 8's repair read +6.3 ps and its sign-off
  +6.4 ps.
