Verification
============

Aldeyjarfoss-RTU is verified at two levels. The sign-off command judges the function
(testbench, gate-level runs, coverage, mutants), equivalence, timing per level, the
layout and the decks of the tile and of the top. Our own checks in ``checks/`` cover
what it does not measure: the targets of the specification that no sign-off figure
holds, scan, the reset behaviour in four states, and timing and IR drop across the two
levels. Each check prints one result line and fails when an input is missing or cannot
be read. ``make -k checks`` runs them all and goes on past a failure.

The checks read the layout that each level's sign-off configuration names under
``[files]``, so they follow the flow from placement to the routed database. Flat timing
reads the sign-off run's own outputs instead.

===========================  ================================  =================================
make target                  measures                          limit
===========================  ================================  =================================
``check-slvt``               SLVT cells in the final netlists  28% of cells, per level and over
                                                               all levels
``check-cell-count``         cells of all levels               reported against the plan
``check-floorplan-targets``  tile utilization, channels        58% within 4 points, 12 um
``check-clock-tree``         insertion delay and skew          40 ps between tile and top
                                                               registers
``check-xcheck``             control outputs after reset       never unknown
``check-scan``               shift through every chain         each bit out after the chain's
                                                               length
``check-ir``                 top drop, and the tile's at its   3% per rail, the levels added,
                             eight positions                   at 1.25 times peak power
``check-flat-timing``        setup and hold, both levels flat  no negative slack
``equiv-tile``               placed tile against its RTL       proved equal
``tile-bench``               the tile alone against the        every result as the model's,
                             model's vectors                   results held while not valid
``mutant-proofs``            mutants that no input reveals     proved equal, controls unequal
===========================  ================================  =================================

Testbench
---------

The self-checking testbench ``rtu_tb`` drives the top at its ports and compares every
output with the reference model. Sign-off runs it on the RTL and on the netlists, with
the runs below, so the BIST runs are simulated on the final netlist too. Each run ends
with ``BENCH PASS`` or fails, and a watchdog ends a run that hangs.

========================================  ===================================================
run                                       what it does
========================================  ===================================================
``+test=workload +seed=1``                one hand-off every cycle over all slots, with
                                          dispatches ahead and nested instances. It measures
                                          throughput and latency and gives the activity for
                                          power.
``+test=backpressure +seed=2``            ``bt_ready`` dropped for single cycles at every
                                          distance, in bursts, for long holds, and held until
                                          ``bt_valid`` rises
``+test=meetings +seed=3``                every row of the slot meeting table, contention for
                                          one bank and full write buffers, and two
                                          dispatches to one slot under level-0 reads
``+test=special +seed=4``                 signed zeros, infinities, NaNs, subnormals, extreme
                                          exponents and ties, products exactly halfway
                                          between two values, then the model's vectors, then
                                          the directed arithmetic cases below
``+test=reset +seed=5 +pclk_ns=9.973``    each reset alone in traffic and during a BIST run,
                                          with an access in the first cycle after it, and
                                          an APB reset inside an access phase
``+test=bist +seed=6``                    BIST from idle, during traffic and behind stalls of
                                          60 and 64 cycles, with its start latency, its
                                          counters, a snapshot in traffic and the timing of
                                          ``BIST_DONE``
``+test=bist_fault +seed=7 ...``          a stuck bit in bank 2 fails that bank alone
``+test=short_reset +seed=8``             core resets shorter than a ``pclk`` cycle just
                                          after a start
``+test=short_reset +seed=11 ...``        the same with another ``pclk`` period and phase
``+test=random +seed=9``, ``seed=10``     mixed traffic over a few slots, with gaps and
                                          different receivers
``+test=traffic +seed=12``                256 dispatches back to back into an idle unit, reads
                                          of each bank behind one to three buffered writes,
                                          and the operand deal after every stall pattern
========================================  ===================================================

The directed arithmetic cases of ``special`` reach every tile and product lane, since
two transforms in a row deal each coordinate to every tile:

- products at and beside both rounding points of the multiplier (bit 24 for products of
  2 and more, bit 23 below), products just under 2 that round into the next binade, and
  66 pairs that expose every carry of the reduction tree that 36,000 random and near-tie
  products exposed;
- additions on the far path at every alignment distance up to 28 with the sticky bit at
  the edge, cancellation to every leading-zero count, exponent fields and NaN fractions
  with single bits set at every adder input, and subnormal translations;
