31: releases 1.3.2 and 1.4.1, the BIST phase in STATUS at a core reset
======================================================================

A fault of release 1.3.1 found by a failing test: a core reset while both BIST phase
flags were up could show ``BIST_DRAINING`` after ``BIST_RUNNING``. Mended by a patch on
release 1.3.1's sources, a functional ECO of release 1.3.1's routed top (release 1.3.2)
and a new run of the 1.2 GHz grade's top on the patched sources (release 1.4.1). The
tiles are release 1.3's and release 1.4's.

Fault
-----

In the first march element ``rtu_mbist`` holds ``draining_q`` and ``running_q`` at 1,
and a core reset clears both at the ``clk`` edge at which ``notice_raised_q``, the
notice that crosses to ``pclk``, rises. Three bits of ``u_status_sync`` change at one
edge, and a first stage that takes one of them an edge late gives one ``pclk`` edge with
a reading that the core never had. Release 1.3.1 showed ``STATUS`` bit 2 as
``draining_sync && !running_sync``, so the reading with running fallen and draining not
yet fallen showed ``BIST_DRAINING`` alone, after ``BIST_RUNNING``.

Every value that the pclk half forms from more than one synchronized bit was read for
the same pattern, with a reset as one of the transitions:

- ``BIST_DRAINING``, from draining and running, which a reset in the first march element
  clears at one edge: release 1.3.1 showed ``BIST_DRAINING`` after ``BIST_RUNNING``.
  Mended: not shown at the edge after one that read running.
- ``BIST_DRAINING`` and ``BIST_RUNNING`` against ``CORE_RESET``, from the phase flags
  and the notice, which any reset in a run changes at one edge: release 1.3.1 showed a
  phase with ``CORE_RESET``. Mended: no phase while ``CORE_RESET`` reads 1.
- ``BIST_IDLE`` and the start check, from the phase flags, the start's acknowledge and
  the notice. In a run that an APB reset hid, only the phase keeps ``BIST_IDLE`` at 0,
  and a reset there showed ``BIST_IDLE`` at 1 with ``CORE_RESET`` at 0 and accepted a
  start at that edge. Mended: a fall that only a reset makes is held for the edge at
  which it can come before the notice.
- The run's end (``BIST_DONE``), from done and both phase flags, where running falls as
  done rises: nothing to mend, the end is taken only with done up and both down.
- The start handshake (``BIST_ABORTED``), from the start's acknowledge and the notice,
  which a reset in the handshake changes at one edge: a reading with both low keeps the
  request one more edge and then aborts it, as a notice seen an edge later does, and
  ``STATUS`` reads the same at each edge, the run being in flight.
- The snapshot's end (``SNAPSHOT_VALID``), from the snapshot's acknowledge and the
  notice, which a reset with the acknowledge up changes at one edge: a reading with both
  low completes the snapshot where plain synchronizers drop it, as they do for the same
  reset one ``pclk`` period later.

The last two need no mend. At a reset in the start's handshake, every reading
gives the outcome of a plain synchronizer, at most one edge later. The snapshot's end
waits three edges after its copy and then for the acknowledge to read low; the
acknowledge falls by itself within a few ``clk`` cycles of the request's fall, so where
a reset clears it first, its reading is the one it would have had anyway, and the only
difference is the notice arriving an edge late, which any synchronizer may give. The
counters were copied before the reset either way. Run 28's table of this kind said that
no other status value was formed from more than one synchronized bit; ``BIST_IDLE`` and
the start check were, with the notice. Run 28 also gave the first march element as 256
``clk`` cycles; it is 64.

Mend
----

``eco/phase_rtl.patch``, after release 1.3.1's patches, in ``rtu_apb_regs`` only (a
comment in ``rtu_mbist``):

- ``STATUS`` shows a phase flag's fall that only a reset makes (running without done
  rising; draining while running was low) as the phase read at the edge before, for the
  one edge at which the fall can come before the notice. ``phase_before_q`` holds the
  reading of the edge before, and ``hold_off_q`` keeps a hold from following a hold, and
  from the first edge after an APB reset, whose reading comes from while the clk half
  took the APB reset as the notice's confirmation.
- ``BIST_DRAINING`` is not shown at the edge after one that read running.
- No phase is shown, and none counts as busy, while ``CORE_RESET`` reads 1.
- ``u_status_sync`` is no longer cleared by the APB reset, so the reading of the edge
  before is there from the first edge after an APB reset on. Nothing acts on its outputs
  before that edge, so no other value changes.

With synchronizers that take every change at the first edge none of this changes a
reading, so the ``STATUS`` timing that the interface document gives stands. A first try
held only the phase read at the edge before, without ``hold_off_q``; in a reset that the
APB side never saw, the held edge's reading then counted as a drain that fell, and
showed ``BIST_DRAINING`` one edge later.

