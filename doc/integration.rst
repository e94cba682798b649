Integration notes
=================

Aldeyjarfoss-RTU (``rtu_top``) is placed once in every ray-tracing core. It is a hard
block in ASAP7 that takes one instance transform per 909 ps cycle of ``clk``, with its
own APB slave on ``pclk``. Inside it, eight copies of one hardened tile stand in two
rows about a spine that holds the control logic and four 64x256 SRAM banks. These notes
give the chip team what it needs to place, feed, clock and test the block. The
behaviour at the ports is specified in the interface document, and the layout is
derived in the floorplan document. The figures are those of release 1.0 (commit
d2a4991), whose release run in a fresh clone signed off both levels with
``--release``, passed the own checks and wrote the hand-off (``runs/17-release-1.0.rst``).

Outline and pins
----------------

===============================  ===================================================
item                             value
===============================  ===================================================
die                              317.52 x 275.13 um (87,359 um2, the limits allow
                                 87,400 um2 at RTL freeze)
signal layers                    M2 to M7
supply layers                    M8 and M9, 1.6 um alternating straps over the
                                 whole die, no signals
tiles                            ``u_tile_0`` to ``u_tile_3`` in the south row (R0)
                                 and ``u_tile_4`` to ``u_tile_7`` in the north row
                                 (MX), west to east
banks                            ``u_bank_0`` to ``u_bank_3``, halfway up the spine
===============================  ===================================================

The origin is the lower left corner. The die is the outline that the limits fixed at
RTL freeze, and the routed DEF carries it as its ``DIEAREA``. Every pin lies on the
west, east or north edge, and a pin can move by a track from one build to the next.

=====  ======================================  ========  ===============================
edge   ports                                   layers    position
=====  ======================================  ========  ===============================
west   ``lh_*``, ``dsp_*`` (598 pins)          M4, M6    y = 125.6 to 176.2 um, in the
                                                         spine
east   ``bt_*`` (266 pins)                     M4, M6    y = 125.9 to 174.4 um, in the
                                                         spine
north  ``apb_*`` (81 pins)                     M5, M7    x = 75.0 to 83.7 um, at the
                                                         mouth of the western channel
north  ``clk``                                 M7        x = 158.736 um, the middle of
                                                         the edge
north  ``pclk``, ``rst_n``, ``presetn``,       M5, M7    x = 233.7 to 242.5 um, at the
       ``scan_*``, ``test_mode`` (77 pins)               mouth of the eastern channel
=====  ======================================  ========  ===============================

The tile's outline is 68.58 x 69.66 um. Its 706 signal pins lie on M3 and M5 on the
edge that faces the spine (north in R0), and its M7 straps are its supply pins, on
which the top's M8 lands.

Power
-----

Bumps
~~~~~

The IR figures rest on an assumed bump plan, since the package's own was not given to
us. The settings are in the Bumps group of the top's flow settings.

=========================  ============================================================
item                       assumed
=========================  ============================================================
pitch                      50 um in x and y
anchor                     first bump 25 um in from the lower left corner, so six
                           columns (x = 25 to 275 um) and six rows (y = 25 to 275 um)
nets                       VDD where column plus row index is even, VSS where it is
                           odd, 18 bumps each
pad                        16 um square, feeding the M9 straps of its net under it at
                           three points a strap
supply                     0.7 V at the typical corner
=========================  ============================================================

Only the southern half of a top-row pad lies over the die, since that row stands on
the north edge.

Supply current
~~~~~~~~~~~~~~

Peak power is the workload's sustained stream, a hand-off every cycle, as the
specification defines it. We take it from the top's sign-off on the release 1.2
layout (run 23), which measured
151.2 mW for the whole block, tiles and memories included. The current is the
power divided by the 0.7 V supply.

=============================  =========  ==============  =======================
case                           power      supply current  average per VDD bump
=============================  =========  ==============  =======================
peak (release sign-off)        151.2 mW   216.0 mA        12.0 mA
1.25 times peak                189.0 mW   270.0 mA        15.0 mA
=============================  =========  ==============  =======================

The IR check (the verification document, IR drop at 1.25 times peak power) draws
172.26 mW at 1.25 times peak, because it gives each tile its own sign-off power and each
memory the specification's 5 mW, where the top's sign-off counts a memory at about
8.3 mW. The package should be planned with the table above.

IR drop
~~~~~~~

The specification allows 3% of static drop per rail at 1.25 times peak power. The
check solves both levels at that power, so nothing is scaled.

