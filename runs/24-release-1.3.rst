24: the functional ECO of the error lane, and release 1.3
=========================================================

Release 1.2 bounded the error of each coordinate against the flushed operands only, so
a subnormal matrix element against a large coordinate, a subnormal matrix element
against an infinite error term, and a subnormal coordinate against a matrix element
above 2^100 could leave ``E`` below the true error. Release 1.3 changes the rule (the
arithmetic document, Error bound) and makes the change as a functional ECO on the routed
tile of release 1.2. The released RTL, model, bench and flow stay as they were: the
changes are the patches in ``eco/``, applied to a copy in ``build/eco1/src``, and the
ECO stages of ``flow/eco1.mk``. ``make`` still rebuilds release 1.2 with DEFs byte for
byte equal to the release run's (checked after the one change to ``flow/eco.tcl``).

Every layout below was built by ``make`` in the working tree at 8 threads; sign-off
figures come from ``signoff run signoff/rtu_tile_eco1.toml`` and ``rtu_top_eco1.toml``
(``--only`` where noted).

The change
----------

``B_j`` no longer flushes a subnormal matrix element, and a flush term ``F`` from the
operands alone enters where release 1.2 added ``A = 2^-24`` to ``B2``. The bench patch
adds the directed cases of the new rule. Run once on release 1.2's RTL, the patched
bench fails on them, and only on runs with subnormal operands (``build/signoff/h1_released``,
``--only design,bench``; the excerpt is in the verification document, Release 1.3).

Cones
-----

``flow/eco1_cones.py`` simulates the released routed tile and the synthesis of the
patched RTL on the same 40,960 random vectors (five groups at bit densities of 1/2,
1/16, 15/16, 1/64 and 63/64), register outputs and ports alike in both. Registers whose
next state differs are the changed ones. For the first version of the patch, an
equivalence run of the two synthesized netlists found the same 24 (its list of them
stops after 16).

::

    eco1_cones: 24 registers changed, 25 added, 275 cone cells
    registers changed 24, added 25
    cone cells 275, layout nets taken 95

The changed registers are ``bound_2a_q[0..14]``, ``factor_exponent_q[0..1]`` and
``zero_4q`` of each ``u_err_product``. A cone stops at any net of the layout with the
same simulated value (95 nets, each with at least 512 ones and 512 zeros).

Three tries at the timing
-------------------------

a. ``G = B2 (+) F`` by the lane's upward adder, with the code of ``F`` formed in one
stage. The flow read **-353.8 ps** before its repair, from ``flush_6q`` through 26
gates of the adder into ``bound_2a_q``, and its repair set those ends apart and gained
nothing. 513 cone cells (1,047 before nets of the layout were reused).

b. ``G = 2 max(B2, F)``, one comparison of encodings. **-191.9 ps** before the repair
and -67.9 ps after, now on the code of ``F``: operand registers, the factor mux, the
fraction's OR tree and the levels into ``flush_4q`` in one cycle.

c. The levels of the three products registered at the stage after the operand
registers (15 flops), the code one stage later (5), kept beside ``B2`` (5). **-82.7 ps**
before the repair, +18.0 ps in the flow after it, and sign-off read +26.1 ps
(``--only``). After the review (the design review, E1), ``G`` is ``B2 (+) A`` wherever
``F`` is within a step of ``B2``; that version is the release:

::

    eco: before, slow: setup -91.0 ps, hold 18.8 ps
    eco: round 2, 10 cells added, 11 resized, 0 moved, 0 removed, wires of 408 nets taken up
    eco: slow                -91.0         17.3         18.8         18.8

Two repairs of the flow had to be held back on the frozen layout. The first repair
moved seven start cells that it had sized up, and sign-off's ``frozen`` failed
placement on them; the ECO stage now marks every start cell do-not-touch, so the repair
sizes and buffers only the new cells. It also padded 355 hold buffers at ends that met
hold narrowly; on a frozen layout the repair now pads only ends that miss
(``tools/layout_frozen.tcl``), and put in none.

The ECO stage
-------------

``flow/eco1_tile.tcl`` works on release 1.2's ``13_eco.odb``: fillers out, the cone
cells and 25 scan flops in, the changed registers' D pins moved to the new cones, the
dead gates swept back from the old D nets, the new cells placed at the mean of their
neighbours and legalised with every start cell locked, each new flop on the clock net
and ahead of a near flop of the same clock gate (of the ten nearest, the one of the
chain that has taken the fewest), then fill and an incremental route:

::

    eco1: chains 2173 flops long, added to each: 2 9 3 6 1 10
    eco1: 24 registers changed, 25 added, 275 cone cells, 43 cells removed, 0 start cells moved
    [WARNING DPL-9537] On the routed layout 25 cell(s) moved over 12 rows, eco1_147 by 5.5 um, since no place was free nearer. Check the timing after the route.

