29: the grade's tile utilization, and the grade on release 1.3.1
=================================================================

Run 26 left one target of release 1.4 missed: the grade's tile filled 62.8% of the
release's core (2,769 of 4,412 um2) against 58% +- 4. This run finds where the area
went, brings the tile to 61.0% with the kit's delay cells as hold buffers, and builds
both grade levels again, the top from release 1.3.1's sources (run 28), so that the
grade carries the mended crossings.

Where the area went
-------------------

The tile's cells by class, from the routed DEFs and the kit's LEF sizes:

==================  =====================  =====================  =====================
class               release 1.3 (909 ps)   grade, run 26          grade, this run
==================  =====================  =====================  =====================
logic               13,845 / 1,605 um2     15,220 / 1,750 um2     15,174 / 1,746 um2
flops               2,198 / 801 um2        2,198 / 802 um2        2,198 / 802 um2
hold buffers        1,346 / 111 um2        1,450 / 128 um2        792 / 54 um2
repair buffers      751 / 51 um2           696 / 48 um2           675 / 48 um2
tree and taps       839 / 45 um2           824 / 42 um2           840 / 41 um2
all                 18,979 / 2,612 um2     20,388 / 2,769 um2     19,679 / 2,690 um2
==================  =====================  =====================  =====================

The logic is 145 um2 larger at 833 ps, and the target needs 35 um2 back. Synthesis for
a longer period was tried first, each time with the grade's layout settings at 833 ps:

=================  ================  ================  ================
synthesis period   cells at route    setup at route    hold at route
=================  ================  ================  ================
833 ps (run 26)    2,769 um2         +21.6 ps          +13.0 ps
855 ps             2,779 um2         +15.8 ps          +12.1 ps
870 ps             2,785 um2         +7.4 ps           +11.4 ps
909 ps             2,664 um2         -6.9 ps           +12.6 ps
=================  ================  ================  ================

Placement started smaller each time (2,573 and 2,586 um2 against 2,604), and the
global route's repair took it back and more. At 909 ps the period is missed.

The hold buffers were the other part that had grown. The kit's list of cells the flow
must not use bars every fractional-drive cell (``*xp*``), the delay cells HB1xp67 to
HB4xp67 with them, so the hold repair strung BUFx2 and BUFx4. With the delay cells freed
for the tile (``flow/rtu_tile_1200.cfg.tcl``; the other fractional-drive cells stay
barred), the repair took 519 HB2xp67, 267 HB1xp67 and 6 others, 792 cells of 54 um2 for
1,450 of 128 um2. A first attempt came out at 2,765 um2 all the same: the global route's
port buffers count an input as bare when no cell named ``BUF*`` stands on it, so 641
inputs behind a delay cell got a port buffer (8 in run 26). ``flow/port_buffers.tcl``
now counts a delay cell as a buffer, and the tile came out at 2,690 um2.

The grade's top
---------------

``designs/rtu_top_1200.json`` now names release 1.3.1's sources, and the top was built
again with the new tile's views. Its global placement's repair put a ``CKINVDCx20`` on
``op_matrix[81]`` between the register and one tile, and the operand broadcast stopped
with "op_matrix[81] has several drivers", since it took only ``BUF`` and ``INV`` cells
for repeaters. ``flow/broadcast.tcl`` now takes a ``CKINV`` too, as an inverter; on
release 1.2's top the placement stage gives the same DEF as before.

Figures
-------

Sign-off with ``--record`` (both SIGNOFF PASS, 27 and 29 checks) and ``make
checks-grade`` (every check passes) in the working tree, on the layouts of commit
e30c3b2:

==========================================  ====================  ====================
figure                                      run 26                this run
==========================================  ====================  ====================
tile setup at SS / hold at FF, sign-off     +24.3 / +12.6 ps      +28.8 / +11.6 ps
tile power, sustained stream                11.80 mW              11.33 mW
tile static IR, worst rail                  0.149%                0.126%
tile utilization                            62.8%                 61.0%
top setup at SS / hold at FF, sign-off      +14.1 / +14.3 ps      +19.1 / +14.9 ps
top power with the tiles                    169.7 mW              165.3 mW
top static IR, worst rail                   1.35% (VSS)           1.43% (VDD)
flat timing, setup at SS / hold at FF       +8.2 / +12.6 ps       +25.7 / +11.6 ps
IR at 1.25 times peak, top / worst tile     1.56 / 1.50%          1.82 / 1.47%
top cells / SLVT cells                      32,729 / 514          31,369 / 463
clock insertion, tile / top, at SS          -                     171.7 / 391.2 ps
longest scan chain, top / tile              687 / 550             687 / 550
==========================================  ====================  ====================

The top's SLVT cells are 390 on ``u_intake``'s paths, 53 on ``u_merge``'s and the output
gate's 20 copies; they cost 4.61 uW of leakage at TT and 27.4 uW at SS (``make
grade-leakage``). The top's setup rose by 5 ps and its flat timing by 17.5 ps with the
new tile, whose port registers sit in a different place; which paths moved was not
traced.

Not checked or weak
-------------------

- The delay cells' sign-off hold is +11.6 ps at FF, 1 ps less than run 26's buffers
  with the same 13 ps aim.
- The top still takes BUF cells for hold (3,232 cells named as hold buffers on this
  layout); the delay cells were freed for the tile alone, where the area target binds.
- The top's cell census by class (``make grade-census``) was not run again on these
  layouts.
