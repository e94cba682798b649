Floorplan and power grid
========================

The unit is laid out in two levels. The tile is hardened once and placed eight times;
the top holds the spine logic, the four ray-state banks and the tiles. Both levels are
built by the scripts in ``flow/`` (``make flow-tile``, ``make flow-top``), whose
settings are kept by stage in ``flow/rtu_tile.cfg.tcl`` and ``flow/rtu_top.cfg.tcl``.
The sizes below are derived from the netlists and the placed databases, and the runs
that fixed them are recorded in ``runs/``.

.. image:: images/rtu_top_placed.png
   :width: 60%

Tile
----

Size
~~~~

The floorplan script sizes the tile afresh from its netlist at every run, so a change
of the RTL resizes the tile. The core is square and the cell area is grown by the scan
flops that replace the plain ones and by the buffers still to come.

==========================================  ==================
quantity                                    value
==========================================  ==================
cells and flip-flops after synthesis        15,767 and 2,173
cell area after synthesis                   2,196.9 um2
scan flops in place of plain ones           +158.4 um2
growth to the end of the flow               x 1.08
grown cell area                             2,543.7 um2
utilization after growth                    58%
core                                        66.42 um square
die (core margin 1.08 um, 2.16 um north)    68.58 x 69.66 um
cell area placed, taps and repair included  2,422 um2 (55%)
cell area routed, tree and hold included     2,628 um2 (60%)
==========================================  ==================

The growth factor is 1.03 measured from the scan netlist to the repaired placement,
times about 1.05 that we expect for the clock tree and the hold buffers. The routed tile
grew by 1.085 from its placement instead, mostly by the 2,100 hold buffers on the
operand inputs (see Clock tree below), and stands at 60%. It routed with no violation,
so the growth factor is kept. The plan's
estimate of 26,000 cells was not reached: the tile has 16,281 placed cells, so it is
smaller than the planned 87 um and the top shrinks with it.

Pins
~~~~

All 706 ports lie on the north edge, which faces the spine. In the south row that edge
is north; the north row is mirrored, so it faces south there. Pins alternate between M3
and M5 in x, are 0.4 um long, and run west to east in the order of this table, with
the clock in the middle of the inputs and the outputs at the east end.

===========================================================  =====  =========
ports                                                        count  direction
===========================================================  =====  =========
``op_matrix``, ``op_ray``, ``op_err``                        640    in
``op_coord``, ``op_valid``, ``advance``, ``rst_n``           6      in
``scan_en``, ``test_mode``, ``scan_in``                      6      in
``clk``                                                      1      in
``res_valid``, ``res_value``, ``res_error``, ``scan_out``    53     out
===========================================================  =====  =========

The M5 straps of the grid run north to south and would block an M5 pin above them, so
the pin placement skips the columns of the strap pairs and moves the next pin to the
nearest free track east of its neighbour. The core stands 2.16 um back from the north
edge, where the straps stop, so the pin band holds pins and routes only.

Port budgets
~~~~~~~~~~~~

Every tile input is registered at the port and every output leaves from a register,
so the tile needs little of the period at its ports and the spine gets most of it. We
derive the spine's side from the top floorplan below. A repeated M4/M6 wire at the
slow corner costs about 0.7 ps/um with ``BUFx4_ASAP7_75t_L`` every 100 um (49 to 58 ps
per buffer from the kit's tables, 11 ps of wire by the kit's RC). The clock-to-output of
a scan flop is 84 ps, a fan-out tree to eight tiles adds two buffers (90 ps), and we
allow 40 ps of skew between the top's clock tree and the tile's.

==============================  ======================  ==========  ===========  =======
ports                           farthest path           spine need  spine share  tile
==============================  ======================  ==========  ===========  =======
``op_*`` in                     operand register at     383 ps      650 ps       232 ps
                                the spine centre to
                                ``u_tile_0``, 218 um
``advance``, ``rst_n`` in       A1 at the east end to   491 ps      650 ps       232 ps
                                ``u_tile_4``, 365 um
``res_*`` out                   ``u_tile_0`` to the     357 ps      650 ps       232 ps
                                merge register, 293 um
``scan_*`` (functional mode)    static                  none        650 ps       232 ps
every port (scan shift)         tester                  none        4 ns         6 ns
==============================  ======================  ==========  ===========  =======

