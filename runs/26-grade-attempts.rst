26: the 1.2 GHz grade, Vt plan and attempts at the top
=======================================================

Run 25's trial met 833 ps at the tile with LVT alone and left the top 21 ps short behind
its tree, in the intake's dispatch decode and in ``bt_ready``'s paths into the merge
unit. This run records the Vt plan, three attempts at the top's setup target of +10 ps,
the top's hold and supply, the grid change that the supply needed, and the final
layouts of both grade levels. The figures of
the final layouts are sign-off's own (``signoff run signoff/rtu_tile_1200.toml`` and
``rtu_top_1200.toml``, with ``--record``) and the own checks' (``make checks-grade``),
on the layouts of commit f4c21fa, which ``make grade-final`` rebuilds the same (the
tile's DEF was unchanged byte for byte through the top's later changes).

Tile
----

The tile takes no SLVT. Its hold repair aims at 13 ps (run 25's sign-off read +9.7 ps
where the flow aimed at 10), and its stages read their constraints again once they have
wires (``constraints_after_parasitics``), since the port budgets count from the register
nearest the mean clock arrival, which the wires move.

================================  ================  ================  ================
figure                            release 1.3       trial (run 25)    grade, final
================================  ================  ================  ================
flow, post-route, setup / hold    +17.3 / +11.8     +20.5 / +9.9      +21.6 / +13.0
sign-off, setup at SS             +25.6 ps          +27.7 ps          **+24.3 ps**
sign-off, hold at FF              +11.2 ps          +9.7 ps           **+12.6 ps**
sign-off power (sustained)        10.223 mW         11.733 mW         11.802 mW
synthesis cells                   15,766 (1.2)      17,329            17,329
sign-off verdict                  PASS              FAIL (hold goal)  PASS, 27 checks
================================  ================  ================  ================

Power rises 15% over release 1.3: 9% from the clock (909 to 833 ps at the same
activity per cycle) and the rest from the larger cells that synthesis and repair chose
for the shorter period (17,329 cells against 15,766, and 2,747 um2 of cells against
2,591).

Top: the Vt plan
----------------

``flow/vt_plan.tcl`` runs behind the tree and behind the global route, ahead of each
stage's repair. It takes every endpoint of ``u_intake`` and ``u_merge`` (register data
pins and the output gate's enables) under +40 ps, and swaps each combinational cell and
buffer on its worst path for its SLVT twin, three passes a stage. Registers, clock
gates, clock-tree buffers, the held port buffers and latches keep their flavour; the
stages' own repairs never choose SLVT (``dont_use``). On the final layout:

=======================  =========  =============  ===================================
stage                    endpoints  cells swapped  by the unit of the endpoint
=======================  =========  =============  ===================================
behind the tree          130        586            ``u_intake`` 497, ``u_merge`` 89
behind the global route  143        641            ``u_intake`` 453, ``u_merge`` 188
=======================  =========  =============  ===================================

