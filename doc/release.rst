Release 1.4
===========

Release 1.4 of Pupuke-DBF is the RTL of commit e269cef hardened flat on
ASAP7 at 1.125 GHz, built in run "release 1.4" and signed off. A parameter
word now names its settings set with its two ``set_id`` bits and the half of
the CTU row that holds its q0 samples, so each half of a stripe has four set
numbers of its own, eight in all, and HEVC pictures of 16x16 CTBs with one
slice per CTB row are filtered with each slice's own offsets. Sets 4 to 7
hold slice fields only. The LADF table is taken with the picture fields from
the set that a picture's first block names, and no longer from each word's
set. ``COMMIT`` takes the set number in bits 2:0, and the new read-only
register ``VALID`` (0x1F) gives the valid bits of all eight sets. Software
written for release 1.3 must give the slices of a stripe's lower half the
numbers 4 to 7 (the interface specification's Settings sets section). No
limit and no flow script changed. The sign-off configuration lists the
settings crossing's picture-field bits under the ``qualified`` crossing.

``make views NUM_CORES=12`` in a clean clone of e269cef built every stage
to the views in 4 h 17 min. ``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record
-j 7"`` in a clean clone of commit e81e8e7, on the same results (no stage
input had changed, so no stage was built again), ran for 1 h 40 min, exited 0
and ended ``SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, with every own check passing.
The release run on the same results, ``signoff run signoff/pupuke_dbf.toml
--release``, ended ``SIGNOFF PASS pupuke_dbf: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. The
`release 1.4 record <../runs/release_1_4.rst>`_ gives the commands, the stage
times, the first ``make signoff`` that failed the ``crossings`` check, and a
before-and-after table against release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification or plan
     - Release 1.3
     - Release 1.4
   * - Worst setup slack, both modes, SS to FF
     - 0 or more
     - +6.8 ps (``func``, SS)
     - +3.8 ps (``func``, SS)
   * - Worst hold slack, both modes, SS to FF
     - 0 or more; the plan's margin 10 ps
     - +10.9 ps (FF), +22.3 ps (TT), +42.9 ps (SS)
     - +10.0 ps (FF), +18.5 ps (TT), +33.0 ps (SS)
   * - Data slew, worst
     - Liberty's 320 ps; the plan's bar 288 ps
     - 291.9 ps (SS), 284.3 ps (TT), 293.5 ps (FF): over the bar at SS and FF
     - 287.2 ps (SS), 267.8 ps (TT), 275.4 ps (FF): under the bar
   * - Port registers from the mean clock arrival
     - at most 44.45 ps
     - 30.8 ps (SS)
     - 31.0 ps (SS)
   * - Clock tree pins over 60 ps (own check), worst SS / FF
     - none
     - none, 53.8 / 51.1 ps
     - none, 53.0 / 48.7 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.12% / 1.56%
     - 1.06% / 0.90%
   * - Power on the workload
     - none set
     - 86.0 mW
     - 82.3 mW
   * - Vt mix and leakage at SS, before recovery
     - none set
     - 12.1% SLVT, 77.3% RVT, 2.866 mW
     - 11.5% SLVT, 77.8% RVT, 2.826 mW
   * - Vt mix and leakage at SS, after recovery
     - SLVT at most 35%, RVT at least 35%
     - 7.1% SLVT, 91.7% RVT, 2.361 mW
     - 7.0% SLVT, 91.8% RVT, 2.356 mW
   * - Standard cells at synthesis, placed, cell area
     - at most 150,000 at synthesis
     - 148,738, 165,560, 22,421 um2
     - 148,974, 165,890, 22,439 um2

The views are those of release 1.0's list below, with both Vt reports,
written by ``make views`` and the Vt targets from the final database of
release 1.4.

Open items of release 1.4
-------------------------

* No ``make signoff`` of this RTL has run from an empty build folder.
* The data slew bar is met with 0.8 ps to spare at SS. The recovery's slew
  pass does not look at SLVT drivers, and nothing in the flow splits a net
  of high fanout.
