19: directed cases for the survivors of further mutant draws, and release 1.1
==============================================================================

Run 18 showed that sign-off's draws with ``--seed 2`` and ``--seed 3`` leave the top
under the mutant bar (25 of 30 caught, bar 26). This run drew ``--seed 2`` to ``--seed 6``
at both levels on the release 1.0 RTL and bench, each with ``--only mutants`` into an
output folder of its own (``build/signoff/mutants_LEVEL_seedN``), which left 42
survivors. The bench then got directed cases for them, and the same draws were run
again into ``build/signoff/after_LEVEL_seedN``. The RTL, constraints and flow are those
of release 1.0.

What was added
--------------

- ``special``: products at and beside both rounding points of the multiplier in every
  product lane, and 66 pairs that expose the reduction tree's carries; adder cases at
  every alignment distance and leading-zero count, single-bit encodings at every adder
  input, error tails at the edges of the dropped mask, ties in the magnitude compare, and
  the error lane's bound sum at its carry edge. Two transforms in a row deal a coordinate
  to every tile of its parity, so each case is repeated.
- ``traffic`` (a twelfth run): dispatch rate into an idle unit, the output gaps of reads
  behind one to three buffered writes in every bank, and the operand deal after every
  stall pattern.
- Register runs: the BIST start latency, BUSY and VALID of a snapshot never both set, each
  counter read twice five ``pclk`` edges apart, the drain count after stalls of 60 and 64
  cycles, and ``apb_pready`` low in an APB reset.
- The specification now says that a tile's results hold while ``res_valid`` is low. Sign-off
  refuses a bench that reaches inside the design (``bind rtu_tile`` failed its design
  check), so this is checked by the tile's own bench, now ``make tile-bench`` in CI and
  in the own checks. On a copy of the RTL whose output register opens on every advance it
  fails: ``ERROR at cycle 10: res_value 00000000 res_error 0001 changed from 00000000
  0000 with res_valid 0``.

The workload run reads each counter a second time, so it is 4,057 cycles long instead of
3,782, and ``runs/signoff.csv`` takes that figure. Its stimulus up to the sustained window
is unchanged, so the power activity is too. Coverage stays at 99.6% of lines and 98.0%
of branches at the top.

Draws before and after
----------------------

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

Sign-off's own draw (seed 1) is unchanged: the top 30 of 30 and 20 of 20, the tile 29 of
30 and 19 of 20. Every draw of both levels now reaches the bars (26 of 30 and 14 of 20).

Every survivor
--------------