The second stage swaps again the cells that the first stage's repair replaced or
added. The final netlist holds 514 SLVT cells at the top: 387 on ``u_intake``'s paths,
107 on ``u_merge``'s, and the output gate's 20 copies (``checks/slvt_share.py`` with the
plan's reports). That is 1.6% of the top's 32,729 cells and 0.3% of the block's
189,913, against the 28% limit; the tile has none. Their leakage (``make
grade-leakage``, each SLVT cell swapped back to its LVT twin in the same session):
4.95 uW more at the typical corner (0.9% of the top's 530 uW, most of it the
memories') and 29.2 uW more at the slow one (4.4% of 659 uW). The fill step also took
603 SLVT filler and decap cells, which carry no logic and which the kit's views give no
leakage; the count is the fill's own choice among the flavours that the level reads.

Top: attempts at +10 ps
-----------------------

Each attempt was judged at the tree and global route and then routed, since the top
takes 8 minutes to route here; sign-off ran where the flow's figure was near the aim.
Flow figures are the slow corner's setup after each stage's repair, ps; "3h" is
attempt 3 with the hold repair at 14 ps.

=========================================  ======  ============  =========================
layout                                     tree    final (hold)  sign-off setup / hold
=========================================  ======  ============  =========================
trial, LVT only (run 25)                   -21.1   +6.2          not run
1: Vt plan at 30 ps, constraints read      n/a     +3.5          +2.3 / +14.8, timing only
again on wires
2: gate copies SLVT over 5 x 4 regions,    n/a     +3.2          not run
Vt plan at 40 ps
3: a delay cell ahead of the 14 leaf       n/a     +3.8 (10.1)   +4.3 / +9.95, timing only
buffers of the port registers
3h                                         -15.9   +5.3 (9.3)    +3.3 / +14.5, drop 2.12%
3h, every x12 and x16 tree buffer held     n/a     -5.6 (8.4)    not run
between straps
3h, leaf buffers held between straps       n/a     +4.5 (15.2)   +3.6 / +15.9, drop 2.18%
3h, tree buffers started between straps    -15.9   +4.2 (16.7)   +2.2 / +15.7, drop 2.003%
final: as above, spine M7 at 5.4 um a net  +4.0    +6.3 (14.3)   **+14.1 / +14.3**, drop
                                                                 1.22%, SIGNOFF PASS
=========================================  ======  ============  =========================

The flow's final figure of the last two rows reads the top's outputs against the
repair's own bound, 18 ps tighter than sign-off's (the floorplan document, Port
budgets). The trial's figure was read against budgets whose reference register was
chosen before the wires; read as sign-off reads them (attempt 1 on) the same layout
would have stood about 13 ps lower (run 25).

- Attempt 1 closed the dispatch decode, which the trial left at -16 ps: the plan's
  SLVT on the OR3, OA332 and AND3 stages behind ``dsp_slot`` and ``dsp_valid`` gave it
  +25 ps at the tree. The worst path became ``bt_ready`` into the enables of the output
  gate's copies: 541 ps of budget, a 105 ps cone already SLVT, and the copies' clock
  pins 109 ps ahead of the reference register with a 48 ps setup time of the gate.
- Attempt 2 took SLVT gate copies (their setup is about 10 ps shorter in the kit's
  tables) over 5 x 4 regions, whose shallower trees put each copy's clock pin later. The
  gating checks gained, and ``bt_ready``'s decode into ``u_merge.buffer_write`` and
  ``buffer_count`` took the worst place at +3.2 ps.
- Attempt 3 put one ``BUFx2_ASAP7_75t_R`` ahead of each of the 14 leaf buffers that
  clock the port registers of the merge's buffer decode and of the intake's dispatch
  and hand-off groups, which stood 58 to 88 ps ahead of the reference. They moved about
  25 ps later, but the repair's own hold buffers on ``bt_ready`` (the same registers at
  the fast corner, 0 ps minimum input delay) took most of the gain back.

In each of the three attempts the worst paths start at ``bt_ready`` or ``dsp_valid``
and end one level of logic later in a clock gate's enable or a decode register of the
merge's output buffer or the intake's dispatch group. The budget leaves them 292 and
416 ps, the clock tree puts their registers and gates early (a gate's clock pin stands
one level above its registers), and the cones are already SLVT. After three attempts
the best sign-off figure was +4.3 ps (attempt 3, timing only), limited at the
post-route stage, where the flow read them at +3 to +5 ps and sign-off at +2 to +4.
The change that would have lifted it is one to the RTL, which the grade excludes:
register ``bt_ready`` (and ``dsp_valid`` with the dispatch slot decode) at the port,
with one more entry in the merge's output skid buffer for the extra cycle of ready
latency.

The grid change that the supply needed (below) then moved the whole top: the same
settings with the spine's M7 straps twice as dense read +4.0 ps behind the tree where
3h read -15.9, +20.1 ps after detailed routing, and **+14.1 ps at sign-off**, with the
worst paths still ``bt_ready`` into the output gate (+14.1) and the merge's buffer count
(+14.4). The top's mean clock arrival at SS fell from 465.2 to 428.1 ps and its skew
from 68.7 to 56.1 ps. The cause of the shorter tree was not traced: the denser straps
change the placement around their via stacks and the moves of the tree's buffers (now
at most 1.35 um), and the tree builder's result follows them. The setup target is met
on this layout, so no row stands in ``signoff/pending`` for it; since the gain is not
understood, a later change to the top may lose it. The post-route repair still costs
setup: it took the top from +20.1 to +6.3 ps in the flow's reading while its hold
repair went from +5.4 to +14.3 ps at FF.

