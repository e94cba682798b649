Design review
=============

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. A second review of the plan added the cases S1 to S4.
Each row gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. Where a covering test does not exist yet, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bank blocks M1 to M4 over 46.8 um of a 60 um spine, where about 1,700 wires
       (broadcast, matrix path, dispatch, write-back, tile results) meet about 909
       usable M4 and M6 tracks.
     - high
     - Spine height set by a track table at each cut (:doc:`floorplan`).
     - Global route of the placed top: overflow on M4 and M6 at the bank columns.
   * - R2
     - Tiles act on the advance one edge after the spine. With ``bt_ready`` low for one
       edge, a result is overwritten in the tile output register and a later one leaves
       under the wrong slot.
     - high
     - Every stage, in the spine and in the tiles, acts on A2, made by one register
       after A1 at each consumer.
     - Bench run ``backpressure``: single-cycle ``bt_ready`` drops at every phase,
       random bursts and a 500-cycle hold, each output checked against the model.
   * - R3
     - A bank read issued before its stage's stall is known leaves another slot's word
       on ``rd_out`` when the operand stage holds.
     - high
     - A read-data register takes every returning word; reads are issued only while A1
       is high and the register will be free.
     - Bench run ``backpressure`` on a macro model that drives ``rd_out`` to X when not
       read, in four states.
   * - R4
     - With alternating 50 um bumps each rail has half the bump density of the measured
       ASAP7 case, so the top alone reaches about 2.6% drop.
     - high
     - Shares of 0.4% (tile) and 2.0% (top) at the workload's power; near-solid M8 and
       M9; each bump feeds its straps under a 16 um pad; mesh sized by an IR run.
     - Top IR run with the bump sources on the placed database; the tile IR script for
       its eight positions (not written yet).
   * - R5
     - 26,000 cells grow 20 to 40% through scan and repair, which fills 60 to 70% of an
       82 um tile.
     - medium
     - Tile re-sized from the first placed cell area with repair growth added.
     - Floorplan check of utilization on the placed tile.
   * - R6
     - The latency is 14 cycles, not 13, so four cycles are spare, not five.
     - medium
     - Latency counted transfer to transfer; the tile may use 10 edges, the spine two
       more stages.
     - ``FIGURE latency_cycles`` of the ``workload`` run, at most 18.
   * - R7
     - Registers behind a closed clock gate miss the synchronous reset, so a phantom
       valid can reach the merge.
     - high
     - Valid bits on the ungated clock; every gate's enable forced on during reset.
     - Four-state reset simulation with no traffic; core reset in mid-traffic with a
       hand-off in the first cycle after.
   * - R8
     - A fourth multiplier has no work at one hand-off per cycle.
     - medium
     - The parameter takes 3 or 2; the planned size is corrected rather than padded.
     - Cell count at the first synthesis, in the runs table.
   * - R9
     - A BIST start that only closes the ports leaves transforms in flight, whose
       write-backs land in words that March C- has written.
     - high
     - BIST waits, with a draining status, until every queue and the scoreboard are
       empty.
     - Bench run ``bist``: start during the nested workload and after 200 cycles of
       ``bt_ready`` low.
   * - R10
     - A reset of one domain alone leaves the other domain's half of the BIST handshake
       active, so BIST restarts unasked or an old run looks like a new one.
     - high
     - Each domain's reset clears the other's half; a core reset ends BIST as aborted;
       a start while the core is in reset or busy gets ``pslverr``.
     - Bench runs ``reset_core`` and ``reset_apb``: each reset alone at BIST cycle 500,
       then a start in the first cycle after the reset ends.
   * - R11
     - With two multipliers, round-robin dealing gives six transforms in nine cycles.
     - high if 2 is chosen
     - Not applicable: three multipliers are built (:doc:`spec`, Sizing).
     - Cell count in the runs table.
   * - R12
     - Counters on ``pclk`` see about one core event in 24.
     - medium
     - Event counters on ``clk``, read as a snapshot under a synchronized flag.
     - Bench run ``bist`` reads the counters after traffic and compares them with its
       own counts.
   * - R13
     - Gating a whole tile in its idle cycle freezes its older jobs, so two coordinates
       reach the merge a cycle late.
     - high
     - Clock gates work stage by stage, each enabled by the valid bit of its job.
     - Bench run ``workload`` with random hand-off gaps, every output checked.
   * - S1
     - A receiver that waits for ``bt_valid`` before raising ``bt_ready`` deadlocks the
       plan's pipeline: A1 and A2 are copies of ``bt_ready``, so no read is issued and
       no result reaches the output.
     - high
     - The advance comes from free space in the output buffer, counting results in
       flight, not from ``bt_ready``.
     - Bench run ``backpressure`` with a receiver that raises ready only after valid.
   * - S2
     - A core reset shorter than a ``pclk`` period clears the core half of the BIST start
       handshake but not the APB half, so BIST runs again after the reset unasked.
     - high
     - The core stays in reset until the APB half has been seen cleared; APB starts get
       ``pslverr`` until then, and the run is reported aborted.
     - Bench run ``short_reset``, with 4 ns and 12 ns core resets around a start.
   * - S3
     - An infinite error term times a zero matrix element gives NaN in IEEE arithmetic,
       so a nested bound becomes NaN and hits can be lost.
     - high
     - A zero factor gives a zero error product even with +Inf (:doc:`arithmetic`).
     - Model unit tests; bench run ``special`` with the nested case (x = 2,000,000,
       m00 = 1,000,000, then the identity).
   * - S4
     - Reads to one bank in every cycle keep a buffered write out of the macro forever,
       so a dispatch to that slot blocks all dispatches.
     - medium
     - A buffered write goes ahead of a read once its oldest entry has waited four
       cycles.
     - Bench run ``collisions`` with continuous reads to one bank while a dispatch
       waits on a slot of that bank.

