14: closure at both levels
===========================

This pass took the top from one failing rule to a full pass, moved power and IR to the
peak power of the specification, and ran the own checks on the routed levels for the
first time. Both levels were built at eight threads (``make tile-final top-final``, 7.5
minutes in all from an empty build folder), then signed off with ``--record``:
``signoff run signoff/rtu_tile.toml -j 8 --record --out build/signoff/rtu_tile`` and the
same for ``rtu_top``. The own checks ran with ``make -k checks CHECK_THREADS=4``.

V6 spacing in the spine
-----------------------

The spine's M2 to M7 connect now takes the cut pitch of 0.34 by 0.08 um that the tile
and the banks already had. The 28,888 V6.S.1-2-3 markers of run 12 are gone, and the
pending row went with them.

Peak power
----------

The specification defines peak power as the workload's sustained stream, a hand-off
every cycle. Sign-off had averaged the power over the whole workload run, whose reset,
set-up and drain take 984 of its 3,438 ns. The bench already printed the stream's
window (``sustained_start_ns``, ``sustained_end_ns``), and both sign-off configurations
now take power and IR over that window only.

=============  ===================  ===================
level          whole run            sustained stream
=============  ===================  ===================
tile           8.50 mW              10.61 mW
top, all       138.8 mW             163.7 mW
=============  ===================  ===================

The grid was not changed for it. The top's drop rose from 1.79% to 1.84% (VDD) and
from 1.88% to 1.92% (VSS), inside the 2.0% share, and the tile's from 0.154% to 0.190%.

Port buffers and the port skew
------------------------------

The first sign-off of the rebuilt top failed two checks that had passed in run 12::

    FAIL  electrical  fail port_buffers: 2 ports meet logic with no buffer or pad
                      between: apb_pwdata[0], apb_pwdata[1]
    FAIL  clocks      fail port_skew/func/SS/clk: 0.048963 ns (at most 0.04545),
                      u_merge.buffer_read[1]$_SDFFE_PP0P_/CLK at 0.5113, mean 0.4623

The two APB inputs drove a repair buffer when the port buffers were placed ahead of the
tree, and a later setup repair took that buffer out. The port buffers are now placed
again after the repairs at global route, which found exactly these two.

The six latest registers of the tree (the output buffer's count and read pointer, the
advance register A1 and two operand valid bits) hung behind ``clkbuf_6_15__f_clk``, a
BUFx2 that drove 12 fF at 94 ps of slew and 70 ps of delay. The tree step now replaces
every BUFx2 of the top's tree with a BUFx4 before the repairs (17 buffers). The latest
register then sat at 0.4965 ns against a mean of 0.4625 ns.

Own checks on the routed levels
-------------------------------

Flat timing first failed by 427 ps, because the script read the SDC with ideal clock
budgets. With the port budgets counted from the mean clock arrival, as the layout and
sign-off read them, it passes. Flat hold at the fast corner is 3.2 ps, against 8.0 and
8.9 ps at each level alone, so crossing the tile boundary costs about 5 ps of hold.

The eight-position tile IR script used to scale a vectorless estimate to the tile's
power. It now gives each cell the power that the tile's sign-off run found for it on the
sustained stream, and takes the top's drop at each tile from the top's sign-off IR
run. Fed only at the top's M7 to M8 vias, the tile drops 0.36% (VDD) and 0.40% (VSS),
about twice what sign-off reads with the tile fed over its whole pins. The VSS figure
is 0.396%, just inside the 0.4% share. The worst position is ``u_tile_3`` on VDD, with
0.79% from the top, 1.15% in all, which is 1.44% at 1.25 times the power, against 3%.
With every cell's power tripled, the check failed as it should (tile 0.77%, over its
share). The solver is not linear in the power here: three times the power gave 2.1
times the drop, so the check never scales a solve.

==========  =====  ======  ======  ======  ===========
position    net    tile %  top %   sum %   at 1.25 x %
==========  =====  ======  ======  ======  ===========
u_tile_0    VDD    0.36    0.32    0.69    0.86
u_tile_3    VDD    0.36    0.79    1.15    1.44
u_tile_7    VDD    0.36    0.65    1.01    1.26
u_tile_1    VSS    0.40    0.49    0.89    1.11
u_tile_5    VSS    0.39    0.49    0.88    1.10
==========  =====  ======  ======  ======  ===========

