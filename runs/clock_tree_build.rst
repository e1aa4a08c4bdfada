Clock tree built to its slew limit
==================================

Release 1.0 (eco 8) passed the sign-off command, but the project's clock
check found 4 tree pins over the kit's 60 ps clock-pin limit at SS (worst
62.2 ps) and 2 at FF. All of them sat on nets that the routed repair had
made: the split net that took two port registers and the twin of bank 1's
register-clock buffer. The tree step had judged every clock net with the
builder's M5 figure and held no target, so the routed repair had to resize
10 clock drivers, twin 3 buffers, buffer the ``core_clk`` port (86.1 ps on
its own net) and move two port registers, and it judged the nets it made on
placement estimates that read 10 to 30 ps fast.

This record moves that work to the tree step and global route, where it is
judged on estimates whose gap to the extraction was measured, and checks
what the routed repair still does on the extraction.

What the estimates miss
-----------------------

``scripts/clock_check.tcl`` writes every tree pin's slew and arrival to a
file (``CLOCK_PIN_FILE``), and ``scripts/clock_gap.py`` compares two such
files pin by pin. On the tree of trial 2 below, at SS in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Estimate against the extraction of the routed database
     - Mean slew ratio
     - 99th percentile
     - Worst
   * - Tree step, trunk nets on M5's figure and nets that reach registers
       or macros on the fitted clock figure
     - 1.02 to 1.04
     - 1.15 to 1.31
     - 1.70
   * - Global route guides, platform layer figures
     - 0.88 to 0.98
     - 1.03 to 1.16
     - 1.56

Ratios are by band of the earlier stage's slew (under 30, 30 to 40, 40 to
45, 45 to 50 and over 50 ps). At the tree step, a pin held to 48 ps lands at
60 ps at the 99th percentile ratio of 1.25, which sets the step's target. The
guides read about 5% heavy on average and within 16% at the 99th percentile,
so global route holds 56 ps. Three nets fell outside both: the leaves of
bank 7's register clock (39.8 ps at the tree step, 67.4 ps on the guides,
61.4 ps extracted) and the long net from bank 0's leaf driver to the split
buffer that it feeds (42.4, 45.2 and 70.6 ps). Their drivers were at or
near BUFx24, so only a buffer on the wire helps, and the routed repair and
its check now put one halfway. The arrival moved by +3.1 ps on average from
the tree step to the extraction (deviation 5.1 ps, -14.7 to +18.9 ps) for
``core_clk``, and by -8.1 ps for ``ring_clk``.

Trials
------

Trials 1 to 3 are runs tree 11 to tree 13 in the run table.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Change
     - Outcome
   * - 1
     - The builder and every later estimate on the fitted clock figure
       (37.6 ohm/um) instead of M5's, the tree repaired to 48 ps, port
       registers hung one by one on nearby nets
     - Stopped at the tree step. The fitted figure, right for leaf nets on
       M2 and M3, made the trunks on M4 to M7 slow: the ungated mean
       arrival rose from 390.2 to 420.2 ps, the repair resized about 30
       drivers and twinned 11, and the port registers of the output unit
       read 80 to 90 ps after the mean. Hanging them one by one overloaded
       the nets they went to (107 ps).
   * - 2
     - The builder on M5 as before. Each net judged on the figure of the
       layers it is routed on; 48 ps target with resizing, twins and
       halfway buffers; both clock pins buffered; gates hung after the
       repair; late port registers given a leaf of their own
     - Routed. At the tree step every load pin was under 48 ps, but the ten
       SRAM clock buffers' outputs read 58 to 59 ps, since only loads were
       judged. Extracted: 6 pins over 60 ps at SS (70.6 ps worst, the bank 0
       split net above) and 1 at FF, skew 85.8 ps at SS and 72.3 ps at FF.
   * - 3
     - Trial 2 with the driver's output judged too, clock drivers resized to
       56 ps on the guides at global route, and halfway buffers for tree
       pins in the routed repair and its check
     - Routed, repaired and checked on the extraction (below)

Result
------

Trial 3 was built from commit 9e2f94b on this machine, from the placed
database of the same flow (synthesis to placement unchanged since release
1.0), with ``make`` at 8 threads.

