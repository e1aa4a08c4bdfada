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
+10.00 ps. The cause of the session's reading was not traced.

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