The table lists every mutant that survived a draw before the cases, its verdict in the
same draw after them, the run that caught it and the first error line of that run's log
on the mutated design (sign-off's ``mutants/runs/NUMBER.log``). It is written by
``runs/mutant_table.py`` from the two sets of output folders. The same mutant number in a
seed is the same change, which the script checks. The tile draws mutate ``u_tile_0``
only. The directed cases that catch each class are in ``tb/rtu_tb_tests.svh``
(``rounding_products``, ``tree_products``), ``tb/rtu_tb_sums.svh`` (``sum_*_cases``),
``tb/rtu_tb_traffic.svh`` and ``tb/rtu_tb_registers.svh``.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - after
     - run
     - first error line
   * - top 2
     - 8 (all)
     - ``rtu_err_tail.sv:35: bit 5 of a constant inverted in '{24{1'b1}} << shift'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 15148.030 ns (clk edge 16665): output 3498 slot 3: error term 0 is 1ca2, expected 1ca1``
   * - top 2
     - 14 (all)
     - ``rtu_operand.sv:54: bit 1 of 'deal_rotation - 2'd1' stuck at 0 in 'if (head_issue) begin'``
     - survived
     - 
     - 
   * - top 2
     - 20 (all)
     - ``rtu_fp32_mul.sv:90: bit 2 of a constant inverted in '(row << (2 * i)) | (48'(digit_negative[i-1]) << (2 * i - 2))'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 13911.790 ns (clk edge 15305): output 2138 slot 179: direction z is c017ad8b, expected c017ad8a``
   * - top 2
     - 23 (all)
     - ``rtu_fp32_mul.sv:109: u_tile_5.g_product[1].u_mul.level_2[158] stuck at 0 in 'level_2[3*k] & level_2[3*k+2]'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 13988.146 ns (clk edge 15389): output 2222 slot 7: origin y is 401e5ab2, expected 401e5ab3``
   * - top 2
     - 26 (all)
     - ``rtu_err_round.sv:50: u_tile_6.g_product[1].u_err_product.u_round.significand[4] stuck at 0 in 'significand == '0'``
     - survived
     - 
     - 
   * - top 3
     - 8 (all)
     - ``rtu_apb_regs.sv:173: '!start_ack_q && !bist_draining && !bist_running' inverted in 'start_ack_q <= 1'b0;'``
     - caught
     - ``test=bist_fault,seed=7,bist_fault_bank=2,bist_fault_bit=77``
     - ``ERROR at 88.217 ns (clk edge 98): BIST with a stuck bit: lh_ready seen low at the clk edge 7 after the start took effect, expected 6``
   * - top 3
     - 21 (all)
     - ``rtu_fp32_mul.sv:130: u_tile_5.g_product[0].u_mul.sum_row[1] stuck at 0 in '{1'b0, sum_row[23:0]} + {1'b0, carry_row[23:0]}'``
     - survived
     - 
     - 
   * - top 3
     - 22 (all)
     - ``rtu_tile.sv:207: u_tile_4.magnitude[97] inverted in 'magnitude[i] > magnitude[k]'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 16522.438 ns (clk edge 18177): output 5010 slot 235: error term 0 is 0002, expected 0003``
   * - top 3
     - 25 (all)
     - ``rtu_fp32_mul.sv:142: 'sum_row[i-1] | carry_row[i-1]' stuck at 1``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 13952.695 ns (clk edge 15350): output 2183 slot 224: origin y is 3fb7791f, expected 3fb7791e``
   * - top 3
     - 27 (all)
     - ``rtu_fp32_mul.sv:142: 'sum_row[i-1] | carry_row[i-1]' stuck at 1``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 13921.789 ns (clk edge 15316): output 2149 slot 190: origin z is 40184e15, expected 40184e14``
   * - top 3
     - 100 (control)
     - ``rtu_bank_arbiter.sv:101: u_bank_arbiter.bank_enable[3] stuck at 1``
     - survived
     - 
     - 
   * - top 3
     - 110 (control)
     - ``rtu_apb_regs.sv:423: the case match for 'if (snapshot_settle_q != SETTLE_CYCLES) begin' inverted``
     - caught
     - ``test=bist,seed=6``
     - ``ERROR at 1968.217 ns (clk edge 2166): counter read while a snapshot is busy:  read of 010 answered pslverr 0, expected 1``
   * - top 4
     - 5 (all)
     - ``rtu_bank_arbiter.sv:186: u_bank_arbiter.buffer_age[1] stuck at 1``
     - caught
     - ``test=traffic,seed=12``
     - ``ERROR at 355.419 ns (clk edge 392): bank 0, round 0, one dispatch: output gaps at [+17] edges from the first dispatch, expected [+19]``
   * - top 4
     - 10 (all)
     - ``rtu_apb_regs.sv:441: u_apb_regs.snapshot_q[14] inverted in 'snapshot_q <= held_q;'``
     - caught
     - ``test=short_reset,seed=11,pclk_ns=9.981,pclk_phase_ns=7.7``
     - ``ERROR at 5512.222 ns (clk edge 6065): after a snapshot in flight at a core reset: HANDOFFS reads 00000001, then 00004001 with no snapshot between``
   * - top 4
     - 11 (all)
     - ``rtu_err_tail.sv:46: u_tile_5.u_total_error.lost_q inverted in '{1'b0, larger_significand} + {1'b0, aligned_q} + {11'd0, lost_q}'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 16427.902 ns (clk edge 18073): output 4906 slot 131: error term 1 is 0800, expected 07ff``
   * - top 4
     - 91 (control)
     - ``rtu_bank_arbiter.sv:174: 'buffer_full[b][p] && buffer_age[b][p] < AGE_W'(AGE_LIMIT)' stuck at 0 as the condition of 'age_next[b][p] = buffer_age[b][p] + 1'b1;'``
     - caught
     - ``test=traffic,seed=12``
     - ``ERROR at 479.952 ns (clk edge 529): bank 3, round 0, one dispatch: output gaps at [] edges from the first dispatch, expected [+19]``
   * - top 4
     - 99 (control)
     - ``rtu_apb_regs.sv:174: '!bist_running' stuck at 1 in '!start_ack_q && !bist_draining && !bist_running'``
     - survived
     - 
     - 
   * - top 4
     - 108 (control)
     - ``rtu_mbist.sv:222: 'state_q == STATE_MARCH' stuck at 1 in 'if (!rst_n) begin'``
     - survived
     - 
     - 
   * - top 5
     - 9 (all)
     - ``rtu_operand.sv:54: u_operand.deal_rotation[0] stuck at 0 in 'if (head_issue) begin'``
     - survived
     - 
     - 
   * - top 5
     - 10 (all)
     - ``rtu_err_tail.sv:40: bit 7 of 'result_significand & dropped_mask' stuck at 0 in '|(result_significand & dropped_mask)'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 16283.371 ns (clk edge 17914): output 4747 slot 228: error term 1 is 000b, expected 000c``
   * - top 5
     - 24 (all)
     - ``rtu_fp32_add.sv:179: bit 3 of the value after 'leading_zeros = 5'(24 - bit_index);' stuck at 0``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 15730.699 ns (clk edge 17306): output 4139 slot 132: origin y is b080d550, expected acd55000``
   * - top 5
     - 30 (all)
     - ``rtu_err_product.sv:71: u_tile_7.g_product[2].u_err_product.factor_field[0] inverted in 'factor_field == 8'hff'``
     - survived
     - 
     - 
   * - top 5
     - 98 (control)
     - ``rtu_intake.sv:303: '|dispatch_full' stuck at 0 in '~(|dispatch_full)'``
     - survived
     - 
     - 
   * - top 5
     - 100 (control)
     - ``rtu_mbist.sv:137: 'drain_count_q != 3'(DRAIN_CYCLES)' stuck at 1``
     - caught
     - ``test=bist,seed=6``
     - ``ERROR at 10095.354 ns (clk edge 11107): BIST after a 64-cycle stall: ports open 1290 cycles after the last output, expected 1286``
   * - top 5
     - 105 (control)
     - ``rtu_bank_arbiter.sv:172: u_bank_arbiter.push_mask[7] stuck at 1 as the condition of 'age_next[b][p] = '0;'``
     - caught
     - ``test=traffic,seed=12``
     - ``ERROR at 647.208 ns (clk edge 713): bank 3, round 1, one dispatch: output gaps at [] edges from the first dispatch, expected [+19]``
   * - top 6
     - 6 (all)
     - ``rtu_intake.sv:126: bit 1 of 'dispatch_full & ~dispatch_pop_mask' stuck at 1 in 'dispatch_left | dispatch_write_mask'``
     - caught
     - ``test=traffic,seed=12``
     - ``ERROR at 429.957 ns (clk edge 474): dispatch rate: dispatch 1 of a back-to-back stream into an idle unit taken at edge 62, expected 61``
   * - top 6
     - 11 (all)
     - ``rtu_mbist.sv:194: u_mbist.state_q[0] stuck at 1 in 'if (start) begin'``
     - survived
     - 
     - 
   * - top 6
     - 26 (all)
     - ``rtu_bank_arbiter.sv:93: '~(&buffer_full[dispatch_bank])' inverted``
     - caught
     - ``test=traffic,seed=12``
     - ``ERROR at 690.840 ns (clk edge 761): bank 0, round 2, 2 dispatches in a row: output gaps at [+19, +25] edges from the first dispatch, expected [+16, +20]``
   * - top 6
     - 102 (control)
     - ``rtu_apb_regs.sv:316: u_apb_regs.apb_reset_n stuck at 1 in 'if (!apb_reset_n) begin'``
     - caught
     - ``test=reset,seed=5,pclk_ns=9.973``
     - ``ERROR at 6834.722 ns (clk edge 7520): apb_pready high while the APB side is in reset``
   * - tile 2
     - 10 (all)
     - ``rtu_fp32_add.sv:172: u_add_first.far_zero stuck at 0``
     - survived
     - 
     - 
   * - tile 2
     - 22 (all)
     - ``rtu_fp32_mul.sv:148: 'low[22] | low_sticky | high[0]' stuck at 1``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 13910.881 ns (clk edge 15304): output 2137 slot 178: origin x is 4067a56b, expected 4067a56a``
   * - tile 2
     - 26 (all)
     - ``rtu_fp32_add.sv:179: bit 1 of a constant inverted in 'leading_zeros = 5'(24 - bit_index);'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 15646.162 ns (clk edge 17213): output 4046 slot 39: origin x is 23800000, expected 26800000``
   * - tile 2
     - 105 (control)
     - ``rtu_tile.sv:103: stage_valid[5] stuck at 1 in 'stage_valid[edge_index-1] & advance_q'``
     - set aside
     - 
     - 
   * - tile 3
     - 11 (all)
     - ``rtu_fp32_mul.sv:142: 'sum_row[i] ^ carry_row[i]' stuck at 1 in '(sum_row[i] ^ carry_row[i]) ^ (sum_row[i-1] | carry_row[i-1])'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 13910.881 ns (clk edge 15304): output 2137 slot 178: origin x is 4067a56b, expected 4067a56a``
   * - tile 3
     - 14 (all)
     - ``rtu_fp32_mul.sv:172: bit 1 of 'rounded_high[23] ? 2'd1 : 2'd2' stuck at 0``
     - survived
     - 
     - 
   * - tile 3
     - 21 (all)
     - ``rtu_fp32_add.sv:100: u_add_second.smaller_field[19] stuck at 0 in 'smaller_field & dropped_mask'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 15391.642 ns (clk edge 16933): output 3766 slot 15: origin x is 46000008, expected 46000009``
   * - tile 4
     - 12 (all)
     - ``rtu_fp32_add.sv:87: u_add_result.b_field[3] stuck at 0 in 'b_field == 8'd0'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 15998.854 ns (clk edge 17601): output 4434 slot 171: origin x is 00000000, expected 84400001``
   * - tile 5
     - 14 (all)
     - ``rtu_fp32_add.sv:85: u_add_second.b[2] stuck at 0 in 'b[22:0] != 23'd0'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 16100.662 ns (clk edge 17713): output 4546 slot 27: origin x is 7f800000, expected 7fc00000``
   * - tile 5
     - 108 (control)
     - ``rtu_tile.sv:100: op_valid stuck at 1 in 'op_valid & advance_q'``
     - survived
     - 
     - 
   * - tile 6
     - 10 (all)
     - ``rtu_fp32_add.sv:179: bit 1 of a constant inverted in 'leading_zeros = 5'(24 - bit_index);'``
     - caught
     - ``test=special,seed=4``
     - ``ERROR at 15646.162 ns (clk edge 17213): output 4046 slot 39: origin x is 23800000, expected 26800000``
   * - tile 6
     - 99 (control)
     - ``rtu_tile.sv:100: op_valid stuck at 1 in 'op_valid & advance_q'``
     - survived
     - 
     - 
   * - tile 6
     - 104 (control)
     - ``rtu_tile.sv:103: stage_valid[3] stuck at 1 in 'stage_valid[edge_index-1] & advance_q'``
     - survived
     - 
     - 

