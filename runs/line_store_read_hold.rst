Line-store read hold
====================

What the runs judge
-------------------

The testbench checks at every core edge that an offer held by its ready
stays unchanged: ``filt_`` against ``filt_ready``, the line-store read
request against ``ls_rd_ready`` and the line-store write against
``ls_wr_ready``. Only the backpressure run drives these ready inputs low; the
other eleven runs hold them high. Backpressure's two pictures (VVC then HEVC,
128x256) have two CTU rows each, so the second row's line-store reads and
the first row's writes meet random ready levels (ready 70% of the cycles,
read returns after 1 to 30 cycles). The run fails if any of the three offers
was never held.

The fault
---------

In the line-store port (``dbf_line_store_if``), the load of ``ls_rd_addr``
enabled by ``!(issue)`` in place of ``issue``. The register then takes the
address in the cycle before the request is issued, which is the right
address, and takes the next block's address in every cycle that the
request waits. A request taken in its first cycle is right; a held request
changes under ``ls_rd_ready``.

Runs
----

Each run is ``signoff run signoff/pupuke_dbf.toml --only lock,design,bench``
in a clone under ``/work`` with its own ``--out``, so the bench check builds
and runs the twelve bench runs of ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Design and bench
     - Bench check
     - What backpressure printed
   * - Commit 33363a1
     - passed, 16 of 16
     - "offers held by ready for 7478 filt\_, 52 ls_rd\_ and 54 ls_wr\_
       cycles"; recon 6,144, filt 6,144, 128 line-store writes, 24,333 core
       cycles, 0 errors
   * - Commit 33363a1 with the fault
     - failed, 15 of 16; backpressure alone fails
     - "ERROR [core cycle 5213] ls_rd_addr changed while waiting for
       ls_rd_ready", then "line-store read of address 00804, which was
       never written", then ``filt_`` mismatches from block 1,475
   * - The testbench of commit 33363a1 with the case files of commit
       5744249 (backpressure of one CTU row per picture), unmutated RTL
     - failed, 15 of 16; backpressure alone fails
     - "offers held by ready for 4204 filt\_, 0 ls_rd\_ and 0 ls_wr\_
       cycles", then "no line-store read request was held by ls_rd_ready,
       so its hold was not checked" and the same for ``ls_wr_ready``
   * - Commit 5744249 with the fault
     - passed, 16 of 16
     - 0 line-store writes, 16,350 core cycles, 0 errors

The port unit test (``make -C tests/unit/ports test``), which CI and
``make signoff`` do not run, was run once on commit 5744249 with the fault.
Its line-store test drives ``ls_rd_ready`` high 60% of the cycles and fails:
"FAIL above block 1 data differs (at 37000)".

What was not run
----------------

The sign-off mutants check draws its own mutants and does not draw this
fault, so its score does not count it. ``make bench-random`` does not run
backpressure, so backpressure runs at seed 1 only; it was run once on the files
of commit 33363a1 (24 of 24 runs passed, 39 s) to show that the reset runs are
unchanged.