- error tails with a single low significand bit and sums one unit below the next
  binade of P, and ties and near ties among the magnitudes that the tile compares.

Every register read of a counter is made twice, five ``pclk`` edges apart, so that a held
bit that changes without a snapshot shows.

In every run, a monitor checks that ``bt_ray`` and ``bt_err`` read zero from the end of
each core reset until the first output.

Mutants
-------

Sign-off draws mutants separately for the top and for the tile, where only
``u_tile_0`` is mutated and the testbench drives it through the top. The top's 50 are
all caught, and 48 of the tile's 50. Every mutant that once survived sign-off's own
draw is listed below, with the check that now catches it or the reason that no check
can. Each new check was seen to fail on a copy of the RTL with its mutant applied by
hand.

=======================================  ====================================  ===========================================
mutant                                   what it changes                       caught by
=======================================  ====================================  ===========================================
``rtu_tile.sv:294``, reset value of      a nonzero error term on ``bt_err``    every run: ``bt_ray`` and ``bt_err`` read
``res_error`` (tiles 3 and 4)            after a core reset                    zero from a core reset to the first output
``rtu_tile.sv:79``, ``reset_q`` stuck    tile 0 keeps its last result through  the same check, in the ``reset`` and
at 0                                     a core reset                          ``short_reset`` runs
``rtu_intake.sv:301``, dispatch          a second dispatch to a slot enters    ``meetings``: two dispatches and a hand-off
compare stuck at 0                       the write buffer behind the first,    two to eight cycles later, under level-0
                                         and a hand-off reads the first ray    reads of the bank
``rtu_apb_regs.sv:211``, snapshot        the held counters follow the live     ``bist``: a snapshot in traffic must count
capture inverted                         ones, so a snapshot is taken about    the transfers of a ``clk`` edge within
                                         three ``pclk`` cycles late            three cycles before to six after the write
``rtu_apb_regs.sv:386``, settle count    ``BIST_DONE`` shows one ``pclk``      ``bist``: a ``STATUS`` read at the sixth
bit 0 stuck at 1                         edge early                            ``pclk`` edge after a run ends
``rtu_fp32_mul.sv:142``, carry into      products exactly halfway between two  ``special``: four such products on the z
zero term 9 lost                         values round up                       column
``rtu_err_tail.sv:43``, constant 1       nothing                               cannot be caught (see below)
becomes 17
``rtu_tile.sv:103``, stage 4 gate        nothing, more clock activity only     cannot be caught (see below)
opens on every advance
=======================================  ====================================  ===========================================

Further draws
~~~~~~~~~~~~~

``--seed`` draws another sample. Before the directed cases of run 19, the draws with
``--seed 2`` to ``--seed 6`` left 42 survivors over both levels, and the top's draws 2
and 3 were caught at 25 of 30, under the bar. With the directed cases every draw of both
levels reaches the bars:

==========  =====  =====================  =====================  =====================  =====================
level       seed   all, before            all, after             control, before        control, after
==========  =====  =====================  =====================  =====================  =====================
rtu_top     2      **25 of 30**           28 of 30               20 of 20               20 of 20
rtu_top     3      **25 of 30**           29 of 30               18 of 20               19 of 20
rtu_top     4      27 of 30               30 of 30               17 of 20               18 of 20
rtu_top     5      26 of 30               28 of 30               17 of 20               19 of 20
rtu_top     6      27 of 30               29 of 30               19 of 20               20 of 20
rtu_tile    2      27 of 30               29 of 30               19 of 20               20 of 20
rtu_tile    3      27 of 30               29 of 30               20 of 20               20 of 20
rtu_tile    4      29 of 30               30 of 30               20 of 20               20 of 20
rtu_tile    5      29 of 30               30 of 30               19 of 20               19 of 20
rtu_tile    6      29 of 30               30 of 30               18 of 20               18 of 20
==========  =====  =====================  =====================  =====================  =====================

Run 19 (``runs/19-bench-draws.rst``) lists every survivor of those draws before the
cases, with its verdict in the same draw after them, the run that catches it and the
first error line of that run on the mutated design. Each of the survivors below is
caught by none of the runs. They change no output, or only outputs that the interface
leaves undefined, and each is marked as proved or as argued.

