23: the scan flush, setup, IR and hold buffers of the top, and release 1.2
==========================================================================

The first candidate of release 1.2, commit b93b27f, failed the top's scan flush in its
release run (run 22), and three aims of the release were missed. This run rebuilt both
levels from a clean build folder, mended the flush, and met the three aims, each with
the change that its cause called for. **Release 1.2 is commit f6e12bb**; its release run
is recorded below. The RTL, the bench and the tile are unchanged.

Every layout below was built by ``make`` from the commit named, in the working tree,
at 8 threads; sign-off figures come from ``signoff run signoff/rtu_top.toml`` on that
layout (``--only`` where the table says so).

a. The scan flush (commit a42ea6d)
----------------------------------

Cause: the stitch (stage 8) gives each flop of the output gate the region of the 4 by 3
grid that its place falls in, and the tree step (stage 10) copies the gate by cutting
the same grid again from the flops' later places. Placement between the two moved
``u_merge.bt_ray[41]`` into its neighbour's region, and lock-up latch ``scan_lockup_6``
stayed on the other copy.

Fix: the stitch keeps each flop's region (a latch its launching flop's) as an instance
property, and the copies follow it. The copies then stop the flow if a lock-up latch
does not share its launching flop's clock net.

::

    gate copies: 12 loads of u_merge.u_output_gate.u_icg follow the region of the scan stitch, off their place's
    gate copies: u_merge.u_output_gate.u_icg and 11 copies of ICGx2_ASAP7_75t_L, about 22 registers each
    gate copies: 30 lock-up latches share their launching flop's clock net
    scan rtu_top: pass, summary: 36 chains of 212 to 681 flops, 64 bits each at the traced length
    lock-up latches: 30, crossings between branches of the clock tree without one: 0

The new tree, however, put the copies' clock pins about 150 ps ahead of the reference
register, and sign-off read **+8.2 ps** of setup on ``bt_ready`` into the copies'
enables, below release 1.1's +9.1 ps (condensed from sign-off's ``timing/func/SS/setup.rpt``,
times in ns):

::

    bt_ready (in)                              1.0806
    port_buffer15445/Y (BUFx4f_ASAP7_75t_L)    1.1060
    remap15829/Y (AO21x2_ASAP7_75t_L)          1.1563
    u_merge.u_output_gate.u_icg_copy9/ENA      1.1601   data arrival time
    u_merge.u_output_gate.u_icg_copy9/CLK      1.2482   (reference register u_intake.dispatch_write at 0.4878)
    library setup time                        -0.0528
                                               0.0082   slack (MET)

That sign-off run ran beside the tile's and read no tile power, so its power and IR
figures are not used here.

b. A buffer before each copy's clock pin (commit b185c05)
---------------------------------------------------------

Cause: the copies' flops also stood about 65 ps ahead of the reference, so the whole
gated branch could move later. Fix: after the tree and ahead of the repairs, one BUFx2
before each copy's clock pin (``tree_gate_delay``). On the same placement:

=======================================  ===============  ===============
figure                                   without          with
=======================================  ===============  ===============
hold buffers put in by the tree step     2,172            1,796
flow's setup at SS before the repair     +14.2 ps         +22.8 ps
sign-off setup (``--only slack``)        +8.2 ps          +19.8 ps
sign-off hold                            +14.7 ps         +12.0 ps
=======================================  ===============  ===============

At +22.8 ps the post-route repair (which took on paths under 20 ps) left the design
alone, and sign-off read the input paths ``dsp_slot[4]`` into
``u_intake.dispatch_after[1]`` at +19.8 ps.

c. The post-route repair's bound (commit 449629b)
-------------------------------------------------

Cause: run 20 found sign-off reading the top's worst paths up to 7.9 ps worse than the
flow's fitted extraction. Fix: the repair takes on every path under 20 + 8 = 28 ps and
aims at 30. It added 135 cells; the flow read +29.9 ps, sign-off's timing +24.4 ps of
setup and +14.9 ps of hold. The full sign-off of that layout then failed ``ir``:

::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.2529 % (at most 2), 15.8 mV at clkbuf_1_0_0_clk (170.1, 114.21)

d. No row under the banks' bottom edges (commit c35fb29)
--------------------------------------------------------

Cause: the worst points lay on one rail, y = 114.21 um, under banks 1 and 2. The row
below each bank ends 0.03 um short of it, and the grid's via stacks from that row's VDD
rail to the M7 straps would touch the bank, so the DEF has none over the bank's width:

