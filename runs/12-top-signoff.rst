12: top sign-off
================

Command: ``signoff run signoff/rtu_top.toml -j 8 --record --out build/signoff/rtu_top``,
on ``build/rtu_top/12_route.def`` and ``build/rtu_top/rtu_top.gds``, with the tile's run
(run 10) passing. A whole run takes about 35 minutes, DRC most of it.

The first run failed in three checks::

    FAIL  structure  fail unread_input: 32 unread inputs not listed under [[allow]]:
                     apb_paddr[0], apb_paddr[1], apb_pwdata[10], ...
    FAIL  crossings  fail unlisted/func: 178 crossings with no [[crossing]] entry
    FAIL  clocks     fail port_skew/func/SS/clk: 0.049491 ns (at most 0.04545),
                     u_merge.buffer_count[0]$_SDFF_PP0_/CLK at 0.4814, mean 0.4319
                     fail slew/func/TT: 84.181 ps (at most 60), u_merge.buffer_count[0]

The APB ignores the address bits below the word and the reserved bits of the control
word, as the interface document says, and these are now allowed with that reason. The
crossings are listed: the nine handshake and status flags through their two-flop
synchronizers, the two resets through their reset synchronizers, the synchronized APB
reset into the clk half, and the snapshot counters and BIST fail bits, which are held
stable and copied under a synchronized flag. The clock failure was the flow's: bank 3's
clock pin had been put on a BUFx4 leaf 30 um away that also drove two flops, whose
clock edge it slowed to 84 ps and delayed by 50 ps. Each memory clock pin now gets a
buffer of its own, a copy of the nearest register leaf driven from the same net.

The second run fails DRC alone::

    FAIL  drc   fail rule/V6.S.1-2-3: 28888 of 'Min. spacing between V6 : 45nm' at
                (100.10, 171.99) in rtu_top ... stock blocks have none
    SIGNOFF FAIL rtu_top (not signed off): 28 passed; failed: drc

The markers lie in the via stacks from the spine's rails up to its M7 straps, which the
top grid builds with the default arrays: the tile and the banks give their M6 to M7
vias a cut pitch of 0.34 by 0.08 um, but the spine's M2 to M7 connect has none. The next
run must give that connect the same cut pitch and rebuild the top from its grid. This
was not done in this pass, and the item stands in ``signoff/pending``.

=======================  ==========  ==========  ==========
slack                    SS          TT          FF
=======================  ==========  ==========  ==========
setup, func              +10.0 ps    +96.0 ps    +139.9 ps
hold, func               +19.0 ps    +17.3 ps    +8.9 ps
setup, shift             +4.74 ns    +5.15 ns    +5.38 ns
hold, shift              +19.0 ps    +17.3 ps    +8.9 ps
=======================  ==========  ==========  ==========

The worst setup path is ``bt_ready`` to a copy of the output register's clock gate.
Clock skew on the port registers is 18.5 ps at most (limit 45 ps), and the worst clock
slew 31 ps (limit 60 ps).

=====================  ==================================================
figure                 value
=====================  ==================================================
power, workload        138.8 mW at TT: 101.1 in the tiles and memories
                       (8 x 8.50 + 4 x 5), 37.7 in the top's own cells
IR drop                VDD 1.79% (12.6 mV at bank 2), VSS 1.88%
                       (13.2 mV at bank 1), share 2.0%
cell area              7,618 um2 of the top's own cells
wire                   997,040 um
router violations      0, and no open or short
LVS                    pass, memories as black boxes, tiles traced to pins
=====================  ==================================================