========================================  =====================================================  ==========
mutant                                    why no run can catch it                                status
========================================  =====================================================  ==========
``rtu_fp32_mul.sv:130``, ``sum_row[1]``   nothing carries out of bit 1 of the low sum:           proved
stuck at 0 in the low sum                 ``carry_row[0]`` is 0, and so is ``carry_row[1]``,
                                          because bit 0 of rows 1 and 2 is a shifted carry.
                                          Bit 1 itself is never read.
``rtu_fp32_mul.sv:172``, bit 1 of the     bits 47 to 24 of a product below 2^48 - 2^25 + 1 are   proved,
upper branch's exponent step stuck at 0   at most 0xFFFFFE, so rounding never carries out of     with the
                                          the top and that branch always takes the step of 1     step below
``rtu_err_round.sv:50``,                  the significand from the error product is 0 or has     proved,
``significand[4]`` left out of the zero   bit 21 set, because both factors are 0 or between      with the
test                                      0x400 and 0x7FF                                        step below
``rtu_err_product.sv:71``, the infinity   it matters only at exponent field 0xFE with a nonzero  proved,
test reads exponent field 0xFE            term, where the exponent is at least 103 and the       with the
                                          rounding gives 0x7c00 either way; a zero term wins     step below
                                          in both
``rtu_fp32_add.sv:172``, ``far_zero``     a zero larger significand on the far path means        proved,
stuck at 0                                equal signs and both exponent fields 0, where the      with the
                                          general path gives the same signed zero                step below
``rtu_operand.sv:54``, the deal           dealing and merging use the same rotation and the      argued;
rotation (``--seed 2`` bit 1 of the       tiles are identical, so results and timing are the     a port
step, ``--seed 5`` bit 0 of the           same. A core reset that meets a stalled pipeline       differs
register, both stuck at 0)                shifts the delay line while the tiles hold, and for    inside a
                                          one or two edges inside that reset, with               reset
                                          ``bt_valid`` low, ``bt_ray`` and ``bt_err`` show
                                          other stale words. The interface defines them only
                                          from the end of a reset, so no check reads them
                                          there.
``rtu_bank_arbiter.sv:101``,              bank 3 is enabled in idle cycles and reads the         argued
``bank_enable[3]`` stuck at 1             buffer's address. The memory is unchanged, and the
                                          read word is used only at the edge after a read
                                          grant, or in reset, where it is overwritten.
``rtu_intake.sv:303``, ``empty`` ignores  ``empty`` feeds only the BIST's idle test. A dispatch  argued
the dispatch skid                         in the skid leaves in the same cycle when all else is
                                          idle, and once the BIST holds the ports no dispatch
                                          can enter before its drain count ends.
``rtu_apb_regs.sv:174``,                  the start pulse would differ only at the first edge    argued
``!bist_running`` stuck at 1              of a request while the BIST runs, and a request is
                                          accepted only with draining, running and the
                                          acknowledge all seen low
``rtu_mbist.sv:222``, ``access_q`` high   the memories see the BIST's select only while it       argued
out of reset                              runs, so only two reads are added, whose words are
                                          overwritten or equal
``rtu_mbist.sv:194``, ``done_q`` not      ``done_q`` differs only while draining or running is   argued
cleared at a start                        high, and the register side reads it only with both
                                          low, through the same synchronizer flops
``rtu_tile.sv:100`` and ``:103``, the     an earlier stage loads on an invalid cycle, but each   argued
clock gates of edges 3, 4 and 6 open on   stage loads only from the one before it, and the
every advance (``op_valid`` or            output register loads only behind a valid job, so the
``stage_valid[3]``, ``[5]`` stuck at 1)   ports never see it. Sign-off set the same change
                                          aside in other draws as showing only when the gate's
                                          test pin rises.
========================================  =====================================================  ==========