The full table is ``build/checks/ir/summary.txt``. The tiles of one row share their
feed points, so the four IR maps in ``doc/images/`` (south and north row, each rail)
cover all eight positions, and the positions differ only by the top's share.

Results
-------

Both levels give ``SIGNOFF PASS``, in both modes at the slow, typical and fast
corners::

    SIGNOFF PASS rtu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
                 levels, goals, faults, record
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                 record

``record`` is not applicable because these runs wrote ``runs/signoff.csv``. A whole run
took 12 minutes for the tile and 37 for the top.

=========================  ==========================  ==========================
figure                     tile                        top
=========================  ==========================  ==========================
setup, SS                  +5.3 ps                     +18.4 ps (``bt_ready`` to a
                                                       copy of the output gate)
hold, FF                   +8.0 ps                     +9.0 ps
port skew, SS (of 45 ps)   6.1 ps                      32.2 ps
clock slew, TT (of 60 ps)  28.1 ps                     29.5 ps
power, sustained stream    10.61 mW                    163.7 mW (118.1 in tiles and
                                                       memories)
IR drop VDD / VSS          0.190% / 0.168% (of 0.4%)   1.840% / 1.918% (of 2.0%)
coverage, lines/branches   98.8% / 96.6%               99.6% / 98.0%
mutants, all/control       29 of 30 / 19 of 20         30 of 30 / 20 of 20
cell area                  2,628 um2                   7,681 um2 (own cells)
router violations, DRC     0, pass                     0, pass
=========================  ==========================  ==========================

The own checks, with the two sign-off runs above as their inputs::

    slvt: pass, all levels 0.0% (0 of 209,377), limit 28%
    cells: pass, 209,377 in all levels (8 x 18,692 in rtu_tile + 59,841 of rtu_top's own)
    floorplan: pass, tile utilization 60.1%, channels 10.76 to 10.76 um (limit 12)
    clock tree: pass, tile registers -10.5 ps from the top's at u_tile_0 (allowed 40);
                insertion tile 209.1 ps, top 495.2 ps; skew tile 10.1 ps, top 49.7 ps
    xcheck rtl: pass / xcheck netlist: pass
    scan rtu_top: pass, 36 chains of 212 to 2,144 flops, 64 bits each at the traced length
    tile ir: pass, worst u_tile_3 VDD 1.15% in all, 1.44% at 1.25 x (limit 3.0%)
    flat timing slow: pass, setup 12.5 ps, hold 8.3 ps
    flat timing fast: pass, setup 148.5 ps, hold 3.2 ps
    equiv-tile: pass

Sign-off's DRC judges a sample of windows, 180 of the top's 896 and 36 of the tile's 49.
Two more draws of the top (``--only drc --seed 2`` and ``--seed 3``) and one of the
tile (``--seed 2``) passed too.

``make signoff`` was then run in a fresh clone of commit 7becd80, with an empty home
folder: every level from an empty build folder, both sign-off runs, the own checks and
the hand-off views, in 63 minutes on 15 cores. Both levels gave ``SIGNOFF PASS`` with
``record`` compared against ``runs/signoff.csv`` within its 2%, and every own check gave
the same result line as above. The clone has no locked limits beside it, so ``lock``
was not applicable there; it passed in the runs above.

The top's cell count rose from 41,767 at placement to 59,841 at the end of the flow,
mostly hold buffers on the inputs of the spine's registers and memories, as run 11
describes. The total of 209,377 is 0.94 of the plan's 222,000.

Not checked or open
-------------------

The memories have typical timing and power views only, so paths through them and their
5 mW are estimates, as sign-off notes. The tile's ``rtl`` check passes, but 47 of its
6,526 compare points rest on 20,000 random cycles rather than a proof. The scan chains
of the top are not balanced against the tiles' (212 to 2,144 flops against 544), since
the 36 scan ports are fixed and the top's own 6,400 flops share four of them.