Top: hold
---------

Attempt 3 read +9.95 ps of hold at FF at sign-off where the flow aimed at 10 and read
10.1; the top's hold repair now aims at 14 ps, and the final top reads +14.3 ps.

Top: supply
-----------

The first full sign-off of the grade top (3h) failed ``ir``: 2.12% of static drop on
VDD against the 2.0% share, 14.8 mV at ``clkbuf_leaf_31__08087_``, a ``BUFx16f`` leaf
buffer of the tree at the south-west corner of ``u_bank_2``. With the tiles' own power
counted (``levels``), the top drew 169.5 mW against release 1.3's 151.7 mW and the drop
read 2.16%. The own IR check read the top at 2.94% at 1.25 times peak, just under its
3% limit.

The map (``make checks-grade``, ``top_VDD.png``) puts the worst drop at the four
corners of the operand gap between banks 1 and 2, where release 1.3 also has its worst
(1.63%): the tree's strongest buffers, the operand registers and the broadcast's roots
stand there in the rows along the banks' edges. The spine's M7 straps alternated VDD
and VSS every 5.4 um, and each cell draws its current along its row's M1 and M2 rails
to the nearest straps of each net. The buffer stood at x = 169.2 to 170.4 um, under the
VSS strap at 170.1 and midway between the VDD straps at 164.7 and 175.5, the longest
rail path to VDD there is.

First the tree's buffers were moved, the grid kept. For a load between two feeds
10.8 um apart the rail resistance goes as a(10.8 - a)/10.8, so a buffer midway between
a VDD and a VSS strap has about three quarters of the worst case on each rail
(``tree_buffer_straps``). Held there for good, every x12 and x16 buffer of the tree
cost the gating check of ``bt_ready`` 8 ps in the flow; the leaf buffers alone left the
drop at 2.18%, with a broadcast root inverter on the same spot; started there and then
freed, the buffer went back under its VSS strap and the drop read 2.003% (with the
tiles' power; 1.959% in a first reading that ran while the tile's own sign-off was
running, so that ``levels`` found no tile run and the tiles counted no power). The
spot, not the buffer, was short of VDD.