* Why synthesis packs the read history into other words, and why the tree
  step needed 3,901 hold buffers, are not traced.
* That a ring program that follows the settings rules can never stop the
  block rests on reasoning and on the bench's pictures, not on a proof.

Release 1.3 (not signed off)
============================

Release 1.3 of Pupuke-DBF is the RTL of commit e8411cc hardened flat on
ASAP7 at 1.125 GHz, built in run "release 1.3" at commit 8e6b549. Its
settings store keeps two copies of each settings set in the core, bound to
each stripe when its first parameter transfer is taken, so a set number can
take new contents while the CTU before still uses the old ones, and a
commit with unchanged contents needs no wait. A chroma horizontal window
waits only for the sets of the words whose edges it filters. The interface
specification's Settings sets section gives the rules that software
follows. No limit changed. In the flow, the clock tree step estimates the
parasitics again before its halfway clock buffers, and ``make signoff``
also reports the Vt mix and leakage of the routed repair's database, from
which the recovery starts. The sign-off configuration lists the output
unit's read history under ``[[retimed]]``, because synthesis packs that
array's stages into wider words with other stages' names.

``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record -j 7"`` from a clean
clone built every stage to the views in 4 h 24 min, and its sign-off
command was stopped before it ended. The same ``make signoff`` run again on
those results failed the ``rtl`` check, so release 1.3 is not signed off.
On the same results, after a ``[[retimed]]`` entry was added, ``signoff run
signoff/pupuke_dbf.toml --record`` ended ``SIGNOFF PASS pupuke_dbf: 28
passed``, every own check passed, and ``signoff run signoff/pupuke_dbf.toml
--release`` ended ``SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The `release 1.3 record
<../runs/release_1_3.rst>`_ gives the commands, the stage times and a
before-and-after table against release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification or plan
     - Release 1.2
     - Release 1.3
   * - Worst setup slack, both modes, SS to FF
     - 0 or more
     - +6.2 ps (``func``, SS)
     - +6.8 ps (``func``, SS)
   * - Worst hold slack, both modes, SS to FF
     - 0 or more; the plan's margin 10 ps
     - +11.0 ps (FF)
     - +10.9 ps (FF), +22.3 ps (TT), +42.9 ps (SS)
   * - Data slew, worst
     - Liberty's 320 ps; the plan's bar 288 ps
     - 292.7 ps (SS), 291.9 ps (TT), 304.6 ps (FF): over the bar
     - 291.9 ps (SS), 284.3 ps (TT), 293.5 ps (FF): over the bar at SS and FF
   * - Port registers from the mean clock arrival
     - at most 44.45 ps
     - 35.1 ps (SS)
     - 30.8 ps (SS)
   * - Clock tree pins over 60 ps (own check), worst SS / FF
     - none
     - none, 51.3 / 45.1 ps
     - none, 53.8 / 51.1 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.25% / 1.35%
     - 1.12% / 1.56%
   * - Power on the workload
     - none set
     - 84.1 mW
     - 86.0 mW
   * - Vt mix and leakage at SS, before recovery
     - none set
     - not measured
     - 12.1% SLVT, 77.3% RVT, 2.866 mW
   * - Vt mix and leakage at SS, after recovery
     - SLVT at most 35%, RVT at least 35%
     - 7.2% SLVT, 91.7% RVT, 2.333 mW
     - 7.1% SLVT, 91.7% RVT, 2.361 mW
   * - Standard cells at synthesis, placed, cell area
     - at most 150,000 at synthesis
     - 141,693, 159,414, 21,567 um2
     - 148,738, 165,560, 22,421 um2

The views are those of release 1.0's list below, with both Vt reports
added, written by ``make views`` and the Vt targets inside the same
``make signoff`` from the final database of release 1.3.

Open items of release 1.3
-------------------------

* The plan's 288 ps data slew bar is missed at SS and FF, on the loads of
  one SLVT buffer that drives 70 inputs. The recovery's slew pass does not
  look at SLVT drivers, and nothing in the flow splits such a net.
* No single ``make signoff`` of this release ran to its end. Its parts add
  up to about 7 hours, over the aim of 5 hours.