Cells that the ECO added per tile, by class (``make eco1-census``):

==========================  =====  ==================================================
class                       cells  cause
==========================  =====  ==================================================
cone logic                  275    the patched cones (the flush levels and code, ``G``,
                                   the factor's exponent and zero test)
SDFH scan flops             25     the flush registers: 15 levels, 5 + 5 code bits
BUF, INV                    10     setup repair on the new cones
removed                     43     old gates that only the changed registers read
==========================  =====  ==================================================

The tile has 18,239 cells, against 17,972 in release 1.2.

Before and after
----------------

Sign-off with ``--record`` (commit 4dbb126's layouts, which the release commit keeps)
and ``make checks-eco1`` on the same layouts:

=========================================  ===============  ===============  ===============
figure                                     release 1.2      release 1.3      target
=========================================  ===============  ===============  ===============
tile setup at SS / hold, sign-off          +23.7 / +11.2 ps +25.6 / +11.2 ps at least +18 / +10
top setup at SS / hold, sign-off           +27.5 / +14.2 ps +27.5 / +14.2 ps at least +20 / +10
flat timing, setup SS / hold FF            +18.3 / +11.2 ps +18.4 / +11.2 ps at least +15 / +8
tile power at the sustained stream         10.155 mW        10.223 mW        at most 10.40
top power at the sustained stream          151.2 mW         151.7 mW         none
tile static IR at peak, VDD / VSS          0.165 / 0.155%   0.165 / 0.155%   at most 0.25%
top static IR at peak, VDD / VSS           1.63 / 1.68%     1.63 / 1.68%     at most 1.80%
IR at 1.25 x, top / worst tile position    2.18 / 1.39%     2.18 / 1.40%     at most 3%
start cells moved, tile / top              n/a              0 / 0            0 / 0
cells added / removed, tile                n/a              310 / 43         recorded
longest scan chain (top, with the tile)    681              691              at most 700
coverage of lines / branches               99.6 / 98.0%     99.65 / 98.09%   99.6 / 98.0%
=========================================  ===============  ===============  ===============

The tile's chains are 543, 553, 552 and 550 flops; all 36 chains of the top flush, with
its 30 lock-up latches. ``rtu_tile_eco1`` gave SIGNOFF PASS (28 passed) and
``rtu_top_eco1`` SIGNOFF OPEN, 29 passed and ``frozen`` open on a ``tool:`` row that
commit 4dbb126 carried, until cd6f471 gave the top's table another start (below).
``make eco1-top-frozen`` compares the top's DEF with release 1.2's byte for byte, and
fails on a copy with one cell moved by one site.

Bench, coverage and mutants
---------------------------

The patched bench's twelve runs take about 1.4 s together; ``special`` checks 5,694
outputs (5,196 before) and about 200 labelled flush cases, each sent twice so that it
reaches every tile. In the top bench a subnormal coordinate can carry only zero error
terms, because a dispatch writes zero terms and results are flushed; the tile bench
takes 288 more cases of subnormal coordinates with nonzero and infinite terms, and
passes 137,034 outputs on the patched tile. On release 1.2's RTL only ``special`` fails
(1,252 errors, each a wrong error term with the value unchanged), the other eleven runs
having no subnormal operand.

Coverage of the patched RTL by sign-off: the top's run 99.65% of lines and 98.09% of
branches, the tile's own 98.95% and 97.01%, both leaving only items that release 1.2
left too; every new line and branch is covered.

Sign-off's mutant draws on the patched design (caught of 30 over all modules, of 20 in
control logic; the bars are 26 and 14):

========  =============  =============
draw      top            tile
========  =============  =============
default   30, 20         29, 19
seed 2    28, 20         29, 20
seed 3    28, 19         29, 20
seed 4    30, 18         30, 20
seed 5    27, 19         30, 19
seed 6    29, 20         30, 18
========  =============  =============

No survivor lies in ``rtu_err_flush.sv`` or on a changed line. Three are not among the
survivors that the verification document lists, and are argued here, not proved:
``rtu_err_product.sv`` line 54 (the term's normalization, top seed 3) changes only
``e = 0x0001``, which still reads as 2^-24; line 75, bit 0 of the factor's field in the
infinity test (top seed 5), trades fields 0xFE and 0xFF, where the product overflows to
+Inf either way, as in the proved mutant ``product_infinite_bit_0``; and
``rtu_err_tail.sv`` line 40, bit 7 of the sticky mask (top seed 5), is logic of release
1.2 outside the ECO. The other survivors are release 1.2's.

Own checks
----------

``make checks-eco1`` passed every check it runs. With the placed tile's job file, the
equivalence tool paired no copy of the tree step's clock gates on the routed ECO tile and
gave no answer (exit 2, ``INCONCLUSIVE``), also with the copies allowed, so the release
commit leaves ``equiv-tile`` out of ``checks-eco1``. From two cycles of reset, with the
copies taken for their gate (``tools/equiv_tile_routed.yaml``, commit 942497c), it
proves the routed ECO tile equal to the patched RTL:

::

    equiv-tile: pass, build/equiv_eco1/rtu_tile_layout.v equals the RTL of rtu_tile with scan_en at 0

Sign-off's ``rtl`` rests on random cycles for 48 of its 6,601 compare points.

First release run (5f417c8)
---------------------------

Commit 5f417c8 in a fresh clone, with an empty HOME and an empty build folder, under
``env -i``: ``make signoff SIGNOFF_JOBS=12 CHECK_THREADS=8`` ran from 04:45 to 05:57 UTC
(72 minutes). With ``--release``, ``rtu_tile``, ``rtu_top`` and ``rtu_tile_eco1`` gave
SIGNOFF PASS (record 20 of 20, 21 of 21, 20 of 20), and ``rtu_top_eco1`` failed
``frozen`` alone, 29 passed and record 21 of 21:

::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself

Sign-off compares the two files before it reads them, and the unchanged top's DEF is
release 1.2's byte for byte, so the check could not run; it reads no database of the
layout tool in use either (schema 0.139 against its 0.129). Every own check of
``make checks-eco1`` passed and ``make handoff-eco1`` wrote 48 files
(``runs/excerpts/rtu_tile_eco1_signoff.txt``, ``rtu_top_eco1_signoff.txt``,
``checks_eco1.txt``). The clone's DEFs of release 1.2, the ECO tile's ``15_eco.def`` and
Liberty views, and the top's copy are byte for byte the working tree's; the GDS files
differ only in the time stamps of the stream writer. A CI trial of the same commit
passed in 796 s.

Fix (commit cd6f471): the top's ``[frozen]`` table starts from release 1.2's routed top
as release 1.2's own sign-off run wrote it out (``build/signoff/rtu_top/layout/final.def``,
which ``make signoff`` writes before it signs off the ECO top). That file holds the same
layout as ``build/rtu_top/13_eco.def`` (``flow/same_def.py``), with the GROUPS section in
another order, so sign-off reads both and compares every kept item and layer: 27 of 27
items passed on the working tree. The goals ``cells_added`` and ``cells_moved`` of 0
come back, and the ``tool:`` row that the first run carried goes.

Release run (cd6f471)
---------------------

**Release 1.3 is commit cd6f471.** In a fresh clone, with an empty HOME and an empty
build folder, under ``env -i``, ``make signoff SIGNOFF_JOBS=12 CHECK_THREADS=8`` ran from
06:01 to 07:06 UTC (65 minutes, beside a CI trial) and exited 0:

===================  =========================================================
configuration        verdict with ``--release``
===================  =========================================================
``rtu_tile``         SIGNOFF PASS, 27 passed, record 20 of 20
``rtu_top``          SIGNOFF PASS, 29 passed, record 21 of 21
``rtu_tile_eco1``    SIGNOFF PASS, 28 passed, ``frozen`` 7 of 7, record 20 of 20
``rtu_top_eco1``     SIGNOFF PASS, 30 passed, ``frozen`` 27 of 27, record 21 of 21
===================  =========================================================

Every own check of ``make checks-eco1`` passed and ``make handoff-eco1`` wrote 48 files
(``runs/excerpts/rtu_tile_eco1_signoff.txt``, ``rtu_top_eco1_signoff.txt`` and
``checks_eco1.txt`` now hold this run's lines). The clone's DEFs of release 1.2, the ECO
tile's ``15_eco.def`` and Liberty views, and the top's copy are byte for byte the working
tree's. The lock check reads N/A in the clone, which carries no locked files; in the
working checkout it passes at all four configurations. CI trials (clean clone, ``env -i``,
empty HOME, ``.ci/run``) passed at d6dbf6b in 799 s and at 942497c in 775 s.

What failed or went unchecked
-----------------------------

- The own equivalence check of the routed ECO tile holds from a two-cycle reset with
  the clock gates' copies taken for their gate; from any start it gave no answer, also
  with the copies allowed. It was added after the release run (commit 942497c) and
  passed in the working tree.
- Three mutant survivors are argued, not proved (above).
- Unchanged from release 1.2: the memories have typical views only, scan capture and
  ATPG, dynamic IR drop and electromigration are not checked, and sign-off's DRC judges
  a sample of windows.
