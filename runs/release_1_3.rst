Release 1.3: two settings copies per set, laid out, not signed off
==================================================================

Release 1.3 is the layout of the RTL of commit e8411cc, which mends two
faults of release 1.2's RTL: the core now keeps two copies of each settings
set, bound to each stripe when its first parameter transfer is taken, and a
chroma horizontal window waits only for the sets of the words whose edges
it filters (`settings copies <settings_copies.rst>`_). The flow changes
since release 1.2 are the tree step's second parasitic estimate before its
halfway clock buffers (commit ef29842) and the Vt report of the routed
repair's database in ``make signoff`` (``make vt-mix-eco``). No limit
changed. The sign-off configuration gained one ``[[retimed]]`` entry (see
The rtl check below).

Runs
----

Run "release 1.3" is three commands on one set of results, on this machine
(15 cores, 47 GB):

1. ``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record -j 7"`` in a clean
   clone of commit 8e6b549, with ``build`` a link to an empty folder. It
   started at 23:04:39 and reached the views at 03:29:08 (4 h 24 min).
   Its sign-off command was stopped before it ended, with the session.
   The same ``make signoff`` was started again in that clone at commit
   c77e77a (documents only since 8e6b549, so every stage stamp held and
   nothing was rebuilt), and ran the sign-off command beside the own
   checks from 04:01. The sign-off command failed ``rtl`` (see below) and
   was stopped after 35 minutes, once that was known, and the ``make``
   exited 1 at 04:39 for that reason alone. Every own check of that
   ``make`` passed: the floorplan check (54 checks), ``make vt-mix-eco``
   and ``make vt-mix``, ``make clock-check`` in both modes at SS and FF,
   ``make four-state``, ``make scan-shift`` (8 chains of 2,865 flops, 0
   errors) and the 24 random-start reset runs.
2. ``signoff run signoff/pupuke_dbf.toml --record -j 14`` in the same
   clone at commit aeab752, which adds the ``[[retimed]]`` entry. It ran
   from 04:39:52 to 06:40:55 (2 h 1 min) and ended::

     SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   It wrote the figures in ``runs/signoff.csv`` (commit 4e7b87f).
3. ``signoff run signoff/pupuke_dbf.toml --release -j 14 --out
   build/signoff/release`` in the same clone at commit 4e7b87f, after run
   2, so that its ``record`` check compares with the new record. It ran
   from 06:41:02 to 08:52:48 (2 h 12 min) and ended::

     SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   with ``lock`` 2 of 2 and ``record`` 20 of 20 (every main figure within
   2% of the record that run 2 wrote). Runs 2 and 3 read the same figures,
   all 99 of them but the RTL simulation time.

The rtl check
-------------

Run 1's sign-off command failed one check::

  FAIL  rtl          5 of 6 items passed, 1034 s
          fail registers: 54 of 22890 registers' next states differ from the RTL: u_output_unit.output_read_address[0], ...
          note: 40 registers of the RTL have no partner: u_output_unit.read_history[11][6], ...
          note: 41 registers of the final netlist have no partner: scan_lockup_7, u_output_unit.read_history[0][10], ...
          note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The output unit's ``read_history`` is twelve 8-bit stages in the RTL.
Synthesis maps it as a memory (``memory -nomap`` in ``flow/synth.tcl``),
and on this RTL the netlist holds it as six 16-bit words,
``read_history[0..5][0..15]``, so the names ``read_history[1..5][0..7]``
exist on both sides but hold different stages, and the check paired them
by name. A probe of the coarse synthesis steps on release 1.2's RTL
(commit 03ef583) gives one 128-bit word for the same array, whose names
do not collide with the RTL's. The output unit is the same in both RTLs,
and why the memory passes pack it differently was not traced.

With ``u_output_unit.read_history*`` listed under ``[[retimed]]``
(commit aeab752), ``signoff run --only rtl`` on the same final netlist
proved every register, output and macro input (212 s)::

  PASS  rtl          6 of 6 items passed, 212 s
    registers: 22930 of 22930 registers' next states proved equal to the RTL
    outputs: 387 of 387 outputs proved equal to the RTL
    macros: 2206 of 2206 macro inputs proved equal to the RTL

The entry changes no stage input, so the layout stands as built.

Stage times
-----------