::

    VIA23 on the VDD rail at y = 114.21:  x = 13.5 ... 67.5, 110.7, 153.9, 164.7, 207.9, 251.1 ... 305.1
    VIA23 on the VDD rail at y = 113.67:  every 10.8 um from 13.5 to 305.1

So 43 um of that rail under each bank was fed from its ends only. The new tree put its
level-1 buffer (``clkbuf_1_0_0_clk``, BUFx16f) and the operand gate's leaf buffers
(BUFx24, 25 uW each) in that row. Fix: the taps step cuts the rows within 0.1 um of a
bank (``macro_row_halo_y``), which removes that row under the banks and keeps the row
over them, whose rails have their vias. Full sign-off with ``--record``: SIGNOFF PASS,
29 passed.

e. Hold buffers trimmed after routing (commit b3f6ba6)
------------------------------------------------------

Cause: of the layout's 3,997 hold buffers, 1,749 stood on ``lh_matrix`` and 880 on
``dsp_ray`` inputs (about four a bit). With sign-off's SPEF read into the flow's timer at
FF, ``lh_matrix[5]`` kept +31.8 ps of hold behind four buffers (70 ps), where it needs
about 38 ps. The tree and global-route steps size these on estimated wires, and the
global-route step found hold at -19.7 ps before its repair and put in 1,614 more.

Fix: the post-route repair first takes out, in name order, each hold buffer whose
endpoints keep at least 15 ps of hold without it (the 10 ps hold margin and 5 ps for
the reroute), with the timing brought up to date after each removal, then repairs as
before:

::

    eco: 1272 of 3374 hold buffers taken out, each leaving at least 15 ps of hold behind it
    [INFO RSZ-0032] Inserted 954 hold buffers.
    [INFO RSZ-0032] Inserted 100 hold buffers.
    eco: slow                 18.5         27.1         19.0         38.6
    eco: fast                143.3        143.2          2.4         14.5

Before and after
----------------

All figures of the top. Sign-off with ``--record`` unless noted; the census and flat
timing by ``make checks`` on the same layout.

=================================  =============  ===============  ===============  ===============
figure                             release 1.2,   d (c35fb29)      e (b3f6ba6,      aim
                                   candidate 1                     release)
=================================  =============  ===============  ===============  ===============
own cells (census)                 34,651         32,291           31,148           at most 42,000
slew and fan-out buffers           7,540          7,325            7,022            at most 12,000
hold buffers (on scan links)       6,047 (230)    3,997 (175)      3,157 (129)      3,500 (300)
own power (census)                 50.95 mW       50.37 mW         49.93 mW         at most 52 mW
sign-off setup at SS               +18.9 ps       +28.1 ps         +27.5 ps         at least +20 ps
sign-off hold                      +14.2 ps       +14.6 ps         +14.2 ps         -
flat timing, setup SS, hold FF     +18.3, +11.2   +18.3, +11.2     +18.3, +11.2     +15, +8 ps
IR at peak, VDD, VSS               1.78%, 1.65%   1.65%, 1.69%     1.63%, 1.68%     at most 1.80%
IR at 1.25 x, VDD, VSS (top)       2.39%, 2.16%   2.21%, 2.18%     2.18%, 2.18%     3%
worst tile position at 1.25 x      1.39%          1.39%            1.39%            3%
sign-off power                     152.2 mW       151.61 mW        151.17 mW        -
cell area (sign-off)               5,291 um2      5,108 um2        5,005 um2        -
wire length (sign-off)             1,045 mm       1,038 mm         1,037 mm         -
top's clock skew (SS)              28.3 ps        50.1 ps          50.1 ps          -
=================================  =============  ===============  ===============  ===============

Flat timing is limited inside the tiles, which are unchanged, so it reads the same on
each layout. The top's skew rose because the output registers behind the delayed
copies are now its latest registers: 440 to 450 ps at SS against a mean of 417 ps
(71 registers over 440 ps, all ``u_merge.bt_*``). They launch the ``bt_*`` outputs,
whose budgets hold, and sign-off's clock checks pass.

The census of the released layout is ``runs/census/release-1.2.tsv``; the first
candidate's is given in run 22.

The flow against sign-off
-------------------------

``make flow-correlation`` (``flow/correlation.tcl``) times the routed top in the flow
at SS with the post-route repair's extraction and compares its setup slack with
sign-off's at the 50 worst setup endpoints of sign-off's ``timing/func/SS/sta.tsv``. On
the released layout:

