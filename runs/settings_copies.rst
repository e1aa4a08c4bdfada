Settings copies bound per stripe
================================

Release 1.2's core kept one contents per set number and applied it when a
window was filtered, and its interface let software commit a number again
only once ``RETIRED`` had passed the last CTU that named it. A CTU retires
only after the horizontal pass H(0) of the next CTU has written back, and
H(0) follows the vertical pass of that CTU, which needs its first-stripe
words. So a number that CTU c names can never take new contents for CTU
c+1, and with four numbers named in CTU c no number is left at all. A
second fault held a chroma horizontal window until the sets of both of its
words had arrived, even where the window does not filter the lower word's
edge.

Failing runs
------------

Three pictures were added to the bench vectors by the generator: in
``settings_order`` a VVC picture of 176x72 whose one set changes between
its two CTUs, and an HEVC picture of 176x80 with 64x64 CTBs and six slices,
whose second CTU needs two new sets while the first names all four; in
``picture_edges`` a picture of 24x104 whose words with no edge in the
picture name a set that is never committed. The ring programs follow the
settings rules of the interface specification. On the release 1.2 RTL
(03ef583) the bench (``signoff run signoff/pupuke_dbf.toml --only
lock,design,bench``) ended::

    FAIL  bench        14 of 16 items passed, 105 s
            fail run/test=settings_order: BENCH FAIL, after: ERROR [core cycle 32091] filt block 13126 (picture 2) mismatch: tag 0f38 expected 0f38, 4 pixels differ
            fail run/test=picture_edges: BENCH FAIL, after: ERROR [core cycle 113894] watchdog: no transfer on any core port for 100000 cycles

In ``settings_order`` the errors lie in the last stripe of each picture's
first CTU, which is filtered after the recommit and took the new contents
(33 errors). In ``picture_edges`` none of the new picture's 234 blocks left.

Mend
----

Commit 52687a1 keeps two copies of each set in the core
(``dbf_settings_cdc``). The parameter writer records, for each of its four
word regions, which copy of every set was the newest when the stripe's first
word arrived, and holds those copies busy until both halves of the region
are released. Words read from the macros carry their copy bit down the
window pipeline, which takes the segment fields from that copy. A commit is
loaded into an incoming register on the synchronized request, then either
found equal to the set's current copy and acknowledged at once, or written
over the older copy once no region holds it. A chroma window now needs the
set of a word only where it filters that word's edge. The model binds words
per stripe in the same way and checks the ring programs against the new
rules.

On 52687a1 with the new vectors the bench passed 16 of 16 items (all twelve
runs, 106 s with the build), with 2,918 cycles per CTU as before. The model
self-test passed 84 items, among them one bad ring program for each of its
settings checks.

Two mutants of the new store then lived in a copy of the RTL edited by hand:
with the free check of the older copy taken out, and with the compare of
unchanged contents taken out, all twelve runs still passed. ``settings_order``
now also commits set 1 again with unchanged contents while its older copy is
in use, and a third time for the second stripe of the 176x72 picture's CTU 1,
while CTU 0's last stripe still holds the copy that the commit replaces; that
CTU's blocks are released after the commit and before the wait, so the wait
happens. On the final RTL (e8411cc) the two mutants fail::

    fail run/test=settings_order: BENCH FAIL, after: ERROR [core cycle 34841] filt block 13126 (picture 2) mismatch: tag 0f38 expected 0f38, 4 pixels differ
    fail run/test=settings_order: BENCH FAIL, after: ERROR [core cycle 61193] STATUS.commit_busy still 1 after 1000 polls

and the vectors fail on the release 1.2 RTL as before (``settings_order`` at
block 13126, ``picture_edges`` on the watchdog), while the real RTL passes
16 of 16 items.

Timing of the store
-------------------

The first placement of run "release 1.3" (3_place.odb, placement parasitics,
SS) read -222.8 ps into ``u_settings.sets[438]``::

    Startpoint: u_settings.incoming_set_id[1]$_DFFE_PP_
    Endpoint: u_settings.sets[438]$_DFFE_PP_
       796.2 v _204017_/Y (NAND3x1_ASAP7_75t_SL)
      1042.0 ^ u_settings.sets[438]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      -222.8   slack (VIOLATED)

The path ran from the incoming set number through the select of its
current copy, the 150-bit compare and the capture into the enables of 1,200
copy flops, and the 30 worst endpoints were all copy or ``set_current``
flops. Commit e8411cc registers the compare in ten 15-bit parts and then the
unchanged flag, and registers the target copy and whether it is free, so
that the capture starts from flops. The handshake takes two more
``core_clk`` cycles. The lanes' own paths (worst -123.2 ps at
``g_lane[2].u_lane.line_pixels_inverted[84]`` on the same placement, before
any repair) came next.

Cost
----

``scripts/unit_cells.sh`` on the four changed units (the settings store at
e8411cc, the others at 52687a1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 03ef583
     - Cells, new
     - Flip-flops, new
   * - ``dbf_settings_cdc``
     - 2,782
     - 9,172
     - 1,444
   * - ``dbf_stripe_scheduler``
     - 12,911
     - 15,513
     - 2,463
   * - ``dbf_input_writer``
     - 6,877
     - 7,161
     - 1,502
   * - ``dbf_param_writer``
     - 1,675
     - 1,841
     - 375

The flow's synthesis of run "release 1.3" gave 148,748 cells at e8411cc
(149,878 at 52687a1, 141,693 in release 1.2). The sign-off size check counts
139,219 of them, buffers and ties aside, against 150,000, and passed.

Not checked
-----------

* That no ring program that follows the rules can stop the block rests on
  reasoning over the order in which word regions are released (a commit
  waits only for regions that the stripe released after the previous commit
  lets go), and on the two pictures above, not on a proof.
* A layout with more than four slices in one 16-column stripe of a CTU row,
  which HEVC CTBs of 16x16 allow, cannot be named by the word's two-bit set
  number and is not served.
* The layout of the new RTL was built in run "release 1.3" (see the
  `release 1.3 record <release_1_3.rst>`_), not here. Its one ``make
  signoff`` failed the ``rtl`` check, so it is not signed off.