* Why synthesis packs the read history into other words on this RTL, and
  why the tree step needed 6,666 hold buffers, are not traced.
* A word names one of four set numbers, so a layout with more than four
  slices in one 16-column stripe of a CTU row is not served.
* Mutant 100 still survives.

Release 1.2
===========

Release 1.2 of Pupuke-DBF is the frozen RTL (commit 03ef583) hardened flat
on ASAP7 at 1.125 GHz, built by one clean ``make signoff NUM_CORES=14
"SIGNOFF_ARGS=--record -j 7"`` of commit 81ac98b in run "release 1.2". It
changes no RTL and no limit. Its changes from release 1.1 are in the flow:
check rounds on the extraction at the end of the routed repair, which mend
clock pins and buffer hold endpoints under 10 ps; wires taken off before
each of the repair's routes where they meet a pin outside its access
point's routing worker; a data slew pass at the end of the Vt recovery;
data slew repair to 220 ps at global route; and scan chains stitched clock
gate by clock gate. The bench also checks that no SRAM is accessed during
the core reset, and holds the workload run to a regression bound.

The build exited 0 after 6 h 19 min (4 h 35 min to the views), with the
sign-off command's ``SIGNOFF PASS pupuke_dbf: 28 passed`` and every own
check passing. ``signoff run signoff/pupuke_dbf.toml --release`` on its
results, run beside it, ended ``SIGNOFF PASS pupuke_dbf: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. The `release 1.2
record <../runs/release_1_2.rst>`_ gives the commands, the stage times and
a before-and-after table against release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification or plan
     - Release 1.1
     - Release 1.2
   * - Worst setup slack, both modes, SS to FF
     - 0 or more
     - +7.5 ps (``func``, SS)
     - +6.2 ps (``func``, SS)
   * - Worst hold slack, both modes, SS to FF
     - 0 or more; the plan's margin 10 ps
     - +1.7 ps (FF)
     - +11.0 ps (FF), +24.8 ps (TT), +44.3 ps (SS)
   * - Data slew, worst
     - Liberty's 320 ps; the plan's bar 288 ps
     - 319.5 ps (SS)
     - 292.7 ps (SS), 291.9 ps (TT), 304.6 ps (FF): over the bar
   * - Port registers from the mean clock arrival
     - at most 44.45 ps
     - 30.6 ps (SS)
     - 35.1 ps (SS)
   * - Clock tree pins over 60 ps (own check), worst SS / FF
     - none
     - none, 51.9 / 47.7 ps
     - none, 51.3 / 45.1 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 0.80% / 0.78%
     - 1.25% / 1.35%
   * - Power on the workload
     - none set
     - 84.2 mW
     - 84.1 mW
   * - Vt mix, leakage at SS
     - SLVT at most 35%, RVT at least 35%
     - 7.0% SLVT, 91.8% RVT, 2.344 mW
     - 7.2% SLVT, 91.7% RVT, 2.333 mW
   * - Standard cells, cell area
     - none set
     - 164,047, 21,863 um2
     - 159,414, 21,567 um2

The views are those of release 1.0's list below, written by ``make views``
inside the same ``make signoff`` from the final database of release 1.2.

Open items of release 1.2
-------------------------

* The plan's 288 ps data slew bar is missed at every corner, on the loads
  of one buffer that drives 81 inputs. A fanout limit of 32 on every net at
  global route, tried on a copy after the release, cost 300 ps of setup
  before repair; a split of only such nets is not tried.
* The whole run took 6 h 19 min, over the aim of 5 hours.
* Setup gave 1.3 ps, port skew 4.5 ps and IR drop 0.45 points on VDD
  against release 1.1; the record traces what it could.
* The routed repair's port register move is judged on a placement
  estimate that read a quarter of the routed slew.
* Mutant 100 still survives.

Release 1.1
===========

