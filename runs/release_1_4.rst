Release 1.4: eight settings sets, laid out, not yet signed off
==============================================================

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

No ``make signoff`` of this RTL has run. ``signoff run
signoff/pupuke_dbf.toml --only slack,clocks,electrical -j 6`` on the same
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

Not done
--------

The sign-off command has not run on this layout in full, so DRC, LVS,
equivalence, the RTL check, crossings, IR drop, power and the record are
not known for it, and the release 1.3 figures in the README and the
integration notes are not replaced. One ``make signoff`` of the final commit
is still to run.
