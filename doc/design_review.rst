Pupuke-DBF design review
========================

The plan was reviewed before design work began, by readers who had only the
requirements and the plan and who worked concrete cases through it. Findings
R1 to R11 come from that review, S1 to S3 from a second review of the
settings scheme, and S4 from a review of the smaller output and input buffers
and the narrower lane, by a reader who had no part in them. That review also
worked bank-pair conflicts, resets in mid-transfer, picture ends and the
lane's saturated decision values at the largest beta and tc, and found no
other fault. S5 comes from a slice layout that H.265 allows and that the
four set numbers of release 1.3 could not serve. B1 comes from a failure of the sign-off coverage check on a
variant of the design. Each fix is in the design plan and the interface
specification. A covering run named in plain text below is a run of the
top-level testbench, and its outcome is recorded in the run records. Where
the cover is a specification statement, or a run that does not exist yet,
the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - At a slice boundary, windows that filter another CTU's samples (the
       left half of H(0), H(7) interleaved with the next CTU, the row flush)
       took the beta and tc offsets or the enable of the wrong slice. The
       standards take them from the slice that holds q0.
     - serious
     - Every parameter word names the set of the slice that holds its q0
       samples in bits 31:30. The core holds two copies of each of the four
       set numbers and binds each word to the current contents of its number
       when its stripe's first parameter transfer is taken.
     - settings_order, hevc_slices
   * - R2
     - After a core reset alone with the ring idle, only the ring could start
       the settings handshake, so the core waited for settings forever.
     - serious
     - A synchronized "settings needed" level from the core makes the ring
       node send every valid committed copy again.
     - core_reset, reset_first_cycle
   * - R3
     - A core reset alone with line-store reads accepted and not yet
       returned. The returns arrive with no read outstanding, or shift every
       later above block. The parameter source has the same problem.
     - serious
     - The integration must clear the line store's read queue for this port
       with the same reset and restart the reconstruction and parameter
       sources at a picture start. The testbench's line-store model follows
       this.
     - core_reset, with line-store reads outstanding
   * - R4
     - Flops behind a closed clock gate never see a synchronous reset, and
       their old state could write a bank word after reset.
     - serious
     - The synchronized reset opens every functional clock gate, and the
       minimum reset length covers the pipeline.
     - core_reset, both_resets, ``make four-state`` on both netlists, and
       ``make bench-random``, in which the flops behind the gates start
       random.
   * - R5
     - The row flush is an H pass with no V pass, so no transfer carried its
       words, while the first H(0) of a row had dead words.
     - serious
     - Horizontal words are indexed by the block columns they belong to, so
       stripe k's words serve H(k) and H(k+1) or the flush.
     - picture_edges, over several CTU rows
   * - R6
     - VVC 4:2:0 chroma takes bS, QpC and the filter decision per two chroma
       lines, but a chroma segment had one decision and one field.
     - serious
     - Chroma follows the standard's granularity, and a chroma window reads
       two parameter words.
     - chroma_units
   * - R7
     - VVC luma transform edges on the 4-sample grid are never filtered by
       8x8-grid windows.
     - serious
     - None in the function, because the specification fixes the 8x8 grid.
       The interface specification and the integration notes state that
       those edges are outside this block.
     - Specification statement, with no run. The C model uses the same grid.
   * - R8
     - In tile scan the next CTU is not the right-hand neighbour, so a row's
       last half-stripe was finished with the wrong CTU.
     - serious
     - The interface requires CTUs in picture raster order, reordered
       upstream. A tag that does not match the count sets ``tag_error``.
     - Specification statement for the order. tag_error for the check.
   * - R9
     - With 2.0 mW per bank and 0.8 mW per parameter macro added to the
       Liberty power, the macros draw about 45 mW, not 17.6 mW, and a grid
       sized for 17.6 mW misses 3% drop.
     - serious
     - The straps are sized for about 5 mW per bank and 4 mW per parameter
       macro plus the cells, and the parameter macros have clock gates.
     - IR analysis on the first placed database and sign-off IR on the
       first routed database. Neither has been run yet.
   * - R10
     - A lane filters lines 2 and 3 of a segment after its next segment has
       arrived at edge 7, which overwrote them.
     - minor
     - The lane keeps the segment in a four-line shift register from which
       each line enters the filter before the next segment is loaded, so no
       line is overwritten; the lane unit test feeds a segment every four
       cycles.
     - workload, at the full window rate, and the lane unit test
   * - R11
     - In-order input and output could use only the two banks that a luma
       window leaves free, so 1,800 cycles per CTU was out of reach. The
       estimates missed the second segment buffers and the SRAM hold
       buffers.
     - minor
     - Per-bank input queues and an output reorder buffer. The estimate is
       2,200 to 2,800 cycles per CTU and about 55,000 placed cells.
     - workload (``FIGURE cycles_per_ctu`` 2,918 with the four-entry
       reorder buffer). The first synthesis gave 196,778 cells, four times
       the estimate, and the narrower lanes and smaller port buffers brought
       it to 139,811 (see the run records).
   * - S1
     - HEVC with 64x64 CTBs and one slice per CTB row puts two slices in one
       128x128 CTU, which one settings set per CTU cannot represent.
     - serious
     - The set number in each parameter word selects the settings.
     - hevc_slices
   * - S2
     - A CTU that took the newest set filtered with the wrong settings when
       software committed early, and a later CTU that asked for new settings
       could wait forever for a commit that had already arrived.
     - serious
     - Commits are numbered, and a window waits for exactly the copy that its
       word is bound to. Software commits and releases stripes by the rules
       of the interface specification's Settings sets section.
     - settings_order
   * - S3
     - The reload after a core reset sent the ring's working registers,
       which could be at their defaults after a ring reset or half written by
       software.
     - serious
     - The ring node keeps a committed copy and a valid bit per set, and a
       reload sends only the valid copies.
     - core_reset, ring_reset, both_resets
   * - S4
     - After the output reorder buffer shrank to four entries and ``filt_``
       and the line-store write came to share one register, a line-store
       write held by ``ls_wr_ready`` stops ``filt_`` as well, which the
       interface specification did not state. Order, data and progress stay
       correct.
     - minor
     - The interface specification's Block order out section states that
       both ports are served in one order from one register.
     - backpressure bench run; a copy of the output unit test with
       ``filt_ready`` high 97% and ``ls_wr_ready`` 5% of the time was run
       once for this review and is not kept
   * - S5
     - HEVC CTBs of 16x16 with one slice per CTB row put eight slices in one
       16-column stripe of a CTU row. Four set numbers, bound once per
       stripe, give its words at most four contents, so at least four
       slices were filtered with another slice's offsets.
     - serious
     - A word's set number takes the half of the CTU row that holds its q0
       samples as its upper bit, and the core keeps eight numbers. A half
       of a stripe holds at most four CTBs.
     - hevc_slices
   * - B1
     - A smaller filter path passed the testbench and failed every run of the
       same testbench's line-coverage build, and a race between the free and
       the gated clocks was suspected.
     - serious
     - There is no race. The variant's rotations read a later stage of one
       ``always_comb`` loop before writing it, which event-driven
       simulation and synthesis resolve differently. Stages in separate
       loops pass. The clock gate and the bench are unchanged, and the
       variant is not in the design.
     - Sign-off coverage check in CI. The clock gate unit test in three
       event orders, with two broken gate models that it fails.