=============================  ================  ================  =================
figure                         VDD               VSS               source
=============================  ================  ================  =================
top, peak (sign-off)           1.63%             1.68%             release sign-off
tile, peak, fed over its pins  0.165%            0.155%            release sign-off
top, 1.25 times peak           2.18%             2.18%             ``make check-ir``
worst tile, 1.25 times peak    1.39%             1.09%             ``make check-ir``
                               (``u_tile_3``)    (``u_tile_0``)
=============================  ================  ================  =================

A tile position's figure is the tile's own drop fed at the top's vias plus the top's
drop at that tile's pins (``u_tile_3``: 0.52% in the tile and 0.87% in the top). The
hand-off carries the maps of every position and rail and the full table
(``ir/summary.txt``).

Other bump plans
~~~~~~~~~~~~~~~~

The drop at a tile or bank grows with its distance to the nearest bump of each net.
With the assumed anchor the last column stands 42.5 um from the east edge, which is why
``u_tile_3`` in the south-east corner is the worst position, and the top's worst drop
at peak lies in the rows just over the top edges of banks 1 and 2, beside the gap
between them where the operand register and its clock buffers stand (11.4 mV VDD,
11.7 mV VSS). A bump plan
that adds bumps or enlarges the pads can only lower the drop, so the figures above
still hold. Fewer bumps, a smaller pad, another pitch or another anchor need a new IR
run. The pitch, anchor and pad are set in the Bumps group of the top's flow settings,
the top's IR stage then writes the new feed points
(``build/rtu_top/reports/power_sources.toml``), and these go into ``[power]`` of the
top's sign-off configuration before sign-off and ``make check-ir`` are run again.

There are about 0.3 points of margin left on the top at 1.25 times peak. If a new plan
eats it, the floorplan document (IR budget) names the levers: more M6 straps across
the banks and a VSS strap at each end of the operand gap.

Clocks
------

Both clocks enter on M7 at the north edge. ``clk`` enters at the middle of the edge on
a pin of the layer's least width (0.032 um) and comes down the central channel, and
``pclk`` comes down the eastern channel. The two clocks are asynchronous, and no path
needs a phase relation between them.

