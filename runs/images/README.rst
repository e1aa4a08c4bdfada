Layout pictures
===============

The unit and clock pictures here (``units.png``, ``clock_tree.png`` and
``clock_arrival.png``) are drawn from the final database of release 1.3
(``base/6_final.odb`` of run "release 1.3", RTL of commit e8411cc) with the
slow-corner SPEF of its hand-off views, by ``make image-units image-clock``
at commit aeab752 in a clone whose ``build`` is that run's build folder;
the scripts are unchanged since the run's commit. All are committed with
their generator. The branch
and arrival tables below are read off those pictures' legends and the draw
script's log, and so are the cell counts of the unit picture; its
description of where each unit sits, first written on route 1's picture,
was checked against this one and holds. ``placed.png`` and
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
hierarchical name (25,301 cells). Every other cell is given the unit of the
nearest register or SRAM that its output reaches, searching backwards through
the netlist (134,047 cells), and the 5,422 cells that reach none (port
drivers and their logic) take the unit of their nearest labelled neighbour.
Nets of more than 32 pins and the clock, scan and supply pins are not
followed. Logic that feeds an SRAM is counted with the bank's read registers.

You can read the floorplan's data flow from it. The write rotation and the
window merge sit between banks 1 and 2 at the north channel, and the read
rotation between banks 5 and 6 at the south channel, so read data from the
northern banks crosses the lane band. The plan placed both rotations in the
middle of the centre band. The four lanes fill the centre band in the order
0, 2, 3, 1 from west to east, and lane 1 spreads into lane 3 near the south.
The stripe scheduler wraps the two parameter macros west of the lanes. The
input writer sits at the ``recon_`` pins in the north-west corner, the line
store interface and the parameter writer at the ``param_`` to ``ls_rdata``
pins, and the ring node with the settings crossing in the south-west next to
``ring_clk``. The output unit stretches from the ``filt_`` pins along the
south edge towards bank 5. The bank read registers and the SRAM input logic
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
     - 31
     - 0
   * - Ungated registers
     - 657
     - 11,011
   * - Lane gates 0 to 3
     - 143, 155, 149, 155
     - 2,392, 2,400, 2,392, 2,400
   * - Bank register gates
     - 197
     - 1,280
   * - SRAM gates (banks and parameter macros)
     - 20
     - 10
   * - ``ring_clk``
     - 62
     - 1,046

``core_clk`` enters mid-south, and its pin buffer and trunk run north into
the centre band, where the four lane gates stand. Bank 0's register gate
stands west of the lanes beside the parameter macros, bank 1's in the
north-west just south of bank 1, banks 2 and 3's a little north of the
south channel above bank 6, and the other four at the south channel. The
ungated tree covers the west half and both bank rows. The SRAM gates sit at
the die edge in the gap between the two banks of each pair and beside the
parameter macros, hung on the ungated tree by ``flow/cts_finish.tcl``.
``ring_clk`` reaches only the ring node in the south-west.

Clock arrival
-------------

.. image:: clock_arrival.png
   :width: 100%

``clock_arrival.png`` colours each ``core_clk`` flop by its clock arrival
in 20 ps steps, at the slow corner on the extracted parasitics of the
hand-off SPEF, as the late rise arrival with the 5% derate of
``constraints/func.sdc``. Latches, SRAM clock pins and ``ring_clk`` are left
out. The figures agree with the flow's final report on the same database
(``final_finish``: ``core_clk`` register clock arrival 336.0 to 419.8 ps,
mean 379.7 ps, at the slow corner).

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - All ``core_clk`` flops
     - 21,874
     - 336.0
     - 379.3
     - 419.8
   * - Behind the lane gates
     - 9,584
     - 336.0
     - 378.8
     - 403.2
   * - Behind the bank register gates
     - 1,280
     - 349.0
     - 375.1
     - 419.6
   * - Ungated
     - 11,010
     - 350.0
     - 380.5
     - 419.8

The spread is 83.8 ps, and 1st to 99th percentile 360.2 to 409.5 ps. The
lane registers arrive about 2 ps earlier than the ungated ones at the
median. The latest flops (400 ps and more, 655 of them) lie in two spots:
the north channel between banks 1 and 2 (the write rotation) and the south
channel between banks 5 and 6 below the read rotation, with a few along the
west edge beside bank 4 (the ``filt_`` pins). The fast corner and the shift mode were not drawn.
