22: release 1.2
================

Release 1.2 is commit b93b27f. This is the record of its release run.

How it was run
--------------

A fresh clone of b93b27f, with its ``build`` a link to an empty folder, and the command
run under ``env -i`` with only ``PATH``, an empty ``HOME`` and ``FLOW_HOME``::

    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
      HOME=<empty folder> FLOW_HOME=/opt/orfs/flow \
      make signoff SIGNOFF_JOBS=12 CHECK_THREADS=8

========================  =====================================
started                   2026-12-23 20:10:15 UTC
ended                     2026-12-23 21:26:32 UTC
wall time                 76 min 17 s, exit status 2 (the top's scan flush, below)
========================  =====================================

The layout is run 21's last (h): the release run's ``13_eco.def`` of the top is byte for
byte the one built in the working tree for run 21, and the tile's is release 1.1's.

Verdicts
--------

::

    SIGNOFF PASS rtu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``--release`` allows nothing open, and its ``record`` check held every recorded figure
within 2% of ``runs/signoff.csv``. The three rows of ``signoff/pending`` have keys of the
project's own, which sign-off does not judge. The ``lock`` check read N/A in the clone,
which carries no locked copy; in the working checkout, beside the locked files, it
passed at both levels (``signoff run signoff/NAME.toml --only lock``: 3 of 3 items each).

Own checks
----------

::

    slvt: pass, rtu_tile 0.0% (0 of 17,972), rtu_top 0.0% (0 of 34,651), all levels 0.0% (0 of 178,427), limit 28%
    cells: pass, 178,427 in all levels (8 x 17,972 in rtu_tile + 34,651 of rtu_top's own), 0.80 of the planned 222,000
    floorplan: pass, tile utilization 58.5% (2,579 of 4,412 um2, target 58% +-4), tile 68.58 x 69.66 um, channels 10.76 to 10.76 um (limit 12)
    clock tree rtu_tile: insertion 203.8 to 213.7 ps (mean 209.2), skew 9.9 ps over 2173 registers, parasitics build/signoff/rtu_tile/parasitics/SS.spef
    clock tree rtu_top: insertion 433.4 to 461.8 ps (mean 447.0), skew 28.3 ps over 6438 registers, parasitics build/signoff/rtu_top/parasitics/SS.spef
    clock tree: pass, tile registers -12.4 ps from the top's at u_tile_6 (allowed 40); insertion tile 209.2 ps, top 447.0 ps; skew tile 9.9 ps, top 28.3 ps
    xcheck rtl: pass, BENCH PASS (build/checks/xcheck/rtl.log)
    xcheck netlist: pass, BENCH PASS (build/checks/xcheck/netlist.log)
    scan rtu_tile: pass, summary: 4 chains of 543 to 544 flops, 64 bits each at the traced length (build/checks/scan/rtu_tile.log)
    scan rtu_tile: longest chain: 544 flops, so 544 shift cycles load a pattern (build/checks/scan/rtu_tile_chains.txt)
    scan rtu_top: FAIL, chain 12: lock-up latch scan_lockup_6 is clocked from u_merge.u_output_gate.u_icg_copy4, and flop u_merge.bt_ray[41]$_DFF_P_ ahead of it from u_merge.u_output_gate.u_icg_copy3
    ir top: pass, VDD 2.39% (broadcast_root_op_matrix_160), VSS 2.16% (u_intake.recent_dispatch_slot\[6\]$_DFF_P_) at 1.25 x, 1.91% and 1.73% at 1 x (sign-off 1.78% and 1.65%), limit 3%
    ir tile positions: pass, 0 of 16 over the limit, worst u_tile_3 VDD 0.52% in the tile + 0.88% in the top = 1.39% at 1.25 x, limit 3% (build/checks/ir/summary.txt)
    flat timing slow: pass, setup 18.3 ps (total 0.0), hold 29.6 ps (total 0.0), 8 tiles linked flat
    flat timing fast: pass, setup 137.2 ps (total 0.0), hold 11.2 ps (total 0.0), 8 tiles linked flat
    equiv-tile: pass, build/equiv/rtu_tile_placed.v equals the RTL of rtu_tile with scan_en at 0
    hold buffers rtu_tile, tile operand inputs: 1215
    hold buffers rtu_tile, memory inputs: 0
    hold buffers rtu_tile, port registers: 12
    hold buffers rtu_tile, scan links: 110
    hold buffers rtu_tile, other: 9
    hold buffers rtu_tile, total: 1346
    hold buffers rtu_top, tile operand inputs: 0
    hold buffers rtu_top, memory inputs: 230
    hold buffers rtu_top, port registers: 4259
    hold buffers rtu_top, scan links: 230
    hold buffers rtu_top, other: 1328
    hold buffers rtu_top, total: 6047
    tile bench: pass, - Verilator: cpu 0.916 s on 1 threads; allocated 12 MB (build/tile/bench.log)
    mutant-proofs: pass
    clock tree                                        434      3.23
    hold buffers, all                                6047      2.06
    hold buffers, tile operand inputs                   2      0.00
    hold buffers, memory inputs                       469      0.21
    hold buffers, port registers                     4751      1.67
    hold buffers, scan links                          230      0.02
    hold buffers, other                               595      0.16
    census: 34,651 cells of rtu_top's own

Figures
-------

The own checks ran with ``make -k``, so each of them ran, and one failed: the top's scan
flush stopped at its rule that a lock-up latch hangs on the branch of the flop ahead of
it. ``scan_lockup_6`` in chain 12 is clocked from copy 4 of the output gate and
``u_merge.bt_ray[41]`` from copy 3, because the stitch predicts each flop's copy from
the 4 by 3 grid before the tree is built and legalizing then moved the flop into its
neighbour's region. The top's chains were therefore not shifted in simulation on this
layout; the tile's were, and passed. With the failed check, ``make signoff`` stopped
before ``make handoff``, which was then run in the same clone (43 s, 48 files in
``build/handoff``, listed in MANIFEST).

The hold table of ``make hold-table`` and the census count the top's hold buffers alike
(6,047), but part them differently, because the census traces through inverters as well:
the hold table gives 4,259 at the port registers and 1,328 others, the census 4,751 and
595.

==================================  ===============  ===============
figure (top)                        release 1.1      release 1.2
==================================  ===============  ===============
own cells (census)                  64,218           34,651
slew and fan-out buffers            35,943           7,540
hold buffers, on scan links         6,853, 3,935     6,047, 230
own power (census)                  60.99 mW         50.95 mW
sign-off power, whole block         162.2 mW         152.2 mW
setup at SS, hold at FF             +9.1, +11.8 ps   +18.9, +14.2 ps
flat timing, setup SS, hold FF      +7.5, +8.3 ps    +18.3, +11.2 ps
IR at peak, VDD, VSS                1.877%, 1.939%   1.784%, 1.647%
IR at 1.25 x, VDD, VSS              2.65%, 2.01%     2.39%, 2.16%
cell area (sign-off)                7,652 um2        5,291 um2
wire length (sign-off)              1,091 mm         1,045 mm
==================================  ===============  ===============

The tile's figures are release 1.1's: setup +23.7 ps, hold +11.2 ps, 10.16 mW. Sign-off's
mutant draws are those of release 1.1 too (top 30 of 30 and 20 of 20, tile 29 of 30 and
19 of 20); the draws with ``--seed 2`` to ``6`` were not repeated, since the RTL and the
bench are unchanged.