The insertion delay below is from the clock pin to the mean clock arrival at the top's
registers, in the top's sign-off in the release run of 1.0 (``report.json``, figures
``clock_arrival_*``). The tiles' registers see the clock with the top's (-9.8 ps from the top's at u_tile_4).

=========  ==========  ===============  ===============  ===============
clock      period      SS, 0.63 V       TT               FF
=========  ==========  ===============  ===============  ===============
``clk``    909 ps      429.0 ps         313.0 ps         246.2 ps
``pclk``   10 ns       272.1 ps         207.5 ps         169.0 ps
=========  ==========  ===============  ===============  ===============

At the slow corner the top's ``clk`` registers see the edge 446.2 to 478.6 ps after the
pin. The shift mode uses the same trees, so its figures are the same.

Port budgets
------------

Every budget counts from the mean clock arrival at the unit's registers, not from the
clock pin. A neighbour should therefore be clocked at that moment, which means that the
chip's tree reaches ``clk`` early by the insertion delay above. The table gives the
part of the 909 ps cycle that each side may use. The 27 ps setup uncertainty comes out
of the unit's share. Every minimum is 0, so a neighbour's data must not change before
the clock edge at the unit's registers, and the unit holds its outputs until after it.

===================  ===================  =========  ==========  ===================
ports                neighbour            its share  unit share  note
===================  ===================  =========  ==========  ===================
``lh_*`` in,         traversal, leaf      410 ps     499 ps      captured straight
``lh_ready`` out     hand-off                                    into the intake
``dsp_*`` in,        ray dispatch         455 ps     454 ps      captured straight
``dsp_ready`` out                                                into the skid
``bt_*`` out,        box and triangle     590 ps     319 ps      outputs leave from
``bt_ready`` in      test unit                                   registers, and
                                                                 ``bt_ready`` opens
                                                                 the output gate
``apb_*``            APB master           4 ns       6 ns        on ``pclk``
``scan_in``          tester, static in    200 ps     709 ps      chains 0 to 34 on
                     functional mode                             ``clk``, 35 on
``scan_out``                              200 ps     709 ps      ``pclk`` at 4 ns
every port, shift    tester               4 ns       6 ns        10 ns shift clock
===================  ===================  =========  ==========  ===================

The budgets were timed with a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on
every output. A weaker driver or a heavier load must be timed again with the hand-off
Liberty views. Both resets are bounded by one period of their own clock from the pin
and have no hold check.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain. The registers reset at edges of their own clock,
because the kit's scan flops have no asynchronous reset, so each clock must run while
its reset is low. The interface document gives the full behaviour under Resets and
under Registers (Resets and registers). The usual power-up sequence is this:

====  ==============================  ===============================================
step  action                          result
====  ==============================  ===============================================
1     start ``clk`` and ``pclk``,     ``lh_ready``, ``dsp_ready`` and ``bt_valid``
      hold ``rst_n`` and ``presetn``  low from the first ``clk`` edge
      low
2     release ``presetn``             the APB side leaves reset at the second
                                      ``pclk`` edge and answers from the next cycle
3     release ``rst_n``               the core leaves reset once its synchronizer
                                      releases and the APB side has confirmed the
                                      reset, and ``STATUS`` (0x008) reads 0x00000002
4     dispatch every slot             slot contents are defined again
====  ==============================  ===============================================

A core reset alone (``rst_n``) drops all work in flight, clears the scoreboard and the
event counters, and ends a running BIST as aborted. The APB registers and a finished
snapshot stay. With ``presetn`` high the core leaves reset only once the APB side has
confirmed the reset, so ``pclk`` must run for the ports to open. The interface document
gives the edge at which they open and when either clock may be stopped. A core reset
much shorter than a ``pclk`` cycle still works (the interface document, Short core
resets).

An APB reset alone (``presetn``) returns the registers to their reset values and drops
an access that is still waiting for ``apb_pready``. Traffic and the counters go on, and
a running BIST finishes with the ports closed but is not reported.

Scan
----

Every flop but the synchronizers' is a scan flop, on 36 chains with ports on the north
edge. Chains 0 to 31 pass through the tiles (tile ``t`` on chains ``4t`` to ``4t+3``)
and then through a segment of the top's ``clk`` registers, 32 to 34 hold the rest of
the top's ``clk`` registers and 35 its ``pclk`` registers. No chain mixes the clocks.

In shift mode ``scan_en`` and ``test_mode`` are held at 1, both clocks run at 10 ns, and
every port has 4 ns of the period outside the block (the shift SDC). The scan check
holds both resets high while it shifts. In functional mode ``scan_en`` and
``test_mode`` must be held at 0.

Scan chains
~~~~~~~~~~~

Chain ``4t+j`` begins with chain ``j`` of tile ``t`` and continues through a segment of
the top's ``clk`` flops to ``scan_out[4t+j]``. Chains 32 to 34 hold the rest of the
top's ``clk`` flops, and chain 35 holds its ``pclk`` flops. ASAP7's scan flop has only an
inverted output, so a chain inverts at every stage.

==========  ========  ============  ============  ============
chains      clock     tile flops    top flops     length
==========  ========  ============  ============  ============
0 to 31     ``clk``   543 or 544    136 to 138    680 or 681
32 to 34    ``clk``   none          681           681
35          ``pclk``  none          212           212
==========  ========  ============  ============  ============

The longest chain sets the shift cycles of every pattern load, and the unload of one
pattern overlaps the load of the next. A load takes 681 shift cycles, or 6.81 us at the
10 ns shift clock. The segments are sized so that the 23,814 ``clk`` flops of the eight
tiles and the top are shared evenly over the 35 ``clk`` chains, a flop left over going
to the top's own chains first. The chains are stitched after global placement.

The top's chains follow the branches of the clock tree. Its flops are grouped by the
clock gate that drives them, or by the free branch of ``clk``, and each segment or chain
keeps to one group as far as its length allows. The four segments of a tile take the
groups that lie nearest its ``scan_out`` pins and along the way from there to the scan
ports on the north edge. Where a chain passes from one group to another, a lock-up latch
stands between the last flop of the one and the first of the next:

=========================  ==========================================================
cell                       ``DLLx1_ASAP7_75t_L``, transparent while the clock is low
name                       ``scan_lockup_N``
clock                      the branch of the flop ahead of it
count                      30, on 16 of the 35 ``clk`` chains (none on ``pclk``)
=========================  ==========================================================

A lock-up latch takes no shift cycle. It passes the bit on at the falling edge, so the
flop behind it, on another branch of the tree, has half a shift period of hold margin
(about 5 ns at the fast corner). Chain lengths in the table above count flops only.

A segment follows the tile's chain rather than leading it, so each join is launched
inside the tile. The tile's own tree and output path put about 170 ps between its clock
pin and ``scan_out`` at the fast corner, which outlasts the later clock of the top flop
that captures, so no join needs a lock-up latch. After routing the joins keep 41 ps of
hold slack in shift mode at the fast corner. The tile's chain lengths are a setting of
the top's flow (``scan_segments``), so a change to the tile's flops must be carried
there. ``make check-scan`` traces every chain on the final netlists and shifts 64 bits
through each. It fails when a ``clk`` chain is more than 5% off the mean or mixes
clocks, or when a latch in a chain is no low-transparent lock-up latch on the branch of
the flop ahead of it. It writes the chain table (chain, clock, ports, length, lock-up
latches, crossings between branches without a latch, polarity) to
``build/checks/scan/rtu_top_chains.txt``, which the hand-off carries.

Memory BIST
-----------

The BIST runs March C- over all four banks with a solid and a checkerboard background.
It is started and read over APB (the interface document, Registers):

====  ==================================  ==============================================
step  access                              expected
====  ==================================  ==============================================
1     read ``STATUS`` (0x008)             ``BIST_IDLE`` (bit 1) is 1 and ``CORE_RESET``
                                          (bit 0) is 0
2     write 0x00000001 to ``CONTROL``     no ``apb_pslverr``, which would mean the start
      (0x004)                             was refused
3     poll ``STATUS``                     ``BIST_DRAINING`` (bit 2), then
                                          ``BIST_RUNNING`` (bit 3), then ``BIST_DONE``
                                          (bit 4) or ``BIST_ABORTED`` (bit 5)
4     with ``BIST_DONE`` at 1, take       bit ``8+b`` is 1 when bank ``b`` returned a
      ``BIST_FAIL`` (bits 11:8)           wrong word, and all four at 0 is a pass
5     dispatch every slot                 the run destroys the bank contents
====  ==================================  ==============================================

A start closes ``lh_ready`` and ``dsp_ready``, lets the work in flight leave, and then
takes the banks. From idle the ports stay closed for about 1.17 us at 909 ps, and
``BIST_DONE`` reads 1 soon after they open. The interface document (Registers, Memory
BIST) gives both in clock edges. With traffic the draining adds the time that the work
in flight needs, and a low ``bt_ready`` holds the run in ``BIST_DRAINING``.

A failure names only the bank, not the word or the bit. ``BIST_ABORTED`` at 1 means a
core reset ended the run, and ``BIST_FAIL`` then means nothing. A core reset within
about 40 ns after the end of a run can make a finished run read as aborted.

Memory views
------------

The SRAM macro has a typical timing and power view only. Sign-off therefore gives it
twice the derate of the standard cells (0.90 early, 1.10 late on delays and checks) at
every corner, and the hand-off Liberty views carry the same estimate on paths through
the banks. In run 14 the banks' read paths kept 161 to 194 ps of setup slack at the
slow corner. For IR drop each macro is taken as 5 mW (6.25 mW at 1.25 times peak),
which is more than the 3.3 mW that its typical view gives on the sustained stream.

Hand-off
--------

``make handoff`` writes the views to ``build/handoff``. It runs only when the top's
sign-off read the same routed DEF, because the Liberty views are timed on sign-off's
extraction, and it also requires the BIST runs on the final netlist and the IR check's
results.

===========================================  ===========================================
file                                         contents
===========================================  ===========================================
``rtu_top.odb``, ``.def``, ``.gds``          routed database, DEF and GDS (tiles merged)
``rtu_top.lef``, ``rtu_top.v``               abstract and final netlist
``rtu_top_<corner>.lib``, ``.spef``          functional timing model and parasitics at
                                             the slow, typical and fast corners
``rtu_top.func.sdc``, ``rtu_top.shift.sdc``  sign-off constraints of both modes
``rtu_tile/``                                the tile's database, DEF, GDS, LEF, netlist,
                                             Liberty views, SPEF at each corner, SDCs
                                             and power estimate
``bist/``                                    BIST runs on the final netlist (passing and
                                             with a fault in bank 2)
``ir/``                                      IR maps at 1.25 times peak power of every
                                             tile position and rail
                                             (``u_tile_<n>_<net>.png``), the top's own
                                             (``top_<net>.png``) and the table
``scan/``                                    chain tables of both levels (chain, clock,
                                             ports, length, inversion parity)
``MANIFEST``                                 size, SHA-256 and path of every file
===========================================  ===========================================

The SDCs take the mean clock arrival from a helper of the sign-off command
(``at_mean_arrival``). Outside that environment the budgets must be given against the
same reference, for example with ``-reference_pin`` on one register, as the
effective SDC of each sign-off timing run shows.

Release 1.3
-----------

Release 1.3 changes the error bound of the tile so that it also covers subnormal
operands that the value lane flushes (the arithmetic document, Error bound). It was
made as a functional ECO on the routed tile of release 1.2 (the run record of release
1.3). The tile's ports, pins, pin order, outline and abstract LEF are unchanged, and
the top's layout is release 1.2's to the byte, so the top only takes the tile's new GDS
and timing views. Latency, throughput and every port's timing budget stay as they were.

The routed tile had no spare cells, so the ECO places new standard cells in free sites
of the tile (the patched logic, 25 flops and a few repair buffers) and removes the gates
of the old logic that nothing else reads. The tile's base layers (wells, diffusion,
poly, contacts and M1) therefore change in every tile, and a metal-only change was not
possible on this layout. Every cell of release 1.2 keeps its place, size and clock
connection, and the flops of the top are untouched.