The fifteen that still survive change no output, or in one case only outputs that the
interface leaves undefined. Each is written in the verification document (Mutants) with
its reason, as proved or as argued. ``make mutant-proofs`` proves five of them equal to
the RTL with the equivalence tool, and finds three controls unequal:

.. code-block:: text

   mul_sum_row_1: pass, equivalent (clocked)
   mul_exponent_step: pass, equivalent (transparent)
   round_zero_bit_4: pass, equivalent (transparent)
   product_infinite_bit_0: pass, equivalent (transparent)
   add_far_zero: pass, equivalent (transparent)
   control_round_high: pass, control not equivalent as it must be (clocked)
   control_round_high_transparent: pass, control not equivalent as it must be (transparent)
   control_round_zero_top_bit: pass, control not equivalent as it must be (transparent)
   mutant-proofs: pass

On the clocked modules the tool found no relation between the registers for the last
four and gave no answer, so they are proved on copies with transparent registers, and the
step back to the clocked module is an argument. The other ten are argued only.

A new survivor on the way
-------------------------

The fifth tile draw after the first round of cases left one mutant that it had caught
before: ``rtu_err_add.sv:51``, the lost bit inverted in the carry test of the bound sum
B01 + (B2 + A). The ``bist`` run's traffic had caught it by chance (``error term 2 is
1944, expected 1943``) until the register cases changed that run's stimulus. The bound
sum reaches its carry edge only with nonzero incoming error terms, which no case aimed
at. The special run now searches such sums behind a nested transform, and the draw was
run again: the mutant is caught there (``test=special,seed=4``) and the draw gives 30
of 30. The other draws were not run again after this case, which comes last in the
special run and so cannot lose a mutant that the earlier cases catch.

