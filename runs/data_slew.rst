Data slew in the threshold recovery
===================================

Release 1.1 met the data slew limit at SS with 0.5 ps to spare: pin
``_206223_/A1`` read 319.5 ps against Liberty's 320 ps. Its net is a
two-pin net of about 35 um, driven by ``_206221_``, an ``AO21x1`` RVT. The
driver's own output slew is 316.5 ps, so the load is slow because the
driver is weak, not because of the wire. The cell was RVT already after
detailed routing, and the repair on the routed database left it alone. A
count on the extraction of run "extracted hold 1" found 52 load pins over
288 ps (320 ps less 10%), behind 14 drivers.

In an STA session on that database with the sign-off extraction at SS,
other twins and sizes of ``_206221_`` gave these slews at
``_206223_/A1``:

.. list-table::
   :header-rows: 1

   * - Driver
     - Slew (ps), rise:fall
   * - ``AO21x1`` RVT, as built
     - 319.5 : 235.6
   * - ``AO21x1`` LVT
     - 261.5 : 195.1
   * - ``AO21x1`` SLVT
     - 228.7 : 173.9
   * - ``AO21x2`` RVT
     - 173.0 : 134.9

Fix
---

The recovery session now ends with a slew pass. Every data driver whose
loads read over 288 ps at either corner on the extraction takes its LVT
twin, or its SLVT twin where LVT is not enough. A swap is kept only where
hold through the cell keeps 10 ps (``VT_HOLD_FLOOR``), the margin of the hold
step on the extraction. Twins keep the footprint, so no wire changes.

Run
---

Run "data slew 1" repeated the recovery and the final report of run
"extracted hold 1" with the pass, by hand, with the ``make recover`` and
``make final`` commands and 8 threads. The recovery's swaps before the pass
were the same as in that run (23,199 to RVT, 9,271 put back). The pass
found 12 drivers over the bar, and swapped all 12 (6 RVT to LVT, 6 LVT to
SLVT)::

    vt_recover: _206221_ from AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, load slew 261.5 ps, hold 146.1 ps
    vt_recover: place35345 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, load slew 294.1 ps, hold 95.8 ps
    vt_recover: 12 drivers over the 288.0 ps slew bar, 12 swapped, 1 still over, worst setup -551.3 ps, worst hold 10.0 ps

``place35345`` has no faster twin and stays at 294.1 ps, under the limit.
The two other drivers of the count were SLVT already.

The worst setup of -551.3 ps that the session printed after the pass, and
again in its report at the end, is not in the database that it wrote. A
fresh session on that database with the same extraction read +7.47 ps, and
so did the same session after the 12 swaps were undone and made again. The
final report, with its own extraction, read setup +7.47 ps and hold
+10.00 ps. The cause is given under Cause and fix below.

The sign-off command's timing checks on this database (``signoff run
signoff/pupuke_dbf.toml --only timing -j 4``, 28 min) passed, with the same
check lines as run "extracted hold 1" (``electrical`` 13 of 13, ``slack`` 36
of 36). Their reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Data slew 1
   * - Worst data slew, any corner
     - 319.5 ps at SS (``_206223_/A1``)
     - 311.0 ps at FF, 308.2 ps at SS (``_253066_/B1``)
   * - Worst setup (SS)
     - +7.5 ps
     - +7.5 ps
   * - Worst hold (FF)
     - +1.7 ps
     - +10.0 ps

The new worst pin is one of the 49 loads of ``place38099``, a ``BUFx6f``
that is SLVT already. A larger driver or a split of the net would need a
new route, which this stage does not make.

Cause and fix
-------------