::

    correlation: 45 of 50 endpoints within 3 ps of sign-off, flow minus sign-off -2.4 to +3.3 ps, mean +0.5 ps

The five beyond 3 ps are the clock-gating checks of the output gate's copies
(``u_icg_copy3`` to ``u_icg_copy7``, +3.00 to +3.25 ps), whose clock now passes the
copies' delay buffers. Run 20 read 32 of 50 within 3 ps on release 1.1's layout. The
table is ``runs/excerpts/flow_correlation.tsv``. Given an empty sign-off table the
script stops (``correlation: /tmp/empty.tsv holds 0 setup slacks, fewer than 50``).

Release run
-----------

A fresh clone of f6e12bb, with its ``build`` a link to an empty folder, and the command
run under ``env -i`` with only ``PATH``, an empty ``HOME`` and ``FLOW_HOME``::

    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
      HOME=<empty folder> FLOW_HOME=/opt/orfs/flow \
      make signoff SIGNOFF_JOBS=12 CHECK_THREADS=8

========================  =====================================
started                   2026-12-24 00:47:56 UTC
ended                     2026-12-24 01:25:09 UTC
wall time                 37 min 13 s, exit status 0
========================  =====================================

Verdicts::

    SIGNOFF PASS rtu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``--release`` allows nothing open, and its ``record`` check held every recorded figure
within 2% of ``runs/signoff.csv`` (20 of 20 items for the tile, 21 of 21 for the top).
The one row of ``signoff/pending`` has a key of the project's own, which sign-off does
not judge. The ``lock`` check read N/A in the clone, which carries no locked copy; in
the working checkout, beside the locked files, it passed at both levels
(``signoff run signoff/NAME.toml --only lock``: 3 of 3 items each). Every own check
passed, the top's scan flush included, and ``make handoff`` wrote 48 files. The console
output and the check lines are in ``runs/excerpts/``.

The release run's ``13_eco.def`` of both levels and the tile's three Liberty views are
byte for byte the working tree's, on which the figures above were taken. The tile's
sign-off figures equal release 1.1's to the last digit (setup +23.746 ps, hold
+11.172 ps, 10.155 mW).

Further draws
-------------

Sign-off's mutant draws with ``--seed 2`` to ``--seed 6`` ran again, each with ``--only
mutants`` into ``build/signoff/mutants_LEVEL_seedN`` of the working tree, whose RTL and
bench are the release's:

==========  =====  ==============  ==============
level       seed   all (bar 85%)   control (70%)
==========  =====  ==============  ==============
rtu_top     2      28 of 30        20 of 20
rtu_top     3      29 of 30        19 of 20
rtu_top     4      30 of 30        18 of 20
rtu_top     5      28 of 30        20 of 20
rtu_top     6      29 of 30        20 of 20
rtu_tile    2      29 of 30        20 of 20
rtu_tile    3      29 of 30        20 of 20
rtu_tile    4      30 of 30        20 of 20
rtu_tile    5      30 of 30        19 of 20
rtu_tile    6      30 of 30        18 of 20
==========  =====  ==============  ==============

Every draw reaches the bars. They equal the draws after the directed cases of run 19
but for the top's fifth control draw, 20 of 20 here against 19 of 20 there. Sign-off's
own draw (seed 1) in the release run: the top 30 of 30 and 20 of 20, the tile 29 of 30
and 19 of 20.

Sign-off's DRC with ``--seed 2`` on the release layout (``signoff run
signoff/LEVEL.toml --only drc --seed 2``, working tree, whose DEF is the release
run's):

==========  =====  =============================  ======
level       seed   windows                        result
==========  =====  =============================  ======
rtu_top     2      180 of 896                     pass (3 of 3 items)
rtu_tile    2      36 of 49                       pass (3 of 3 items)
==========  =====  =============================  ======

Open
----

- The flow reads 45 of the top's 50 worst endpoints within 3 ps of sign-off, not all
  50 (``signoff/pending``, row ``flow-correlation-3ps``).
- The hold trim keeps 15 ps behind each buffer that it takes out, and the repair then
  puts back 1,054 of the 1,272; the final count rests on the repair's own padding as
  much as on the trim.
- The top's skew rose from 28.3 to 50.1 ps at SS: the output registers behind the
  delayed copies are its latest, 33 ps after the mean.
