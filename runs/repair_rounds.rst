Routed repair in fewer routes
=============================

Release 1.1's routed repair took 73 minutes of its 5 h 39 min build, and the
hold step that followed it on a copy added a route of 21.5 minutes. The
stage routed the repaired database, checked the clock on the extraction and
routed the clock edits, then checked hold and routed the hold buffers. Its
first route also stopped once on DRT-1231 and was started again with two
nets' wires taken off.

Router stop on DRT-1231
-----------------------

The stop repeats on a copy of release 1.1's build. The route of its repair
database (``5_4_eco_edit.odb``) stopped 14 minutes in, at 10% and 20% of the
first pass, on the same two pins::

    [ERROR DRT-1231] Pin u_input_writer.pair_data\[0\]\[121\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_write_rotate.filter_write_data\[1159\]$_DFFE_PP_/SE does not have access point

Neither cell nor any neighbour within 2 um was changed by the repair, and
both nets kept their wires. The router's first pass on a routed database
splits the die into workers of 7 by 7 global-route cells (3.99 um) and, in
each worker, reads every routed net that has a wire there, together with
the pins that the wire touches. It stops when such a pin has none of its
access points inside the worker. The SE pin of SDFHx1 is an M2 bar of 1 um
between two M1 stubs, and its access point lies on the M1 stub at one end.
On both pins the net's planar M2 wire meets the bar at the other end,
exactly at a worker edge:

.. list-table::
   :header-rows: 1

   * - Pin
     - Access point (x, um)
     - Wire contact (x, um)
     - Worker edge (x, um)
   * - ``pair_data[0][121]/SE``
     - 46.881 (worker 11)
     - 47.880 to 47.885 (worker 12)
     - 47.880
   * - ``filter_write_data[1159]/SE``
     - 108.729 (worker 27)
     - 107.725 to 107.730 (worker 26)
     - 107.730

``flow/route_contacts.tcl`` now finds such contacts before each route of
the repair: for every pin that spans a worker edge, the planar wires of its
net that touch it, and the workers of those contacts that hold none of the
pin's preferred access points while the pin reaches less than one M1 pitch
(36 nm) into them. ``flow/eco_route.tcl`` takes those nets' wires off, so
that the router routes them afresh. The check reads only the preferred
access point of each pin, so it takes off more nets than the router would
stop on. On the repair database above it found 98 nets in 60 seconds, the
two nets of the stop among them (a first version with a 40 nm reach listed
118 pins, 80 of them SI, 21 D and 5 SE pins of scan flops). The route then
ran through without a stop, in 26 minutes beside other jobs, with 755
violations after the first pass and none after the sixth. The retry on
DRT-1231 stays in the Makefile as a fallback, and no route of the runs below
needed it.

Clock layers of the repair
--------------------------

The repair's incremental global route was thought to put the clock nets
that it changes on the signal layers. The guides that it wrote on release
1.1's repair database show otherwise:

.. list-table::
   :header-rows: 1

   * - Net
     - Kind
     - Guides (um, M1 to M3 are pin stubs)
   * - ``clknet_6_30_0_core_clk_regs``
     - trunk, 11 pins
     - M4 66, M5 79, M6 2
   * - ``clknet_4_7_0_core_clk_regs``
     - trunk, 5 pins
     - M4 27, M5 21, M6 8, M7 20
   * - ``core_clk_pin_net45558``
     - pin net, 2 pins
     - M4 5, M5 38
   * - ``eco_clock_split_net_159197``
     - new split net
     - M4 9, M5 40

The global router gives a clock net the clock layers (M4 to M7) unless the
net reaches a register clock pin, in the full route as in the incremental
one, and a leaf net the signal layers. Release 1.1's first route put
``clknet_leaf_400_core_clk_regs`` on M2 (11.8 um), M3 (31.7 um) and M4
(14.0 um), so leaf nets are on the signal layers from the start, and the
tree step and global route judge them on the wire figure fitted to that.
What took ``clknet_6_30_0_core_clk_regs`` from 52.5 ps, read on its old
wire after the repair stepped up its driver, to 60.7 ps was its new route,
whose guides held 66 um of M4 against 40 um in the first route. Nothing is
changed here. The check rounds below read every clock pin on the extraction
of the routed result.

Check rounds
------------

``flow/eco_finish.tcl`` replaces the clock check and the hold step. Each
round reads the extraction of the routed database, steps up the drivers of
clock nets over 54 ps, puts a BUFx12f halfway to the loads of a net still
over at BUFx24, times hold again and gives each functional endpoint under
10 ps a BUFx2 per 10 ps that it lacks. Both kinds of edit go into one
incremental route. A round with nothing to mend ends the stage, and the
third round only checks (a clock pin over 60 ps or a hold miss fails it).

Run "repair rounds 1" ran ``make eco NUM_CORES=8`` on a copy of release
1.1's build, from its routed database, with commit 646b95d. Two or three
other jobs (a global route, a threshold recovery and a detailed route at
times) shared the 15 cores, so its times are longer than the stage would
take alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - Extraction, shift-mode hold, repair
     - as release 1.1 (2 clock drivers resized, 30 new or resized cells)
     - 12
   * - Route of the repair
     - 98 nets taken off beforehand, no stop
     - 35
   * - Round 1
     - ``clkbuf_leaf_400_core_clk_regs/A`` at 60.3 ps: driver to BUFx24
       (58.2 ps on its wire) and a halfway buffer; 7 hold endpoints under
       10 ps extracted (worst 7.8 ps), 9 after the clock edits on the
       estimate, 9 buffers
     - 10
   * - Route of round 1
     - 21 nets, 91 taken off beforehand
     - 27
   * - Round 2
     - no clock pin over 54 ps; 3 hold endpoints under 10 ps, the worst
       the scan input of ``u_scheduler.segment_chroma`` at 1.7 ps; 3
       buffers
     - 10
   * - Route of round 2
     - no stop
     - 29
   * - Round 3
     - no clock pin over 54 ps, worst hold 10.0 ps, ``eco_finish: passed``
     - 5

The scan input of ``u_scheduler.segment_chroma`` read 8.6 ps before round
1's clock edits and over 10 ps on the estimate after them, so round 1 left
it, and its capture clock, behind the new halfway buffer, made it 1.7 ps
once routed. That cost round 2 and its route. Commit e79b8ea keeps the worse
of the two readings for every endpoint in a round with clock edits, so such
an endpoint is buffered in the same round. It has not been run on this
copy.

Whole build
-----------

Run "rehearsal 1.2" continues run "gate order 1" from its global route
with every change above (``make signoff NUM_CORES=8`` in a checkout of the
merged flow, started at 05:52). Its detailed route took 59 minutes (no
stop), and the repair 20 minutes. The repair moved 24 port registers of
``u_output_unit.filt_data`` that read 34.5 to 37.7 ps after the mean (the
bar less 10 ps is 34.45 ps) onto the net above their leaf buffer, where the
placement estimate read them 4.2 ps before the mean. On the extraction that
net (``eco_clock_net_47``, driven by a BUFx24) read 71.4 ps at 22 register
clock pins. Round 1 gave its 23 far loads a halfway buffer, another net one
as well, and 12 hold endpoints (worst 6.7 ps) a buffer each. Round 2 read
no clock pin over 54 ps and one hold endpoint at 6.5 ps
(``g_bank[0].u_bank.read_data[55]``, scan input), which it buffers for a
second route. The build was still running when this was written, so its
round 3, recovery, final report and sign-off are not recorded here.

The port registers' final distance from the mean after the halfway buffer
was not read. The repair judges the moved registers' new net on its
placement estimate only, and that estimate did not show the 71.4 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, clean ``make signoff``
     - Repair rounds 1 (shared cores)
   * - Routes in the stage
     - 3, one of them a retry after DRT-1231 (4 with the hold step of run
       "extracted hold 1")
     - 3, no retry (2 expected with commit e79b8ea)
   * - Stage time
     - 73 min (95 min with the hold step)
     - 128 min
   * - Clock pins over 54 ps at the stage's end, extracted
     - 0
     - 0
   * - Worst functional hold at the stage's end, extracted
     - not timed (+1.7 ps at sign-off)
     - +10.0 ps

Not checked
-----------

* The recovery, the final report and the sign-off command were not run on
  this result. A whole build with these changes is recorded in the run
  table.
* The stage time alone, without other jobs on the machine.
* Whether the contact check misses a kind of pin that stops the router in
  a later pass. The retry stays for that case.