``make mutant-proofs`` (``tools/mutant_proofs.sh``) proves the first five with the
equivalence tool, each mutated module against the original, and checks that three
controls (the multiplier's round-up cut to ``low[23]`` on the clocked and the transparent
module, and the error lane's zero test without its top bit) are found unequal. The low
sum mutant is proved on the module as it is, from two ticks of each clock. The other four
are proved on copies whose pipeline registers are transparent, because the tool finds
no relation between the registers of the clocked modules (it gives no answer). That
covers every state the module reaches once each stage has loaded. The step from there
to the clocked module is an argument: every stage's registers load together from the
stage before, and the tile opens every stage's clock gate during reset. The operand
deal is the one survivor that an input can reveal, and only in values that the
interface leaves undefined. The others are argued and not proved, because each changes
an output of its own module, and a proof would need the register side, the BIST and the
intake together across both clocks.

The error-tail constant is used only when the sum overflows while P has a zero exponent
field. P is at least T1 = up16(2^-21 M) and ``|r|`` is at most 4M, so R = 2^-24 ``|r|`` is at most
P/2, and the sum of at most 1,023 units and R never reaches 2,048. A formal proof would
have to carry this bound through the whole datapath.

The stage 4 registers take only functions of the stage 3 registers, which change only
when a job enters. An extra load therefore writes the same values, or after a reset
writes data that stage 5 never takes, because stage 5 loads only behind a valid job that
has just passed stage 4.

Equivalence in CI
-----------------

CI takes the tile through global placement, with the scan flops swapped in and the
chains stitched, and proves that netlist equal to the tile's RTL
(``make equiv-tile``). The netlist is written from the placed DEF, and the check runs in
functional mode: ``scan_en`` is held at 0 and ``scan_out`` is taken off both the RTL
reference and a copy of the netlist, because the RTL ties it low. The synthesis stages
guide the proof. Only a proof passes. A difference fails, and so does a run that ends
without an answer within its budget of 30 minutes.

Vt share
--------

``check-slvt`` counts the cells of each level's final netlist whose name ends in
``_SL``. Taps, fill and decap cells are left out of the count, and the macros too. The
total counts every tile copy. The specification allows 28% SLVT. Synthesis maps to LVT
and RVT only, so the share is expected to stay at zero.

Cell count
----------

``check-cell-count`` adds the tile's cells once for each copy in the top to the top's own
cells, without taps, fill, decaps and macros, and gives the total as a share of the
planned 222,000 cells (26,000 a tile and 14,000 for the top). The tile came out smaller
than planned, and the plan was corrected to the measured counts, so the figure is only
reported. The check fails when a netlist is missing.

Floorplan targets
-----------------

``check-floorplan-targets`` reads the tile's DEF and the top's DEF. Tile utilization is
the area of every cell but fill and decap, taps included, over the area of the rows. The
target is 58% at the end of the flow, and we accept 54 to 62%, since a placed tile
still waits for its clock tree and hold buffers. The channels are the gaps between
neighbouring tiles of each row, from the tile placements in the top's DEF and the
tile's size in its abstract. Each must be at most 12 um.

Clock tree
----------

``check-clock-tree`` runs ``checks/clock_tree.tcl`` in OpenROAD on each routed level at
the slow corner, with the SPEF of the sign-off run where that run read the same DEF,
and else with parasitics extracted on the spot. It records the rising-edge arrival at
the clock pin of every ``clk`` register: the insertion delay (minimum, mean, maximum)
and the skew as their spread. At the top it also records the arrival at each tile's
clock pin.

The port budgets in :doc:`floorplan` (Port budgets) allow 40 ps between the clock at the
top's registers and at a tile's. A tile's registers see the top's arrival at the tile's
clock pin plus the tile's mean insertion delay, and this must lie within 40 ps of the
mean insertion delay of the top's registers, for every tile. The skew inside a level is
only reported here, because sign-off judges the skew at the port registers. A level
whose DEF carries no wires on the clock net fails as not routed.

Reset in four states
--------------------

``check-xcheck`` runs ``tb/rtu_xcheck_tb.sv`` in the simulator, which keeps X and Z.
Both resets are asserted at time zero with every data input at 0, then released, and
the clocks run for 2,000 core cycles without traffic. From the second clock edge of each
reset on, ``lh_ready``, ``dsp_ready`` and ``bt_valid`` are checked on every ``clk`` edge,
and ``apb_pready`` and ``apb_pslverr`` on every ``pclk`` edge. Any unknown value fails.
The run is made on the RTL and on the synthesized top netlist with the synthesized tile
netlist and the kit's cell models, which start every flop at X. The testbench takes
``+undriven=NAME`` to leave an input unknown. With ``+undriven=presetn`` the netlist run
failed with 1,994 unknown control outputs.

Scan shift
----------

``check-scan`` writes a netlist from each level's DEF and traces every chain from
``scan_in[i]`` to ``scan_out[i]`` through scan flops (``SI`` to ``QN``), buffers,
inverters and, at the top, a tile's own chain. The ASAP7 scan flop has only ``QN``, so
each flop inverts, and the trace counts every flop and inverter. It then writes a
testbench that holds ``scan_en`` and ``test_mode`` at 1, runs both clocks at 10 ns and
shifts 64 random bits into every chain at once. Each chain's output must still be
unknown one edge before the chain is full, and each bit must come out exactly the
chain's length later, inverted when the count of inversions is odd. The tile runs alone
with its four chains, and the top runs with all eight tile netlists linked, so its 36
chains include the 32 that pass through the tiles.

IR drop at 1.25 times peak power
--------------------------------

The specification allows 3% of static drop per rail at 1.25 times the peak power, and
``check-ir`` solves both levels at that power instead of scaling a drop found at the
peak. Every instance draws 1.25 times what its level's sign-off run found for it on the
workload's sustained stream (``power/instances.tsv``), each tile 1.25 times the sum of
its own cells (13.26 mW) and each memory 1.25 times the 5 mW that the specification
gives it (6.25 mW).

The top is solved by the layout tool on its routed database, with the M8 and M9
resistance of the flow's own IR run, fed at the bump points that the sign-off
configuration lists under ``[power]`` (``checks/top_ir.tcl``). It is solved once more at
1 times the power, as a check against sign-off's own figures. The layout tool draws no
pictures, so OpenROAD solves the top a third time for the maps (``top_VDD.png`` and
``top_VSS.png``). With the same resistance settings OpenROAD finds a larger drop, which
``summary.txt`` lists beside the others, but the verdict does not use it.

The tile is one abstract at eight places, and its supply pitch does not match the 50 um
bumps, so the tile's grid is solved once for each position and rail. The sources are
the M7-to-M8 vias that the top's DEF places on that tile's M7 supply pins, moved into the
tile's coordinates (``checks/tile_feed_points.py``). The top's part at a position is its
drop at that tile's pins, and it is added to the tile's worst drop. This is the same as
feeding every via of the tile at the top's voltage there, which the solver cannot do
directly: it takes one voltage for all the sources of a net, and it treats a ground
source above 0 V as a supply. The tiles of a row therefore share their solve and their
maps. Both sign-off runs must have read the DEFs that the check reads, or it fails.

============================================  =========================================
``build/checks/ir/``                          holds
============================================  =========================================
``summary.txt``                               the figures: the top's worst drop per rail
                                              at 1.25 and 1 times the power beside
                                              sign-off's, and each position's tile, top
                                              and summed drop
``u_tile_N_VDD.png``, ``u_tile_N_VSS.png``    the IR map of each position and rail
``top_VDD.png``, ``top_VSS.png``              the top's maps, from OpenROAD's run
``top/``, ``feed/``, ``tile/``                the voltage files, sources and logs
============================================  =========================================

The check fails when the top's worst drop or the sum at any position is over 3% on
either rail. ``make check-ir IR_SCALE=3 IR_OUT=build/checks/ir_3x`` runs it at another
power into another folder. At 3 times the peak power it fails with ``ir top: FAIL``
(5.73% VDD, 5.46% VSS), while the worst tile position still sums to 2.97%.

Flat timing
-----------

``check-flat-timing`` links the top's final netlist with the tile's final netlist for
every copy and reads each level's parasitics, the tile's once for each copy at its path.
It times the functional mode with the top's SDC, propagated clocks, the port budgets
counted from the registers' mean clock arrival as in the layout, and the 5% derate of
sign-off, once at the slow and once at the fast corner, each in a session of its own.
Setup and hold must have no negative slack. The inputs are the sign-off runs' own
``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef``, and until both levels
have been signed off the check fails with the missing file.

Release 1.3
-----------

The ECO of release 1.3 changes the error lane (the arithmetic document, Error bound).
The released bench stays as it is; ``eco/bench.patch`` changes a copy of it in
``build/eco1/src``. The testbench model and the tile bench's cases follow the new rule,
the tile bench's file list takes the new module, and the ``special`` run gets the
directed cases of the flush term: the three cases that release 1.2 missed, the smallest
normal and its predecessor as matrix element and as coordinate in every product of
origin and direction coordinates, against large and ordinary partners and against
zero, small and infinite error terms, two and three one-sided products, ``B2`` up to the
top binades beside a one-sided factor, every code of ``F``, and products that are not
one-sided. The patch adds cases and loosens no check. The model's vectors are written
again by the patched model with the released seed and count, and each run reads them
(``+vectors``).

Run once on release 1.2's RTL, the patched bench fails in its ``special`` run alone,
with 1,252 errors, and passes every other run (``signoff run`` with the patched bench on
the released RTL, ``--only design,bench``):

::

    BENCH FAIL: 1252 errors in test special
    output 27 slot 19: error term 0 is 0001, expected 4800 (flush: factor 2^-126 - 2^-149 in product 0 against 2^127, zero terms)
    output 31 slot 23: error term 0 is 0018, expected 4802 (flush: factor 2^-126 - 2^-149 in product 0 against 2^127 beside ordinary products)

On the patched RTL every run passes at both levels. ``tests/test_rtu_model_eco1.py``
checks the patched model against release 1.2's (``E`` never lower, equal where no operand
is subnormal, ``r`` unchanged) and against the exact unflushed sum with each ``X_j`` at
the ends of its interval, and ``tests/test_rtu_model_eco1_review.py`` holds the cases of
the review (the design review, E1 to E6). Sign-off's coverage of the patched RTL is
99.65% of lines and 98.09% of branches. It leaves the same seven items as on release
1.2, none of them in the new logic: two branches of the APB handshakes
(``rtu_apb_regs.sv`` lines 374 and 425), the overflow arms of the error adder and tail
(``rtu_err_add.sv`` 62, ``rtu_err_tail.sv`` 57), and three arms of the sum and product
rounding (``rtu_fp32_add.sv`` 205, ``rtu_fp32_mul.sv`` 164 and 172).