The spine need is the sum of clock-to-output, wire, fan-out or merge selection (70 ps)
and skew, with the 5% late derate. The tile's share is 909 ps less the spine's share
and the 27 ps setup uncertainty; the tile itself needs 50 to 80 ps of it (an input
buffer, under 10 um of wire and the setup time, or clock-to-output and an output
buffer). The budgets stand in the tile's SDC (``constraints/rtu_tile.func.sdc``) and in
its sign-off configuration.

``op_valid`` is the exception. It opens the clock gates of the tile's first stage (see
Clock tree), whose 52 ps setup time and early clock leave it less of the tile's share
than a register has, and in run 15 the tile missed that path by 0.7 ps at the full
650 ps. The spine therefore delivers ``op_valid`` by 610 ps, which its single net
fanned out to eight tiles meets easily, and the top's layout bounds it there.

The tile's timing views carry its real setup times (44 ps), far below its 232 ps
share, so the top could spend the tile's share without failing a check. The top's
layout therefore also reads ``constraints/rtu_top.budgets.sdc``, which bounds every
path into a tile at 650 ps; sign-off does not read it. On the placed top the operands
now reach the tiles 394 to 507 ps after the clock, the advance 230 to 445 ps, and the
results reach the merge register 181 to 531 ps after the tile's clock
(``runs/06-top-budgets.rst``).

The block's own outputs are timed at sign-off of the top against the mean clock arrival
of the top's registers alone, while the block's mean also holds the tiles' 17,384
registers. Flat timing sees them. Both views take the register nearest that mean as the
output's reference, and an output's required time at the slow corner counts from the
reference's early arrival. On the release layout (SS) the numbers are:

==================================  ==============  =============  ==============
view                                mean arrival    reference      early arrival
==================================  ==============  =============  ==============
the flow and sign-off of the top    429.0 ps        top register   407.6 ps
flat timing                         421.6 ps        tile register  389.6 ps
==================================  ==============  =============  ==============

The means differ by 7.4 ps. A top register is reached by cells and wires that all take
the 5% early derate, so its early arrival is 0.95 of its latency. The tile register that
flat timing picks stands 31.9 ps either side of its midpoint, against 21.5 ps for a top
register, so its early arrival lies 18 ps before the top's reference in all. The
post-route repair therefore reads ``constraints/rtu_top.eco.sdc``, which gives every
``clk`` output of the top 18 ps more outside than its budget. Flat timing gives back
part of that as common-path credit where the launching register shares the tree with
the tile's reference, so the bound is safe rather than exact. Neither sign-off nor flat
timing reads the file (``runs/16-flat-timing.rst``, ``runs/20-flow-correlation.rst``).

Clock tree
~~~~~~~~~~

The tile's clock tree has five levels and reaches its 2,173 flops 204 to 211 ps after
the clock pin at the slow corner, with 6 ps of skew. Its views carry that latency
(``max_clock_tree_path``), and the top's tree balances against it.

One path needs the tree's help. ``op_valid`` opens the clock gate of the first stage
straight from the port, and that gate drives the 648 port registers. A gate with so many
flops behind it stands about 150 ps ahead of them in the tree, and a clock gate's setup
time (68 ps in RVT) is far above a flop's, so the 232 ps share of the port cannot pay for
it. Before the tree is built, the flow therefore copies this gate twelve times over a
grid of 4 by 3 regions, each copy driving the 54 or so port registers of its region,
and takes the gate and its copies in LVT. Each copy then needs a shallow tree of its
own and stands later. The path meets the clock by 5 ps at sign-off, and it is the
tile's worst (``runs/08-tile-clock-tree.rst``).

Every port that meets a logic gate gets a buffer of its own before the tree:
``op_valid``, ``rst_n``, and the outputs ``res_valid`` and ``scan_out`` whose drivers
also feed logic.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

Every operand bit, the advance and the reset leave a spine register and pass the
broadcast buffers, so they never reach a tile at the clock edge. We take the minimum
from the routed top of run 14 at the fast corner: the earliest arrival at any of the
eight tiles, counted from that tile's mean register clock arrival (its clock pin's
arrival plus the tile's own mean insertion delay of 104 ps), less a margin of 10 ps.

======================  ======================  ===========  ========
ports                   earliest arrival        margin       minimum
======================  ======================  ===========  ========
``op_*``                33 ps (``u_tile_5``,    10 ps        23 ps
                        ``op_valid``)