The new flops join the tile's scan chains next to a flop of the same clock gate, which
makes the tile's chains 543, 553, 552 and 550 flops long. ``make handoff-eco1`` writes
the views of release 1.3 to ``build/handoff_eco1``, with the same contents as the
release 1.2 hand-off above.

Release 1.3.1
-------------

Release 1.3.1 mends two clock-domain crossings of the APB registers (the interface
document, Resets and STATUS). A core reset that begins while ``STATUS`` still shows
``CORE_RESET`` for the one before is now confirmed by the APB side before the core leaves
it, and ``BIST_DRAINING`` and ``BIST_RUNNING`` cross as a Gray-coded pair, so a start is
never accepted during a run that goes on after an APB reset. The ports, their timing
budgets, latency and throughput are release 1.3's, and so are the tiles.

The change is a functional ECO on release 1.3's routed top: the patched cones of the
reset handshake, the BIST's draining flag and the ``STATUS`` read go in with every other
cell of release 1.3 held in place. It adds one flop (the notice that crosses to
``pclk``), which joins a top scan chain next to a flop on the same clock branch, 30
gates and three hold buffers, and removes 17 cells of the old cones. The top's pins,
outline, grid and clock tree are unchanged. ``make handoff-eco2`` writes the views of
release 1.3.1 to ``build/handoff_eco2``.

