Release 1.4: eight settings sets, laid out and signed off
=========================================================

Release 1.4 is the layout of the RTL of commit e269cef. It mends a fault of
release 1.3's RTL that no bench case had shown: HEVC allows CTBs of 16x16,
and with one slice per CTB row the 128 rows of a CTU row hold eight slices,
every one of them in each 16-column stripe. A word named one of four set
numbers, and every word of a stripe was bound to the current contents of the
number that it named when the stripe's first transfer was taken, so no ring
program could give a stripe's words more than four contents. At least four
of the eight slices were filtered with another slice's offsets.

Cause and fix
-------------

The two-bit ``set_id`` of each parameter word, with one binding per stripe,
limited a stripe to four contents. The parameter word has no spare bit (two
15-bit fields and the set number), and the pins are frozen, so the word keeps
its format and its set number gains the half of the CTU row that holds its
q0 samples as an upper bit. The scheduler reads that bit from the word's
macro address (bit 4 for a vertical word, bit 2 for a horizontal one). A half
of a 16-column stripe holds at most four CTBs of 16x16, and slices hold
whole CTBs, so four numbers per half serve every slice layout that HEVC and
VVC Main 10 allow, and every layout that four numbers per stripe served.

Sixteen full copies of the 150-bit set would have added about 1,200 flops in
the core and 600 in the ring node, close to the specification's 150,000
cells. The set was therefore split into 31 bits of slice fields, kept in two
copies per number, and 119 bits of picture fields (the VVC flag, the LADF
table, the picture size and ``ls_base``), kept once for numbers 0 to 3 and
read only at a picture start. The LADF table is a sequence-level table in
H.266, so it now comes from the picture's set for every edge, where release
1.3 took it from the word's set. Numbers 4 to 7 hold slice fields only.

.. list-table::
   :header-rows: 1

   * - Unit (``scripts/unit_cells.sh``)
     - Release 1.3 cells / flops
     - Release 1.4 cells / flops
   * - ``dbf_ring_node``
     - 5,243 / 1,043
     - 6,162 / 1,177
   * - ``dbf_settings_cdc``
     - 9,172 / 1,444
     - 6,698 / 1,234
   * - ``dbf_stripe_scheduler``
     - 15,513 / 2,463
     - 14,142 / 2,429
   * - ``dbf_input_writer``
     - 7,161 / 1,502
     - 7,657 / 1,580
   * - ``dbf_param_writer``
     - 1,841 / 375
     - 1,907 / 391
   * - Flat synthesis, standard cells (sign-off ``size``: counted cells)
     - 148,738 (139,219)
     - 148,974 (139,276)

Tests
-----

``hevc_slices`` gained two HEVC pictures of 256x128 with 16x16 CTBs after
its 64x64 picture. The first has one slice per CTB row on sets 0 to 7, and
the second 13 slices that start inside CTB rows, with commits between
stripes. The generator swaps the offsets of every pair of slices of each
picture and requires the filtered samples to change (28 of 28 and 78 of 78
pairs). Every other case was brought to the new rules without changing its
pictures or edge fields. On the RTL of release 1.3 every bench run fails,
``hevc_slices`` first with::

  ERROR [core cycle 3799] line-store write 0 mismatch: address 30640 expected 34440, data equal

The bench now reads ``VALID`` (0x1F) wherever it compared the valid bits of
``STATUS``, and derives each word's set from its half. The unit tests of the
ring node, the settings store, the input writer, the parameter writer and the
scheduler had not followed the two copies of release 1.3. Two of them failed
and the scheduler test did not build. They now follow the current RTL, and
each fails under its wrong-expectation run.

Run
---

Run "release 1.4" builds the RTL of commit e269cef on this machine (15
cores, 47 GB). ``make synth NUM_CORES=4`` in a clean clone of e269cef made
the synthesis (15:33 to 15:37). Its flow folder was copied into an empty
build folder of a second clean clone of e269cef, whose synthesis stamp then
held, and ``make views NUM_CORES=12`` there built every later stage from
15:40:33 to 19:57:05 (4 h 17 min), beside the bench runs and two ``.ci/run``
runs at ``NUM_CORES=4``. A third clone, at commit 6946076, whose stage inputs
equal e269cef's, was linked to the same build folder. In it, the floorplan
check, ``make vt-mix-eco``, ``make vt-mix``, ``make clock-check``, ``make
four-state``, ``make scan-shift`` and ``make bench-random`` ran on the
results, and none of them rebuilt a stage. All passed: the floorplan check
(54 checks), both Vt reports, the clock check in both modes at SS and FF
(worst tree pin 53.0 ps and 48.7 ps, none over 60 ps), the four-state run,
the scan shift (8 chains of 2,872 or 2,873 flops, 0 errors) and the 24 reset
runs from a random start state (``make bench-random``, 36 s).

