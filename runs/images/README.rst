Layout pictures
===============

The unit and clock pictures here (``units.png``, ``clock_tree.png`` and
``clock_arrival.png``) are drawn from the final database of release 1.4
(``base/6_final.odb`` of run "release 1.4", RTL of commit e269cef) with the
slow-corner SPEF of its hand-off views, by the two scripts below at commit
b12892b in a clone whose ``build`` is that run's build folder, with the
tables written outside the build folder while a sign-off run read it; the
scripts are unchanged since the run's commit. All are committed with
their generator. The branch
and arrival tables below are read off those pictures' legends and the draw
script's log, and so are the cell counts of the unit picture. ``placed.png`` and
``routed.png`` come from ``make image`` and ``make image-routed``. The unit
and clock pictures come from two scripts: ``scripts/layout_tables.tcl`` reads
the database in OpenROAD and writes the cells, the data nets, the clock nets
with their routed shapes and, with a SPEF, the slow-corner clock arrival at
every tree pin; ``scripts/layout_draw.py`` then draws one picture from those
tables in KLayout.

Drawing them
------------

With the routed database and the hand-off views built, run::

  make image-units image-clock

This writes ``units.png``, ``clock_tree.png`` and ``clock_arrival.png``
here. The table step reads the database and the slow SPEF in about 100 s and
3.5 GB, and each picture takes about 10 s. To draw another database, call
the scripts yourself:

.. list-table::
   :header-rows: 1

   * - Variable
     - Script
     - Meaning
   * - ``IMAGE_DATABASE``
     - tables
     - database to read, for example ``3_place.odb`` or ``4_cts.odb``
   * - ``IMAGE_TABLES``
     - both
     - table file written by the first script and read by the second
   * - ``IMAGE_SPEF``
     - tables
     - SPEF of the slow corner; without it no arrival is read
   * - ``IMAGE_PICTURE``
     - draw
     - ``units``, ``clock`` or ``arrival``
   * - ``IMAGE_FILE``
     - draw
     - PNG to write
   * - ``IMAGE_CAPTION``
     - draw
     - line under the title, by default the database's file name
   * - ``IMAGE_WIDTH``
     - draw
     - width in pixels, 1600 by default

The drawing step runs as ``QT_QPA_PLATFORM=offscreen klayout -z -r
scripts/layout_draw.py``, because it paints the text with Qt. On a database
without a tree (``3_place.odb``) only the unit picture is meaningful, and the
arrival picture stops with an error when the tables hold no arrival.

Placement by unit
-----------------

.. image:: units.png
   :width: 100%

``units.png`` colours every logic cell by the unit that it belongs to, with
the macros in grey and the west pin groups marked in spine order. Synthesis
flattened the design, so only registers, gates and macros keep a
hierarchical name (25,365 cells). Every other cell is given the unit of the
nearest register or SRAM that its output reaches, searching backwards through
the netlist (134,308 cells), and the 5,427 cells that reach none (port
drivers and their logic) take the unit of their nearest labelled neighbour.
Nets of more than 32 pins and the clock, scan and supply pins are not
followed. Logic that feeds an SRAM is counted with the bank's read registers.

You can read the floorplan's data flow from it. The write rotation and the
window merge sit between banks 1 and 2 at the north channel, and the read
rotation between banks 5 and 6 at the south channel, so read data from the
northern banks crosses the lane band. The plan placed both rotations in the
middle of the centre band. The four lanes fill the centre band in the order
0, 2, 3, 1 from west to east, and lanes 3 and 1 interleave in the east half.
The stripe scheduler wraps the two parameter macros west of the lanes. The
input writer sits at the ``recon_`` pins in the north-west corner, the line
store interface and the parameter writer at the ``param_`` to ``ls_rd_``
pins, and the ring node with the settings crossing in the south-west next to
``ring_clk``. The output unit lies along the west edge beside bank 4 at the ``filt_``
pins and east of bank 5, between that bank and the read rotation. The bank read registers and the SRAM input logic
(dark blue) line the bank channels and the gaps between the two banks of
each pair.

Clock tree by branch
--------------------

.. image:: clock_tree.png
   :width: 100%

``clock_tree.png`` draws the routed shapes of every clock net over the dimmed
layout, coloured by the branch that the net belongs to, with each sink (flop,
latch or SRAM clock pin) as a square in its branch's colour. A net takes the
branch of the clock gate above it. Ungated nets that lead to a lane or bank
register gate form the trunk (black), and the rest form the ungated register
tree. Nets between buffers are drawn darker than the leaf nets, clock buffers
and the tree builder's load cells are white squares, and the lane (L) and
bank register (B) gates are labelled.

.. list-table::
   :header-rows: 1

   * - Branch
     - Nets
     - Sinks
   * - Trunk to the lane and bank register gates
     - 29
     - 0
   * - Ungated registers
     - 659
     - 10,939
   * - Lane gates 0 to 3
     - 143, 156, 148, 157
     - 2,392, 2,400, 2,392, 2,400
   * - Bank register gates
     - 185
     - 1,280
   * - SRAM gates (banks and parameter macros)
     - 20
     - 10
   * - ``ring_clk``
     - 75
     - 1,180

``core_clk`` enters mid-south, and its pin buffer and trunk run north into
the centre band, where the four lane gates stand (lanes 0 and 2 at the
middle, lanes 3 and 1 a little east of it). The register gates of banks 0
and 1 stand in the north-west just south of those banks, and the other six
in the south channel between banks 5 and 6, bank 2's a little north of it.
The ungated tree covers the west half and both bank rows. The SRAM gates
sit at the die edge in the gap between the two banks of each pair and
beside the parameter macros, hung on the ungated tree by
``flow/cts_finish.tcl``. ``ring_clk`` reaches only the ring node and the
settings crossing in the south-west.

Clock arrival
-------------

.. image:: clock_arrival.png
   :width: 100%

``clock_arrival.png`` colours each ``core_clk`` flop by its clock arrival
in 20 ps steps, at the slow corner on the extracted parasitics of the
hand-off SPEF, as the late rise arrival with the 5% derate of
``constraints/func.sdc``. Latches, SRAM clock pins and ``ring_clk`` are left
out. The figures agree with the flow's final report on the same database
(``final_finish``: ``core_clk`` register clock arrival 368.4 to 446.3 ps,
mean 402.9 ps, at the slow corner).

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - All ``core_clk`` flops
     - 21,802
     - 368.4
     - 403.2
     - 446.3
   * - Behind the lane gates
     - 9,584
     - 368.4
     - 397.3
     - 441.3
   * - Behind the bank register gates
     - 1,280
     - 368.4
     - 416.7
     - 446.3
   * - Ungated
     - 10,938
     - 379.0
     - 406.2
     - 444.2

The spread is 77.9 ps, and 1st to 99th percentile 379.0 to 440.4 ps.
The lane registers arrive about
9 ps earlier than the ungated ones at the median. The latest flops (440 ps
and more, 236 of them) lie in two spots:
the north channel between banks 1 and 2 (the write rotation) and the west
end of the south channel, east of bank 5 (the output unit), with a few
scattered over the read rotation. The fast
corner and the shift mode were not drawn.
