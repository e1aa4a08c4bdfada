Clock tree with repeaters and balanced gated branches
=====================================================

Run
---

Tree 7 started from the placed database of the frozen RTL (the one that tree
6 used) at 4 threads, with ``flow/cts_finish.tcl`` extended by three steps
ahead of repair:

* a BUFx12f repeater about every 40 um between each SRAM clock gate and the
  tree buffer that drives it (twelve repeaters for the ten gates)
* a BUFx12f at the ring clock pin, which had driven 115 um of wire to the
  ring tree's root buffer alone
* BUFx4 delay buffers ahead of each lane and bank register gate until its
  registers' mean arrival reached that of the ungated registers (515.7 ps at
  the slow corner)

The extended script was kept outside the repository, since the trial was not
taken further.

What was seen
-------------

The repeaters and the ring buffer did what they were for. The delay buffers
did little: before any was added, each gated branch's mean arrival lay within
27 ps of the ungated registers' mean, and one BUFx4 adds about 37 ps, so each
branch moved from one side of the target to the other. The spread inside the
ungated branch, not the offset between branches, sets the skew at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Figure, before repair
     - Tree 6
     - Tree 7
   * - Setup WNS / TNS
     - -276.9 ps / -67.8 ns
     - -238.6 ps / -69.4 ns
   * - Hold WNS / TNS
     - -102.8 ps / -42.4 ns
     - -70.6 ps / -47.0 ns
   * - Tree pins over 60 ps, worst
     - 49, 186.2 ps
     - 13, 80.6 ps
   * - Register and SRAM clock pins over 60 ps, worst
     - 23, 99.6 ps
     - 23, 99.6 ps (bank 0 read registers)
   * - SRAM clock arrival
     - 548.3 to 595.1 ps
     - 548.3 to 641.2 ps

Setup repair ended at -50.6 ps (7 endpoints, TNS -0.113 ns), the worst at
lane 1's clock gate enable. Hold repair then started from 7,640 violating
endpoints and stalled: the worst stayed at -45.2 ps (bank 7 read register,
scan input) and the TNS at -15.6 ns while buffers were still added, so the
run was stopped.

Why hold is hard here
---------------------

``report_checks -path_delay min`` on tree 6's database at the fast corner
shows the cause. Bank 0's register gate hangs on a short branch, so its
registers are clocked at 265 ps, while the ungated registers of the input
writer, reached through four delay buffers and eight trunk levels, are
clocked at 373 ps. At the slow corner the same two branches differ by about
50 ps. The tree builder balanced the branches at one corner, and the longer
wires of the ungated trunk scale less between corners than the cells of the
short branch. A scan chain that passes from a bank register to an input
writer register then needs about 45 ps of hold buffers::

  g_bank[0].u_bank.read_data[122]$_DFF_P_/CLK    265.17
  u_input_writer.pair_data[1][62]$_DFFE_PP_/CLK  372.60
  slack (VIOLATED)                                -44.72

Balancing the branches at both corners (matching the mix of wire and cell
delay on each) is the next change to the tree, and was not tried.