Wall clock from the log files' times, at 14 threads with no other flow
job.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (min)
     - Release 1.3 (min)
     - Why it moved
   * - synthesis, floorplan
     - 5
     - 5
     -
   * - global placement
     - 12
     - 13
     -
   * - placement
     - 3
     - 3
     -
   * - tree
     - 21
     - 28
     - the tree step's hold repair put in 6,666 buffers against 3,810
   * - global route
     - 46
     - 55
     - not timed by step
   * - detailed route and fill
     - 35
     - 35
     -
   * - routed repair
     - 96
     - 69
     - two routes against three, since no port register was moved
   * - recovery
     - 34
     - 33
     -
   * - final report and GDS
     - 14
     - 16
     -
   * - views
     - 9
     - 9
     -
   * - to the views
     - 275 (4 h 35 min)
     - 264 (4 h 24 min)
     -
   * - sign-off command
     - 104 (beside the own checks and the release run)
     - 121 (run 2, alone)
     -

The build to the views took 11 minutes less than release 1.2's. With the
stop in between, no single ``make signoff`` ran from the empty folder to its
end, so the whole-run time of this release is not measured. The sum of
the parts (264 min, the own checks' 38 min and the sign-off command's
121 min, run one after another) is about 7 h, over the aim of 5 hours.

Routed repair
-------------

* ``flow/eco.tcl``: 2 clock drivers resized (bank 2 and bank 0 register
  gate leaves, worst load slew then 53.7 and 55.2 ps), 1 clock buffer
  twinned, no port register moved (the farthest of the 661 ``core_clk``
  port registers was 32.7 ps from the mean 379.7 ps, under the move
  threshold), 4 hold buffers at three ``shift`` endpoints (the two reset
  synchronizers' first stages and ``u_line_store.above_write_data[129]``),
  13 new or resized cells, wires taken off 10 nets. Route 1.
* Round 1 on the extraction: no clock pin over the 54 ps target; 2 hold
  endpoints under 10 ps, both bank 7 read-data scan inputs (5.1 and
  8.3 ps), 1 buffer each. Route 2.
* Round 2: no clock pin over 54 ps, worst hold 10.5 ps on the extraction:
  passed.

No route stopped on DRT-1231. The recovery then swapped 23,954 cells to
RVT and put 9,367 back, at a worst setup of 6.8 ps and worst hold of
11.6 ps on its own timing, and its slew pass reported 0 drivers over the
288 ps bar (see Open).

Before and after
----------------

Release 1.2 figures are those of its record's table (its build folder is
gone); release 1.3 figures are run 2's report and run 1's own checks.
Both columns come from ``python3 scripts/release_compare.py
runs/release_1_2.rst BUILD "Release 1.2" "Release 1.3"`` on this run's
build folder, with run 2's log as ``build/signoff_run.log``.