Before any ``make signoff``, ``signoff run signoff/pupuke_dbf.toml --only
slack,clocks,electrical -j 6 --out`` a folder of its own, on the same
results, started at 19:58:46 and ended at 20:52:00, printed::

  PASS  electrical   13 of 13 items passed, 1591 s
  PASS  slack        36 of 36 items passed, 1592 s
  PASS  clocks       16 of 16 items passed, 3192 s
  figures: period_ns=0.889 setup_slack_ns=0.003772 hold_slack_ns=0.010021

From its report: worst setup +3.8 ps at SS in ``func``
(``u_merge.control[16]`` to ``u_write_rotate.filter_write_data[518]``),
worst hold +10.0 ps at FF (``u_scheduler.segment_fields[1439]`` to lane 3's
``ladf[38]``), +18.5 ps at TT and +33.0 ps at SS. Port registers lie at most
31.0 ps from the mean clock arrival at SS (limit 44.45 ps), clock pin slew is
47.0 ps at TT, and the worst data slew is 287.2 ps at SS, 267.8 ps at TT and
275.4 ps at FF, under the plan's 288 ps bar at every corner (release 1.3:
291.9, 284.3 and 293.5 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3 (min)
     - Release 1.4 (min)
     - Release 1.3 setup / hold (ps)
     - Release 1.4 setup / hold (ps)
   * - synthesis, floorplan
     - 5
     - 4 and 2
     -
     -
   * - global placement
     - 13
     - 16
     -
     -
   * - placement
     - 3
     - 5
     -
     -
   * - tree
     - 28
     - 23
     - -2.19 / +15.59
     - -1.11 / +19.13
   * - global route
     - 55
     - 54
     - -16.35 / +2.08
     - -7.05 / +2.29
   * - detailed route and fill
     - 35
     - 38
     - 0 violations
     - 0 violations
   * - routed repair
     - 69
     - 70
     - hold +10.5 extracted
     - hold +10.0 extracted
   * - recovery
     - 33
     - 28
     - +6.8 / +11.6
     - +3.8 / +10.0
   * - final report and GDS
     - 16
     - 12
     - +6.84 / +11.56
     - +3.77 / +10.02
   * - views
     - 9
     - 9
     -
     -

Slack is the flow's own report at the slow corner (setup) and the fast
corner (hold), with placement or global-route parasitics up to the global
route and extracted ones after it. The tree step's hold repair put in 3,901
buffers (release 1.3: 6,666). The routed repair resized two clock drivers,
twinned two clock buffers, moved no port register (the farthest of the 661
``core_clk`` port registers was 28.0 ps from the mean 402.9 ps) and, in its
first check round on the extraction, gave 18 hold endpoints one buffer each,
most of them inputs of lane 3's ``ladf`` register, whose value no longer
passes the settings-copy select (not traced further). Its second round passed at 10.0 ps. The
recovery swapped 23,218 cells to RVT and put 9,492 back, and its slew pass
swapped one LVT driver to SLVT.

The layout has 165,890 standard cells (release 1.3: 165,560) on 22,439 um2.
After recovery the Vt mix is 7.0% SLVT, 1.2% LVT and 91.8% RVT with
2.356 mW of leakage at SS (``make vt-mix``), and before it 11.5% SLVT, 10.7%
LVT and 77.8% RVT with 2.826 mW (``make vt-mix-eco``).

Sign-off
--------

Two ``make signoff NUM_CORES=14 "SIGNOFF_ARGS=--record -j 7"`` runs were
made, each in a clean clone whose ``build`` was a link to this run's build
folder. No stage input had changed since e269cef, so neither printed an
"inputs changed" line or rebuilt a stage, and each ran only the own checks
and the sign-off command.

