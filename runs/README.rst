Runs
====

Each run that decided something has a record beside this file. Figures are from the
layout flow (``make flow-tile``, ``make flow-top`` and the stages after them) at the slow
corner for setup and the fast corner for hold. Up to placement the clocks are ideal and
hold is shown before any hold repair. From the clock tree on the clocks are propagated,
and the routed rows are timed on extracted wires. Sign-off rows give sign-off's own
figures. Overflow is in global-route tracks, DRC counts the router's violations, and
area is the standard-cell area of the level's own cells, taps left out up to run 07.
The 13_eco row of run 16 is timed against the repair's own tighter bounds.

====  ===========================  ============  ======  ======  ======  ========  ===  ============
run   what                         stage         WNS ps  TNS ps  hold    overflow  DRC  area um2
====  ===========================  ============  ======  ======  ======  ========  ===  ============
01    tile synthesis               netlist       -10     n/a     n/a     n/a       n/a  2,197
02    tile floorplan, placement    placement     +20.6   0       -6.7    n/a       n/a  2,401
03    tile grid against IR         placement     +20.6   0       -6.7    n/a       n/a  2,401
04    top spine 90 um              global route  +22.2   0       -4.9    22,871    n/a  5,450
04    top spine 130.41 um          global route  +54.1   0       -4.9    29        n/a  5,943
04    bank vias off the M6 tracks  global route  +51.2   0       -4.9    0         n/a  5,767
05    top IR with bumps            placement     +51.2   0       -4.9    n/a       n/a  5,767
06    tile budgets on the top      placement     +51.2   0       -4.9    n/a       n/a  5,767
07    floorplan and SDC checks     checks        n/a     n/a     n/a     n/a       n/a  n/a
08    tile tree, one gate          clock tree    -28.0   -28.0   +10.2   n/a       n/a  2,644
08    tile tree, 12 gate copies    clock tree    -8.3    -56.5   +10.0   n/a       n/a  2,628
09    tile global route            global route  +2.2    0       +7.4    0         n/a  2,649
09    tile detailed route          route         +5.2    0       +8.8    0         0    2,649
10    tile sign-off, first         sign-off      +16.3   0       +9.6    n/a       0    2,616
10    tile sign-off                sign-off      +5.3    0       +8.0    n/a       0    2,628
11    top tree, first              clock tree    -175.3  -15688  -42.8   n/a       n/a  n/a
11    top global route at 0.25     global route  -6.3    -21.2   -11.7   1,574     n/a  n/a
11    top tree, bounds mended      clock tree    -3.4    -7.3    +9.8    n/a       n/a  6,245
11    top global route at 0.10     global route  -16.7   -30.5   +8.1    24 free   n/a  7,718
11    top detailed route           route         +2.1    0       +9.7    0         0    7,718
12    top sign-off, first          sign-off      n/a     n/a     n/a     n/a       0    n/a
12    top sign-off                 sign-off      +10.0   0       +8.9    n/a       0    7,618
13    IR on the workload's power   sign-off      n/a     n/a     n/a     n/a       n/a  n/a
14    top, ports and tree mended   route         +11.8   0       +9.5    0         0    n/a
14    tile sign-off, peak power    sign-off      +5.3    0       +8.0    n/a       0    2,628
14    top sign-off, peak power     sign-off      +18.4   0       +9.0    n/a       0    7,681
14    flat timing, both levels     checks        +12.5   0       +3.2    n/a       n/a  n/a
15    tile, input minimums         route         +16.0   0       +11.7   0         0    2,558
15    tile sign-off                sign-off      +23.7   0       +11.2   n/a       0    2,558
15    top, before repair           route         -36.4   -490    +9.5    0         0    n/a
15    top, post-route repair       13_eco        +4.1    0       +12.6   0         0    n/a
15    top sign-off                 sign-off      +3.7    0       +11.7   n/a       0    7,649
15    flat timing, both levels     checks        -19.6   -19.6   +8.2    n/a       n/a  n/a
16    top, post-route repair       13_eco        +3.8    0       +12.6   0         0    n/a
16    top sign-off                 sign-off      +9.1    0       +11.8   n/a       0    7,652
16    flat timing, both levels     checks        +7.5    0       +8.3    n/a       n/a  n/a
17    release 1.0, tile sign-off   sign-off      +23.7   0       +11.2   n/a       0    2,558
17    release 1.0, top sign-off    sign-off      +9.1    0       +11.8   n/a       0    7,652
17    release 1.0, flat timing     checks        +7.5    0       +8.3    n/a       n/a  n/a
18    review draws, DRC, mutants   sign-off      n/a     n/a     n/a     n/a       0    n/a
19    mutants, directed cases      sign-off      n/a     n/a     n/a     n/a       n/a  n/a
19    release 1.1, tile sign-off   sign-off      +23.7   0       +11.2   n/a       0    2,558
19    release 1.1, top sign-off    sign-off      +9.1    0       +11.8   n/a       0    7,652
20    flow against sign-off        extraction    n/a     n/a     n/a     n/a       n/a  n/a
21    crosstalk repair off         sign-off      +13.5   0       +7.9    n/a       n/a  n/a
21    planned broadcast, final     13_eco        +12.3   0       +14.4   0         0    n/a
21    planned broadcast, final     sign-off      +18.9   0       +14.2   n/a       n/a  5,291
21    flat timing, both levels     checks        +18.3   0       +11.2   n/a       n/a  n/a
22    release 1.2 cand. 1, tile    sign-off      +23.7   0       +11.2   n/a       0    2,558
22    release 1.2 cand. 1, top     sign-off      +18.9   0       +14.2   n/a       0    5,291
22    release 1.2 cand. 1, flat    checks        +18.3   0       +11.2   n/a       n/a  n/a
23    a: copies by stitch region   sign-off      +8.2    0       +14.7   n/a       n/a  n/a
23    b: copies' clock buffer      13_eco        +22.8   0       +12.6   0         n/a  n/a
23    b: copies' clock buffer      sign-off      +19.8   0       +12.0   n/a       n/a  n/a
23    c: repair bound 28 ps        13_eco        +29.9   0       +13.8   0         n/a  n/a
23    c: repair bound 28 ps        sign-off      +24.4   0       +14.9   n/a       0    5,199
23    d: no row under the banks    sign-off      +28.1   0       +14.6   n/a       0    5,108
23    e: hold buffers trimmed      13_eco        +27.1   0       +14.5   0         n/a  n/a
23    e: hold buffers trimmed      sign-off      +27.5   0       +14.2   n/a       0    5,005
23    release 1.2, tile sign-off   sign-off      +23.7   0       +11.2   n/a       0    2,558
23    release 1.2, top sign-off    sign-off      +27.5   0       +14.2   n/a       0    5,005
23    release 1.2, flat timing     checks        +18.3   0       +11.2   n/a       n/a  n/a
24    a: ECO tile, B2 (+) F adder  15_eco        -353.9  n/a     +13.6   0         0    n/a
24    b: ECO tile, 2 max(B2, F)    15_eco        -67.9   n/a     +13.5   0         0    n/a
24    c: ECO tile, levels staged   15_eco        +18.0   0       +11.7   0         0    n/a
24    c: ECO tile, levels staged   sign-off      +26.1   0       +11.1   n/a       n/a  2,590
24    release 1.3, ECO tile        15_eco        +17.3   0       +11.8   0         0    n/a
24    release 1.3, tile sign-off   sign-off      +25.6   0       +11.2   n/a       0    2,591
24    release 1.3, top sign-off    sign-off      +27.5   0       +14.2   n/a       0    5,005
24    release 1.3, flat timing     checks        +18.4   0       +11.2   n/a       n/a  n/a
25    grade trial, tile            sign-off      +27.7   0       +9.7    n/a       n/a  2,747
25    grade trial, top, LVT        clock tree    -21.1   n/a     n/a     n/a       n/a  n/a
26    grade tile, final            sign-off      +24.3   0       +12.6   n/a       0    2,769
26    grade top, attempt 1         sign-off      +2.3    0       +14.8   n/a       n/a  n/a
26    grade top, attempt 3         sign-off      +4.3    0       +9.95   n/a       n/a  n/a
26    grade top, 3h, old grid      sign-off      +2.2    0       +15.7   n/a       0    5,154
26    grade top, M7 at 5.4 um      route         +20.1   0       +5.4    0         0    n/a
26    grade top, final             sign-off      +14.1   0       +14.3   n/a       0    5,158
26    grade, flat timing           checks        +8.2    0       +12.6   n/a       n/a  n/a
27    release run, grade tile      sign-off      +24.3   0       +12.6   n/a       0    2,769
27    release run, grade top       sign-off      +14.1   0       +14.3   n/a       0    5,158
28    release 1.3.1, ECO cones     14_eco2       +27.1   0       +1.2    n/a       0    n/a
28    release 1.3.1, repair        15_eco        +27.1   0       +12.4   n/a       n/a  n/a
28    release 1.3.1, top sign-off  sign-off      +27.6   0       +12.4   n/a       0    5,007
28    release 1.3.1, flat timing   checks        +18.4   0       +11.2   n/a       n/a  n/a
29    grade tile, synthesis 855    route         +15.8   0       +12.1   n/a       n/a  2,779
29    grade tile, synthesis 870    route         +7.4    0       +11.4   n/a       n/a  2,785
29    grade tile, synthesis 909    route         -6.9    -70.1   +12.6   n/a       n/a  2,664
29    grade tile, delay cells      13_eco        +23.3   0       +11.1   n/a       n/a  2,690
29    grade tile, delay cells      sign-off      +28.8   0       +11.6   n/a       0    2,669
29    grade top, on release 1.3.1  13_eco        +20.4   0       +15.0   n/a       n/a  n/a
29    grade top, on release 1.3.1  sign-off      +19.1   0       +14.9   n/a       0    5,021
29    grade, flat timing           checks        +25.7   0       +11.6   n/a       n/a  n/a
30    release run, ECO top 1.3.1   sign-off      +27.6   0       +12.4   n/a       0    5,007
30    release run, grade tile      sign-off      +28.8   0       +11.6   n/a       0    2,669
30    release run, grade top       sign-off      +19.1   0       +14.9   n/a       0    5,021
31    release 1.3.2, ECO cones     14_eco3       +27.1   0       +12.6   n/a       n/a  n/a
31    release 1.3.2, top sign-off  sign-off      +27.7   0       +12.4   n/a       0    5,010
31    release 1.3.2, flat timing   checks        +18.4   0       +11.2   n/a       n/a  n/a
31    grade top, new run           sign-off      +25.9   0       +16.7   n/a       0    5,048
31    grade top, new run, flat     checks        +28.7   0       +7.4    n/a       n/a  n/a
31    release 1.4.1, ECO cones     14_1200_eco3  +20.2   0       +14.9   n/a       n/a  n/a
31    release 1.4.1, top sign-off  sign-off      +19.2   0       +14.9   n/a       0    5,025
31    release 1.4.1, flat timing   checks        +25.6   0       +11.6   n/a       n/a  n/a
32    release run, ECO top 1.3.2   sign-off      +27.7   0       +12.4   n/a       0    5,010
32    release run, ECO top 1.4.1   sign-off      +19.2   0       +14.9   n/a       0    5,025
====  ===========================  ============  ======  ======  ======  ========  ===  ============

The WNS of run 01 is the synthesis tool's own estimate of the layout. The top's area
counts the top's own cells only; its tiles and banks are macros. Where a row has no
area, the figure was not taken. The first tile sign-off ran on a layout without the port
buffers. ``signoff.csv`` holds the figures of the last recorded sign-off run of each level.