``advance``, ``rst_n``  85 ps (``u_tile_5``,    10 ps        75 ps
                        ``advance``)
======================  ======================  ===========  ========

The same minimums hold in scan shift, where the same registers drive the same wires.
Before, the shift mode left these ports at 0, and since the timer checks a scan flop's
data pin in shift mode too, most of the tile's hold buffers sat there. The tile's
timing views carry the hold its ports still need, so the top is held to it without a
constraint of its own, and flat timing at the fast corner checks every boundary path
with both levels' parasitics (``runs/15-hold-at-cause.rst``).

The operand registers still need about two hold buffers an input. They are clocked
about 20 ps after the mean, because they sit behind the copies of the first stage's
clock gate, which stand late in the tree for the sake of ``op_valid`` (see Clock tree).

Power grid
~~~~~~~~~~

==========  ========================================  =============  ==================
layer       shapes                                    pitch per net  metal share
==========  ========================================  =============  ==================
M1, M2      rails on the rows, 0.018 um               0.54 um        rails
M5          VDD/VSS pairs, 0.216 um, 0.072 um apart   2.7 um         16%
M6          0.576 um alternating straps               5.4 um         21%
M7          0.544 um alternating straps, supply pins  2.7 um         40%
==========  ========================================  =============  ==================

M7 carries no tile signals, so its straps are dense and form the supply pins that the
top lands on. M6 keeps four fifths of its tracks for the long wires of the multiplier
arrays. M5 is the tightest layer for the drop (``runs/03-tile-grid.rst``), and its pairs
sit in columns that the pins leave free. The M6 to M7 vias use a cut pitch of 0.34 by
0.08 um, because the default array puts its cuts closer than the V6 spacing rule.

Top
---

Die and macros
~~~~~~~~~~~~~~

The top is a wide rectangle: two rows of four tiles about a horizontal spine. Its size
follows from the tile, the channels and the spine's height.

=====================  ======================================  =========
quantity               derivation                              value
=====================  ======================================  =========
die width              2 x 5.4 + 4 x 68.58 + 3 x 10.8          317.52 um
die height             2 x 2.7 + 2 x 69.66 + 130.41            275.13 um
channel between tiles  APB, test and clock wires, under 12 um  10.8 um
spine                  track table below                       130.41 um
=====================  ======================================  =========

The south tiles ``u_tile_0`` to ``u_tile_3`` stand in R0 and the north tiles
``u_tile_4`` to ``u_tile_7`` in MX, so that every tile's ports face the spine. The
banks sit in two pairs either side of the spine centre, 21.6 um apart for the operand
stage, and halfway up the spine. The memory's pins are all on its west edge in R0, so
the western bank of each pair stands in MY and the eastern one in R0, and each pair's
pins face a 10.8 um channel between its two banks. The top's own cells have rows in
the spine only, 1.08 um clear of the tile edges, which leaves a routing lane along the
tile pins and keeps every row under the spine's M7 straps.

Track table
~~~~~~~~~~~

A bank blocks M1 to M4 over 46.8 um of the spine's height, so a cut across the spine
through a bank has fewer horizontal tracks. The table counts, at each cut, the nets of
the placed top whose pins lie on both sides, against the M4 tracks left beside the
banks and the M6 tracks over the whole height. The plan asks for at most 75% of them.

=========  =====  =====  =========  =========  ====
cut        x um   nets   M4 tracks  M6 tracks  use
=========  =====  =====  =========  =========  ====
intake     15     767    2,716      2,037      16%
channel 0  79     1,873  2,716      2,037      39%
bank 0     87     1,815  1,741      2,037      48%
bank 1     131    2,869  1,741      2,037      76%
centre     159    2,554  2,716      2,037      54%
bank 2     186    2,529  1,741      2,037      67%
bank 3     230    1,937  1,741      2,037      51%
channel 2  238    1,743  2,716      2,037      37%
merge      302    467    2,716      2,037      10%
=========  =====  =====  =========  =========  ====

The bank-1 cut sets the height. With the plan's 88 um it would need about 2,850 wires
from 0.75 x (858 + 1,375) = 1,675 tracks, and the first global route of a 90 um spine
overflowed by 22,871 tracks (``runs/04-top-spine.rst``). At 130.41 um the cut uses 76%
of its tracks, one point over the plan's rule, and the global route has no overflow on
any layer. The count moves by about 100 nets from one placement to the next. The nets
are more than the plan counted, because the placed design also carries the write
buffers of the banks and every bus bit split by its repeaters.
``flow/global_route.tcl`` writes this table for each run.

