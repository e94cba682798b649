17: release 1.0
================

Release 1.0 is commit d2a4991. This is the record of its release run.

How it was run
--------------

A fresh clone of d2a4991, with its ``build`` a link to an empty folder, and the
command run under ``env -i`` with only ``PATH``, an empty ``HOME`` and ``FLOW_HOME``::

    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
      HOME=<empty folder> FLOW_HOME=/opt/orfs/flow \
      make signoff SIGNOFF_JOBS=12 CHECK_THREADS=8

``make signoff`` synthesizes and lays out both levels, runs ``signoff run --release``
on the tile and then on the top, then ``make -k checks`` and ``make handoff``.

========================  =====================================
started                   2026-12-23 03:33:58 UTC
ended                     2026-12-23 04:45:02 UTC
wall time                 71 min 4 s, exit status 0
========================  =====================================

The layout is the same as run 16's: the release run's ``13_eco.def`` of both levels is
byte for byte the one built in the working tree for run 16.

Verdicts
--------

::

    SIGNOFF PASS rtu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``--release`` allows nothing open, and its ``record`` check held every recorded figure
within 2% of ``runs/signoff.csv`` (20 figures of the tile, 21 of the top, all passed).
The ``lock`` check read N/A in the clone, which carries no locked copy of the limits;
it passed in the working tree's sign-off of run 16, with the same limit files.

Own checks and hand-off
-----------------------

The result lines of the run (``runs/excerpts/checks.txt``)::

    slvt: pass, rtu_tile 0.0% (0 of 17,972), rtu_top 0.0% (0 of 64,218), all levels 0.0% (0 of 207,994), limit 28%
    cells: pass, 207,994 in all levels (8 x 17,972 in rtu_tile + 64,218 of rtu_top's own), 0.94 of the planned 222,000
    floorplan: pass, tile utilization 58.5% (2,579 of 4,412 um2, target 58% +-4), tile 68.58 x 69.66 um, channels 10.76 to 10.76 um (limit 12)
    clock tree: pass, tile registers -9.8 ps from the top's at u_tile_4 (allowed 40); insertion tile 209.2 ps, top 460.4 ps; skew tile 9.9 ps, top 32.4 ps
    xcheck rtl: pass, BENCH PASS (build/checks/xcheck/rtl.log)
    xcheck netlist: pass, BENCH PASS (build/checks/xcheck/netlist.log)
    scan rtu_tile: pass, summary: 4 chains of 543 to 544 flops, 64 bits each at the traced length (build/checks/scan/rtu_tile.log)
    scan rtu_top: pass, summary: 36 chains of 212 to 681 flops, 64 bits each at the traced length (build/checks/scan/rtu_top.log)
    ir top: pass, VDD 2.65% (rebuffer9656), VSS 2.01% (load_slew52121) at 1.25 x, 2.12% and 1.61% at 1 x (sign-off 1.88% and 1.94%), limit 3%
    ir tile positions: pass, 0 of 16 over the limit, worst u_tile_3 VDD 0.52% in the tile + 0.88% in the top = 1.40% at 1.25 x, limit 3% (build/checks/ir/summary.txt)
    flat timing slow: pass, setup 7.5 ps (total 0.0), hold 29.6 ps (total 0.0), 8 tiles linked flat
    flat timing fast: pass, setup 145.4 ps (total 0.0), hold 8.3 ps (total 0.0), 8 tiles linked flat
    equiv-tile: pass, build/equiv/rtu_tile_placed.v equals the RTL of rtu_tile with scan_en at 0
    hold buffers rtu_tile, total: 1346
    hold buffers rtu_top, total: 6853
    handoff: 48 files in build/handoff, listed in MANIFEST

The hand-off holds, for the top, the database, DEF, GDS (tiles merged at all eight
positions, the memories as empty cells), LEF, netlist, Liberty and SPEF at SS, TT and
FF, and the SDC of both modes; the same for the tile in ``rtu_tile/``; the IR maps of
every tile position and rail at 1.25 times peak and the top's own; the BIST runs on the
final netlist, passing and with a fault in bank 2; the scan chain tables of both levels;
and a MANIFEST of sizes and SHA-256 sums.

What differed from the README
-----------------------------

The README at d2a4991 still gave run 15's figures. Against the release run:

=====================================  ====================  ====================
figure                                 README at d2a4991     release run
=====================================  ====================  ====================
top setup / hold at sign-off           +3.7 / +11.7 ps       +9.1 / +11.8 ps
flat timing, setup (SS) / hold (FF)    -19.6 (miss) / +8.2   +7.5 / +8.3 ps
top IR at sign-off, VDD / VSS          1.980% / 1.939%       1.877% / 1.939%
IR at 1.25 x, top VDD / VSS            2.71% / 2.00%         2.65% / 2.01%
cells, all levels                      207,992               207,994
top's own cells                        64,216                64,218
top hold buffers                       6,851                 6,853
release 1.0                            not made              made, this record
=====================================  ====================  ====================

The changes come from run 16's post-route repair. Every other README figure (the
tile's slacks, power and IR, both levels' power, outline, bench figures, coverage,
mutants, scan, utilization and channels, clock tree) equals the release run's. The
README, the floorplan and integration documents and ``runs/excerpts/`` were then
corrected to the release run.