* Tree step: ``make clock-check-cts`` (trunks on M5, nets to registers and
  macros on the fitted figure, held to 48 ps) passed in ``func`` at SS,
  worst 47.6 ps. The step made 23 driver steps (the four lane gates and
  bank 4's register gate to SLVT, the SRAM clock buffers to SLVT, trunk and
  split buffers to BUFx16f or BUFx24), twinned 3 buffers, put 3 buffers
  halfway on long nets (one of them on the ring clock's pin net) and
  buffered both clock pins. It gave a leaf of their own to 14 late port
  registers of the output unit (``filt_data[141]`` to ``[157]``) and to the
  two scan-chain registers that the routed repair had moved in release 1.0
  (``u_read_rotate.window[116]`` and ``[433]``), and left another leaf of 20
  output-unit registers (45.7 ps late on its estimate), for which no net of
  its branch within 60 um was earlier.
* Global route: 1 clock driver stepped up on the guides (2 more were over
  56 ps at BUFx24, at 56.0 and 57.1 ps). ``clock_check`` on the guides
  passed, worst 58.3 ps at a bank 7 register. Setup -12.6 ps and hold
  +16.3 ps on the guides (release 1.0's flow: -9.6 ps and +10.9 ps, with 13
  register and 22 tree pins over 60 ps).
* Detailed route: 0 violations in 44 minutes.
* Routed repair, on the extraction of the routed database: no clock pin
  over 60 ps before it (worst 57.5 ps at the root buffer's input, 50.2 ps
  at a register). It resized 2 clock drivers and put one buffer halfway on
  the ``core_clk`` pin net (55.1 ps at BUFx24), twinned nothing, moved no
  port register (the farthest was 32.4 ps from the mean at SS), and ended
  with 30 new or resized cells, +4.4 ps setup and +7.3 ps hold on its
  estimates. The detailed router then stopped on DRT-1231 at two scan-enable
  pins of untouched flops beside new cells, and routed once their nets'
  wires were taken off as well (``make`` now does this by itself).

* Check on the extraction after the repair (``flow/eco_clock.tcl``): one
  pin over 54 ps and over 60 ps, ``clkbuf_leaf_400_core_clk_regs/A`` at
  60.7 ps on ``clknet_6_30_0_core_clk_regs``, a trunk net whose driver the
  repair had stepped up (52.5 ps on the old wire), which took the net's
  wire off and routed it again. The first round
  stepped the driver to BUFx24 (58.7 ps on the same wire) and put a buffer
  halfway to that load, and the second round, on the extraction of the
  routed result, found no clock pin over 54 ps (``eco_clock: passed``).

The routed repair's route stopped on DRT-1231 the first time, which ended
that ``make`` run. The flow now routes again with the nets of such pins
taken off (commit 9e2f94b), the stage's stamp was written for
that content, and the rest of its recipe (the route, the extraction and
both rounds of the check) was run by hand with the same commands. The
stages before it were not run again.

``scripts/clock_check.tcl`` on that database with its extraction, in
``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (eco 8, final database)
     - Trial 3 (after the repair)
   * - Tree pins over 60 ps, worst, SS
     - 4, 62.2 ps
     - 0, 51.9 ps
   * - Tree pins over 60 ps, worst, FF
     - 2, 61.8 ps
     - 0, 47.7 ps
   * - ``core_clk`` skew, SS and FF
     - 111.4 ps and 85.1 ps
     - 92.5 ps and 70.7 ps
   * - ``core_clk`` insertion at SS, first to last (mean)
     - not recorded from the clock check; 319.7 to 423.9 ps (367.5 ps) in
       the sign-off timing, taken midway between early and late
     - 371.5 to 463.9 ps (404.8 ps)
   * - ``core_clk`` insertion at FF, first to last (mean)
     - not recorded from the clock check; 219.7 to 299.1 ps (251.6 ps) in
       the sign-off timing
     - 251.2 to 321.9 ps (276.7 ps)
   * - ``ring_clk`` insertion at SS (mean), skew
     - not recorded from the clock check; 143.7 to 154.4 ps (149.1 ps) in
       the sign-off timing
     - 163.0 to 174.7 ps (169.2 ps), 11.7 ps
   * - Gated branch means from the ungated mean, SS
     - not read
     - -15.6 to +2.8 ps
   * - Farthest port register from the mean, SS
     - 52.7 ps before the repair moved two, 39.3 ps after (sign-off)
     - 32.4 ps on the repair's reading, no register moved
   * - Routed repair's clock edits
     - 10 drivers resized, 3 twins, the ``core_clk`` pin buffered, 2 port
       registers moved
     - 2 drivers resized and 1 buffer halfway, then 1 driver and 1 buffer
       in the check's round
   * - Setup and hold on the repair's estimates
     - +6.3 ps and +5.8 ps
     - +4.4 ps and +7.3 ps

``make views`` then ran the Vt recovery, the final report, the GDS and the
views. The recovery left the 1,632 clock cells as they were and ended at
+7.5 ps setup and +1.7 ps hold, and the flow's final report read +7.47 ps
setup at SS and +1.74 ps hold at FF (release 1.0: +6.39 ps and +5.06 ps).
Setup gained 1.1 ps and hold lost 3.3 ps. The endpoint behind the hold
figure was not read, so its cause is not known; the sign-off command was
not run on trial 3. ``make clock-check`` on the final database with the hand-off SPEF passed
in all four sessions (``func`` and ``shift``, SS and FF), with the same
figures as the table above: worst tree pin 51.9 ps at SS and 47.7 ps at FF,
``core_clk`` skew 92.5 ps and 70.7 ps. The other own checks were not run
on trial 3.

Not done
--------

Trial 3 is no release. Its setup, hold, port skew, Vt mix and leakage have
not been read by the sign-off command, and ``make signoff`` has not run on
the flow from a clean checkout. Setup on the repair's estimates came out
1.9 ps under release 1.0's (+4.4 against +6.3 ps), and how much of that the
recovery keeps is not known. Release 1.1 is the next whole build of this
flow: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout, then ``signoff run signoff/pupuke_dbf.toml --release`` on its
results. The TT corner was not read by the clock check on trial 3.

Release 1.1, the first whole build of this flow from a clean clone (commit
da7c28f), repeated trial 3 step for step, with the same clock check figures
and, read by the sign-off command, setup +7.5 ps and hold +1.7 ps. Its
record, `release 1.1 <release_1_1.rst>`_, traces the hold figure to its
endpoint.