Operand broadcast
~~~~~~~~~~~~~~~~~

The operand register drives 640 bits (``op_matrix``, ``op_ray``, ``op_err``) into all
eight tiles, because a tile takes any of the six coordinates in turn and so reads every
field. Each bit therefore reaches four columns of tiles, 79.34 um apart, and in each
column the pin of the south tile and the pin of the north tile, 130.4 um apart across the
spine. Its shortest tree is about 240 um along the spine and 4 x 130 um across it.

We weighed three ways to drive it.

- Copies of the operand register by tile column, loaded in the same cycle. The crossing
  of the spine stays, since a copy serves a south and a north tile, and the copies' inputs
  would need the same trunk along the spine from the intake and the banks. It would add
  1,920 flip-flops clocked every cycle and change the RTL, for no shorter wire.
- A bundle to each tile of only the fields its coordinate reads. The coordinate of a tile
  changes with every transform (the deal), so every tile needs every field.
- A planned repeater tree a bit, placed by a script and left alone by the repairs. This
  is what the layout does.

``flow/broadcast.tcl`` finds the broadcast by query (the tiles' ``op_matrix``, ``op_ray``
and ``op_err`` pins, traced back through buffers and inverters to the register), takes out
what placement put on the way, and builds each bit as in the table. A tap stands straight
over the bit's pins in its column. Any height between the two pins serves, so the taps
are spread over the spine's height where no bank stands, by the fractional part of the
bit's number times the golden ratio. Set in one band across the spine's middle, they drew
a drop of 3.6% there (run 21). The root is an inverter
where the register's output is inverted on the way (639 of the 640 bits). The trees'
nets keep to M4 to M7, where a wire has about half the resistance of M2 and M3; the
vertical runs go on M5 and M7 over the banks, which block only M1 to M4.

=========================================  =========  ===============  =======  =====  =====  =====
segment (farthest bit)                     cell       wire             load fF  cell   wire   slew
                                                                                ps     ps     ps
=========================================  =========  ===============  =======  =====  =====  =====
root to the two inner taps                 INVx5      M6 84, M5 54     26.3     48     15     86
inner tap to its pins and the outer tap    BUFx6f     M5 130, M6 79    40.0     85     9      104
outer tap to its pins                      BUFx4f     M5 130           25.0     86     9      97
=========================================  =========  ===============  =======  =====  =====  =====

The figures are the slow corner's, from the kit's tables and its wire RC
(``python3 flow/broadcast_plan.py $FLOW_HOME INVx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
BUFx4f_ASAP7_75t_R``). From the root's input to the farthest pin a bit takes 252 ps,
so with the register's 84 ps it arrives about 340 ps after the clock, against the 650 ps
that the port budgets give it, and every slew stays under a third of the 320 ps limit.
The plan costs five repeaters a bit, 3,200 in all. Stronger cells (an INVx8 root and
BUFx12f inner taps) take 195 ps, but the broadcast then drew 16.7 mW at the workload
against 15.0 mW, with no path that needed the time (run 21).

Pins
~~~~

=====  =====  ====================================  ==================================
edge   count  layers                                ports
=====  =====  ====================================  ==================================
west   598    M4 353, M6 245, within the spine      ``lh_*``, ``dsp_*``
east   266    M4 158, M6 108, within the spine      ``bt_*``
north  159    M5 90, M7 69, at channel mouths       ``apb_*`` (west channel), ``scan_*``,
                                                    ``test_mode``, resets, ``pclk``
                                                    (east channel), ``clk`` (centre)
=====  =====  ====================================  ==================================

The clock enters at the middle of the north edge, on the M7 track nearest the middle and
at the layer's least width of 0.032 um, and comes down the central channel.

Clock tree
~~~~~~~~~~