.. Generated by scripts/release_compare.py; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - sign-off: verdict line
     - SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     -
   * - outline: placed_cells
     - 159,414 cells
     - 165,560 cells
     - +6,146 cells
   * - outline: cell_area_um2
     - 21,566.663 um2
     - 22,420.891 um2
     - +854.228 um2
   * - outline: utilisation_pct
     - 51.495 %
     - 52.753 %
     - +1.258 %
   * - slack: worst setup func SS
     - 6.2 ps
     - 6.8 ps
     - +0.6 ps
   * - slack: worst setup func TT
     - 122.6 ps
     - 125.4 ps
     - +2.8 ps
   * - slack: worst setup func FF
     - 175.8 ps
     - 180.0 ps
     - +4.2 ps
   * - slack: worst setup shift SS
     - 231.6 ps
     - 600.1 ps
     - +368.5 ps
   * - slack: worst setup shift TT
     - 415.2 ps
     - 703.0 ps
     - +287.8 ps
   * - slack: worst setup shift FF
     - 514.1 ps
     - 755.7 ps
     - +241.6 ps
   * - slack: worst hold func SS
     - 44.3 ps
     - 42.9 ps
     - -1.4 ps
   * - slack: worst hold func TT
     - 24.8 ps
     - 22.3 ps
     - -2.5 ps
   * - slack: worst hold func FF
     - 11.0 ps
     - 10.9 ps
     - -0.1 ps
   * - slack: worst hold shift SS
     - 44.3 ps
     - 42.9 ps
     - -1.4 ps
   * - slack: worst hold shift TT
     - 24.8 ps
     - 22.3 ps
     - -2.5 ps
   * - slack: worst hold shift FF
     - 11.0 ps
     - 10.9 ps
     - -0.1 ps
   * - data slew: worst func SS
     - 292.7 ps
     - 291.9 ps
     - -0.8 ps
   * - data slew: worst func TT
     - 291.9 ps
     - 284.3 ps
     - -7.6 ps
   * - data slew: worst func FF
     - 304.6 ps
     - 293.5 ps
     - -11.1 ps
   * - data slew: worst shift SS
     - 292.7 ps
     - 291.9 ps
     - -0.8 ps
   * - data slew: worst shift TT
     - 291.9 ps
     - 284.3 ps
     - -7.6 ps
   * - data slew: worst shift FF
     - 304.6 ps
     - 293.5 ps
     - -11.1 ps
   * - own clock check: core_clk func SS
     - 51.3 ps
     - 53.8 ps
     - +2.5 ps
   * - own clock check: core_clk func FF
     - 45.1 ps
     - 51.1 ps
     - +6 ps
   * - own clock check: ring_clk func SS
     - 30.7 ps
     - 29.9 ps
     - -0.8 ps
   * - own clock check: ring_clk func FF
     - 25.1 ps
     - 22.0 ps
     - -3.1 ps
   * - clock slew: register clock pins func TT
     - 42.828 ps (limit 60)
     - 49.517 ps (limit 60)
     - +6.689 ps
   * - port skew: core_clk func SS
     - 35.1 ps (limit 44.5 ps)
     - 30.8 ps (limit 44.5 ps)
     - -4.3 ps
   * - port skew: core_clk func TT
     - 32.7 ps (limit 44.5 ps)
     - 31.4 ps (limit 44.5 ps)
     - -1.3 ps
   * - port skew: core_clk func FF
     - 32.3 ps (limit 44.5 ps)
     - 32.7 ps (limit 44.5 ps)
     - +0.4 ps
   * - insertion: core_clk func SS, registers / min / mean / max
     - 21,019 / 318.9 ps / 363.0 ps / 426.5 ps
     - 21,875 / 313.1 ps / 353.8 ps / 391.6 ps
     -
   * - insertion: ring_clk func SS, registers / min / mean / max
     - 1,046 / 150.3 ps / 155.6 ps / 161.0 ps
     - 1,046 / 150.6 ps / 155.3 ps / 160.5 ps
     -
   * - insertion: core_clk func FF, registers / min / mean / max
     - 21,019 / 219.3 ps / 249.2 ps / 294.9 ps
     - 21,875 / 214.3 ps / 244.2 ps / 279.7 ps
     -
   * - insertion: ring_clk func FF, registers / min / mean / max
     - 1,046 / 100.1 ps / 104.7 ps / 109.6 ps
     - 1,046 / 100.1 ps / 103.9 ps / 107.9 ps
     -
   * - power: power_mw
     - 84.054 mW
     - 86.013 mW
     - +1.959 mW
   * - power: clock_power_mw
     - 13.852 mW
     - 14.545 mW
     - +0.693 mW
   * - power: leakage_power_mw
     - 1.462 mW
     - 1.467 mW
     - +0.005 mW
   * - vt mix: SLVT
     - 11,424 cells, 7.2%, 0.813 mW at SS
     - 11,732 cells, 7.1%, 0.831 mW at SS
     - +308 cells
   * - vt mix: LVT
     - 1,839 cells, 1.2%, 0.020 mW at SS
     - 1,954 cells, 1.2%, 0.021 mW at SS
     - +115 cells
   * - vt mix: RVT
     - 146,151 cells, 91.7%, 0.211 mW at SS
     - 151,874 cells, 91.7%, 0.220 mW at SS
     - +5,723 cells
   * - vt mix: total leakage
     - 2.333 mW at SS, 1.439 mW at TT
     - 2.361 mW at SS, 1.443 mW at TT
     - +0.028 mW
   * - ir drop: VDD
     - 8.74 mV (1.25%)
     - 7.84 mV (1.12%)
     - -0.9 mV
   * - ir drop: VSS
     - 9.48 mV (1.35%)
     - 10.90 mV (1.56%)
     - +1.42 mV

Other figures, read from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Synthesized cells (sign-off ``synth_cells``)
     - 141,693
     - 148,738
   * - Hold buffers, tree step's repair
     - 3,810
     - 6,666
   * - Hold buffers, global route's repair
     - 669 (stopped at its buffer limit, RSZ-0060)
     - 694 (stopped at its buffer limit, RSZ-0060)
   * - Hold buffers, routed repair (``shift`` endpoints)
     - 4
     - 4
   * - Hold buffers, check rounds on the extraction
     - 13 (12 in round 1, 1 in round 2)
     - 2 (round 1)
   * - Routed repair's clock edits
     - 1 driver resized, 1 far-sink buffer, 24 port registers moved; then
       2 buffers halfway in round 1
     - 2 drivers resized, 1 buffer twinned; nothing in the rounds
   * - Recovery's slew pass
     - 3 drivers over 288 ps, 3 swapped to SLVT, 1 still over
     - 0 drivers over 288 ps reported (drivers already SLVT are not
       counted)
   * - Vt mix before the recovery (``make vt-mix-eco``)
     - not measured
     - 12.1% SLVT, 10.6% LVT, 77.3% RVT, 2.866 mW at SS
   * - Timed endpoints, excepted endpoints (sign-off)
     - 91,886, 2,474
     - 95,310, 666
   * - Wire length (sign-off)
     - 1,513 mm
     - 1,561 mm

