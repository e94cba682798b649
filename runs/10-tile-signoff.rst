10: tile sign-off
=================

Command: ``signoff run signoff/rtu_tile.toml -j 8 --record --out build/signoff/rtu_tile``,
on ``build/rtu_tile/12_route.def`` and ``build/rtu_tile/rtu_tile.gds``. A whole run takes
about 18 minutes, most of it in the bench, the mutants and DRC.

The first run failed in four ways::

    ERROR bench   the bench does not build: %Error-MODMISSING: rtl/rtu_bank_ram.sv:31:3:
                  Cannot find file containing module: 'fakeram7_64x256'
    FAIL  structure  fail unread_input: 5 unread inputs not listed under [[allow]]
                  what = "unread_input": op_err[15], op_err[31], op_err[47], op_err[63], test_mode
    FAIL  electrical fail port_buffers: 3 ports meet logic with no buffer or pad between:
                  op_valid, scan_out[2], scan_out[3]
    ERROR record  runs/signoff.csv has no row for rtu_tile

The tile is tested where it stands, by the whole unit's testbench, which needs the
memory's model: the tile's configuration now names it. The error terms are
non-negative, so the tile never reads their sign bits, and its clock gates take
``scan_en``, not ``test_mode``; both are listed as allowed with that reason. The port
buffers are in the flow now (run 08), and the run is made with ``--record``. Every
other check passed on the first run, DRC and LVS included.

The second run signs the tile off::

    PASS  slack        30 of 30 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: 41724 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS rtu_tile: 26 passed

=======================  ==========  ==========  ==========
slack                    SS          TT          FF
=======================  ==========  ==========  ==========
setup, func              +5.3 ps     +70.4 ps    +104.9 ps
hold, func               +27.2 ps    +18.4 ps    +8.0 ps
setup, shift             +5.75 ns    +5.81 ns    +5.85 ns
hold, shift              +27.2 ps    +18.4 ps    +8.0 ps
=======================  ==========  ==========  ==========

The worst setup path at every corner is ``op_valid`` to a copy of the first stage's
clock gate, and the worst hold at the fast corner is an operand input
(``op_ray[104]`` to ``ray_q[104]``).

=====================  ==================================================
figure                 value
=====================  ==================================================
power, workload        8.50 mW at TT (internal 5.03, switching 3.46,
                       clock 0.94, leakage 0.008)
IR drop                VDD 0.154% (1.08 mV), VSS 0.136% (0.95 mV),
                       limit 0.4%
cell area              2,628 um2 in a core of 4,412 um2
wire                   79,808 um
router violations      0
=====================  ==================================================

The workload's power is a sixth of the vectorless 51.6 mW that the grid was sized for
(run 03), so the tile's drop is well inside its share. The mutants check passes with six
survivors noted, which are the bench's to kill. Nothing of the tile is pending.