Reset tests
-----------

Every reset in the testbench is driven for exactly its minimum length, 64
``core_clk`` cycles or 16 ``ring_clk`` cycles, by the bench's own pin
drivers. Through each reset the bench checks that no core port or
``ring_out_valid`` is active, and after it that every block, line-store
write and ring register read matches the model and the interface
specification. The table maps each reset case of the requirements to the
bench run that makes it.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Case
     - Run
     - How it is made
   * - Core reset alone in mid-traffic, line-store reads outstanding, ring
       idle
     - core_reset
     - Placed at 35 to 45% of the blocks with the ring paused between
       packets and at least one read unanswered. The sources restart at
       the picture start, and the ring node sends every valid copy again.
   * - Ring reset alone in mid-traffic
     - ring_reset, reset_first_cycle
     - After half of a set's register writes, while a commit is in
       transfer, and with the ring idle. Every register then reads its reset
       value and the dropped copies are committed again.
   * - Both resets together in mid-traffic
     - both_resets
     - Both pins fall together. A core reset alone follows while the first
       copy after them is in transfer.
   * - Access in the first cycle after the core reset ends
     - core_reset, reset_first_cycle
     - A parameter transfer is offered through the reset, and
       ``param_ready`` must be 1 in the first cycle after it: 2 and 66
       transfers taken. A run that gets none fails.
   * - Access in the first cycle after the ring reset ends
     - ring_reset, both_resets, reset_first_cycle
     - The first packet after every ring reset is a ``COMMIT`` read whose
       first byte enters in the first ring cycle, and it must return the
       reset value.
   * - Core reset alone in each cycle of a settings transfer
     - reset_first_cycle
     - A commit, then the core pin falls 0 to 64 core cycles later, 65
       resets in all. Each time the ring node must send the valid copies
       again and clear ``STATUS.commit_busy``.
   * - Ring reset alone in each cycle of a settings transfer
     - reset_first_cycle
     - A commit, then the ring pin falls 0 to 10 ring cycles later, 11
       resets. Each time ``COMMIT`` and ``STATUS`` read their reset values
       in the first ring cycle after it.
   * - Both resets together in each cycle of a settings transfer
     - reset_first_cycle
     - A commit, then both pins fall together 0 to 64 core cycles later, 65
       times. The core must then ask for settings with no valid copy left,
       and the set committed again must arrive.
   * - Half-written set, then a core reset alone
     - core_reset
     - 14 of 28 registers of a spare set are written before the reset. Only
       the valid copies are sent again, and traffic moved onto the spare set
       waits for its commit.
   * - Resets from a random start state
     - core_reset, ring_reset, both_resets, reset_first_cycle, tag_error,
       settings_order, each from four random starts (``make bench-random``)
     - Every flop and bench variable starts random (seeds 1 to 4), and each
       memory with one random value in every word.
       The testbench holds the design's assertions off until both
       synchronized resets have acted, because two of them judge flops that
       only the reset sets. The sign-off gatesim check runs every bench run
       on both netlists from three random starts and from all ones.
   * - Resets with the synchronizers bypassed
     - tag_error
     - ``test_mode`` is 1 and the power-up resets follow the pins.

