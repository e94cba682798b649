18: further draws of sign-off's samples on release 1.0
======================================================

Sign-off judges DRC on a sample of windows and the bench on a sample of mutants, and
``--seed`` draws other samples for a review. This run drew them again on the layout and
RTL of release 1.0 (the working tree's build, whose DEF is the release run's), each
into an output folder of its own, for example ``signoff run signoff/rtu_top.toml
--only drc --seed 2 -j 4 --out build/signoff/drc_top_seed2``. Such a run is no sign-off
(SIGNOFF PARTIAL or FAIL with the other checks not run).

DRC
---

==========  =====  =============================  ======
level       seed   windows                        result
==========  =====  =============================  ======
rtu_top     2      180 of 896                     pass
rtu_tile    2      36 of 49                       pass
==========  =====  =============================  ======

Mutants
-------

==========  =====  ===================================  =====================  =========
level       seed   all (bar 85%)                        control (bar 70%)      result
==========  =====  ===================================  =====================  =========
rtu_top     1      30 of 30 (release)                   20 of 20 (release)     pass
rtu_top     2      **25 of 30, 83.3%**                  20 of 20               **fail**
rtu_tile    1      29 of 30 (release)                   19 of 20 (release)     pass
rtu_tile    2      27 of 30, 90%                        19 of 20, 95%          pass
rtu_top     3      **25 of 30, 83.3%**                  18 of 20, 90%          **fail**
rtu_tile    3      27 of 30, 90%                        20 of 20               pass
==========  =====  ===================================  =====================  =========

The second and third draws of the top miss the bar: the bench of release 1.0 catches
sign-off's own draw in full but not every draw. The multiplier's sticky zero terms
(``rtu_fp32_mul.sv:142``) survive in three draws, and most survivors sit in the
multiplier's and adder's rounding and sticky logic. The survivors, as sign-off names them:

======  =====================================================================================
draw    survivor
======  =====================================================================================
top 2   ``rtu_err_tail.sv:35``, bit 5 of the all-ones constant inverted in
        ``{24{1'b1}} << shift`` (``u_tile_4.u_total_error.dropped_mask``)
top 2   ``rtu_operand.sv:54``, bit 1 of ``deal_rotation - 2'd1`` stuck at 0
top 2   ``rtu_fp32_mul.sv:90``, bit 2 of a constant inverted in the partial product row
        shift (``u_tile_1.g_product[1].u_mul.partial``)
top 2   ``rtu_fp32_mul.sv:109``, ``level_2[158]`` stuck at 0 in the compressor
        (``u_tile_5.g_product[1].u_mul.level_3``)
top 2   ``rtu_err_round.sv:50``, ``significand[4]`` stuck at 0 in ``significand == '0``
        (``u_tile_6.g_product[1].u_err_product.u_round``)
tile 2  ``rtu_fp32_add.sv:172``, ``far_zero`` stuck at 0
tile 2  ``rtu_fp32_mul.sv:148``, ``low[22] | low_sticky | high[0]`` stuck at 1 in
        ``round_high``
tile 2  ``rtu_fp32_add.sv:179``, bit 1 of ``24 - bit_index`` inverted in
        ``leading_zeros``
tile 2  ``rtu_tile.sv:103``, ``stage_valid[5]`` stuck at 1 in the clock gate enable
        (control)
top 3   ``rtu_apb_regs.sv:173``, the condition of ``start_pulse_q`` inverted
top 3   ``rtu_fp32_mul.sv:130``, ``sum_row[1]`` stuck at 0 in the low sum
        (``u_tile_5.g_product[0].u_mul.low``)
top 3   ``rtu_tile.sv:207``, ``magnitude[97]`` inverted in ``magnitude[i] > magnitude[k]``
        (``u_tile_4.not_below``)
top 3   ``rtu_fp32_mul.sv:142``, ``sum_row[i-1] | carry_row[i-1]`` stuck at 1 in
        ``zero_terms`` (two draws, ``u_tile_3`` and ``u_tile_0``)
top 3   ``rtu_bank_arbiter.sv:101``, ``bank_enable[3]`` stuck at 1 (control)
top 3   ``rtu_apb_regs.sv:423``, the settle count match of ``snapshot_valid_q``
        inverted (control)
tile 3  ``rtu_fp32_mul.sv:142``, ``sum_row[i] ^ carry_row[i]`` stuck at 1 in
        ``zero_terms``
tile 3  ``rtu_fp32_mul.sv:172``, bit 1 of ``rounded_high[23] ? 2'd1 : 2'd2`` stuck at 0
        (``exponent_step``)
tile 3  ``rtu_fp32_add.sv:100``, ``smaller_field[19]`` stuck at 0 in ``smaller_lost``
======  =====================================================================================

None of these has a test that catches it or a shown reason that none can; each is open.
They were found after the release run, so release 1.0 stands as signed off on sign-off's
own draw, and these are listed as a weakness of its bench in the README and the
verification document. The next step is a directed case for each (the arithmetic ones
in the ``special`` test, which the reference model checks), each seen to fail on a copy
of the RTL with its mutant applied, and then sign-off of both levels again.
