Vt mix and leakage of route 1
=============================

Run
---

``scripts/vt_mix.tcl`` now reads the Liberty of both the SS and the TT
corner in one session and prints one table: the count and share of SLVT,
LVT and RVT cells against the specification's bars, and the leakage of each
flavour at both corners, with the ten SRAM macros shown apart. It reports
any database named by ``VT_DATABASE`` (``make vt-mix-database
VT_DATABASE=...``), and ``make vt-mix``, ``make vt-mix-eco`` and ``make
vt-mix-placed`` point it at the final database, the routed repair's
database from which the recovery starts, and the placed database of the
flow. The bars can be tightened
through ``VT_SLVT_MAX_PCT`` and ``VT_RVT_MIN_PCT``, and a looser value is
refused.

It was run on a copy of ``6_final.odb`` of route 1 (commit 9c178c4, the
routed frozen RTL before any repair on the routed database and before Vt
recovery). The copy has the SHA-256 sum that the sign-off run recorded for
its input (f7281216...). The session took 2 minutes 18 seconds and 3.2 GB.

Result
------

::

  vt_mix: left out   8464 CORE_WELLTAP
  vt_mix: left out 893771 CORE_SPACER
  vt_mix: classified 164613 standard cells and 10 macros
  vt_mix: group            cells   share  bar              SS mW     TT mW
  vt_mix: SLVT             17968   10.9%  at most 35%      0.883     0.145
  vt_mix: LVT              16695   10.1%                   0.191     0.020
  vt_mix: RVT             129950   78.9%  at least 35%     0.188     0.014
  vt_mix: standard cells   164613  100.0%                   1.262     0.178
  vt_mix: macros              10                           1.289     1.289
  vt_mix: total                                            2.551     1.467
  vt_mix: passed

The counts and the SS leakage are those of ``make vt-mix`` in the route 1
record, which ran one corner a session. SLVT cells are 10.9% of the cells
and carry 70% of the standard-cell leakage at SS. The macros' leakage comes
from the SRAMs' typical-only Liberty, the same at both corners, and is an
estimate. This is the report from before recovery. No recovery has run, so
the report from after it does not exist yet.

Bad inputs
----------

The check was run on three inputs that must not pass. Each ended as it
should, with a non-zero exit.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Input
     - Outcome
   * - Every standard cell of the route 1 copy swapped to its SLVT twin by
       ``tests/cases/vt_mix_all_slvt.tcl`` (146,645 cells), through ``make
       vt-mix-database``
     - SLVT 100.0% and RVT 0.0%, both ``MISSED``, leakage 11.598 mW at SS
       and 2.983 mW at TT, ``vt_mix: failed``, make exit 2
   * - The route 1 copy at SS with ``VT_RVT_MIN_PCT=80``
     - RVT 78.9% against at least 80%, ``MISSED``, ``vt_mix: failed``,
       exit 1
   * - The route 1 copy with ``VT_SLVT_MAX_PCT=50``
     - ``VT_SLVT_MAX_PCT 50 is looser than the specification's 35.0``,
       exit 1

The all-SLVT database was written to a scratch folder with::

  VT_SOURCE_DATABASE=6_final.odb VT_TARGET_DATABASE=all_slvt.odb \
    openroad -no_splash -exit tests/cases/vt_mix_all_slvt.tcl

and is not kept. The
two bar cases ran on the script before its last change, which only moved a
comment. A first version that read the SRAM Liberty once for both corners
stopped with ``STA-0103`` (``-scene keyword required with multi-scene
analysis``) and exit 1, so the views are read for each corner, and the
second read only warns that the library already exists.

Not checked
-----------

The FF corner is accepted by ``VT_CORNERS`` but was not run. The leakage is
Liberty's state-averaged figure without the workload's activity, so at TT
it differs slightly from the 1.49 mW of the sign-off power check.

After recovery
--------------

``make vt-mix`` on the final database of eco 5 (the routed repair of route
1, commit 0140bbd with the cell models of adbee0c), after
``flow/vt_recover.tcl`` swapped 22,221 cells to RVT:

::

  vt_mix: group            cells   share  bar              SS mW     TT mW
  vt_mix: SLVT             10262    6.2%  at most 35%      0.541     0.089
  vt_mix: LVT               2209    1.3%                   0.025     0.003
  vt_mix: RVT             152301   92.4%  at least 35%     0.221     0.016
  vt_mix: standard cells   164772  100.0%                   0.788     0.108
  vt_mix: macros              10                           1.289     1.289
  vt_mix: total                                            2.076     1.397
  vt_mix: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1, before recovery
     - Eco 5, after recovery
   * - SLVT cells
     - 17,968 (10.9%)
     - 10,262 (6.2%)
   * - LVT cells
     - 16,695 (10.1%)
     - 2,209 (1.3%)
   * - RVT cells
     - 129,950 (78.9%)
     - 152,301 (92.4%)
   * - Standard-cell leakage at SS / TT
     - 1.262 / 0.178 mW
     - 0.788 / 0.108 mW
   * - Total leakage at SS / TT, macros included
     - 2.551 / 1.467 mW
     - 2.076 / 1.397 mW

Eco 5's setup is 114.2 ps short (see the routed repair record), so these
are the figures of a recovered database that is not a sign-off candidate.

Eco 6, before recovery
----------------------

``scripts/vt_mix.tcl`` (as ``make vt-mix-database`` runs it) on
``5_4_eco.odb`` of eco 6, the routed repair of route 2 (flow of commit
fd3c8bb), before the recovery stage; SHA-256 of the database 0dc79e36...:

::

  vt_mix: classified 166293 standard cells and 10 macros
  vt_mix: group            cells   share  bar              SS mW     TT mW
  vt_mix: SLVT             19310   11.6%  at most 35%      1.157     0.189
  vt_mix: LVT              17189   10.3%                   0.191     0.020
  vt_mix: RVT             129794   78.1%  at least 35%     0.184     0.014
  vt_mix: standard cells   166293  100.0%                   1.531     0.222
  vt_mix: macros              10                           1.289     1.289
  vt_mix: total                                            2.820     1.511
  vt_mix: passed

Eco 6 with recovery 2
---------------------

``make vt-mix`` inside ``make signoff`` on the final database of the flow of
commit 7baa76d (eco 6's routed database, the setup loop and the
slew-guarded recovery), the database of the ``SIGNOFF OPEN`` run:

::

  vt_mix: SLVT             11525    6.9%  at most 35%      0.814     0.133
  vt_mix: LVT               1960    1.2%                   0.021     0.002
  vt_mix: RVT             152808   91.9%  at least 35%     0.217     0.016
  vt_mix: standard cells   166293  100.0%                   1.051     0.151
  vt_mix: total                                            2.340     1.440
  vt_mix: passed

Against eco 6 before recovery, standard-cell leakage at SS fell from 1.531
to 1.051 mW and the total from 2.820 to 2.340 mW; macros stay at 1.289 mW.

Eco 8, before recovery
----------------------

``make vt-mix-database`` on ``5_4_eco.odb`` of eco 8, the clean rebuild of
the flow of commit 2f73b53, before the recovery stage (SHA-256 of the
database 2a9eb340...):

::

  vt_mix: classified 166300 standard cells and 10 macros
  vt_mix: group            cells   share  bar              SS mW     TT mW
  vt_mix: SLVT             19310   11.6%  at most 35%      1.157     0.189
  vt_mix: LVT              17192   10.3%                   0.191     0.020
  vt_mix: RVT             129798   78.1%  at least 35%     0.184     0.014
  vt_mix: standard cells   166300  100.0%                   1.531     0.222
  vt_mix: macros              10                           1.289     1.289
  vt_mix: total                                            2.820     1.511
  vt_mix: passed

The database has 7 cells more than eco 6's before recovery; the shares
and the leakage are the same to the digits shown.

Eco 8 after recovery
--------------------

``make vt-mix`` inside ``make signoff`` on eco 8's final database (SHA-256
ad9dd9cd...), the database of the whole sign-off run of commit 2f73b53:

::

  vt_mix: SLVT             11498    6.9%  at most 35%      0.812     0.133
  vt_mix: LVT               1963    1.2%                   0.021     0.002
  vt_mix: RVT             152839   91.9%  at least 35%     0.217     0.016
  vt_mix: standard cells   166300  100.0%                   1.050     0.151
  vt_mix: total                                            2.339     1.440
  vt_mix: passed

Recovery took standard-cell leakage at SS from 1.531 to 1.050 mW and the
total from 2.820 to 2.339 mW. The macros stay at 1.289 mW at both corners,
from their typical-only Liberty.

Report where the recovery starts
--------------------------------

Release 1.2's ``make signoff`` reported the Vt mix of the final database
alone, and its views held no Vt report, so the hand-off lacked the report
from before the recovery. ``make vt-mix-eco`` now runs the same script on
``5_4_eco.odb``, the routed repair's database that the recovery stage
reads, and ``make signoff`` runs it ahead of ``make vt-mix``. Each of the
two targets copies the script's lines into ``build/views``
(``pupuke_dbf_vt_mix_before_recovery.txt`` and
``pupuke_dbf_vt_mix_after_recovery.txt``). Only ``make vt-mix`` fails on a
missed bar, because the recovery exists to meet the bars. A report that
stops before its verdict line fails either target and leaves no copy. The
targets are inputs of no stage, so no stamp changes and no stage reruns.

No routed database was at hand. The target was run on the globally placed
database of a fresh build of this flow (``make place-checks NUM_CORES=4``,
about 20 minutes, ``place_checks: passed``), with its input overridden by
``make vt-mix-eco VT_ECO_DATABASE=build/flow/results/asap7/pupuke_dbf/base/3_3_place_gp.odb``.
It took 114 s, exited 0, left every stamp as it was, and wrote::

  vt_mix: classified 148737 standard cells and 10 macros
  vt_mix: group            cells   share  bar              SS mW     TT mW
  vt_mix: SLVT             16345   11.0%  at most 35%      0.782     0.128
  vt_mix: LVT              16612   11.2%                   0.186     0.019
  vt_mix: RVT             115780   77.8%  at least 35%     0.170     0.012
  vt_mix: standard cells   148737  100.0%                   1.137     0.159
  vt_mix: macros              10                           1.289     1.289
  vt_mix: total                                            2.426     1.448
  vt_mix: passed
  vt_mix: report copied to /work/wt_vt/build/views/pupuke_dbf_vt_mix_before_recovery.txt

These are the figures of a placed database before the tree, the routes and
any repair, not those of a database before the recovery.

Both targets were then run on inputs that must not pass as complete
reports. ``make vt-mix`` was pointed at a scratch folder by ``RESULTS``,
``LOGS`` and ``VIEWS`` on the command line, with ``-o`` on its
``6_final.odb`` so that make built nothing.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Input
     - Outcome
   * - The placed database with every standard cell swapped to SLVT by
       ``tests/cases/vt_mix_all_slvt.tcl`` (132,392 cells), as
       ``6_final.odb`` of ``make vt-mix``
     - SLVT 100.0% and RVT 0.0%, both ``MISSED``, 10.646 mW at SS,
       ``vt_mix: failed``, the report with that verdict copied, make exit 2
   * - The same database through ``make vt-mix-eco``
     - The same table and ``vt_mix: a bar is missed ahead of the recovery,
       reported only``, exit 0, as intended for the report before recovery
   * - The first 20,000,000 bytes of the placed database through ``make
       vt-mix-eco``
     - ``ORD-0054`` (``odb file ... is invalid``) and a segmentation fault
       as the session ended, ``vt_mix: no report from ...``, make exit 2,
       and the copy of the run before removed from the views folder

Not checked: the target on a routed repair's database and inside a whole
``make signoff``, so release 1.2 still has no figures from before its
recovery. ``make views`` clears ``build/views`` before it writes, so after
``make views`` alone the two reports are missing until the targets run
again, as they do in ``make signoff``. ``scripts/release_figures.py``
reads the final database's report only.
