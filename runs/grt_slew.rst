Data slew at global route
=========================

Run "data slew 1" brought the worst data slew to 311.0 ps at FF with faster
twins after routing. Its worst pin, ``_253066_/B1``, is one of the 49 loads
of ``place38099``, a BUFx6f that is SLVT already. The wire sets that slew,
not the driver: at FF the driver's own output reads 20.5 ps and its far
load 311.0 ps, so no twin helps.

Cause
-----

``place38099`` was made by the timing-driven repair in global placement, a
BUFx6f LVT with 49 loads in a 66 um box, and kept by every later step. Each
step judged it on its own estimate:

.. list-table::
   :header-rows: 1

   * - Stage and estimate
     - Worst load at SS (ps)
     - Worst load at FF (ps)
   * - Placement repair, placement estimate
     - 226.5
     - 214.7
   * - Global route, guides
     - 278.6
     - 271.7
   * - Routed repair's input, extraction
     - 319.4
     - 315.8
   * - Sign-off of data slew 1 (driver SLVT)
     - 308.2
     - 311.0

Global route repaired slew with no margin, so the net passed at 278.6 ps.
The routed repair (10% margin on the extraction) flags it, as its debug
output shows::

    load slew violation pin=place38099/Y load_slew=319.442 max_slew=288.000

but it places buffers by its own Steiner estimate from placement, which put
every branch at 197 ps at most, so it inserted none. The two other drivers
still over 288 ps at that sign-off, ``place35345`` (4 loads on 199 um of
wire) and ``_198122_`` (INVx8, 37 loads), are wire-bound in the same way.

Fix
---

On release 1.1's netlist, loads whose slew the wire sets (FF at 85% of SS
or more) and that read 220 to 290 ps on the guides read up to 1.26 times
as much extracted at SS and 1.31 times at FF. Global route now repairs data
loads with ``SLEW_MARGIN=31.25``, which holds them to 220 ps on the guides
(288 ps over 1.31). The setting is in ``GRT_SETTINGS``, so only global
route is redone. A margin at placement was not taken: the placement
estimate reads this net 1.41 times (SS) and 1.47 times (FF) under the
extraction, and a margin that large would act on every net.

Run
---

``make grt NUM_CORES=4`` on release 1.1's placement and tree, beside a
detailed route (61 minutes against 38 at 8 threads alone). Global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``SLEW_MARGIN=31.25``
   * - Load pins over 288 ps at SS
     - 162, behind 20 drivers (worst 319.7 ps)
     - 27, behind 1 driver (worst 297.9 ps)
   * - Load pins over 250 ps at SS
     - 735
     - 96
   * - Load pins over 288 ps at FF
     - 0 (worst 285.6 ps)
     - 0 (worst 259.8 ps)
   * - ``place38099``, ``place35345``, ``_198122_`` loads
     - 49, 4, 37
     - 15, 2, 14
   * - Design repair
     - 34 buffers in 17 nets
     - 349 buffers in 194 nets, 21 resized
   * - Cells (no taps, fill or macros)
     - 164,019
     - 164,323
   * - Worst setup, setup TNS (ps)
     - -12.62, -76.04
     - -12.62, -44.96
   * - Worst hold (ps), hold buffer budget reached in both
     - +16.28
     - +9.57

From ``5_1_grt.log``::

    [INFO RSZ-0034] Found 205 slew violations.
    [INFO RSZ-0039] Resized 21 instances.
    [INFO RSZ-0038] Inserted 349 buffers in 194 nets.
    Took 275 seconds: repair_design -verbose -slew_margin 31.25

Not checked
-----------

* The gain at sign-off rests on the 1.31 ratio of one build. No detailed
  route or sign-off was run on this change alone; the whole build with it
  is in the run table.
* Two drivers end global route over 220 ps (``place37641`` at 297.9 ps at
  SS, ``place37626`` at 259.8 ps at FF). The same repair run again on the
  finished database mended both with 4 buffers and a resize, so the setup
  repair that follows the slew repair most likely slowed them. Not traced.
* The margin also acts on the scan enable tree, which sign-off holds
  constant.

Fanout limit at global route (trial, not in the flow)
-----------------------------------------------------

Release 1.2 missed the plan's 288 ps bar at every corner on the loads of
``place43873``, a ``BUFx10`` with 81 loads whose slew comes from their pin
capacitance behind the net's wire (see the release 1.2 record). Run "grt
fanout 1" tried a blanket fanout limit: ``set_max_fanout 32`` on the design
just before the global route's slew repair (``GRT_MAX_FANOUT=32``, branch
``grt-fanout``, commit 03f279d), from release 1.2's tree database
(``make grt NUM_CORES=14`` on a copy of its build folder). From its
``5_1_grt.log``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - grt fanout 1
   * - Fanout violations found by the slew repair
     - not set
     - 944
   * - Buffers from the slew repair
     - 391 in 215 nets
     - 1,559 in 1,089 nets
   * - Slew repair time
     - 287 s
     - 793 s
   * - Setup before the setup repair: WNS, end-point TNS, endpoints
     - -52.9 ps, -15.8 ns, 1,069
     - -351.5 ps, -388.4 ns, 4,584

The split loads put a buffer on hundreds of timing paths, and the setup
repair started 300 ps worse. The run was stopped during the setup repair
(at -134.8 ps after 90 iterations), so its final slack and the slew on
``place43873``'s loads were not read. A limit for every net costs too much
setup; a split of only the nets whose loads read over the bar, or a limit
at placement where the net is made, is still to be tried.