Mutant survivors
----------------

The sign-off mutants check on commit 1542e8c caught 29 of 30 mutants over all
modules and 18 of 20 in control logic, in 351 s. Each survivor was run again
through all twelve bench runs on the check's own mutated design, with every
``core_clk`` cycle's valid and ready levels of ``recon_``, ``param_``,
``filt_`` and the line-store write traced and compared with the unmutated
design. Every run passed with each survivor. The same check on commit
cdf61bf, with the first-cycle check and the reset sweep of both domains,
gave the same figures and the same three survivors in 271 s.

Two of the three are now caught by tests. The SRAM models count every edge
at which a macro's ``ce_in`` is high, and every bench run fails on an access
during the core reset (design plan, Clock gating). The workload run fails
above a regression bound of 2,925 cycles per CTU on its measured 2,918
(design plan, Throughput). With both, the check on commit 212b5be caught 30
of 30 mutants over all modules and 19 of 20 in control logic, in 743 s. The
twelve runs also pass on release 1.1's synthesized netlist, and the reset
check fails there once bank 0's ``ce_in`` is tied high in a copy of it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - Effect
     - Covering test or reason it stays
   * - 11: bank 0's ``ce_in`` stuck at 1 at the macro pin
     - None at the ports. Bank 0 is accessed on every edge of a core
       reset, while its gate is open for the reset.
     - Caught by every bench run, at the power-up reset: "SRAM macro
       accessed during the core reset (edge 5 of the pulse)". core_reset,
       both_resets and reset_first_cycle also fail at each later core
       reset.
   * - 100: input writer, the Cb row compare of ``near_end`` replaced by
       the Cr rule
     - ``recon_ready`` drops for a few more cycles before a picture ends.
       In workload, hevc_slices and picture_edges of release 1.3's vectors
       the last block of a picture leaves at most 8 cycles later, which was
       not measured again on the current vectors. Order, data and tags are
       unchanged.
     - Stays. The interface specification leaves ready timing free within
       the rate, and the design plan gives no rule for when the input
       writer holds ``recon_ready`` at a picture's end. A check would
       restate the input writer's own count, and a bound on a loss of 8
       cycles a picture would be no rule that a neighbour needs.
   * - 104: output unit, bit 1 of ``staged_bank`` stuck at 1 in the
       write-back check of the staged read
     - A staged read waits for a bank cycle that it did not need.
       ``filt_valid`` and ``recon_ready`` move in 48 to 9,951 cycles a run,
       and ``workload`` gives 2,930 cycles per CTU against 2,918.
     - Caught by workload: "CTUs take 2930 cycles on average, over the
       regression bound of 2925 on the measured rate".