Release 1.3.2
-------------

Release 1.3.2 changes how ``STATUS`` shows the BIST phase around a core reset (the
interface document, STATUS): ``STATUS`` now shows only phases that the core was in, in
their order, also where a synchronizer resolves late, so software that polls for
``BIST_RUNNING`` and then ``BIST_DONE`` or ``BIST_ABORTED`` never reads the run back in
``BIST_DRAINING``, and no start is accepted in a run that an APB reset hid. The ports,
their timing, latency and throughput are release 1.3.1's, and so are the tiles.

The change is a functional ECO on release 1.3.1's routed top: the patched cones of the
APB registers' status go in with every other cell held in place. It adds three flops,
which join the top's ``pclk`` chain (215 flops), and 99 gates, and removes 67 gates of
the old cones. The top's pins, outline, grid and clock tree are unchanged, and its
sign-off figures are release 1.3.1's within 0.1 ps (runs/31). ``make handoff-eco3``
writes the views of release 1.3.2 to ``build/handoff_eco3``.

Releases 1.4 and 1.4.1: the 1.2 GHz grade
-----------------------------------------

Release 1.4 is a faster grade of release 1.3.1: the same function at 833 ps (1.2 GHz)
at SS, 0.63 V, 100 C, built again from release 1.3.1's sources with the grade's
settings. Release 1.4.1 is release 1.4's routed top with release 1.3.2's functional ECO
(three flops, 94 gates added, 56 removed, no cell moved) and release 1.4's tile; it
carries the mend of release 1.3.2, and the figures of this section hold for it as
measured on release 1.4 (runs/31 gives both). ``make handoff-1200_eco3`` writes its
views to ``build/handoff_1200_eco3``.
The two grades share the die outline, every pin's place, layer and order, the macro
places, the channels and the bump map, so the grade drops into the same place on the
die and takes the same package; only the clock, the link budgets and the figures below
differ. Latency (14 cycles) and throughput (one transform a cycle) are the same, in
cycles.

The link budgets keep their share of the period, because the neighbours run on the same
clock. Each counts from the mean clock arrival at the unit's registers, as above.

