16: flat timing closed by the post-route repair
===============================================

Run 15 signed off both levels, but the project's own flat timing (every tile's netlist
and parasitics linked into the top) missed at the slow corner by 19.6 ps on one path,
from bank 0's arbiter, the last flop of scan chain 2, to ``scan_out[2]``. This run
found why sign-off of the top and the flow passed that path, and closed flat timing in
the post-route repair alone, leaving every stage before it as it was. The top was
rebuilt at eight threads (``make top-final``) and signed off with ``--record``
(``signoff run signoff/rtu_top.toml -j 12 --record --out build/signoff/rtu_top``); the
tile was not touched.

Diagnosis
---------

The same path, three readings at SS:

=====================================  ===========================  ==========
view                                   output budget counted from   slack
=====================================  ===========================  ==========
the flow's repair (both corners)       ``u_intake.handoff_group``   +11.6 ps
sign-off of the top                    ``u_merge.bt_err[4]``        +35.0 ps
flat timing                            a register in ``u_tile_6``   -19.6 ps
=====================================  ===========================  ==========

Every view counts an output budget from the register nearest the registers' mean clock
arrival. Sign-off of the top and the flow see the top's 6,442 registers; flat timing
also sees the tiles' 17,384, whose mean (418.9 ps, midway between early and late) lies
10 ps before the top's own (429.1 ps). The register that flat timing chose had its
early arrival 21.6 ps before the flow's reference and shared less of the tree with the
launching register, so 14.7 ps less pessimism came back; the data, 14 buffers over
276 um from the spine centre to the north edge, arrived 5.2 ps sooner on sign-off's
parasitics than on the flow's. That is 31.1 ps in all. The output had been repaired
against the flow's view, and nothing in it asked for more.

Fix
---

The post-route repair (stage 13_eco) also reads ``constraints/rtu_top.eco.sdc``, which
neither sign-off nor flat timing reads. It gives every ``clk`` output of the top 30 ps
more outside than its budget, so the repair holds the outputs to flat timing's
reference.

With that alone, sign-off of the top fell to +0.9 ps and flat timing missed by 0.65 ps
on the operand broadcast into ``u_tile_4`` (``operand_word[121]`` to ``ray_q[121]``).
The flow's extraction had read those paths 5 to 11 ps better than sign-off's
(``op_ray[121]``: +12.1 ps in the flow, +0.9 ps at sign-off), and flat timing read them
1.6 ps worse still. The same file therefore also bounds every path into a tile 10 ps
inside the layout's bounds (640 ps, 600 ps for ``op_valid``).

Figures
-------

The post-route repair on the final layout, by the flow's extraction with
``constraints/rtu_top.eco.sdc`` read: -46.4 ps before (the paths into the tiles at
their 640 ps bound), +3.8 ps after two rounds, with 1,013 cells added, 945 resized and
10,396 nets rerouted (run 15: 1,011 added, 599 resized). The stages before it ran with
the settings of run 15, and the repair started from the same hold slacks (+29.2 ps at
SS, +9.5 ps at FF).

=====================================  ====================  ====================
figure                                 run 15                run 16
=====================================  ====================  ====================
top setup / hold at sign-off (SS/FF)   +3.7 / +11.7 ps       +9.1 / +11.8 ps
top setup, worst path at sign-off      into ``u_tile_4``     into ``u_tile_4``
                                                             (``op_ray[121]``)
top outputs, worst at sign-off         not taken             +72.3 ps (``bt_ray[32]``)
flat timing, setup (SS)                -19.6 ps              +7.5 ps
flat timing, hold (FF)                 +8.2 ps               +8.3 ps
top power, sustained stream            162.2 mW              162.2 mW
top IR at sign-off, VDD / VSS          1.980% / 1.939%       1.877% / 1.939%
top cell area                          7,648.9 um2           7,651.8 um2
=====================================  ====================  ====================

Sign-off of the top gave SIGNOFF PASS, 29 checks passed, the outline goal met.

Not checked or open
-------------------

- The top's setup slack at sign-off (+9.1 ps) still rests on the post-route repair,
  and the bounds it holds are the flow's own; the flow's extraction reads the long
  operand broadcast 5 to 11 ps better than sign-off's, which the repair's tighter bounds
  make up for rather than explain.
- The operand broadcast is still built of chains of small slew buffers (18 on the path
  into ``u_tile_4``); a buffered trunk on the upper layers was not tried.