Review of the release 1.3 error rule
------------------------------------

The changed rule of the error lane (the arithmetic document, Error bound, and Why the
bound holds) was reviewed against the requirements apart from its design, and checked
on about 65,000 random cases in exact arithmetic. No error was found in the proof. The rows below are the findings, with the change they led to. Model cases
are in ``tests/test_rtu_model_eco1.py``, which runs on the patched model, and bench cases
in the ``special`` run of the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - E1
     - ``G = 2 max(B2, F)`` doubled ``B2`` for no gain where ``F`` is no more than a step
       of ``B2``, as in the common case of a subnormal direction component against an
       ordinary matrix element (row (0x00000001, 0, 1, 0), origin (1, 0, 1), errors
       (0, 0, 0x3c00): 0x4002 against release 1.2's 0x3c03).
     - note
     - ``G = B2 (+) A`` wherever ``F <= step(B2)``, found by comparing the code of ``F``
       with the exponent field of ``B2``. The case now gives 0x3c03.
     - Model case ``test_review_step``; bench cases with ``B2`` up to the top binades
       beside a one-sided factor.
   * - E2
     - ``k_j`` ignores the subnormal's leading one, so ``E`` can exceed the true error by
       up to about 2^24 (``m = 0x00000001`` against ``x = 0x7f7fffff`` gives 8 for an
       error of about 4.8e-7).
     - note
     - Kept, since it needs an operand above 2^102; the Error bound section says so with
       this example.
     - Model case ``test_review_looseness``.
   * - E3
     - ``B_j = 2^-24`` for a subnormal ``m_j`` against a finite nonzero ``e_j`` is not
       needed, because ``|m_j| e_j < 2^-110`` lies in the slack of ``A`` and ``F``.
     - note
     - Kept: it is one rule for every nonzero factor and never below release 1.2's.
     - Model case ``test_review_subnormal_factor``; bench cases of the smallest normal
       and its predecessor against small and infinite error terms.
   * - E4
     - The text did not say that binary16 subnormal error terms are used at their value,
       so "no operand is subnormal" could be read to include ``e_j``.
     - ambiguity
     - The Error bound section says that error terms are used at face value and only
       binary32 operands are flushed.
     - Model case ``test_review_half_subnormal`` (row (1, 0, 0, 0), origin (1, 0, 0),
       errors (0x0001, 0, 0) gives 0x000b).
   * - E5
     - The proof did not say that a finite ``r`` needs finite operands, and left a NaN
       ``m_j`` in ``B_j`` undefined.
     - gap
     - The proof starts from finite operands, and the rule gives +Inf for an infinite or
       NaN ``m_j`` against a nonzero ``e_j``.
     - Existing bench cases with infinite and NaN operands; model unit tests of
       ``bound_term``.
   * - E6
     - Four statements were loose: ``mh_j`` can equal 2^-125, ``2 max(B2, F)`` can equal
       ``B2 + 2^-24``, ``mh_j`` can reach 2^128, and ``F`` reaches 2^5 only with a NaN
       ``r``.
     - note
     - Each statement corrected.
     - The proof's statements; model cases at 0x007fffff and 0x7f7fffff.
   * - E7
     - The tile's registers of the flush term used edges that the arithmetic document
       does not define, ``F`` was not given from its code, and a timing result was stated
       without its run.
     - ambiguity
     - The bullet names the stages by their order, gives ``F = 2^(f - 25)``, and cites
       the run record of release 1.3 for the missed cycle.
     - Sign-off ``equiv`` and ``rtl`` of the ECO tile against the patched RTL.
   * - E8
     - The release paragraph did not say that the value lane and ``r`` are unchanged and
       that the new terms depend on the operands alone.
     - gap
     - Said in the release paragraph.
     - Model test that ``r`` of the patched model equals release 1.2's on every random
       input; sign-off ``equiv`` of the ECO tile.
