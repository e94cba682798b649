13: IR drop on the workload's power
===================================

Sign-off's power check runs the testbench's workload on the final netlist, and its IR
check solves each level at that power: the tile fed at its M7 pins, the top at the bump
points of ``flow/ir_top.tcl``, with each tile at its own run's power and each memory at
the 5 mW that the specification takes.

=======  ==================  ===============  ===============  =======
level    power               VDD drop         VSS drop         share
=======  ==================  ===============  ===============  =======
tile     8.50 mW             0.154% (1.1 mV)  0.136% (1.0 mV)  0.4%
top      138.8 mW, all       1.79% (12.6 mV)  1.88% (13.2 mV)  2.0%
=======  ==================  ===============  ===============  =======

A tile draws 8.5 mW on the workload, a sixth of the vectorless 51.6 mW that runs 03 and
05 assumed, so both levels are inside their shares. The power is the average over the
whole 3,438 ns run, of which the sustained stream takes 2,454 ns, so the drop at the
sustained rate is somewhat higher than these figures; the top keeps 0.12% of its share.

The top's map no longer has its worst spot in ``u_tile_3``. The four memories drop 10 to
13 mV, the top's own cells 7.5 mV (VDD) and 10.6 mV (VSS) at worst, and the tiles 1.7 to
4.4 mV, with ``u_tile_3`` still the worst tile. The memories are fed from their M4 rails
through the bank grid's M5 and M6 straps, which is where the drop builds up.

We also tried the bumps placed symmetrically about the die, as a larger die on the same
package grid would have them. With the flow's own solver, the tiles at 8.5 mW and the
top's cells vectorless (190 mW in all):

=========================================  ========  ========
bumps                                      VDD       VSS
=========================================  ========  ========
anchored 25 um from the lower left         2.63%     3.49%
centred on the die (33.8 and 12.6 um in)   2.74%     3.60%
=========================================  ========  ========

Centring does not help: the worst spots lie inside the spine, under bank 2 (VDD, 18 mV)
and at the west end of the rows in the operand gap, whose rails reach the one VSS strap
in the gap 9 um away (VSS, 24 mV). A die of 350 x 300 um, the nearest that puts the
bumps symmetrically, would cost 20% more area for nothing at these spots, so the die
stays. If the drop must come down, the levers are more M6 straps across the banks (three
a net now) and a VSS strap at each end of the operand gap.
