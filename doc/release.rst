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
