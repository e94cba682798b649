08: tile clock tree and the first stage's clock gate
====================================================

The tree is built on the placed tile, the constraints are read again so that the port
budgets count from the registers' mean clock arrival, and setup and hold are repaired
at the slow and the fast corner, with scan shift timed for hold at the fast corner.
Command: ``make tile-cts``, reports in ``build/rtu_tile/reports/cts_*``.

The first tree was balanced (latency 209 to 216 ps, 7 ps of skew at the slow corner),
but repair stopped 28 ps short on one path::

    op_valid (in)                                   871.68 (650 ps after the mean)
    _17160_/Y (AO21x2_ASAP7_75t_L)                  916.32
    g_gate[3].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)  918.05
    g_gate[3].u_gate.u_icg/CLK                      985.03
    library setup time                              -68.00
    slack (VIOLATED)                                -28.03

``op_valid`` opens the clock gate of the first stage straight from the port, and that
gate drives 648 flops. The tree puts the gate 150 ps ahead of its flops to distribute
its clock, and the gate's setup time (68 ps in RVT) is well above a flop's. The port's
share of the period is 232 ps, which pays for a flop's input but not for this. The
tool's own option for copying clock gates changed nothing, so the flow copies the gate
before the tree (``flow/gate_copies.tcl``). Each copy drives the flops of one region and
so needs a shallower tree, which puts it later. The gate and its copies are LVT, which
sets up 17 ps sooner.

A first sign-off run then found ``op_valid`` meeting logic with no buffer at the port,
and two scan outputs driven by a flop that also feeds logic. ``flow/port_buffers.tcl``
now puts a buffer at every port that meets logic, ahead of the tree. That buffer cost the
gate path 22 ps, and the regions went from vertical stripes to a grid, which keeps each
copy's flops close together.

======================================  ============  ============  ===========
tree (slow corner, after repair)        setup ps      hold ps       at stage
======================================  ============  ============  ===========
one gate, RVT                           -28.0         +10.2         tree
6 stripes, RVT                          -20.5         +10.0         tree
8 stripes, LVT                          +8.8          +10.0         tree
8 stripes, LVT, port buffers            -1.0          +10.8         route
4 x 3 grid, LVT, port buffers           +5.2          +8.8          route
======================================  ============  ============  ===========

The last row stands. Each copy drives about 54 flops, and the worst path is still
``op_valid`` to a gate copy. Hold repair added 2,081 buffers at the tree, almost all on
the operand inputs: their minimum input delay is 0 at the mean clock arrival, and at the
fast corner the 5% derates on a 105 ps clock path ask about 10 ps more than the flop's
own hold, plus the 10 ps margin we keep for the top's flat timing. The cell area rose
from 2,422 to 2,628 um2 (60% of the core) with the tree, the hold buffers and the copies.
