21: census of the top, crosstalk repair, the planned broadcast and the scan stitch
==================================================================================

Release 1.1 signed off the top with 64,218 cells of its own, 60.9 mW at the sustained
stream and +9.1 ps of setup. This run counted where those cells and that power go, and
removed the causes one by one. Each row below is a full build of the top from its
netlist (``make top-final``, eight threads unless noted) and, where a figure of sign-off
is given, ``signoff run signoff/rtu_top.toml --only slack,clocks,electrical,power,ir``
with its own ``--out``. The tile was not changed: its rebuilt DEF and views equal release
1.1's byte for byte.

Census
------

``checks/census.py`` (``make census``) puts every cell of the top's own netlist in a
class, traces each repair buffer back to its driver and forward to its loads for the net
group, and sums sign-off's instance power (``power/instances.tsv``) over the same
classes. The baseline is ``runs/census/release-1.1.tsv``:

========================================  ======  ========
class, group                              cells   mW
========================================  ======  ========
logic                                     14,374  2.93
flip-flops                                6,664   6.98
clock tree                                376     2.94
slew and fan-out buffers                  35,943  33.41
  operand broadcast                       21,039  23.11
  matrix path                             1,876   1.88
  tile results                            2,524   1.49
  scan                                    3,198   1.62
  other                                   7,306   5.31
hold buffers                              6,853   1.45
  port registers                          2,550   0.93
  scan links                              3,935   0.42
top's own cells, memories' views          64,218  47.72 + 13.27
========================================  ======  ========

(The census counts the 280 ``wire`` buffers of placement with the slew buffers, so it
gives 35,943 against the 35,663 of the issue's count by name.) Two thirds of the cells
and of the top's power were slew buffers on the operand broadcast, 33 a bit.

Crosstalk repair
----------------

A broadcast bit in release 1.1 reached ``u_tile_4`` through 12 BUFx2 in a row along the
tile edge, 10 to 15 um apart. Global route's repair reported the cause:

::

  [INFO RSZ-9972] Found 11531 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 13547 buffers in 13124 nets.

The layout tool's repairs sharpen every net into or over a hardened block against
crosstalk, which no limit of the specification asks for and sign-off does not time. The
top now turns that repair off (``crosstalk_repair 0``; the tool's command is in
``tools/layout_options.tcl``). Global route's repair then inserted 114 buffers.

The planned broadcast
---------------------

With the crosstalk repair off, the stock repair still spent 5,492 buffers and inverters
on the broadcast (8.6 a bit), and its power was 14.4 mW. ``flow/broadcast.tcl`` builds the
tree of the floorplan document instead (Operand broadcast): a root at the register, a
tap a column, 3,240 repeaters, on M4 to M7. Its first forms failed as follows:

- One root driving all four taps: 841 ps of slew at the far taps on global-route
  parasitics. The inner taps now drive the outer ones.
- Taps in one band across the spine's middle: the band drew 3.6% VDD and 3.8% VSS of
  drop (sign-off, ``broadcast_tap0_op_matrix_0``). The taps are now spread over the
  spine's height.
- An INVx8 root and BUFx12f inner taps: 16.7 mW on the broadcast and 2.65% VDD at the
  roots in the operand gap. INVx5, BUFx6f and BUFx4f took it to 15.0 mW and 1.81%.

Its routed wire lies on M7 (264 mm), M5 (150 mm), M6 (122 mm) and M4 (43 mm), and the
broadcast into the tiles keeps over 100 ps of setup.

Hold
----

Three attempts at the hold buffers, besides the scan stitch:

- ``clock_tree_synthesis -max_skew 66`` in place of 30: the tree's own skew rose from
  34 to 42 ps and hold repair added as many buffers. Not kept.
- The kit's delay cells freed for hold repair (HB1xp67 to HB4xp67, which the kit bars
  with all ``*xp*`` cells): the repair chose 7,404 HB1xp67, and the hold cells rose from
  6,504 to 8,387 at global route. Not kept.
- The scan stitch by clock branch (floorplan document, Clock tree): 24 to 30 lock-up
  latches, and the hold buffers on scan links fell from 3,935 to 261.

The port registers keep 3,000 to 3,700 hold buffers, about three an input. Their
inputs have a minimum delay of 0 at the registers' mean clock arrival, as the limits
require, and the late capture clock and the early reference each carry a 5% derate on
about 270 ps of tree at the fast corner; an ``lh_matrix`` input needs about 70 ps
(reference 253.8 ps, capture 308.5 ps, hold time 7.6 ps, uncertainty 8 ps).

Runs
----

The runs in order (census on the routed DEF, sign-off's setup at SS and hold at FF, IR
at peak power):

====  ==========================================  ======  ======  =====  ====  =========  ===========
run   change                                      cells   slew    hold   mW    setup,     IR VDD,
                                                          buf.    buf.         hold ps    VSS %
====  ==========================================  ======  ======  =====  ====  =========  ===========
1.1   release 1.1                                 64,218  35,943  6,853  60.9  9.1, 11.8  1.88, 1.94
a     crosstalk repair off                        36,465  8,839   6,504  49.3  13.5, 7.9  2.11, 1.91
b     planned broadcast, taps in one band         36,757  6,981   8,939  54.5  6.2, 7.5   3.61, 3.76
c     taps spread over the spine                  37,531  6,597   10,105 52.4  4.8, 13.9  2.65, 1.93
d     smaller root and taps (4 threads)           36,835  7,076   9,000  50.6  9.4, 13.1  1.81, 1.89
e     scan stitch, 4 x 3 gate copies, margins 15  32,979  7,474   4,664  50.1  10.0, 14.0 1.99, 1.92
f     e with six M6 straps a bank (4 threads)     n/a     n/a     n/a    n/a   14.8, 11.0 1.78, 1.54
g     f, fitted extraction, repair aims at 25 ps  32,305  6,656   4,722  n/a   18.8, 14.6 short
h     g, M6 straps clear of the bank edges        34,651  7,540   6,047  51.0  18.9, 14.2 1.78, 1.65
====  ==========================================  ======  ======  =====  ====  =========  ===========

Power is the census's: the top's own cells and the memories' Liberty views. Runs b to
d still had the stitch of release 1.1, and their post-route repair the 30 ps output
bounds of release 1.1, which added 1,500 to 2,100 cells and most of the hold buffers
after routing. In run g, six M6 straps a bank at an offset of 3.9 um put the last VSS
strap on the bank's top edge, where it met the via pads of a spine rail: sign-off's
``routing`` check found a VDD to VSS short on M6 at (78.300, 161.173). Run h moves the
straps to an offset of 1.95 um. Run h is the layout of release 1.2, recorded with
``--record`` (12 figures of the top; the tile's are unchanged): flat timing gives
+18.3 ps of setup at SS and +11.2 ps of hold at FF. A further run with hold repair at
global route alone (no hold repair after the tree) left 4,776 hold buffers against run
g's 4,722.

Open
----

- Sign-off's setup of the top is +18.9 ps against the 20 ps aimed at. The worst paths are
  inputs (``dsp_slot``, ``bt_ready``) whose capture registers stand ahead of the mean
  reference; the flow read the same layout 6 ps worse (``signoff/pending``,
  ``top-setup-20ps``).
- The hold buffers are 6,047 against the 3,500 aimed at; 4,751 pad the input registers
  (``top-hold-buffers``).
- The count of hold buffers moves by up to 1,400 from one clock tree to the next, so a
  figure of one run says little about the next.