1. At commit b12892b, from 21:31:47. Every own check passed, and the
   sign-off command failed one check::

     FAIL  crossings    5 of 6 items passed, 385 s
             fail unlisted/func: 119 crossings with no [[crossing]] entry: u_ring_node.copy_settings[9] (ring_clk) to u_settings.incoming_picture[9] (core_clk).

   Since e269cef the settings store reads the 119 picture-field bits of its
   incoming register through the net ``incoming_picture``, and synthesis
   names those flops after it. They are loaded on the synchronised request
   like the rest of the register, so commit e81e8e7 lists them under the
   ``qualified`` crossing of the sign-off configuration with the others.
   ``signoff run --only crossings`` then passed 6 of 6 on the same results.
   The run was stopped at 22:17, once the failure was known, after 14
   checks. CI runs only the ``lock``, ``design``, ``bench``, ``coverage``
   and ``mutants`` checks, so it did not show this.
2. At commit e81e8e7, from 22:20:32 to 00:00:52 (1 h 40 min). It exited 0,
   and its sign-off command ended::

     SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Every own check passed: the floorplan check (54 checks), ``make
   vt-mix-eco`` and ``make vt-mix``, ``make clock-check`` in both modes at
   SS and FF, ``make four-state``, ``make scan-shift`` (8 chains of 2,872 or
   2,873 flops, 2,973 shift cycles, 0 errors) and the 24 random-start reset
   runs. The figures were written to ``runs/signoff.csv`` (commit
   167a563).
3. ``signoff run signoff/pupuke_dbf.toml --release -j 14 --out
   build/signoff/release`` in the same clone at commit 167a563, after run
   2, so that its ``record`` check compares with the new record. It ran
   from 00:08:56 to 01:49:40 (1 h 41 min) and ended::

     SIGNOFF PASS pupuke_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   with ``lock`` 2 of 2 and ``record`` 20 of 20.

Run 2 of the sign-off command reads the same slack, clock and slew figures
as the ``--only`` run above. DRC ran on 144 of the die's 720 windows, and
78,214 markers in 17 rules that stock blocks also break are not judged. LVS
traced the GDS's metal to the cells' pins, because the kit has no LVS deck.
Static IR drop is 7.42 mV (1.06%) on VDD at ``clkbuf_4_9_0_core_clk_regs``
and 6.28 mV (0.90%) on VSS at ``clkbuf_leaf_233_core_clk_regs``, fed from
the 33 M9 pin shapes of each rail, and power on the ``workload`` test at TT
is 82.3 mW (14.1 mW in the clock, 29.1 mW in the macros with the 2.0 mW and
0.8 mW that the specification adds to each bank and parameter macro). The
``rtl`` check still needs the output unit's read history under
``[[retimed]]``. It was not run without that entry.

Before and after
----------------

Release 1.3 figures are those of its record's table (its build folder is not
used); release 1.4 figures are run 2's report and own checks. Both columns
come from ``python3 scripts/release_compare.py runs/release_1_3.rst BUILD
"Release 1.3" "Release 1.4"`` on this run's build folder, with run 2's log
as ``build/signoff_run.log``.