Release 1.1 of Pupuke-DBF is the frozen RTL (commit 03ef583) hardened flat
on ASAP7 at 1.125 GHz, built from commit da7c28f (flow of commit 9e2f94b)
in run "release 1.1". It changes no RTL and no limit. Its one change from
release 1.0 is the clock tree: the tree step and global route build it to
the kit's 60 ps clock-pin limit, and the routed repair's clock edits are
checked on the extraction, so that no clock tree pin is over the limit at
any corner.

``signoff run signoff/pupuke_dbf.toml --release`` on its results ended
``SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (84 minutes), and every own check passed on the
same results, the clock check among them: no clock tree pin is over 60 ps
at SS or FF (worst 51.9 ps and 47.7 ps). One uninterrupted ``make signoff
NUM_CORES=8 "SIGNOFF_ARGS=--record -j 7"`` from a clean clone of commit
c581d9c, whose stage inputs equal those of commit da7c28f, then rebuilt
every stage and exited 0 with ``SIGNOFF PASS pupuke_dbf: 28 passed`` and
every own check passing, and wrote the same figures (see Build).

Build
-----

``make signoff NUM_CORES=8`` from a clean clone of commit da7c28f built
every stage, from synthesis to the views, in 3 h 52 min. The first ``make``
asked the sign-off command to record and apply the release bars in one run,
which it refuses, and two own checks stopped on a missing clock gate model
(mended in commit 9d2b973). The sign-off command then ran twice on the same
results, side by side: the release run, and ``make signoff
"SIGNOFF_ARGS=--record -j 7"`` at commit 9d2b973, which rebuilt nothing and
ran the recorded sign-off run beside every own check. The release 1.1
record (`release 1.1 <../runs/release_1_1.rst>`_) gives the commands, the
stage times and a before-and-after table against release 1.0.

The release criterion, one ``make signoff`` from a clean checkout that
exits 0, was met by a later run: ``make signoff NUM_CORES=8
"SIGNOFF_ARGS=--record -j 7"`` in a clean clone of commit c581d9c with an
empty build folder took 4 h 1 min to the views and 5 h 39 min in all, and
exited 0. Its sign-off figures and own-check figures equal those above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.0 (eco 8)
     - Release 1.1
   * - Worst setup slack, both modes, SS to FF
     - 0 or more
     - +6.4 ps (``func``, SS)
     - +7.5 ps (``func``, SS)
   * - Worst hold slack, both modes, SS to FF
     - 0 or more
     - +5.1 ps (FF)
     - +1.7 ps (FF)
   * - Port registers from the mean clock arrival
     - at most 44.45 ps
     - 39.3 ps (SS)
     - 30.6 ps (SS)
   * - Clock pin slew at TT
     - at most 60 ps
     - 50.0 ps
     - 47.1 ps
   * - Clock tree slew at SS and FF, own check
     - at most 60 ps
     - 62.2 ps at SS (4 pins over), 61.8 ps at FF (2 over)
     - 51.9 ps at SS, 47.7 ps at FF, none over
   * - Data slew at SS
     - at most 320 ps
     - 318.4 ps
     - 319.5 ps
   * - Static IR drop
     - at most 3% per rail
     - 0.78% VDD, 0.76% VSS
     - 0.80% VDD, 0.78% VSS
   * - Power on the workload
     - no limit given
     - 84.3 mW
     - 84.2 mW
   * - Vt mix after recovery
     - SLVT at most 35%, RVT at least 35%
     - 6.9% SLVT, 91.9% RVT
     - 7.0% SLVT, 91.8% RVT
   * - Placed standard cells
     - planned about 165,000
     - 166,300
     - 164,047
   * - DRC, LVS, routing
     - clean
     - clean
     - clean

The views are those of release 1.0's list below, written by ``make views``
from release 1.1's final database into ``build/views``.