``make checks-eco1`` runs every own check on the ECO design, with its layouts, views,
sign-off runs and patched sources: the four-state check on the final netlists of both
levels, the scan flush of every chain, flat timing, IR at 1.25 times peak power, the
tile bench, the mutant proofs on the patched RTL, and the rest of the table at the top
of this document. The equivalence check proves the routed ECO tile equal to the patched
RTL, from a reset of two cycles and with the tree step's copies of the clock gates taken
for their gate (``tools/equiv_tile_routed.yaml``); from any start, as for the placed
tile, the tool pairs no register and gives no answer (run 24). It
also compares the tile's ``[frozen]`` exceptions with what the ECO removed and added
(``make eco1-frozen``), and the top's layout with release 1.2's byte for byte
(``make eco1-top-frozen``), beside sign-off's ``frozen`` check of the top.

Release 1.3.1
-------------

Release 1.3.1 changes the crossings of the APB registers. ``eco/crossings_bench.patch``
changes the copy of the bench in ``build/eco2/src`` after release 1.3's patch. Both
``short_reset`` runs add a second 2 ns core reset begun 0.2 to 19.1 ns after
``lh_ready`` rose from a first one, on a grid of eight spacings and again at eight
random clk phases. ``lh_ready`` must stay low until at least the third ``pclk`` edge
after the second fall, and a ``STATUS`` read that takes effect at the sixth ``pclk``
edge after it must show ``CORE_RESET``.

