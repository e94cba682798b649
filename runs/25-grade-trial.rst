25: trial of the 1.2 GHz grade, LVT only
=========================================

Release 1.4 is to be a 1.2 GHz (833 ps) grade of release 1.3 in the same outlines. The
trial implements both levels again from release 1.3's patched sources at 833 ps, with
the release's cells alone (LVT, and RVT where the release has it: ties, taps, some flops
and tree buffers), through synthesis, placement and the clock tree, and then on through
routing, since each level takes minutes here. Its record decides the Vt plan.

Set-up
------

- Constraints ``constraints/rtu_tile_1200.func.sdc``, ``rtu_top_1200.func.sdc``,
  ``rtu_top_1200.budgets.sdc`` and ``rtu_top_1200.eco.sdc``: the release's, with the
  period of 833 ps and the link budgets of the grade's limits (hand-off 376 ps, dispatch
  417 ps, box and triangle output and its ready 541 ps). Scan shift keeps the release's
  files. The tile keeps its 232 ps share at each port (574 ps into and out of the tile,
  534 ps for ``op_valid``), and the spine takes the whole cut of 76 ps: its farthest
  need is 491 ps (floorplan document, Port budgets).
- Settings ``flow/rtu_tile_1200.cfg.tcl`` and ``flow/rtu_top_1200.cfg.tcl`` read the
  release's and change only what the grade needs; the tile keeps the release's core of
  66.42 um (``core_side``), so its outline, pins and abstract are the release's. The
  grade's tile LEF is compared with the release's by ``cmp`` in ``flow/grade.mk``.
- Targets ``make grade-tile-cts``, ``grade-top-cts`` and the later stages
  (``flow/grade.mk``), 8 threads.
- ``make grade-census`` writes the setup slack of every endpoint of a stage
  (``flow/endpoint_census.tcl``) and groups those under a limit by unit and by the clock
  gate, that is the plan edge, that clocks each register (``flow/endpoint_census.py``).

Tile
----

=================================  ================  ================
stage (flow, slow corner)          release 1.3 tile  trial at 833 ps
=================================  ================  ================
synthesis: cells / area um2        15,766 / 2,200    17,329 / 2,365
synthesis: worst (its estimate)    n/a               -74.8 ps
placement, after repair            +26.2 (909 ps)    +27.8 ps
clock tree, before its repair      -74.8             -96.9 ps
clock tree, after repair           n/a               +20.9 / hold +10.1
global route                       +12.2             +19.9 / +11.5
detailed route                     +16.0 / +11.7     +20.5 / +9.9
sign-off, setup / hold             +25.6 / +11.2     +27.7 / **+9.7**
sign-off power                     10.223 mW         11.733 mW
=================================  ================  ================

No endpoint of the tile failed at any stage after the placement's repair. The census
behind the tree lists the endpoints under +40 ps; the first is the operand valid bit into
the first stage's gate copies, and the rest spread over the multipliers, the adders and
the error lane::

    unit                    stage            endpoints  worst ps
    g_gate.u_gate           edge 3 (gate)    9          +19.3   op_valid into u_icg_copy3
    u_add_second            edge 7           23         +24.2
    g_product.u_mul         edge 4           56         +24.3
    u_add_first             edge 7           17         +24.4
    u_add_first             edge 6           8          +24.9
    g_product.u_err_product edge 5           13         +25.7
    g_product.u_mul         edge 5           49         +25.8
    (level)                 edge 9           6          +26.0   partial_error_q
    ...                                      254 of 4,396 under +40 ps

The worst path read: ``op_valid`` at 534 ps, the port buffer, an AND2 and an OR2 into the
enable of ``g_gate[3].u_gate.u_icg_copy3``, whose clock pin stands 28 ps after the
spine's reference and which sets up in 52 ps: +20.9 ps.

Sign-off of the trial's tile (``signoff run signoff/rtu_tile_1200.toml``) passed 26
checks and failed the hold goal alone (+9.69 ps against +10 at FF) and the record (no
row yet). The flow had aimed its hold repair at 10 ps.

Top
---

=================================  ================  ================
stage (flow, slow corner)          release 1.2 top   trial at 833 ps
=================================  ================  ================
placement, after repair            +56.8             +33.8
clock tree, before its repair      -118.6            -153.3
clock tree, after repair           +3.6              **-21.1**
global route, after repair         +15.1             -1.3
detailed route                     +22.8             +5.4
post-route repair                  +27.1             +6.2, still failing its 28 ps aim
=================================  ================  ================

The census behind the tree, under +10 ps::

    unit                    stage            endpoints  worst ps
    u_intake                clk              58         -16.2   dispatch_group[56]
    u_merge.u_output_gate   gate             3          -10.5   bt_ready into the gate
    u_merge                 clk              4          -2.2    buffer_count[1]
    ...                                      65 of 19,920 under +10 ps

Every other unit kept over +10 ps; the spine into the tiles kept over +66 ps.

The worst path read: ``dsp_slot[5]`` at its 417 ps budget, a port buffer, an INVx8, an
OR3 and two OA332 and AND3 stages, 333 ps of decode, into ``u_intake.dispatch_group``,
whose register is clocked 63 ps before the spine's reference register. The second:
``bt_ready`` at 541 ps through a 105 ps cone into the enables of the output gate's
copies, whose clock pins stand about 110 ps ahead of the reference and set up in 48 ps.

Decision
--------

- Tile: no SLVT. It meets 833 ps at every stage with the release's cells; its hold
  repair aims at 13 ps instead of 10.
- Top: SLVT only on the worst paths into the intake's and the merge's endpoints that
  stand under a setup limit behind the tree and behind the global route, chosen by query
  at those two stages (``flow/vt_plan.tcl``). Run 26 records the attempts.

Unchecked here: the top's sign-off (run 26 has it), and the census at synthesis, which
the layout tool reads without wires and which showed no endpoint under 0 ps.
