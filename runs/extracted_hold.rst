Hold on the extracted wires after the routed repair
===================================================

Release 1.1 met hold with 1.7 ps at FF, against 5.1 ps in release 1.0. Its
worst path runs from ``g_lane[0].u_lane.slots[0][124]`` to the scan input of
``u_scheduler.segment_chroma``, and its capture clock passes
``eco_clock_repeater_159385``. The clock check on the extraction puts that
buffer in after the routed repair has repaired hold on placement estimates
of its new nets, and nothing timed hold again after it. The same session
found eight more functional endpoints between 7.8 and 9.5 ps.

Fix
---

The routed repair stage ends with a hold step on the extraction
(``flow/eco_hold.tcl``). Its first round reads the extraction that the clock
check left, which describes the repaired database as routed, and times
functional hold at SS and FF. Each endpoint under 10 ps
(``ECO_EXTRACTED_HOLD_MARGIN``) gets one ``BUFx2_ASAP7_75t_R`` at its pin for
every 10 ps that it lacks, where setup keeps 20 ps a buffer. Only the new
buffers are legalized, the wires of their nets are taken off, and the stage
routes them with the repair's incremental route. The second round reads a new
extraction and fails the stage if any endpoint misses hold.

The margin is the shift mode's 10 ps. A block that meets hold by 1.7 ps
leaves the chip nothing for the clock entry and wires that its own timing
does not see.

Run
---

Run "extracted hold 1" applied the new step by hand, with the commands of the
``make eco`` recipe and 8 threads, to a copy of release 1.1's build folder,
where the routed repair's database is as the clock check left it. The
recovery and the final report then ran on the result, as in ``make
final``. The stage as a whole, from the routed database, was not run.

Round 1 (4.4 min)::

    eco_hold: round 1, 9 endpoints under the 10.0 ps margin, worst hold 1.9 ps, extracted
    eco_hold: u_scheduler.segment_chroma$_DFF_P_/SI hold 1.9 ps, setup 690.3 ps, 1 buffers
    eco_hold: g_bank[7].u_bank.read_data[3]$_DFF_P_/SI hold 7.8 ps, setup 657.2 ps, 1 buffers
    eco_hold: u_line_store.above_write_data[124]$_DFFE_PN_/D hold 9.0 ps, setup 197.3 ps, 1 buffers
    eco_hold: 9 endpoints given 9 buffers, wires taken off 9 nets, worst hold 10.0 ps estimated

Six of the nine are scan inputs, two are ``ls_rdata`` inputs to the line
store's write register, and one is a lane's data input. The route took
21.5 min (18 nets, 26.6 GB at its peak) and left no violation in its report.
Extraction and round 2 took 4 min::

    eco_hold: round 2, 0 endpoints under the 10.0 ps margin, worst hold 10.0 ps, extracted

Round 2 was seen to fail on a bad input. In a copy of release 1.1's
database, the two hold buffers of the worst path (``hold56730`` and
``hold49150``) were swapped to SLVT, and round 2 then read -5.4 ps at
``u_scheduler.segment_chroma`` and stopped with ``eco_hold: worst hold -5.4
ps on the extracted wires``.

The first try of round 1 stopped at the first ``insert_buffer`` with
EST-0104 (inconsistent parasitics state), because the start of the
incremental route had changed the estimator's state. The step now reads the
parasitics again after that start, as the clock check does after its
resizes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Extracted hold 1
   * - Worst hold, flow's final report (FF)
     - +1.74 ps
     - +10.00 ps
   * - Worst setup, flow's final report (SS)
     - +7.47 ps
     - +7.47 ps
   * - Threshold swaps to RVT, kept and put back
     - 23,192 and 9,286
     - 23,199 and 9,271
   * - Clock tree pins over 60 ps (final report, SS)
     - 0, worst 51.9 ps
     - 0, worst 51.9 ps
   * - ``core_clk`` register arrival at SS (final report)
     - 371.5 to 463.9 ps
     - 371.5 to 463.9 ps
   * - Added wall-clock time in the routed repair stage
     - none
     - 30 min

The sign-off command's timing checks on the final database of this run
(``signoff run signoff/pupuke_dbf.toml --only timing -j 4``, 27 min) passed::

    PASS  parasitics   3 of 3 items passed, 1614 s
    PASS  electrical   13 of 13 items passed, 1614 s
    PASS  slack        36 of 36 items passed, 1618 s
    PASS  corners      11 of 11 items passed, 1618 s

Their reports give worst setup +7.5 ps at SS in mode ``func`` and worst hold
+10.0 ps at FF, +20.0 ps at TT and +31.5 ps at SS, the same in both modes
(release 1.1: +7.5 ps and +1.7 ps at FF).

Open
----

The step has not been run inside ``make signoff`` from a clean checkout,
and the sign-off command has judged only the timing of this database. The
next release's build must show both. The new endpoints at about 10 ps are a
write-data pin of bank 2's macro and scan inputs, which the step leaves as
they are since they meet the margin.