Tests
-----

``eco/phase_bench.patch`` adds the cases of the verification document (Release 1.3.2)
to the APB unit bench, with ``tb/rtu_apb_tb_jitter.f``:

::

    release 1.3.2, seeds 1, 2, 3        rtu_apb_tb (rtu_apb_tb_jitter): pass, apb: 5771 passed, 0 failed
    release 1.3.1 (phase-bench-released) rtu_apb_tb (rtu_apb_tb_jitter): FAIL, apb: 5762 passed, 9 failed
      core resets in the first march element, mode 0: 25 pclk edges show BIST_DRAINING after BIST_RUNNING in 300 trials
      core resets in the first march element, mode 0: 83 pclk edges show a phase with CORE_RESET
      core resets in the first march element, mode 1: 16 pclk edges show BIST_DRAINING after BIST_RUNNING in 200 trials
      core resets in the first march element, mode 1: 59 pclk edges show a phase with CORE_RESET
      core resets in the first march element, mode 1: 43 pclk edges show BIST_IDLE before CORE_RESET
      core resets in the first march element, mode 2: 28 pclk edges show BIST_DRAINING after BIST_RUNNING in 200 trials
      core resets in the first march element, mode 2: 31 pclk edges show a phase with CORE_RESET
    mend without the synchronizer change  mode 2: 46 pclk edges show BIST_DRAINING after BIST_RUNNING
    mend without the hold of a fall       mode 1: 43 pclk edges show BIST_IDLE before CORE_RESET

With ``tb/rtu_apb_tb.f`` every one of these passes, release 1.3.1's too. The watch at
every ``pclk`` edge also fails release 1.3.1 in the older tests of the bench, at five
edges that show ``BIST_RUNNING`` with ``CORE_RESET``. The top's bench passes on release
1.3.2's RTL (sign-off ``bench`` and ``gatesim``).

ECO
---

``flow/top_eco.mk`` now holds the recipe of a top ECO, which ``flow/eco2.mk`` (release
1.3.1, its commands unchanged) and ``flow/eco3.mk`` instantiate. Two things had to change
in the scripts:

- ``flow/eco_cones.tcl`` lifts the not-to-be-touched mark that an earlier ECO left on
  every start cell before it edits, and sets it again on every start cell at its end.
  Release 1.3.1's ECO started from a layout without the mark.
- The first ECO passed the flow's checks and simulation but failed sign-off's ``equiv``,
  ``rtl`` and ``gatesim``: 10 registers' next states differed from the patched netlist.
  All were behind a write of ``CONTROL``, whose start and snapshot checks now read the
  phase, and which the random vectors almost never made, so ``flow/eco_cones.py`` had not
  found them changed and the layout kept their old cones. ``ECO_BIAS`` takes a second
  set of held inputs after a ``;``, and release 1.3.2 holds a ``CONTROL`` write with
  ``BIST_START`` in it. The five registers were then found, and ``equiv`` and ``rtl``
  passed.

=====================================  ===========================================
ECO step                               result
=====================================  ===========================================
registers changed                      23: ``bist_state_q``, ``bist_settle_q``,
                                       ``fail_q``, ``prdata_q[1]`` to ``[3]``,
                                       ``pslverr_q``, ``start_request_q``,
                                       ``snapshot_request_q``, ``snapshot_state_q[0]``,
                                       ``snapshot_valid_q``, the six second stages of
                                       ``u_status_sync``
registers added                        ``phase_before_q[0]``, ``phase_before_q[1]``,
                                       ``hold_off_q``, in the ``pclk`` chain ahead of
                                       ``snapshot_state_q[0]``
gates added, cells removed             99, 67 (gates of the old cones)
start cells moved                      0
flow timing after the cones            setup +27.1 ps at SS, hold +12.6 ps at FF
repair                                 none needed
=====================================  ===========================================

Sign-off
--------

``signoff run signoff/rtu_top_eco3.toml --record``: SIGNOFF PASS, 30 passed, with
``rtu_tile_eco1``'s run. ``frozen`` passes against release 1.3.1's top with 70 names
under ``except`` (67 removed, 3 flops added), none resized or moved.

==================================  ==================  ==================
figure                              release 1.3.1       release 1.3.2
==================================  ==================  ==================
top setup at SS                     +27.6 ps            +27.7 ps
top hold at FF                      +12.4 ps            +12.4 ps
top power at the sustained stream   151.7 mW            151.7 mW
top static IR, worst rail           1.68%               1.68%
top cell area                       5,007 um2           5,010 um2
equivalence to the patched netlist  pass                pass
==================================  ==================  ==================