So the grid is sized from the grade's figures: the spine's M7 straps stand at 5.4 um a
net instead of 10.8 (``m7_strap`` in the grade's settings), 0.544 um wide, so that no
cell is more than 2.7 um of rail from a strap of either net; they take 20% of M7 where
they took 10%. The banks' M5 straps, placed from the M7 pitch, still fall between the
M7 straps, so no via stack runs along them. Outline, pins, M8, M9 and the bump map are
the release's, and the tree's buffers still start between straps. Sign-off of the
final top: **1.22% on VDD** (8.5 mV, at ``clkbuf_leaf_20__08087_`` by the same bank
corner) and **1.35% on VSS** (9.5 mV), against 1.63% and 1.68% on release 1.3 at
151.7 mW. Global and detailed routing had no overflow and no violations.

Final figures
-------------

Sign-off of the final layouts (``--record`` rows in ``runs/signoff.csv``):

===================================  =====================  =======================
figure                               tile                   top
===================================  =====================  =======================
verdict                              PASS, 27 checks        PASS, 29 checks
setup at SS / hold at FF             +24.3 / +12.6 ps       +14.1 / +14.3 ps
worst setup path                     ``op_valid`` into a    ``bt_ready`` into the
                                     first-stage gate       output gate's enable
power, sustained stream (TT)         11.80 mW (10.22)       169.7 mW with its tiles
                                                            (151.7)
static drop VDD / VSS                0.143 / 0.149%         1.22 / 1.35%
clock arrival of ``clk``, SS         217 ps insertion       428.1 ps (389.4)
top skew / port skew at SS           n/a                    56.1 / 27.6 ps
SLVT cells                           0                      514 (1.6%)
===================================  =====================  =======================

Release 1.3's figures in brackets. The own checks on the grade (``make checks-grade``,
commit f4c21fa's layouts):

=================================  ===================================================
check                              result
=================================  ===================================================
SLVT share                         pass: tile 0%, top 1.6%, block 0.3% (limit 28%)
cell count                         pass: 189,913 in all levels, 0.86 of the plan
floorplan targets                  **fail**: tile utilization 62.8% (2,769 of 4,412
                                   um2) against 58% +- 4; channels 10.76 um, outline
                                   68.58 x 69.66 um as the release
clock tree                         pass: tile registers -16.8 ps from the top's at
                                   ``u_tile_6`` (allowed 40); top skew 47.2 ps
four-state control outputs         pass on RTL and on the final netlists
scan                               pass: tile chains 549 to 550 flops, top 36 chains
                                   of 212 to 687, each flushed at its traced length
IR at 1.25 times peak              pass: top 1.56% VDD, 1.48% VSS; worst tile position
                                   ``u_tile_3`` VDD 1.50% (0.49% tile + 1.01% top)
flat timing, both levels           pass: setup +8.2 ps at SS, hold +12.6 ps at FF
routed tile against patched RTL    pass: equivalent with ``scan_en`` at 0
tile bench, mutant proofs          pass
hand-off                           48 files in ``build/handoff_1200``
=================================  ===================================================

The floorplan target fails because the outline is the release's and the grade's tile
cells are 7% larger (2,769 against 2,591 um2): the outline and the utilization band
cannot both hold at this cell area. The 62% edge of the band needs 35 um2 less. A
first probe, ``repair_timing -recover_power 100`` with a 12 ps setup margin on the
routed grade tile (+21.6 ps in the flow), changed no cell; a smaller hold margin (the
tile has 1,450 hold buffers at a 13 ps aim) or synthesis for area were not tried.

Cells by class (``make census`` with the grade's checks for the top, ``make
grade-tile-census`` for the tile), release 1.3 against the grade:

============================  ===============  ===============  ================  ================
class                         tile, 1.3        tile, grade      top, 1.3          top, grade
============================  ===============  ===============  ================  ================
logic                         13,817           15,192           13,664            13,718
flip-flops                    2,198            2,198            6,694             6,702
clock tree                    119              104              562               434
slew and fan-out buffers      751              696              7,022             7,337
hold buffers                  1,346            1,450            3,157             4,488
of them at port registers     1,227            1,299            2,740             3,342
of them on scan links         110              138              129               401
all                           18,239           19,648           31,148            32,729
============================  ===============  ===============  ================  ================

- The tile's logic rises by 1,375 cells: synthesis at 833 ps took faster, larger
  structures (17,329 cells against 15,766 at 909 ps). Its hold buffers rise by 104,
  since the repair aims at 13 ps instead of 10.
- The top's hold buffers rise by 1,331: the repair aims at 14 ps instead of 10, and the
  port registers behind ``bt_ready`` and the dispatch, which the tree puts early, need
  more of it (+602); the scan links take 272 more at the larger margin. Its slew and
  fan-out buffers rise by 315, mostly on scan (+131) and other nets (+148). Its tree
  has 128 fewer cells: the denser grid changed the tree (above).

Not done here
-------------

- The grade's tile misses the utilization target (62.8% against 58% +- 4) in the
  release's outline, so ``make checks-grade`` and therefore ``make signoff`` end with
  that failure.
- The cause of the top's setup gain with the denser grid was not traced.
- The trial's top was not signed off; attempts 1 and 3 were signed off for timing
  only (``--only timing``), attempt 2 and the held-buffer variants not at all.
