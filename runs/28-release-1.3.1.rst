28: release 1.3.1, the crossings of the APB registers
=====================================================

Two faults in the clock-domain crossings of ``rtu_apb_regs`` and ``rtu_mbist``, found by
failing tests, and mended by patches on release 1.3's sources and a functional ECO of
release 1.3's routed top. The tiles are release 1.3's.

Faults
------

A core reset that began soon after the core left the previous one was not confirmed.
The core cleared its notice on ``confirm_sync``, a level that still belonged to the
previous reset: the pclk half drops ``confirm_q`` only one ``pclk`` edge after it has
seen the notice fall. During the second reset ``u_request_sync`` held ``confirm_sync``
low, and as soon as the core's reset synchronizer released, its second stage took the
still-high confirmation from the first and the notice cleared at once. The core left the
second reset at the sixth ``clk`` edge after ``rst_n`` rose, about 6 ns after the fall,
with no ``pclk`` edge or one between.

``BIST_DRAINING`` and ``BIST_RUNNING`` crossed as two bits of ``u_status_sync`` that the
BIST changed at one ``clk`` edge. A first stage that resolves one bit a cycle late gives
one ``pclk`` edge at which the pair reads 00 or 11. After an APB reset only the two bits
form ``BIST_IDLE`` and the start check, so ``BIST_IDLE`` could read 1 during a run and a
start be accepted, which then ran a second March C- right after the first.

Mend
----

``eco/crossings_rtl.patch``, applied after release 1.3's patches:

- ``reset_notice_q`` is set by every core reset and holds the core in reset as before.
  A new flop, ``notice_raised_q``, is what crosses to ``pclk``: it rises only once the
  confirmation of the last notice is seen low, and falls with the notice. Neither it nor
  ``u_request_sync`` is cleared by the core reset, so the reset extension sees the true
  confirmation and requests from the first edge after a reset. ``core_reset_n`` keeps
  its function, which kept the ECO inside the APB registers.
- ``draining_q`` stays up through the first march element (256 ``clk`` cycles), so the
  two flags go 00, 01, 11, 10, 00 over a run and one changes at a time. ``STATUS`` shows
  ``BIST_DRAINING`` while running is low. ``hold``, and so the ports, and the ``STATUS``
  timing at the end of a run are unchanged.

The other handshakes were read for the same pattern. The start and snapshot requests are
raised only while their acknowledges read low (``BIST_IDLE`` and ``SNAPSHOT_BUSY`` hold
them), and the run's end is taken only with ``done`` and both phase bits, so none takes
an old level as an answer. Every other status value is formed from one synchronized bit
and the pclk half's own state.

Tests
-----

``eco/crossings_bench.patch`` adds the cases of the verification document (Release
1.3.1). On release 1.3's RTL (``signoff/rtu_top_eco2_released.toml``, and the APB bench
on a copy with release 1.3's RTL and the patched bench):

::

    fail run/test=short_reset,seed=8: BENCH FAIL: 32 errors in test short_reset, after: ERROR at
      7833.217 ns (clk edge 8618): second core reset 0.2 ns after the ports opened: lh_ready rose
      6.163 ns after rst_n fell, after 0 pclk edges, expected low until the third
    fail run/test=short_reset,seed=11,...: BENCH FAIL: 32 errors in test short_reset
    rtu_apb_tb (rtu_apb_tb_jitter): FAIL, apb: 2202 passed, 54 failed
      77 x ERROR: STATUS shows BIST_IDLE during a run
      73 x ERROR: STATUS shows BIST_DRAINING and BIST_RUNNING together
      trials 82 and 86: 2 BIST start pulses for one accepted start

Every other run of the top's bench, and the APB bench with the plain synchronizers,
passes there. On the patched sources all 16 runs of the top's bench pass, and the APB
bench passes 2,256 of 2,256 checks with either file list.

Measured on the patched RTL over 208 second resets at spacings of 0 to 20 ns (clk 909
and 833 ps, five ``pclk`` phases): ``CORE_RESET`` reads 1 at the first three ``pclk``
edges after ``lh_ready`` rose from the first reset, 0 at the fourth and fifth, and 1
again from the sixth. ``lh_ready`` rises again 59.0 to 60.8 ns after it rose from the
first reset, which is 40.0 to 59.8 ns (four to six ``pclk`` edges) after the second
fall. A start that takes effect at the fourth or fifth edge is accepted, reported as
aborted and never carried out, as for any start before the APB side has seen a reset.

ECO
---

``flow/eco2.mk`` synthesizes the patched top and ``flow/eco_cones.py`` finds the
changed registers by simulating the routed top of release 1.3 and the new netlist on the
same random vectors. Three things had to change in the script, which served the tile of
release 1.3 (its cones and DEF are unchanged, e1ee4539):

- Synthesis names a flop by its type (``$_SDFF_PP0_`` for the synchronizer stages with
  their reset, ``$_DFF_P_`` without), so registers now pair up by name without it.
- The top's blocks, memories and lock-up latches have no function to simulate; 644
  registers behind them are left out of the comparison, and a cone that reaches one
  stops the script.
- ``prdata_q[2]`` changes only on a ``STATUS`` read with both phase bits up, which the
  random vectors never reached, so the first run missed it. ``ECO_BIAS`` now holds those
  inputs in half of one vector group, and the register is found.

=====================================  ===========================================
ECO step                               result
=====================================  ===========================================
registers changed                      7 (``reset_notice_q``, three stages of
                                       ``u_request_sync``, ``u_status_sync`` stage 1
                                       bit 5, ``draining_q``, ``prdata_q[2]``)
registers added                        ``notice_raised_q``, in a ``clk`` chain ahead
                                       of ``u_intake.handoff_group[11]``
gates added, cells removed             30, 17 (11 gates and 6 hold buffers of the
                                       old cones)
start cells moved                      0
flow timing after the cones            setup +27.1 ps, hold +1.2 ps at FF
repair (hold floor 10 ps)              3 hold buffers: hold +12.4 ps at FF
=====================================  ===========================================

The first repair round left the hold of the new synchronizer stages at +1.2 ps, since
``flow/eco.tcl`` counted only negative slack as failing. It now takes a hold floor
(``eco_hold_margin``), which the top of release 1.3.1 sets to its hold margin of 10 ps.

Sign-off
--------

``signoff run signoff/rtu_top_eco2.toml --record``: SIGNOFF PASS, 30 passed, after
``rtu_tile_eco1`` passed. ``frozen`` passes against release 1.3's top with 34 cells
added, 17 removed, none resized or moved.

==================================  ==================  ==================
figure                              release 1.3         release 1.3.1
==================================  ==================  ==================
top setup at SS                     +27.5 ps            +27.6 ps
top hold at FF                      +14.2 ps            +12.4 ps
top power at the sustained stream   151.7 mW            151.7 mW
top static IR, worst rail           1.68%               1.68%
equivalence to the patched netlist  pass                pass
==================================  ==================  ==================

The hold at FF is the new synchronizer stages' (``u_request_sync``), padded to the
repair's floor.

Not checked or weak
-------------------

- A core reset during a run's first march element clears both phase flags at one edge,
  and a synchronizer that resolves late can then show ``BIST_DRAINING`` at one ``pclk``
  edge. The interface document states it. No bench models it at the top.
- The top's bench does not check that ``CORE_RESET`` falls on time after a second reset,
  only that it reads 1 at the sixth edge after the fall.
- The ECO's cones rest on simulation; their correctness rests on sign-off's equivalence
  of the routed top with the patched netlist, which passes.
