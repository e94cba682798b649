11: top clock tree and routing
==============================

The top was built on the routed tile's views: the abstract, and one Liberty view a
corner whose clock pin carries the tile's own tree (190 to 200 ps at the slow corner).
The top's tree drives the eight tile clock pins, the top's 6,442 registers and their
clock gates, and is balanced so that the tiles' flops and the top's registers see the
clock together. The four memories' clock pins are taken off the clock net while the tree
is built and then put on the nearest leaf buffer that drives registers only, so that
they are clocked with the registers. Commands: ``make top-cts top-groute top-route
top-gds``, reports in ``build/rtu_top/reports/``.

The first tree missed setup by 378 ps on every path into a tile::

    u_operand.operand_word[239]$_DFF_P_/CLK     499.82
    u_tile_4/op_err[47] (rtu_tile)              825.26
    max_delay                                   650.00
    slack (VIOLATED)                          -175.26

The layout-only bound of 650 ps into a tile counted the spine register's clock latency
into the path, which it should not once clocks are propagated, since the tile's budget
counts from the mean clock arrival that the tree makes common to both levels.
``constraints/rtu_top.budgets.sdc`` now gives the bound with ``-ignore_clock_latency``.
The next worst path was the tile's problem over again: ``bt_ready`` opens the clock
gate of the output register (265 flops) within its 319 ps share, and the gate stood
195 ps ahead of its flops (-51 ps). The gate is now copied over a grid of 3 by 2 regions
in LVT, as in the tile (run 08). A memory had also landed on a leaf that feeds clock
gates, 140 ps ahead of the registers; leaves that feed gates are now passed over.

The top's registers sit 450 ps behind the clock pin at the slow corner and 250 ps at the
fast one. With the 5% derates on that path and the ports' minimum delay of 0 at the
mean arrival, every input register needs about 40 ps of hold at the fast corner, and
the memories' inputs 50 ps, so hold repair added 7,233 buffers at the tree and 3,113 at
the global route.

With the tile's layer adjustment of 0.25 the global route after the tree ended 1,574
tracks over, 789 of them on M6, with the tightest area over bank 2. The top's buses had
routed with no adjustment before the tree, so the top now uses 0.10. The route then left
24 gcell edges over their adjusted capacity, all with free tracks::

    M4             1118123        405928           36.30%
    M6              833319        339744           40.77%
    Total          7765009       1792005           23.08%             1 /  2 / 24
    Tightest area (115.1, 153.9) (117.4, 156.2) um: 121% of what detailed routing can fill

A trial detailed route of that layout closed all but 29 violations. Twenty-five of them
were the spine's M7 straps, which ended right at the tiles' edges, against the tiles'
M7 blockage (0.072 um needed), and four were the clock pin, which was 0.064 um wide and
off the M7 track grid. The straps now stop 0.1 um short of the tiles, and the pin is
placed on the nearest M7 track at 0.032 um. The final route closed with no violation in
eleven passes (71 s on 8 threads).

=================  ============  ============  ==============  ===========
stage              setup ps      hold ps       area um2 (all)  overflow
=================  ============  ============  ==============  ===========
placement, ideal   +39.1         -4.9          50,352          n/a
tree, repaired     -3.4          +9.8          50,687          n/a
global route       -16.7         +8.1          52,160          24, free
detailed route     +2.1          +9.7          52,160          0 DRC
=================  ============  ============  ==============  ===========

Areas here count the tiles and the memories too. The worst setup path at the global route
ran from the intake to bank 0's address (-16.7 ps); on extracted wires it met. The GDS,
``build/rtu_top/rtu_top.gds``, holds the eight tiles from the tile's GDS, the north row
mirrored, and the memories as empty cells, since the kit has no layout for them.
