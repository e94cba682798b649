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
                                          between two values, then the model's vectors
``+test=reset +seed=5 +pclk_ns=9.973``    each reset alone in traffic and during a BIST run,
                                          with an access in the first cycle after it
``+test=bist +seed=6``                    BIST from idle, during traffic and behind a stalled
                                          output, with its counters, a snapshot in traffic
                                          and the timing of ``BIST_DONE``
``+test=bist_fault +seed=7 ...``          a stuck bit in bank 2 fails that bank alone
``+test=short_reset +seed=8``             core resets shorter than a ``pclk`` cycle just
                                          after a start
``+test=short_reset +seed=11 ...``        the same with another ``pclk`` period and phase
``+test=random +seed=9``, ``seed=10``     mixed traffic over a few slots, with gaps and
                                          different receivers
========================================  ===================================================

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

Further draws (``--seed 2`` and ``--seed 3``, run 18) found mutants that the bench does
not catch. The top's second and third draws are each caught at 25 of 30 (83.3%), under
the 85% bar; the tile's at 27 of 30. None of these survivors has a check yet, and none
is shown to be equivalent. Those of the second draw:

=======================================  ==================================================
mutant                                   where
=======================================  ==================================================
``rtu_err_tail.sv:35``, bit 5 of the     ``dropped_mask`` of the error tail
all-ones constant inverted
``rtu_operand.sv:54``, bit 1 of          the operand dealer's rotation
``deal_rotation - 1`` stuck at 0
``rtu_fp32_mul.sv:90``, bit 2 of the     a partial product row of the multiplier
row shift constant inverted
``rtu_fp32_mul.sv:109``, ``level_2``     the multiplier's compressor tree
bit 158 stuck at 0
``rtu_err_round.sv:50``,                 the zero test of the error lane's rounding
``significand[4]`` stuck at 0
``rtu_fp32_add.sv:172``, ``far_zero``    the adder's far path for a zero sum
stuck at 0
``rtu_fp32_mul.sv:148``, the OR in       the multiplier's round-up at bit 24
``round_high`` stuck at 1
``rtu_fp32_add.sv:179``, bit 1 of        the adder's near-path normalization count
``24 - bit_index`` inverted
``rtu_tile.sv:103``, ``stage_valid[5]``  the enable of the clock gate behind it
stuck at 1                               (control)
=======================================  ==================================================

The third draw's survivors are listed in ``runs/18-review-draws.rst``; the multiplier's
sticky zero terms (``rtu_fp32_mul.sv:142``) survive there twice more.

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