The top's tree drives the eight tile clock pins, the top's 6,442 registers and their
clock gates, and the four memories. Each tile's view gives the latency of its own tree
(190 to 200 ps at the slow corner), and the tree reaches the tile pins that much earlier
than the top's registers, so that the registers of both levels see the clock together:
the tile pins at about 250 ps and the top's registers at 440 to 480 ps at the slow
corner. The tree builder would put the memories on the tiles' early branch, so their
clock pins are left off the clock net while the tree is built. Each then gets a buffer
of its own at its pin, fed from the tree buffer nearest it whose output switches about
50 ps before the registers' mean at the fast corner, less the new buffer's own delay.
We schedule the memories early because their inputs need 50 ps of hold (55 ps with the
derate of a typical-only view) at each of 264 pins, while their read paths had 161 to
194 ps of slack at the slow corner against 37 to 127 ps on the address and write data,
and those had two to four hold buffers on them. The memories now switch 30 to 37 ps
ahead of the registers' mean, and no hold buffer is left on their inputs
(``runs/15-hold-at-cause.rst``). The builder can leave a BUFx2 on a
long branch, and one such buffer put six port registers 49 ps after the mean, beyond
the 45 ps that sign-off allows, so every BUFx2 of the top's tree becomes a BUFx4 before
the repairs.

``bt_ready`` opens the output register's clock gate within its 319 ps share, as
``op_valid`` does in the tile, so that gate too is copied over a grid of 4 by 3 regions
and taken in LVT before the tree is built. Even so the builder puts each copy's clock
pin about 150 ps ahead of the reference register and the copy's flops about 65 ps
ahead of it, and sign-off read +8.2 ps on ``bt_ready`` into the copies' enables. After
the tree, one BUFx2 before each copy's clock pin (``tree_gate_delay``) moves the gate
and its flops about 20 ps later, towards the mean; on one placement the flow's setup
before the post-route repair went from +14.2 to +22.8 ps, and the tree step's hold
repair added 1,796 buffers instead of 2,172 (``runs/23-release-1.2.rst``). The long latency costs hold at the ports:
with 5% derates on a 250 ps clock path at the fast corner and a minimum input delay of 0
at the mean arrival, which the requirements leave to the neighbours, each input
register needs about 40 ps.

In shift mode every clock gate is open, but each gated branch still reaches its flops
at its own insertion delay, up to 35 ps apart from the free branch. A scan link from
one branch to another therefore needed hold buffers, and in release 1.1 about 3,900 of
the top's 6,853 hold buffers sat on such links. The chains now follow the tree. The
stitch groups the top's flops by the clock gate behind their clock pin (or the clock
port for the free branch), and it takes the copied output gate's regions from the same
4 by 3 grid as the tree step. Each flop of the copied gate keeps the region it was given
as an instance property, a lock-up latch its launching flop's, and the tree step's
copies follow those properties instead of cutting the regions again from the placed
flops, then stop if a latch and its launching flop do not share a clock net. A tile's segments and the top's own chains take whole
groups as far as their lengths allow. Where a chain must pass into another group, a
lock-up latch (``DLLx1_ASAP7_75t_L``, transparent while the clock is low) goes between
the two flops. It is clocked from the launching flop's branch and placed beside that
flop, so the bit leaves the latch at the falling edge and the receiving branch has half
a shift period of hold margin. With the output gate copied 4 by 3, the top has 31 ``clk``
groups and 30 lock-up latches on 16 chains. On the layout of release 1.1 the stitch alone
took the hold buffers on scan links from 3,935 to 238; on release 1.2's layout 230 are
left there (run 21).

The hold buffers off the scan links follow the clock tree, and they moved by up to
1,400 from one tree to the next in run 21 (4,664 to 6,047 in all). Most of them pad the
input registers: an input's minimum delay is 0 at the registers' mean clock arrival, as
the limits require, and at the fast corner the late capture clock and the early
reference each carry a 5% derate on about 270 ps of tree, so an ``lh_matrix`` input needs
about 70 ps. Freeing the kit's delay cells, a looser skew bound for the tree and hold
repair at global route alone did not lower the count (run 21).

The tree step and the global-route step size these buffers on estimated wires, and on
the routed top of run 23 an ``lh_matrix`` input still kept +31.8 ps of hold at FF
behind four of them, where two would do. The post-route repair therefore first takes
out, in name order, each hold buffer whose endpoints keep at least 15 ps of hold
without its delay (``hold_trim_keep``: the hold margin of 10 ps and 5 ps for the
reroute), with the timing brought up to date after each removal, and then repairs as
before. On the released layout it took out 1,272 of 3,374 and the repair put back
1,054, which leaves 3,157 hold buffers (129 on scan links) against 3,997 without the
step, at +14.2 ps of hold at sign-off (run 23).

