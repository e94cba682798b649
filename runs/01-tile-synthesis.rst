01: tile synthesis
==================

The tile was synthesized at 909 ps against its functional SDC, from the slow-corner
LVT and RVT libraries, with registers kept by name and polarity and the plain scan-less
flops barred. Command: ``make flow-tile`` (synthesis step), netlist and reports in
``build/rtu_tile/synth/``.

=====================================  =================================
figure                                 value
=====================================  =================================
cells                                  15,767
flip-flops                             2,173, all ``DFFHQNx1`` or ``x2``
clock gates kept                       9 ``ICGx2``
full adders                            1,378
area                                   2,196.9 um2
LVT, RVT, SLVT cells                   4,436 (28%), 11,331, none
estimated slack                        -10 ps (1% of the period)
=====================================  =================================

From the synthesis log::

    [FLOW-040] 15767 cells, 2173 of them registers, area 2196.9; the clock of 909 ps
    is missed by 10 ps, by an estimate of the layout
    [FLOW-046] the latest path runs from res_value[10]$_DFF_P_/QN to res_value[10]

No ``DFFHQx4`` appears, so every flop has an ``SDFH`` twin for the scan swap. The
worst path by the estimate is the output register to its port against the 650 ps
outside budget; placement met it (run 02). An earlier version of the RTL gave 16,224
cells and 1,752 flops; the RTL was still moving while these runs were made, and the
tile is far below the plan's estimate of 26,000 cells. No SLVT was needed, so the 28%
limit is not approached.