Open items of release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Hold margin of 1.7 ps at FF
     - The worst hold path's capture clock passes the buffer that the
       check on the extraction puts on a clock net after the routed
       repair's hold repair, and hold is not timed again after that check.
       Hold passes; the margin is 3.4 ps under release 1.0's.
   * - Data slew 0.5 ps under the limit at SS
     - 319.5 ps against 320 ps, 1.1 ps more than release 1.0. Not traced.
   * - Changed clock nets routed below the clock layers
     - As in release 1.0. On this build it took one trunk net to 60.7 ps,
       which the check on the extraction mended.
   * - Three mutant survivors
     - Unchanged from release 1.0 (see the design review's survivor table).

Release 1.0
===========

Release 1.0 of Pupuke-DBF is the frozen RTL (commit 03ef583) hardened flat
on ASAP7 at 1.125 GHz, built by run eco 8 from commit 2f73b53. ``signoff run
signoff/pupuke_dbf.toml --release`` on eco 8's results ended ``SIGNOFF PASS
pupuke_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` (1 hour 34 minutes). One item stays open: the clock tree slew,
which the project's own clock check holds to the kit's 60 ps clock-pin
limit at every corner, and which is over on 4 tree pins at SS and 2 at FF.
The sign-off command does not judge that item.

Build
-----

Release 1.0 comes from run eco 8: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit 2f73b53 on a new machine, which rebuilt
every stage, wrote the views and ran the whole sign-off command and the own
checks. Every item of every sign-off check that ran passed. The run ended
``SIGNOFF FAIL`` (26 checks passed, ``slack`` and ``clocks`` failed) only
because the pending list still held those two rows, under which nothing
failed any more. The rows were removed in the next commit, and the release
run above read the same results with every check passing. Of the own
checks, the clock check failed and the floorplan, Vt mix, four-state, scan
shift and random-start reset runs passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Eco 8
   * - Worst setup slack, both modes, SS to FF
     - 0 or more
     - +6.4 ps (``func``, SS)
   * - Worst hold slack, both modes, SS to FF
     - 0 or more
     - +5.1 ps (FF)
   * - Port registers from the mean clock arrival
     - at most 44.45 ps
     - 39.3 ps (SS)
   * - Clock pin slew at TT
     - at most 60 ps
     - 50.0 ps
   * - Clock tree slew, own check
     - at most 60 ps
     - 62.2 ps at SS (4 pins over) and 61.8 ps at FF (2 pins over), open
   * - Data slew at SS
     - at most 320 ps
     - 318.4 ps
   * - Static IR drop
     - at most 3% per rail
     - 0.78% VDD, 0.76% VSS
   * - Power on the workload
     - no limit given
     - 84.3 mW
   * - Vt mix after recovery
     - SLVT at most 35%, RVT at least 35%
     - 6.9% SLVT, 91.9% RVT
   * - Placed cells
     - planned about 165,000
     - 166,300
   * - DRC, LVS, routing
     - clean
     - clean

Views
-----

``make views`` wrote these into ``build/views`` from eco 8's final
database. They are build results and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``pupuke_dbf.gds``
   * - Abstract (826 pins on the west and south edges, obstructions through M7, VDD and VSS on M8 and M9)
     - ``pupuke_dbf.lef``
   * - Netlist with scan
     - ``pupuke_dbf.v``
   * - Parasitics at the slow and fast corners
     - ``pupuke_dbf_slow.spef``, ``pupuke_dbf_fast.spef``
   * - Timing models at SS and FF, one session each, from an SDC without driving cells
     - ``pupuke_dbf_slow.lib``, ``pupuke_dbf_fast.lib``
   * - Constraints of each mode
     - ``pupuke_dbf_func.sdc``, ``pupuke_dbf_shift.sdc``

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Clock tree slew at SS and FF
     - The routed repair judges the clock nets that it changes on placement
       estimates, which read them about 10 ps faster than the extraction.
       Two of its nets end at 62.2 ps and 61.7 ps. A second repair round on
       the extracted wires has not been written.
   * - Changed clock nets routed below the clock layers
     - The repair's incremental global route applies only the signal layer
       range. Routing them on M4 to M7 (trial eco 9) did not lower the worst
       pin, so the change is not in the flow.
   * - Three mutant survivors
     - Each changes nothing that the interface specification constrains
       (see the design review's survivor table).

The run records are in ``runs/``: the run table, the routed repair record
(eco 7 to eco 9) and the Vt mix record.
