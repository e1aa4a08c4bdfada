Reset tests against the requirements
====================================

Run
---

The testbench's reset runs were mapped to the reset cases of the
requirements (the design review's Reset tests section). Two cases had no
run: an access in the first cycle after a core reset ends, which was made but
never checked, and both resets together in each cycle of a settings
transfer. The bench gained both, inside the existing twelve runs:

* Every core reset now checks the cycle that ends on the fourth edge with
  ``core_rst_n`` high. A parameter transfer offered through the reset must
  be taken there, and ``core_reset`` and ``reset_first_cycle`` fail if none
  is.
* ``reset_first_cycle`` sweeps both pins together after a commit, at each of
  the 65 core-cycle offsets that the core sweep uses. The ring pin falls with
  the core pin and rises 80 ns later, wherever that falls in the ring cycle.
  After each pair the bench reads ``COMMIT`` and ``STATUS`` in the first ring
  cycle, waits for ``core_waiting``, commits the set again and checks that
  it arrives.

The edge was taken from a trace of the frozen RTL. ``param_ready`` and
``ls_rdata_ready`` are 0 on the first three edges with the pin high and 1 on
the fourth::

  PROBE edge 3 param_valid 1 param_ready 0 recon_ready 0 ls_rdata_ready 0
  PROBE edge 4 param_valid 1 param_ready 1 recon_ready 0 ls_rdata_ready 1

Results
-------

Each check was run against a scratch copy of the RTL with one fault, built
as the bench check builds it, with all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Design
     - First-cycle check
     - Both resets in each transfer cycle
   * - Frozen RTL
     - pass, 2 transfers in ``core_reset`` and 66 in ``reset_first_cycle``
     - pass, 65 resets of both domains
   * - ``param_ready`` set one cycle late after reset
     - ``core_reset`` and ``reset_first_cycle`` fail, every other run passes
     - pass
   * - The ring node's ``copy_request`` not cleared by the ring reset
     - pass
     - ``reset_first_cycle`` fails at offsets 0 to 6, every other run passes

Apart from the errors of the new checks, every run passes with either
fault, so the bench before these checks missed both. The first error of
each::

  ERROR [core cycle 6160] param_ready is 0 in the first cycle after core reset 1 ends
  ERROR [core cycle 18985] STATUS reads 00 after both resets at offset 0, expected core_waiting 1, commit_busy 0, no valid copies

The second shows a stale request from before the resets loading a set into
the core with no commit.

``reset_first_cycle`` now runs 57 us of simulated time in 0.95 s, against
24 us in 0.26 s before.

Random start
------------

Verilator starts every sign-off bench run from zeros. With
``+verilator+rand+reset+2`` the frozen RTL stopped at the first ``core_clk``
edge on one of two assertions. The read rotation's lane check has no reset
qualifier and judges the scheduler's flops before reset has acted. The window
merge's line check has ``disable iff (reset)``, but that reset is itself
random until its synchronizer has filled::

  [10000] %Error: dbf_read_rotate.sv:94: Assertion failed in pupuke_dbf_tb.dut.u_read_rotate.unnamedblk9: lane 1 given segment 0
  [10000] %Error: dbf_window_merge.sv:139: Assertion failed in pupuke_dbf_tb.dut.u_merge.g_line_check[3]: lane line 3 missing for the window merge

The RTL stays as it is. The testbench now takes ``+random_start``, which
calls ``$assertoff(0, dut)`` at time 0 and ``$asserton(0, dut)`` at the
first core edge on which the core pin has been low for 7 edges and the ring's
synchronized reset has acted (the ring pin low for more than 3 ring edges).
In every run below that is core cycle 19, while the core pin stays low until
edge 64, so the assertions watch the last 45 cycles of the power-up reset and
everything after it. A run that ends with the assertions still off fails.
Without the plusarg the bench is unchanged, and ``signoff run --only
design,bench`` passes all twelve runs with 2,918 cycles per CTU as before.

A directed case was run first on Verilator 5.046. Both system tasks switch
immediate and concurrent assertions, but the scope argument is ignored: an
assertion in an instance outside ``dut`` was switched too, with no warning.
The testbench has no assertions of its own, so this does no harm. Note also
that this Verilator gives every element of an unpacked array the same random
value (an 8-word array read ``6a2a`` in every word with seed 1), so the SRAM
models and the core's settings sets start with one value repeated.

You run it with ``make bench-random``. The script builds the bench from the
design description's file lists with ``--x-initial unique --x-assign
unique``, then runs ``core_reset``, ``ring_reset``, ``both_resets``,
``reset_first_cycle``, ``tag_error`` and ``settings_order``, each with
``+random_start +verilator+rand+reset+2 +verilator+seed+N`` for seeds 1 to
4, two at a time. It prints each run's verdict and fails if any run fails or
is missing. The bench's own ``+seed`` stays at 1, as in the sign-off check,
so that a failure points at the start state alone. The C++ is compiled at
``-O0``: at ``-O1`` the ring driver's coroutine, one function of 160,000
lines, took 555 s to compile against 88 to 94 s now.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Design and command
     - Runs
     - Result
   * - Frozen RTL, ``make bench-random``
     - 6 runs, seeds 1 to 4
     - 24 of 24 pass, 25 s of runs after a 94 s build, 1 min 59 s in all
   * - Frozen RTL, all twelve runs (``BENCH_RANDOM_RUNS``,
       ``BENCH_RANDOM_SEEDS``)
     - 12 runs, seeds 1 to 8
     - 96 of 96 pass in 89 s
   * - Frozen RTL, assertions not held (``BENCH_RANDOM_HOLD=``)
     - 6 runs, seeds 1 to 4
     - 2 of 24 pass, make exits 2. 20 stop at the first edge on the window
       merge's line check, and ``tag_error`` with seeds 2 and 3 on the read
       rotation's lane check
   * - Scratch copy, ``tag_error_sticky`` without its reset,
       ``make bench-random``
     - 6 runs, seeds 1 to 4
     - 0 of 24 pass
   * - The same copy from zeros (``+verilator+rand+reset+0``)
     - 6 runs
     - 6 of 6 pass

``tag_error`` passes without the hold because its reset pins bypass the
synchronizers (``test_mode`` is 1), so the merge check's reset is known from
the first edge, and seeds 1 and 4 happen to leave the lane check satisfied.
The scratch copy shows what the random start adds. A sticky status bit that
the core reset no longer clears passes every run from zeros, but from a
random start every seed reads it set in the first ``STATUS`` read::

  ERROR [core cycle 125] STATUS reads 06 after power-up, expected commit_busy 0, tag_error 0, no valid copies

No run of the frozen RTL failed from a random start, so no state was found
that the resets leave uncleared. Not checked: other bench seeds (ring phase
and reset placement) together with a random start, and random words inside
one array, which this Verilator does not produce. The netlists are covered
by the sign-off gatesim check, which runs all twelve runs from three random
starts and from all ones.
