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

=========================================  =============  =============  ==============
figure                                     release 1.2    release 1.3    target
=========================================  =============  =============  ==============
tile setup at SS, sign-off                 +23.7 ps       +25.6 ps       at least +18
tile hold, sign-off                        +11.2 ps       +11.2 ps       at least +10
tile power at the sustained stream         10.155 mW      10.223 mW      at most 10.40
tile static IR at peak, VDD / VSS          0.165 / 0.155% 0.165 / 0.155% at most 0.25%
start cells moved, tile                    n/a            0              0
cells added / removed, tile                n/a            310 / 43       recorded
=========================================  =============  =============  ==============