The settings store's two copies changed the draw. On commit 43f0168 the
check caught 29 of 30 over all modules and 18 of 20 in control logic, with
mutants 10 and 109 surviving beside 100. With the tests in the table below,
the check on commit b69a106 caught 30 of 30 and 19 of 20 in 664 s, and
mutant 100 is the one survivor.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - Effect
     - Covering test
   * - 10: bit 87 of settings copy 7 (bit 0 of ``LADF_QP_OFFSET1`` in the
       second copy of set 3) stuck at 0
     - VVC luma windows that use that copy take a wrong luma-adaptive QP
       offset.
     - Caught by settings_order, whose fifth picture (VVC, 512x64) puts a
       table of its own into each copy of sets 2 and 3: "filt block 14797
       (picture 4) mismatch".
   * - 109: output unit, the countdown of ``slot_left`` for group 1
       inverted
     - Group 1's input slot is freed too early or too late. Freed early
       while the output is stopped, it lets the input overwrite blocks that
       have not left, so ``filt_data`` is wrong.
     - Caught by backpressure, whose ``filt_ready`` now also stops for 200
       to 600 cycles now and then: "filt block 2213 (picture 1) mismatch".

On commit ea226c2, with eight set numbers, the check caught 29 of 30 over all
modules and 19 of 20 in control logic, in 411 s, with mutant 8 surviving
beside 100. With the test in the table below, the
check on commit e49db0b caught 30 of 30 and 19 of 20 in 430 s, and mutant
100 is again the one survivor. In both runs two mutants over all modules and
one in control logic were proved equivalent and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - Effect
     - Covering test
   * - 8: parameter writer, ``first_stripe`` stuck at 0 at a picture's end
     - The next picture's first stripe does not wait for every parameter
       region to be free, and the release-region pointers do not restart
       at region 0. After a stripe count that is no multiple of 4, the
       release of one stripe clears the live bits of another stripe's
       region. A commit with new contents is then taken while a stripe
       still holds the copy that it replaces, or it waits for a stripe that
       is released only after the commit.
     - Caught by settings_order, whose fifth picture follows 86 stripes and
       commits set 2 with new contents for stripes 4, 5 and 6 of CTU 2, the
       last two while a stripe before still holds the copy that they
       replace: "STATUS.commit_busy still 1 after 1000 polls", then "filt
       block 16771 (picture 4) mismatch".

The workload's bound is a regression bound on the measured rate, not a rule
that a neighbour needs. No bound is specified or checked on the cycle timing
of ``recon_ready`` or ``filt_valid`` themselves, because it would restate the
present implementation.

Faults outside the check's draw
-------------------------------

The sign-off mutants check draws its own mutants. The fault below is not in
its draw. It is changed in a copy of the RTL only, and the bench runs that
judge it are the twelve of ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Effect
     - Covering test
   * - Line-store port, the load of ``ls_rd_addr`` enabled by
       ``!(issue)`` in place of ``issue``
     - The request register takes the address in the cycle before the
       request is issued, so a request taken in its first cycle carries the
       right address. While ``ls_rd_ready`` holds a request, the register
       loads the next block's address under it, so the request changes
       while it waits and the line store returns another block.
     - Caught by backpressure, whose two CTU rows make line-store reads
       that meet ``ls_rd_ready`` low: "ls_rd_addr changed while waiting for
       ls_rd_ready" at core cycle 5,213, then "line-store read of address
       00804, which was never written". The other eleven runs pass, because
       their ``ls_rd_ready`` is always high. The port unit test in
       ``tests/unit/ports``, which CI does not run, also fails: "above
       block 1 data differs".

A back-pressure run fails if ``filt_ready``, ``ls_rd_ready`` or
``ls_wr_ready`` never held an offer, so that the hold checks cannot pass by
judging nothing. On commit 33363a1 the unmutated RTL passes backpressure
with 7,478 ``filt_``, 52 ``ls_rd_`` and 54 ``ls_wr_`` cycles held, in 24,333
core cycles. Backpressure drawn with one CTU row per picture, which makes no
line-store traffic, fails that guard with "no line-store read request was
held by ls_rd_ready" and the same for ``ls_wr_ready`` (run record, `Line-store
read hold <../runs/line_store_read_hold.rst>`_).