Two unit benches check the APB side's crossings and the spine alone, and ``make ci``
runs them with ``make unit-benches``, on release 1.3.2's sources (counts of that
release):

=======================================  ============================================  ======
bench and file list                      what it does                                  checks
=======================================  ============================================  ======
``rtu_apb_tb``, ``tb/rtu_apb_tb.f``      the registers, the BIST and both resets       5,771
                                         against a model of the spine, with the
                                         two-flop synchronizers
``rtu_apb_tb``,                          the same with ``tb/rtu_sync_jitter.sv``,      5,771
``tb/rtu_apb_tb_jitter.f``               whose first stage takes each changed bit
                                         at the first or the second edge at random
``rtu_spine_tb``, ``tb/rtu_spine_tb.f``  the whole top with the memory model and       11
                                         the tiles' RTL, over the eleven phases of
                                         ``tb/rtu_spine_scenario.py`` (sustained
                                         streams, meetings, nesting, stalls, BIST,
                                         core reset)
=======================================  ============================================  ======

The APB bench adds 300 trials of a run that drains behind a stalled output through an
APB reset, whose drain then ends at a random phase. Half of the trials write a start
back to back for 500 ns into the run and half read ``STATUS``. Every start must be
refused, no read during the run may show ``BIST_IDLE`` or both ``BIST_DRAINING`` and
``BIST_RUNNING``, the register value is also watched at every ``pclk`` edge, and the
BIST must start once.