The -551.3 ps was a figure of the timer's worst-slack bookkeeping, not of
any path. A repeat of data slew 1's whole recovery session, with the script
as it was then, printed every one of its progress lines again, the -551.3 ps
included. A session that repeated only the slew pass on data slew 1's
database, with its 12 swaps undone first, read -551.3 ps too. The endpoint
behind it was the scan input ``u_scheduler.write_select[13]$_DFF_P_/SI``,
one flop after ``u_write_rotate.filter_write_data[45]``. Their net
``_009389_`` also drives ``_183940_/B``, so the pass's swap of that
``NOR2x1`` to LVT changed the load on the net and the arrival at the SI pin.
The path to that pin read the same in that session and in a fresh session
on the written database with the same extraction::

       7.5  126.6  136.0  550.0 ^ u_write_rotate.filter_write_data[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                                  _009389_ (net)
            126.6    1.3  551.3 ^ u_scheduler.write_select[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                         1222.7   data required time
                          671.5   slack (MET)

The reading is that arrival with its sign changed. The timer keeps the worst
slack and TNS up to date from the stored path of each endpoint whose timing
changed, and the pin's stored path at SS read as follows:

.. list-table::
   :header-rows: 1

   * - When
     - Arrival (ps)
     - Stored required (ps)
     - Slack (ps)
   * - Before the pass
     - 551.067
     - 1222.800
     - +671.733
   * - After the pass
     - 551.263
     - 0.000
     - -551.263
   * - After a full required search
     - 551.263
     - 1222.742
     - +671.479

Each hold query of the pass, a pin slack at a driver's output, finds
required times only down to the level of that pin (380 to 560 here). The SI
pin sits at level 350, so its new arrival was counted before its required
time had been found. The timer's trace shows it once for each corner
(``tns+ -551.263`` and ``tns+ -350.884``).
Nothing searched that pin again, so the figure stayed until the end of the
session, in the closing report too. Slews, delays and parasitics were
right, and so were the pass's choices. The 12 swaps were replayed on the
database before the pass with the whole timing redone before each reading,
and every driver gave the load slew and hold that the pass had printed.

The recovery session now runs a full required search before each
worst-slack reading, in its progress lines and in the test that ends the
setup rounds. Swaps and pin queries are unchanged.

Run "data slew 2" repeated the recovery with this fix on the hold step's
database, with the same extraction and 4 threads. Its swaps were the same as
data slew 1's (196 to SLVT, 23,199 to RVT, 9,271 put back, 12 by the pass),
and the written database has the same master on every one of its 1,056,108
instances. Its closing report equals, line for line from the clock arrivals
on, that of a fresh session on its database with the same extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Data slew 1
     - Data slew 2
     - Fresh session
   * - Worst setup after the slew pass
     - -551.3 ps
     - +7.5 ps
     - no pass
   * - Worst setup, closing report
     - -551.26 ps
     - +7.47 ps
     - +7.47 ps
   * - Setup TNS, closing report
     - -551.26 ps
     - 0.00 ps
     - 0.00 ps
   * - Worst hold, closing report
     - +10.00 ps
     - +10.00 ps
     - +10.00 ps
   * - Worst setup at SS, FF
     - +7.47 ps, +179.95 ps
     - +7.47 ps, +179.95 ps
     - +7.47 ps, +179.95 ps
   * - Worst hold at SS, FF
     - +32.67 ps, +10.00 ps
     - +32.67 ps, +10.00 ps
     - +32.67 ps, +10.00 ps

The pass made the same 12 swaps in both runs, with the same figures. The
replay with the whole timing redone gave them too:

.. list-table::
   :header-rows: 1

   * - Driver
     - Swap
     - Load slew (ps)
     - Hold (ps)
   * - ``_251771_``
     - ``OR3x1`` RVT to LVT
     - 243.7
     - 143.6
   * - ``_206221_``
     - ``AO21x1`` RVT to LVT
     - 261.5
     - 146.1
   * - ``_207384_``
     - ``INVx8`` LVT to SLVT
     - 285.5
     - 166.8
   * - ``place35345``
     - ``BUFx6f`` LVT to SLVT
     - 294.1
     - 95.8
   * - ``_242044_``
     - ``AO22x1`` RVT to LVT
     - 253.1
     - 149.0
   * - ``place41460``
     - ``BUFx2`` LVT to SLVT
     - 269.5
     - 336.0
   * - ``place41480``
     - ``BUFx2`` LVT to SLVT
     - 269.7
     - 340.2
   * - ``place43627``
     - ``BUFx2`` LVT to SLVT
     - 268.6
     - 53.2
   * - ``_183940_``
     - ``NOR2x1`` RVT to LVT
     - 239.4
     - 85.5
   * - ``_183956_``
     - ``NOR2x1`` RVT to LVT
     - 251.6
     - 87.2
   * - ``_183967_``
     - ``NOR2x1`` RVT to LVT
     - 258.8
     - 81.7
   * - ``place44474``
     - ``BUFx6f`` LVT to SLVT
     - 282.3
     - 177.3

The fresh session on the written database read the same, except 239.5 ps
for ``_183940_``, whose loads the later swaps move by 0.1 ps. The final
report and the sign-off command's timing checks were not repeated for data
slew 2, because its database has the same master on every instance as data
slew 1's.