Before the copies followed the stitch, flops near the edge of a copy's region could
move into the neighbouring copy when the placement was legalized, since the copies then
split the gate's loads by rank again. On release 1.2's first layout that put lock-up
latch ``scan_lockup_6`` on another copy than the flop ahead of it, and the scan flush
failed (``runs/22-release-1.2.rst``). On the released layout 12 of the gate's loads
follow their stitch region rather than their place, and no chain passes between
branches without a latch (``make check-scan``).

The operand register is held by a placement region in the 21.6 um gap between banks 1
and 2, which is where the port budgets place it. Left free, the placer drew most of it
west towards the intake, and its farthest bits then missed the tiles' 650 ps by 30 to
60 ps after routing.

The global route uses 90% of each layer's tracks (the tile uses 75%); at 75% the top's
buses and hold buffers overflowed by 1,574 tracks over the banks
(``runs/11-top-route.rst``).

Power grid
~~~~~~~~~~

==========  ==================================================  =====================
layer       shapes                                              where
==========  ==================================================  =====================
M1, M2      rails on the rows                                   spine
M5          0.312 um VDD/VSS straps every 2.7 um                banks
M6          0.288 um straps, six a net across each bank         banks
M7          0.544 um straps every 10.8 um per net               spine only
M8          1.6 um straps, 1.0 um apart, alternating            whole die
M9          1.6 um straps, 1.0 um apart, alternating            whole die
==========  ==================================================  =====================

M8 and M9 carry power only and cover 62% of the die each: 1.6 um straps at the 1.0 um
spacing that the rules ask of wide metal. M8 lands on each tile's M7 supply pins through
a grid of its own for the tiles. The spine's M7 straps are cut back from the channels,
which keeps the channels' M7 free for the north-edge wires, and they stop 0.1 um short
of the tiles, whose abstracts block all of M7: a wide M7 strap needs 0.072 um to the
next shape.

The banks' supply rails are on M4 and run east to west. Their M5 straps run between the
M7 straps, never under them: M5 and M7 run the same way, and where they overlap the
stacked vias run the strap's whole length, so their M6 pads cut every M6 track of the
spine's buses over the banks (``runs/04-top-spine.rst``). Six M6 straps a net join
each bank's M5 to the M7 straps, at the cost of 10% of the M6 tracks over a bank. With
three, as in release 1.1, the worst VDD drop of a run with the planned broadcast sat at
the banks' edges (1.99%); six took it to 1.78% (run 21). Every
connect into M7, from the spine's rails as from the banks' M6, uses the cut pitch of
0.34 by 0.08 um that the V6 spacing rule needs.

The row under a bank ends 0.03 um short of the bank's bottom edge. A via stack from its
VDD rail to an M7 strap would touch the bank, so the grid has none there, and that rail
is fed only from the straps 10.8 um beyond each end of the bank: 43 um of unfed rail.
When the rebuilt top of run 23 put the tree's level-1 buffer and the operand gate's
leaf buffers in that row, sign-off read 2.25% VDD drop there. The taps step therefore
cuts the rows within 0.1 um of a bank (``macro_row_halo_y``), which removes that row
under the banks and keeps the row over them, whose rails start 0.15 um above the bank
and take their vias.

Bumps
~~~~~

The package bumps lie on a 50 um grid whose first bump is 25 um in from the lower left
corner: six columns and six rows on this die, the last row on its north edge. A bump
is VDD where its column and row indices add up to an even number and VSS where they
are odd. The pad size is not given, so we take 16 um, and each bump feeds the M9
straps of its own net under its pad: three feed points a strap, where the pad lies
over the die. ``flow/ir_top.tcl`` writes these points
for the IR run and as the ``power.sources`` of the sign-off configuration.

IR budget
~~~~~~~~~

The specification allows 3% of static drop per rail at 1.25 times the workload's peak
power. Drop scales with current, so at the workload's own power the budget is 2.4%,
shared between the levels, whose drops add.

=====  ===============  ==============  ========================
level  workload power   1.25 x power    fed at
=====  ===============  ==============  ========================
tile   0.4% (2.8 mV)    0.5%            its M7 supply pins
top    2.0% (14 mV)     2.5%            the bumps, to tile pins
=====  ===============  ==============  ========================

The first runs use a vectorless power estimate, since the workload's activity is not
available yet: 51.6 mW a tile at the typical corner with the data inputs toggling 0.375
times a cycle, 5 mW a bank, and the top's cells at the same input activity. These
figures are estimates, and probably high for the arithmetic.