On release 1.3's RTL the new cases fail and nothing else does. The top's bench fails in
its two ``short_reset`` runs alone, 32 errors each (every case of both checks:
``lh_ready`` rose about 6.2 ns after the second fall, with no ``pclk`` edge between), and
the APB bench fails with the jitter list alone (2,202 passed, 54 failed: ``BIST_IDLE``
at 77 ``pclk`` edges during a run, both phase bits at 73, and starts accepted during a
run in three trials, each followed by a second run). On the patched RTL every run
passes (runs/28).

``make checks-eco2`` runs the own checks on the design of release 1.3.1, with release
1.3's tile and the ECO top, and compares the top's ``[frozen]`` exceptions with what the
ECO removed and added (``make eco2-frozen``).

Release 1.3.2
-------------

Release 1.3.2 changes how ``STATUS`` shows the BIST phase around a core reset (the
interface document, STATUS). ``eco/phase_bench.patch`` changes the copy of the APB bench
in ``build/eco3/src`` after release 1.3.1's patches:

- A watch of ``STATUS`` at every ``pclk`` edge at which a read can take effect, through
  every test: once a run has shown ``BIST_RUNNING``, ``BIST_DRAINING`` must not come back
  until a reading shows neither, across an APB reset too, and no reading may show a
  phase together with ``CORE_RESET``.
- 700 trials of a core reset, ``rst_n`` low for 0.5 to 3 ns, while both phase flags may
  be up. 300 with no traffic, 4 to 200 ``clk`` cycles and a random fraction after the
  running flag rose. 200 the same in a run that an APB reset hid while it drained behind
  a stalled output, where ``BIST_IDLE`` must not read 1 before ``CORE_RESET`` does,
  since only the phase then keeps it at 0. 200 with an APB reset after ``STATUS`` has
  shown ``BIST_RUNNING`` and the core reset 5 to 25 ns after the ``pclk`` edge at which
  ``presetn`` fell for 1 ns, so that it comes around the APB side's return. Every trial
  ends with the run reported aborted, or not reported where an APB reset hid it, and
  with one BIST start.

================================================  ==========================================
RTL, APB bench with the stand-in's file list      result (runs/31)
================================================  ==========================================
release 1.3.2, seeds 1, 2 and 3                   5,771 passed, 0 failed each
release 1.3.1 (``make phase-bench-released``)     5,762 passed, 9 failed: ``BIST_DRAINING``
                                                  after ``BIST_RUNNING`` at 25, 16 and 28
                                                  ``pclk`` edges in the three kinds of
                                                  trial, a phase with ``CORE_RESET`` at 83,
                                                  59 and 31, ``BIST_IDLE`` before
                                                  ``CORE_RESET`` at 43 in hidden runs
release 1.3.2 with its status synchronizer        fails in the trials around the APB side's
cleared by the APB reset, as in release 1.3.1     return: ``BIST_DRAINING`` after
                                                  ``BIST_RUNNING`` at 46 edges
release 1.3.2 without the hold of a fall that     fails in hidden runs: ``BIST_IDLE`` before
only a reset makes                                ``CORE_RESET`` at 43 edges
================================================  ==========================================

The last two rows were copies of the patched RTL with one part of the mend taken out,
run once for the record and not kept. With the plain synchronizers every RTL above
passes, as the cases need a first stage that resolves late. The top's bench passes on
release 1.3.2's RTL at sign-off and in ``make ci``.

Sign-off's mutant draw on release 1.3.2 passes its bars and leaves four survivors in the
logic that holds a phase flag's fall, which sign-off's bench, with the RTL's
synchronizers, never sets acting. ``make phase-mutants`` puts each into a copy of the
sources, and the APB bench with the stand-in kills all four (runs/31). ``make ci`` runs
it and ``make phase-bench-released``.

``make checks-eco3`` runs the own checks on the design of release 1.3.2, with release
1.3's tile and the ECO top, and compares the top's ``[frozen]`` exceptions with what the
ECO removed and added (``make eco3-frozen``). ``make checks-1200_eco3`` does the same for
release 1.4.1, the grade's top with the same ECO.

What is not checked
-------------------

=============================================  ============================================
not checked                                    why
=============================================  ============================================
equivalence of the top in CI                   the top's equivalence is proved at sign-off
scan capture and ATPG coverage                 only the shift path is simulated
timing of the scan shift mode across levels    flat timing runs the functional mode only
dynamic IR drop and electromigration           no limit asks for them
=============================================  ============================================
