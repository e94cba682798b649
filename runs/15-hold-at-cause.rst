15: hold repair at its cause, balanced scan, IR solved at 1.25 times peak
=========================================================================

Run 14 signed off both levels, but about 27,000 of its 209,377 cells were hold buffers.
This pass went after their causes, balanced the scan chains, solved the IR drop at 1.25
times peak power instead of scaling a 1 x sum, and added a post-route repair stage.
Both levels were rebuilt at eight threads (``make tile-final top-final``) and signed off
with ``--record`` (``signoff run signoff/rtu_tile.toml -j 5 --record --out
build/signoff/rtu_tile``, the top at ``-j 12``); the own checks ran with ``make -k
checks CHECK_THREADS=4``. The layout is that of commit de62d84.

Tile inputs
-----------

The tile's operand, advance and reset inputs had a minimum input delay of 0 at the
registers' mean clock arrival. Every one of those bits leaves a spine register and
passes the broadcast buffers, so we took the minimum from the routed top of run 14 at
the fast corner: the earliest arrival at any tile, counted from that tile's mean
register arrival (its clock pin plus its own mean insertion of 104 ps), less 10 ps.
That gave 23 ps for ``op_*`` (``op_valid`` at ``u_tile_5`` arrived 33 ps after the mean)
and 75 ps for ``advance`` and ``rst_n`` (85 ps). The floorplan document derives them
(Minimum input delays).

The first rebuild with the new minimum in functional mode alone had more hold buffers
than before (2,389). The scan shift constraints still left every input at 0, and the
timer checks a scan flop's data pin in shift mode too, so most of the operand buffers
served that mode. The same minimums now stand in both modes, since the same registers
drive the same wires. The operand inputs still need about two buffers each: their
registers sit behind the copies of the first stage's clock gate, which stand about
20 ps after the mean for the sake of ``op_valid``.

A first attempt also bounded the tile inputs at the top with ``set_min_delay 23
-ignore_clock_latency``. The timer adds the tile view's hold time (84 ps) to such a
bound, so the top padded every operand bit at its register by about 100 ps and broke
the 650 ps budget; the bound was dropped, since the tile's views carry the hold that
its ports need and flat timing checks the boundary.

With fewer hold buffers the tile's ``advance`` input met its register bare, which
sign-off's port buffer rule fails. Port buffers placed after the repairs now also go on
an input that reaches a register with no buffer.

``op_valid`` opens the first stage's clock gates, and the tile missed that path by
0.7 ps at sign-off once the hold buffers had gone (placement moved). The spine now
delivers ``op_valid`` by 610 ps instead of 650 ps; the tile's setup slack is +23.7 ps.

Memory inputs
-------------

Run 14's slacks decided the schedule (the slow corner for setup, the fast one for hold):

=================================  ==================  ==================
path                               setup slack         hold slack
=================================  ==================  ==================
read, memory to register           161 to 194 ps       188 to 227 ps
address                            37 to 80 ps         31 to 38 ps
write data                         62 to 100 ps        23 to 30 ps
write and chip enable              58 to 128 ps        35 to 56 ps
=================================  ==================  ==================