===================  ===================  ======================  ======================
ports                neighbour            its share, 1.4 (1.3)    unit share, 1.4 (1.3)
===================  ===================  ======================  ======================
``lh_*`` in,         traversal, leaf      376 ps (410)            457 ps (499)
``lh_ready`` out     hand-off
``dsp_*`` in,        ray dispatch         417 ps (455)            416 ps (454)
``dsp_ready`` out
``bt_*`` out,        box and triangle     541 ps (590)            292 ps (319)
``bt_ready`` in      test unit
``apb_*``, scan      as above             as above                as above
===================  ===================  ======================  ======================

Clocks of the grade's top at sign-off (figures ``clock_arrival_*``, from the clock pin
to the mean arrival at the top's registers), with release 1.3's in brackets:

=========  ==========  ===================  ===================  ===================
clock      period      SS, 0.63 V           TT                   FF
=========  ==========  ===================  ===================  ===================
``clk``    833 ps      365.2 ps (389.4)     277.2 ps (290.2)     227.4 ps (233.9)
``pclk``   10 ns       202.9 ps (239.3)     153.3 ps (180.9)     125.6 ps (147.3)
=========  ==========  ===================  ===================  ===================

Power at the sustained stream (sign-off, typical corner, tiles and memories included)
and supply current at 0.7 V over the 18 VDD bumps:

=============================  =====================  ==============  ================
case                           power, 1.4 (1.3)       supply current  per VDD bump
=============================  =====================  ==============  ================
peak                           165.3 mW (151.7)       236.1 mA        13.1 mA
1.25 times peak                206.6 mW (189.6)       295.2 mA        16.4 mA
=============================  =====================  ==============  ================

The rise comes from the clock (9% more cycles a second at the same activity per cycle),
from larger and more cells in the tile (17,329 synthesized against 15,766; 11.33 mW
against 10.22 a tile) and from the top's clock-gate copies and SLVT cells. Static drop at
peak: tile 0.126% VDD and 0.114% VSS (share 0.4%), top 1.43% VDD and 1.28% VSS (share
2.0%), with the top's spine on M7 straps at twice the release's density. At 1.25 times
peak the IR check gives the top 1.82% VDD and 1.56% VSS and the worst tile position
1.47% (``u_tile_3``, VDD), against 3% (run 29).

``make handoff-grade`` writes the grade's views to ``build/handoff_1200``, with the same
contents as the hand-off above (GDS, LEF, Liberty at each corner, netlist, SPEF, SDCs,
BIST runs, scan tables and an IR map of each tile position and rail). The tile's chains
are 549, 550, 549 and 550 flops long, and the longest chain at the top holds 687 flops (691 in release 1.3).

Open items
----------

- The 1.2 GHz grade's top met its setup target only once its M7 grid was made denser
  for the supply, and why its tree then came out shorter was not traced (run 26).

- The memories have typical views only, so paths through them and their power are
  estimates (see Memory views).
- Sign-off's DRC judges a sample of windows (180 of the top's 896, 36 of the tile's
  49). A second draw of each passed on release 1.0's layout (``runs/18-review-draws.rst``)
  and on release 1.2's (``runs/23-release-1.2.rst``).
- Sign-off's mutant draws with ``--seed 2`` to ``--seed 6`` all reach the bars, and 15
  of their survivors remain. Five are proved equal to the RTL and the rest are argued,
  in the verification document (Mutants). Two of them, in the operand deal, change
  ``bt_ray`` and ``bt_err`` inside a core reset that meets a stalled pipeline, where
  those outputs are undefined.
- The top's setup slack is +27.5 ps, on input paths (``bt_ready``, ``lh_slot``). Its
  drop at peak is 1.63% VDD and 1.68% VSS of its 2.0% share.
- The top has 3,157 hold buffers, 129 of them on scan links and 2,740 at the input
  registers, for a minimum input delay of 0 at the registers' mean clock arrival. The
  output registers ``bt_*`` are the top's latest, up to 33 ps after the registers' mean
  at SS (the floorplan document, Clock tree).
- Two tile mutants survive, and both are shown to be equivalent (the verification
  document, Mutants). The tile's equivalence rests on random simulation for 48 of its
  6,526 compare points.
- The locked limits give 52,000 cells for the tile and 28,000 for the top, twice the
  plan. Nothing fails on it.
- The bump plan is assumed (see Bumps), and the IR figures hold only for it.
- Scan capture and ATPG coverage, shift timing across the levels, dynamic IR drop and
  electromigration were not checked (the verification document, What is not checked).