What moved, and why
-------------------

* **Cells, +6,146** (165,560) and +854 um2 of cell area (22,421 um2).
  Synthesis gives 7,045 more cells for the settings store's second copies
  and the per-stripe bindings (not counted by unit), and the tree step's
  hold repair put in 2,856 more buffers. Why the tree step needed so many
  more hold buffers was not traced.
* **Setup, +0.6 ps** (+6.2 to +6.8 ps at SS in ``func``). The worst path
  is now inside lane 1 (``slots[0][72]`` to ``ladf_offset[0]``); at TT and
  FF it is still the ``ls_wr_ready`` input. Setup in ``shift`` reads
  +600.1 ps at SS (release 1.2: +231.6 ps). Its worst path is now the
  settings copy from the ring node into ``u_settings.incoming_settings``
  under the crossing's 889 ps maximum delay. Release 1.2's worst ``shift``
  endpoint is not in its record, so which path gave its 231.6 ps is not
  known here.
* **Excepted endpoints, 2,474 to 666.** The ring copy's maximum delay now
  ends at the settings store's incoming register (one set's width) instead
  of every set's register.
* **Hold, -0.1 ps at FF** (+10.9 ps, both modes), so the plan's 10 ps
  margin is met in both modes at every corner; +42.9 ps at SS and +22.3 ps
  at TT.
* **Data slew, -0.8 ps at SS** (291.9 ps), -7.6 ps at TT (284.3 ps) and
  -11.1 ps at FF (293.5 ps), all at ``_190323_/A2``. **The plan's 288 ps
  bar is missed at SS and FF** and met at TT; Liberty's 320 ps is met. A
  probe session on the final database with the hand-off SPEF reads at SS
  the net ``net38012``: driver ``place38173``, a ``BUFx5_ASAP7_75t_SL`` at
  (80.0, 240.6) um with an output slew of 118.5 ps, and 70 loads, all
  ``AO221x1`` A2 inputs within about 6 by 26 um, 14 to 19 um east and 18
  to 44 um north of it, on 48.0 to 51.5 fF (25.0 to 28.4 fF of pins, 23.0 fF of wire). The
  recovery's slew pass takes only RVT and LVT drivers, so this net, whose
  driver is already SLVT, was not counted, and its line "0 drivers over the
  288.0 ps slew bar" does not mean that no net is over.
* **Port registers, -4.3 ps at SS** (35.1 to 30.8 ps at
  ``u_output_unit.filt_data[25]``), within the specification's 44.45 ps.
  No port register was moved this time.
* **Clock slew.** Register clock pins at TT 49.5 ps (+6.7 ps); the own
  check's worst tree pin 53.8 ps at SS and 51.1 ps at FF (+2.5 and
  +6.0 ps), no pin over 60 ps. The ``core_clk`` mean insertion fell by
  9.2 ps at SS (353.8 ps). Not traced.
* **Static IR drop**, VDD 1.12% (-0.13 points) and VSS 1.56% (+0.21
  points), within the specification's 3%, at the same clock buffer
  ``clkbuf_4_9_0_core_clk_regs``.
* **Power on the workload**, 84.1 to 86.0 mW, of which the clock 14.5 mW
  (+0.7 mW). **Leakage at SS** 2.361 mW after the recovery (+0.028 mW),
  7.1% SLVT and 91.7% RVT.
* **Wire length**, +3.2% (1,513 to 1,561 mm).

Open
----

* Data slew: the plan's 288 ps bar is missed at SS (291.9 ps) and FF
  (293.5 ps) by one net of 70 loads behind an SLVT buffer. The recovery's
  slew pass does not look at SLVT drivers, and nothing in the flow splits
  such a net.
* The whole-run time of this release is not measured in one piece; its
  parts add up to about 7 h, over the aim of 5 hours.
* Why the memory mapping packs ``read_history`` differently on this RTL is
  not traced. The ``[[retimed]]`` entry lets the check pair the flops by
  function whichever way they are packed.
* Why the tree step's hold repair needed 6,666 buffers (release 1.2:
  3,810) was not traced.
* Mutant 100 still survives (see the design review's survivor table).