The input figures are after two to four hold buffers each (70 to 145 ps at the slow
corner on the worst address and data paths), so an earlier memory clock costs their
setup about what it saves in buffers, and the read paths can give the time. Each
memory's clock buffer now hangs on the tree buffer nearest it whose output switches
about 50 ps before the registers' mean at the fast corner. A first version walked up
the nearest leaf's branch, but that leaf sat only two levels below the root, and the
memories were clocked 300 ps early (49 ps setup miss on bank 3's address). The
memories now switch 30 to 37 ps ahead of the registers' mean, and the memory-input
hold buffers fell from 2,654 to 220 (added by the post-route repair).

Operand register
----------------

The first full rebuild missed the tiles' 650 ps budget by up to 63 ps on the operand
broadcast. The operand register, which the port budgets place at the spine centre, had
been drawn west towards the intake (median x of 33 um in run 14 as well), and its
farthest bits crossed 230 um of spine to ``u_tile_7``. A placement region now holds
``u_operand`` in the 21.6 um gap between banks 1 and 2.

Scan chains
-----------

The top's ``clk`` flops are stitched behind the 32 tile chains (136 to 138 each) and
into three chains of 681, so that all 35 ``clk`` chains hold 680 or 681 flops and a
pattern load takes 681 shift cycles instead of 2,144. Each join is launched inside the
tile, about 170 ps after its clock pin at the fast corner, and holds by at least 31 ps
in shift mode without a lockup latch. The chain flush passes through all 36 chains on
the final netlists, and a netlist with one scan input moved failed it (``chain 5 after
612 flops reaches flop u_operand.operand_word[11]``).

The chain ends now lie on top flops in the spine. Flat timing at the slow corner found
the path from bank 0's arbiter (the last flop of chain 2) to ``scan_out[2]`` 19.6 ps
short of its 300 ps functional-mode budget, which sign-off of the top, timed against
the top's own register mean, passes. A 200 ps budget for the static scan outputs
cleared it, but the top rebuilt with it came out of the post-route repair 16.1 ps short
on ``bt_ready`` into the output gate's copies, so it was reverted and the signed-off
layout kept. The flat check stays in as a miss.

Post-route repair
-----------------

Stage 13_eco times the routed layout on extracted parasitics at the slow and fast
corners in both modes and repairs what fails, with incremental placement and routing.
A forced hold miss (20 ps hold uncertainty) on scratch copies was repaired and rerouted
with no router violation (tile 1,141 buffers in 19 s, top 5,301 in 74 s). In this run
the tile needed nothing. The top came out of routing at -36.4 ps on the operand
broadcast against the 650 ps budget; the first version of the stage repaired to +1.0 ps
by its own extraction, which sign-off read as -2.7 ps on five paths into ``u_tile_4``.
The top now repairs any setup below 5 ps, with a 10 ps target, in two rounds at most.
On the final layout the stage added 1,011 cells and resized 599 in two rounds, which
took the top to +4.1 ps by its own extraction, still under the trigger, and sign-off
read +3.7 ps.

IR at 1.25 times peak
---------------------

``make check-ir`` solves the top on its routed database with every cell at 1.25 times
its sign-off power, each memory at 6.25 mW and each tile at 1.25 times its own, fed at
sign-off's bump points, and then each tile position at 1.25 times, adding the top's drop
at that tile. It failed as expected at 3 x power (top 5.73% VDD in a trial on run 14's
layout).

The top at 1.25 times peak power drew 186.17 mW in the check.

::

    Static IR drop at 1.25 times the workload's peak power, limit 3% per rail
    Power at 1.25 x: 186.17 mW in all, 12.69 mW a tile, 6.25 mW a memory
    
    Top, fed at the bumps: worst over its cells, memories and tile pins
    rail  1.25 x %  at                1 x %  sign-off 1 x %  maps' run 1.25 x %
    VDD    2.705  rebuffer50214     2.164           1.980             2.983
    VSS    1.998  load_slew40001    1.599           1.939             2.481
    
    Tile positions at 1.25 x, fed at the top's vias, plus the top's drop at the tile's pins
    position  rail  tile %  top %  sum %
    u_tile_0  VDD    0.517  0.452  0.969
    u_tile_1  VDD    0.517  0.426  0.942
    u_tile_2  VDD    0.517  0.443  0.959
    u_tile_3  VDD    0.517  0.881  1.398
    u_tile_4  VDD    0.512  0.445  0.957
    u_tile_5  VDD    0.512  0.421  0.932
    u_tile_6  VDD    0.512  0.451  0.963
    u_tile_7  VDD    0.512  0.652  1.164
    u_tile_0  VSS    0.477  0.627  1.104
    u_tile_1  VSS    0.477  0.468  0.944
    u_tile_2  VSS    0.477  0.461  0.937
    u_tile_3  VSS    0.477  0.463  0.940
    u_tile_4  VSS    0.473  0.441  0.914
    u_tile_5  VSS    0.473  0.474  0.947
    u_tile_6  VSS    0.473  0.468  0.941
    u_tile_7  VSS    0.473  0.611  1.084

The per-level shares at 1 x stay as they were: sign-off gave the tile 0.165% VDD and
0.155% VSS of its 0.4%, and the top 1.980% VDD, 1.939% VSS of its 2.0%. Fed only at the top's vias
instead of over its pins, the tile drops 0.52% at 1.25 x in the check, or about 0.42%
at 1 x, above the 0.4% share that sign-off judges with the tile fed over its pins;
run 14's script had read 0.396% there on VSS.

Before and after
----------------

Hold buffers by the class of path they pad (``make hold-table``):

=====================  =====  ===============  ======  ===============
class                  tile   tile, run 14     top     top, run 14
=====================  =====  ===============  ======  ===============
tile operand inputs    1,215  2,175            0       0
memory inputs          0      0                220     2,654
port registers         12     11               2,550   3,003
scan links             110    58               3,933   5,153
other                  9      2                148     1,463
total                  1,346  2,246            6,851   12,273
=====================  =====  ===============  ======  ===============

=====================================  ==========================  =====================
figure                                 run 14 (layout 553ab7d)     run 15
=====================================  ==========================  =====================
cells, all levels                      209,377 (8 x 18,692 +       207,992 (8 x 17,972 in rtu_tile + 64,216 of rtu_top's own)
                                       59,841)
tile power, sustained stream           10.61 mW                    10.16 mW
top power, sustained stream            163.7 mW                    162.2 mW
tile setup / hold at sign-off          +5.3 / +8.0 ps              +23.7 / +11.2 ps
top setup / hold at sign-off           +18.4 / +9.0 ps             +3.7 / +11.7 ps
flat timing, setup (SS) / hold (FF)    +12.5 / +3.2 ps             -19.6 / +8.2 ps
longest scan chain                     2,144                       681
=====================================  ==========================  =====================

The cell total fell by less than the hold buffers did. The top's slew and fan-out
buffers (``load_slew``, ``rebuffer``, ``max_length``) rose from about 25,500 to about
35,700, mostly on the operand broadcast, now driven from the spine centre, and on the
scan segments' long wires; the post-route repair added about 1,000. The plan's size in
the documents is the measured one.

Not checked or open
-------------------

- The release run (``make signoff`` with ``--release`` in a fresh clone) was not made
  on this layout.
- The top's setup slack is thin (3.7 ps) and rests on the post-route repair; the
  tile's budgets into the top (650 ps, 610 ps for ``op_valid``) are bounded only by the
  flow's own constraints and checked by flat timing.
- The top's VDD drop at peak is 1.980% of its 2.0% share, and the tile fed only
  at the top's vias drops about 0.42% at 1 x against its 0.4% share. OpenROAD's own solve of
  the 1.25 x case, which draws the maps, reads the top higher than the layout tool's
  (see the summary), and that figure is not the verdict.
- The scan links between the top's gated and free clock branches still carry about
  3,900 hold buffers; stitching by clock gate would remove most of them. It was not
  tried.
- Flat timing fails at the slow corner by 19.6 ps on ``scan_out[2]`` (above).
- Sign-off's DRC samples windows; no extra seed was drawn on this layout.
- The memories' timing and power are typical-only estimates.
