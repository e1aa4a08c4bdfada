Clock tree and global route on the unreduced design
===================================================

Runs
----

The clock-tree and global-route stages were first run on the placed database
of place 4 (RTL 73edb78, 196,778 synthesized cells), before the RTL was
narrowed, with ``flow/cts_prepare.tcl``, ``flow/cts_finish.tcl``,
``flow/grt_layers.tcl`` and ``flow/grt_finish.tcl`` at 3 to 8 threads. The
last tree run also had the scan chains stitched by ``flow/scan_stitch.tcl``.
Slack is at the slow corner for setup and the fast corner for hold, with
placement parasitics after the tree and global-route parasitics after
routing.

What was seen
-------------

With the macro clock gates only taken off the tree, bank 6's gate stayed
where placement had put it, 365.5 um from its SRAM. The SRAM clock arrived at
1,478 ps with 1,664 ps of slew, and repair made no progress in 80 iterations.
Moving each gate to its SRAM's clock pin left an ICGx1 driving the 25 fF pin,
which gave 388 ps of slew and a 737 ps SRAM clock. A BUFx8 after each macro
gate cured both.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Note
   * - tree 1
     - macro gates off the tree
     - not read
     - not read
     - not read
     - stopped, SRAM clock 1,478 ps
   * - tree 2
     - gates moved to their SRAM pins
     - not read
     - not read
     - not read
     - stopped, 388 ps slew at the SRAM pins
   * - tree 3
     - BUFx8 after each macro gate
     - -103.1
     - -7.18
     - +19.5
     - 5,371 hold buffers, 707 s of repair
   * - tree 4
     - lane gates split 16 ways
     - not read
     - not read
     - not read
     - 3,868 failing endpoints before repair against 2,517, removed
   * - tree 5
     - tree 3 with the scan chains stitched
     - -68.8
     - -1.146
     - -4.56
     - 10,980 hold buffers, shift paths included
   * - global route 1
     - on tree 3
     - -85.6
     - -0.218
     - +17.5
     - overflow 0, 2,157,304 um of wire

Tree 5 put the register clock pins at 280 to 541 ps (mean 488 ps) and the
SRAM clock pins at 523 to 566 ps at the slow corner. Nine register or SRAM
clock pins and 74 other tree pins had more than 60 ps of slew, the worst
199.1 ps at the ring clock's root buffer input, which the port's BUFx2
driver feeds over a long wire. The worst setup paths end at the enables of
the macro and lane clock gates (bank 6 at -68.8 ps, the lane gates at -52.6
and -43.8 ps), whose enable logic was placed far from the gates.

Global route 1 on tree 3 used 48% of M2 and 51% of M3 and ended with no
overflow after six extra iterations. Repair on its parasitics took 1,527 s
and left -85.6 ps at a lane gate's enable, with 86 register clock pins over
60 ps.

Open
----

The remaining setup misses are the clock gates' enables, which need a
register next to each gate. The spread of register arrivals (about 260 ps)
will fail sign-off's port-register skew check (5% of the period or 30 ps)
unless the port registers are balanced. The ring clock's root input needs a
stronger buffer at the port. No detailed route, final report, GDS or view was
run on this design, because the RTL was narrowed before that.