``make checks-eco3`` passes every own check (excerpt in ``runs/excerpts/checks_eco3.txt``):
flat timing +18.4 ps of setup at SS and +11.2 ps of hold at FF, IR at 1.25 times peak
2.18% at the top and 1.40% at the worst tile position (``u_tile_3``, VDD), 36 chains
flushed (215 to 691 flops, the ``pclk`` chain 215), four-state reset on RTL and
netlists, the tile's equivalence and bench, 177,112 cells (31,200 of the top's own).

Release 1.4.1
-------------

The grade's top was first built again from release 1.3.2's sources by ``make
grade-final``, the grade's settings unchanged. Sign-off passed (setup +25.9 ps, hold
+16.7 ps, 165.3 mW, IR 1.32%), but flat timing read +7.4 ps of hold at FF, under the
grade's +8: ``bt_ready`` into ``u_merge.buffer_write[1]`` and ``buffer_read[0]``
(+7.4 and +7.8 ps), registers whose clock the grade delays on purpose (the tree's leaf
delay cell). Flat timing counts ``bt_ready`` from a register 23 ps ahead of the top's
mean clock arrival at FF, where the top's sign-off reads the same paths at +30 ps. The
scan check also failed on that layout, at a clock inverter (``CKINVDCx16``) that the
repair had put on a chain's path as a plain inverter; ``checks/scan_chains.py`` now
takes those as inverters. Rather than reopen the grade's closure, release 1.4.1 takes
release 1.4's routed top, rebuilt byte for byte (5e44a2a0), and puts the same ECO into
it (``flow/grade_eco3.mk``, the grade's tile, constraints and SLVT views), as release
1.3.2 does on the 1.1 GHz top.

``make 1200_eco3-final`` builds release 1.4's grade top again (DEF 5e44a2a0, byte for
byte) and puts the ECO into it. ``flow/top_eco.mk`` took the tile, constraints, views and
the simulation's Liberty as settings for that, and ``checks/write_netlist.tcl`` reads the
grade's layout with ``CHECK_GRADE=1200``, as the own checks do.

=====================================  ===========================================
ECO step                               result
=====================================  ===========================================
registers changed, added               the same 23 and 3 as at 1.1 GHz
gates added, cells removed             94, 56
start cells moved                      0
flow timing after the cones            setup +20.2 ps at SS, hold +14.9 ps at FF
repair                                 none needed
=====================================  ===========================================

``signoff run signoff/rtu_top_1200_eco3.toml --record``: SIGNOFF PASS, 30 passed, with
``rtu_tile_1200``'s run, ``frozen`` against release 1.4's top with 59 names under
``except``. ``make checks-1200_eco3`` passes every own check.

==================================  ==================  ==================
figure                              release 1.4         release 1.4.1
==================================  ==================  ==================
top setup at SS / hold at FF        +19.1 / +14.9 ps    +19.2 / +14.9 ps
flat timing, setup / hold           +25.7 / +11.6 ps    +25.6 / +11.6 ps
top power at the sustained stream   165.3 mW            165.3 mW
top static IR, worst rail           1.43%               1.43%
IR at 1.25 times peak, top / tile   1.82 / 1.47%        1.82 / 1.47%
SLVT cells at the top               463 (1.5%)          463 (1.5%)
longest scan chain                  687                 687 (the ``pclk`` chain 215)
cells, all levels                   183,074             182,922 (31,410 of the top's own)
==================================  ==================  ==================

Mutants
-------

Sign-off's mutant draw, the same on both tops, passes its bars and leaves four
survivors in the new logic: ``phase_before_q[1]`` stuck at 0, ``!running_sync`` stuck
at 1 and at 0 in ``running_held``, and ``!apb_live_q`` stuck at 1 in ``hold_off_q``.
Sign-off's bench runs the RTL's synchronizers, which take every change at the first edge,
and there the hold never acts. ``make phase-mutants`` puts each into a copy of the
sources and runs the APB bench with the stand-in, which kills all four:

::

    phase-mutants: m2 killed, apb: 5766 passed, 5 failed
    phase-mutants: m102 killed, apb: 5770 passed, 1 failed
    phase-mutants: m107 killed, apb: 5770 passed, 1 failed
    phase-mutants: m109 killed, apb: 5770 passed, 1 failed

``make ci`` runs it, and ``make phase-bench-released``.

Not checked or weak
-------------------

- The start handshake and the snapshot's end read two bits that a reset changes at one
  edge; the argument above stands for a test, and no bench case aims at them.
- A core reset that the APB side never sees, because the clk half still took an APB
  reset as its confirmation, can keep the phase in ``STATUS`` one edge longer than
  plain synchronizers would. No figure of the interface document covers that case.
- The ECOs' cones rest on simulation with held inputs; the first try missed five
  registers, which sign-off's equivalence caught.