=============================  ============  ============  ==============
part                           VDD drop      VSS drop      share
=============================  ============  ============  ==============
tile, fed at its pins          0.88%         0.84%         0.4%
top, at the tiles' pins        1.5 to 3.5%   1.5 to 2.5%   2.0%
top, at the banks              1.5%          1.7%          2.0%
top, its own cells (worst)     3.1%          2.8%          2.0%
=============================  ============  ============  ==============

At the vectorless estimate the worst tile was ``u_tile_3`` in the south-east corner,
where the bump grid, anchored at the lower left, leaves its last column 42 um from the
east edge. Sign-off runs the workload instead, and takes the power over its sustained
stream, a hand-off every cycle, which is the specification's peak power. On the
release 1.2 layout (run 23) a tile draws 10.2 mW:

=====  ==============  ===============  ===============  =======
level  peak power      VDD drop         VSS drop         share
=====  ==============  ===============  ===============  =======
tile   10.2 mW         0.165%           0.155%           0.4%
top    151.2 mW, all   1.63%            1.68%            2.0%
=====  ==============  ===============  ===============  =======

The top's worst drop is in the spine between the banks and at the memories, fed
through the bank grid, and the tiles drop 2 to 6 mV. Bumps centred on the die gained
nothing, so the die keeps its size (``runs/13-ir-workload.rst``). Solved at 1.25 times
the power, with each memory at 6.25 mW, the check gives the top 2.18% VDD and 2.18%
VSS, and the tile positions 1.39% at worst (``u_tile_3``, VDD: 0.52% tile + 0.87% top)
(``make check-ir``, ``runs/22-release-1.2.rst``). If the drop must come down, the levers are more M6 straps
across the banks and a VSS strap at each end of the operand gap.

The 1.2 GHz grade
-----------------

Release 1.4 is a faster grade of release 1.3.1's function: the same patched RTL at
833 ps, in the same outlines, with the same pins, pin order, macro places, channels and
bump map. Both levels are built again by the same scripts with the grade's settings
(``flow/rtu_tile_1200.cfg.tcl``, ``flow/rtu_top_1200.cfg.tcl``, which read the
release's and change only what is listed here), in build folders of their own
(``make grade-final``). The grade's tile LEF is compared with the release's byte for
byte by the build. Release 1.4.1 is release 1.4's routed top with release 1.3.2's
functional ECO (``flow/grade_eco3.mk``), which moves no cell, so its floorplan is
release 1.4's.

Port budgets
~~~~~~~~~~~~

The neighbouring units run on the same clock, so the block's link budgets keep their
share of the period: hand-off 376 ps, dispatch 417 ps, box and triangle output and its
ready 541 ps. Inside the block, the tile keeps its 232 ps share at each port, since its
port registers and output registers need no more at either period, and the spine takes
the whole cut of 76 ps: 574 ps into and out of the tile (650 at 909 ps), 534 ps for
``op_valid`` (610). The spine's farthest need is 491 ps (the advance to ``u_tile_4``,
table above), so the spine still has 83 ps over it. The top's layout reads the
budgets in ``constraints/rtu_top_1200.budgets.sdc``, and the post-route repair the
18 ps offset of the outputs in ``constraints/rtu_top_1200.eco.sdc``, as in the release.

The budgets count from the register nearest the mean clock arrival. The release's
stages choose that register when they read the constraints, before the stage has its
wires, and at the grade's top it then stood up to 120 ps from the mean, so that the flow
read its input paths 13 ps worse than sign-off (run 25). The grade's stages read the
constraints again once their wires are estimated or extracted
(``constraints_after_parasitics``).

Vt plan
~~~~~~~

