Scan chains stitched clock gate by clock gate
=============================================

Six of the nine endpoints that the hold step buffered on release 1.1's
routed database were scan inputs, each fed from the flop before it in its
chain. The chains are stitched by location after global placement, before
the tree exists, and each link is a wire from QN to SI with no logic.

Cause
-----

Timing on release 1.1's routed database at FF (``5_4_eco.odb`` of run
"extracted hold 1" with its nine hold buffers taken out, its clock check
extraction, the flow's SDC) shows that every one of the six links joins two
flops 1.2 to 4.5 um apart behind different clock gates: a lane or bank gate
on one side and the ungated tree or another bank on the other. Such a link
shares only the top of the tree, so the 5% early and late derates act on
about 200 ps of unshared clock path and cost 19 to 32 ps before any real
skew. Each of the six already had one or two hold buffers from the tree
step. The tree adds to three of them, which capture on
``clknet_leaf_400_core_clk_regs``, 28.8 ps after the ungated mean behind the
clock check's halfway buffer. Of the other three endpoints, one is a
functional path between the ungated tree and lane 1, and two are
``ls_rdata`` inputs, whose budget is referred to the mean arrival.

.. list-table:: Scan links on the same database (FF)
   :header-rows: 1

   * - Link
     - Links
     - Arrival difference, p5 to p95 (ps)
     - Hold buffers on the links
   * - Within one leaf
     - 11,273
     - -0.6 to +0.6
     - 0
   * - Within one gate, across leaves
     - 6,993
     - -4.5 to +4.5
     - 1,725
   * - Between gates
     - 3,789 (17%)
     - -18.4 to +18.7
     - 5,975

Of the design's 12,690 hold buffers, 7,703 feed a scan input, and the tree
step's repair (20 ps margin) put in 7,534 of them.

Fix
---

``flow/scan_order.tcl`` keeps the strips and their halves, and within each
half orders the flops behind one clock gate (a lane, a bank's registers, or
no gate) as a serpentine of their own, the gates following one another by
their mean y. The chain head is taken from the first gate's flops. On
release 1.1's globally placed database the ordering alone gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - By location
     - Gate by gate
   * - Links between gates
     - 3,789
     - 96
   * - Links whose capture is over 10 ps later than the launch
     - 844
     - 114
   * - Chains
     - 8 of 2,758 flops
     - 8 of 2,758, the same flops in each
   * - Shift wire, Manhattan
     - 46.6 mm
     - 61.1 mm
   * - Links over 50 um
     - 3
     - 60

A stitch of an unstitched copy of that database passed
``scripts/floorplan_check.tcl`` (54 checks, among them every flop on one
chain, the ring flops behind the lockup latch and no synchronizer at a chain
end).

Run
---

Run "gate order 1" rebuilt release 1.1's design from global placement with
the new order and, from global route on, with the global route's data slew
margin (`Data slew at global route <grt_slew.rst>`_), with ``make grt
NUM_CORES=4`` beside other jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gate order 1
   * - Hold buffers of the tree step's repair
     - 7,989
     - 3,810
   * - Instances after the tree step (taps, fill and macros included)
     - 171,236
     - 166,228
   * - Worst setup, TNS after the tree step (ps)
     - -28.21, -32.61
     - -1.28, -3.62
   * - Worst hold after the tree step (ps)
     - +15.87
     - +16.38
   * - Worst setup, setup TNS, worst hold after global route (ps)
     - -12.62, -76.04, +16.28
     - -8.56, -138.14, +17.91
   * - Global-route wire length
     - 1,790,115 um
     - 1,794,809 um
   * - Register clock pins over 60 ps on the guides (SS)
     - 0, worst 58.3 ps
     - 5, worst 61.9 ps (bank 6's register leaves)

The chain heads now lie 26 to 192 um from their ``scan_in`` pins, where the
old order started near the south edge. The clock pins over 60 ps on the
guides come from a different tree after the new placement and are judged
again on the extraction by the routed repair.

The whole build that continues from this global route is in the run table.