Weaknesses
----------

- The operand deal's rotation mutants (two draws) show at ``bt_ray`` and ``bt_err`` for
  one or two edges inside a core reset that meets a stalled pipeline. A check there would
  pin values that the interface leaves undefined, so none is written, and they stay
  survivors that an input can reveal.
- The start latency check expects ``lh_ready`` low at the sixth ``clk`` edge after the
  start takes effect, and the stall check expects the ports to open 1,286 edges after the
  last output. The interface document gives only "within about three clk cycles" for the
  first and nothing for the second, so these figures come from the RTL in zero-delay
  simulation.
- Ten carry terms of the multiplier's reduction tree were never exposed by 396,000
  products in a bit-level model. They are probably redundant and not proved so, and a
  later draw may leave them as survivors.
- The tree and edge cases target the present structure of the multiplier and the error
  adder. After an RTL change they still check every output but may no longer reach their
  targets.
- The bench changes were tried against each draw's mutated design in a scratch build
  before the draws were run again. That harness is not part of the repository, and the
  tables above come from sign-off's own runs.

Release 1.1
-----------

The release run took a fresh clone of commit aaa38ba with an empty HOME and an empty
build folder, and ran ``make signoff SIGNOFF_JOBS=12 CHECK_THREADS=8``:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both ran with ``--release``, and the record check held every figure within 2% of
``runs/signoff.csv`` (20 for the tile, 21 for the top). The 13_eco DEFs of both levels
equal those of release 1.0 byte for byte, and so do the sign-off figures: tile setup
+23.7 ps, hold +11.2 ps, 10.16 mW; top setup +9.1 ps, hold +11.8 ps, 162.2 mW. The lock
check reads N/A in a clone, which carries no locked copy of the limits. The console
output is in ``runs/excerpts/``. A first release run of commit 70f623e, before the bound
sum case, passed the same way in 57 minutes.

The run exited 0 after 68 minutes 20 seconds. Every own check passed, the tile bench
and the mutant proofs among them, and the hand-off wrote 48 files, listed in MANIFEST
(result lines in ``runs/excerpts/checks.txt``). A CI trial of the same commit in a clean
clone with an empty HOME passed in 768 seconds.