.. Generated by scripts/release_compare.py; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
   * - sign-off: verdict line
     - SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - SIGNOFF PASS pupuke_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     -
   * - outline: placed_cells
     - 165,560 cells
     - 165,890 cells
     - +330 cells
   * - outline: cell_area_um2
     - 22,420.891 um2
     - 22,439.378 um2
     - +18.487 um2
   * - outline: utilisation_pct
     - 52.753 %
     - 52.781 %
     - +0.028 %
   * - slack: worst setup func SS
     - 6.8 ps
     - 3.8 ps
     - -3 ps
   * - slack: worst setup func TT
     - 125.4 ps
     - 112.9 ps
     - -12.5 ps
   * - slack: worst setup func FF
     - 180.0 ps
     - 168.3 ps
     - -11.7 ps
   * - slack: worst setup shift SS
     - 600.1 ps
     - 625.6 ps
     - +25.5 ps
   * - slack: worst setup shift TT
     - 703.0 ps
     - 715.8 ps
     - +12.8 ps
   * - slack: worst setup shift FF
     - 755.7 ps
     - 764.9 ps
     - +9.2 ps
   * - slack: worst hold func SS
     - 42.9 ps
     - 33.0 ps
     - -9.9 ps
   * - slack: worst hold func TT
     - 22.3 ps
     - 18.5 ps
     - -3.8 ps
   * - slack: worst hold func FF
     - 10.9 ps
     - 10.0 ps
     - -0.9 ps
   * - slack: worst hold shift SS
     - 42.9 ps
     - 18.9 ps
     - -24 ps
   * - slack: worst hold shift TT
     - 22.3 ps
     - 15.9 ps
     - -6.4 ps
   * - slack: worst hold shift FF
     - 10.9 ps
     - 10.0 ps
     - -0.9 ps
   * - data slew: worst func SS
     - 291.9 ps
     - 287.2 ps
     - -4.7 ps
   * - data slew: worst func TT
     - 284.3 ps
     - 267.8 ps
     - -16.5 ps
   * - data slew: worst func FF
     - 293.5 ps
     - 275.4 ps
     - -18.1 ps
   * - data slew: worst shift SS
     - 291.9 ps
     - 287.2 ps
     - -4.7 ps
   * - data slew: worst shift TT
     - 284.3 ps
     - 267.8 ps
     - -16.5 ps
   * - data slew: worst shift FF
     - 293.5 ps
     - 275.4 ps
     - -18.1 ps
   * - own clock check: core_clk func SS
     - 53.8 ps
     - 53.0 ps
     - -0.8 ps
   * - own clock check: core_clk func FF
     - 51.1 ps
     - 48.7 ps
     - -2.4 ps
   * - own clock check: ring_clk func SS
     - 29.9 ps
     - 39.2 ps
     - +9.3 ps
   * - own clock check: ring_clk func FF
     - 22.0 ps
     - 31.6 ps
     - +9.6 ps
   * - clock slew: register clock pins func TT
     - 49.517 ps (limit 60)
     - 47.034 ps (limit 60)
     - -2.483 ps
   * - port skew: core_clk func SS
     - 30.8 ps (limit 44.5 ps)
     - 31.0 ps (limit 44.5 ps)
     - +0.2 ps
   * - port skew: core_clk func TT
     - 31.4 ps (limit 44.5 ps)
     - 26.0 ps (limit 44.5 ps)
     - -5.4 ps
   * - port skew: core_clk func FF
     - 32.7 ps (limit 44.5 ps)
     - 23.7 ps (limit 44.5 ps)
     - -9 ps
   * - insertion: core_clk func SS, registers / min / mean / max
     - 21,875 / 313.1 ps / 353.8 ps / 391.6 ps
     - 21,803 / 343.0 ps / 375.4 ps / 427.4 ps
     -
   * - insertion: ring_clk func SS, registers / min / mean / max
     - 1,046 / 150.6 ps / 155.3 ps / 160.5 ps
     - 1,180 / 148.7 ps / 153.7 ps / 160.2 ps
     -
   * - insertion: core_clk func FF, registers / min / mean / max
     - 21,875 / 214.3 ps / 244.2 ps / 279.7 ps
     - 21,803 / 232.5 ps / 256.8 ps / 288.8 ps
     -
   * - insertion: ring_clk func FF, registers / min / mean / max
     - 1,046 / 100.1 ps / 103.9 ps / 107.9 ps
     - 1,180 / 98.1 ps / 102.8 ps / 108.0 ps
     -
   * - power: power_mw
     - 86.013 mW
     - 82.334 mW
     - -3.679 mW
   * - power: clock_power_mw
     - 14.545 mW
     - 14.144 mW
     - -0.401 mW
   * - power: leakage_power_mw
     - 1.467 mW
     - 1.468 mW
     - +0.001 mW
   * - vt mix: SLVT
     - 11,732 cells, 7.1%, 0.831 mW at SS
     - 11,617 cells, 7.0%, 0.825 mW at SS
     - -115 cells
   * - vt mix: LVT
     - 1,954 cells, 1.2%, 0.021 mW at SS
     - 2,044 cells, 1.2%, 0.022 mW at SS
     - +90 cells
   * - vt mix: RVT
     - 151,874 cells, 91.7%, 0.220 mW at SS
     - 152,229 cells, 91.8%, 0.220 mW at SS
     - +355 cells
   * - vt mix: total leakage
     - 2.361 mW at SS, 1.443 mW at TT
     - 2.356 mW at SS, 1.442 mW at TT
     - -0.005 mW
   * - ir drop: VDD
     - 7.84 mV (1.12%)
     - 7.42 mV (1.06%)
     - -0.42 mV
   * - ir drop: VSS
     - 10.90 mV (1.56%)
     - 6.28 mV (0.90%)
     - -4.62 mV

Open
----

* The sign-off run reused the stages that ``make views`` had built. No
  ``make signoff`` of this RTL has run from an empty build folder, which
  takes about 6 hours (4 h 17 min of stages and the sign-off command).
* The tree step's 3,901 hold buffers, the VDD hot spot at the same clock
  buffer as in release 1.3, the 18 hold buffers of the routed repair on
  lane 3's ``ladf`` inputs and the read-history packing are not traced.
