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