LVT is the default, as in the release (with RVT where the release has it: ties, taps,
some flops and tree buffers). SLVT goes only on the cones that the trial showed short,
chosen by query at two stages (``flow/vt_plan.tcl``): behind the tree and behind the
global route, before each stage's repair, every endpoint of ``u_intake`` and
``u_merge`` (register data pins and the output gate's enables) under +40 ps has the
combinational cells and buffers of its worst path swapped for their SLVT twins, three
passes a stage. Registers, clock gates, tree buffers, held port buffers and latches keep
their flavour, and the repairs never choose SLVT themselves. The output gate's 20 copies
are SLVT by setting (``tree_gate_copies``), for a gating setup about 10 ps shorter.

The tile takes none: it met 833 ps at every stage with LVT in the trial (run 25).

SLVT cells on the final layouts (``make checks-grade``, ``checks/slvt_share.py`` with
the plan's reports, which name the unit of the endpoint behind each swapped cell of the
flat top):

=========================================  ==============  ======================
where                                      SLVT cells      share
=========================================  ==============  ======================
tile, each of eight                        0               0% of 18,939
top, on paths into ``u_intake``            390             1.2% of 31,369
top, on paths into ``u_merge``             53              0.2%
top, the output gate's copies              20              0.1%
top, all                                   463             1.5% of 31,369
whole block                                463             0.3% of 182,881
=========================================  ==============  ======================

Leakage that the plan costs (``make grade-leakage``: each SLVT cell swapped back to its
LVT twin in the same session, on the routed top): 4.61 uW more at the typical corner,
0.9% of the top's 531 uW (most of which is the memories'), and 27.4 uW more at the slow
corner, 4.1% of 663 uW. The fill step also puts
SLVT filler and decap cells in the top's gaps, since the level reads SLVT's views; the
kit gives them no leakage, and they carry no logic.

Clock tree and supply
~~~~~~~~~~~~~~~~~~~~~

The tree has the release's settings, with three changes at the top, each for a path or
a rail that the grade's attempts showed short (run 26). The output gate's copies stand
over 5 by 4 regions (4 by 3 in the release), so each has a shallower tree and a later
clock pin. A ``BUFx2_ASAP7_75t_R`` stands ahead of each of the 14 leaf buffers that
clock the port registers of the merge's buffer decode and the intake's dispatch and
hand-off groups, which stood 58 to 88 ps ahead of the reference register. And the tree's
``BUFx12f`` and ``BUFx16f`` leaf buffers stand midway between a VDD and a VSS strap of
M7: at the grade's power, a ``BUFx16f`` leaf under a VSS strap and 5.4 um from either
VDD strap pulled the top's static drop to 2.12% on VDD, over its 2.0% share; a load
midway between the two nets' straps has about three quarters of the rail resistance on
its worse rail. They start the legalisation there and then move with the other cells.

The grade's top also has a denser grid in the spine: its M7 straps stand at 5.4 um a
net instead of 10.8, 0.544 um wide, so that no cell is more than 2.7 um of rail from a
strap of either net, and take 20% of M7 instead of 10%. With the release's grid the
grade's top dropped 2.003% on VDD at peak, over its 2.0% share, in the rows along the
banks at the operand gap (run 26). The banks' M5 straps, placed from the M7 pitch, still
fall between the M7 straps. M8, M9, the tile's grid and the bump map are the
release's.

The grade's hold repairs aim at 13 ps (tile) and 14 ps (top), since sign-off read each
level's first routed layout just under +10 ps where the flow had aimed at 10. The
tile's repairs may take the kit's delay cells (HB1xp67 to HB4xp67), which the kit's list
bars with the other fractional-drive cells: with them the tile's hold takes 792 cells
of 54 um2 where BUFx2 and BUFx4 took 1,450 of 128 um2 (run 29), and the area they save
keeps the tile inside its utilization band below.

Power and drop
~~~~~~~~~~~~~~

=====  ==================  ==================  =================  ========
level  peak power          VDD drop            VSS drop           share
=====  ==================  ==================  =================  ========
tile   11.33 mW (10.22)    0.126% (0.165%)     0.114% (0.155%)    0.4%
top    165.3 mW (151.7)    1.43% (1.63%)       1.28% (1.68%)      2.0%
=====  ==================  ==================  =================  ========

Release 1.3's figures in brackets. The tile draws 11% more: 9% from the period at the
same activity per cycle, the rest from the larger cells and 700 more cells that
synthesis and repair took for the shorter period. At 1.25 times the grade's peak the own
check reads the top at 1.82% on VDD and 1.56% on VSS, and the worst tile position at
1.47% (``u_tile_3``, VDD: 0.50% in the tile and 0.97% in the top), against 3% (run 29).

The tile's outline is the release's, so its cells fill more of it: 2,690 of 4,412 um2,
61.0%, where release 1.3's tile fills 59.2%, inside the 58% +- 4 band that the
floorplan targets hold it to (run 29). With buffers for hold it filled 62.8%, outside
the band, and synthesis for 855 to 909 ps saved nothing once the repairs had closed the
period.
