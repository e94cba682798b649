06: tile port budgets on the placed top
=======================================

The tile's port budgets give the spine 650 ps of the 909 ps period for the operands,
the advance and the reset into a tile, and for the results out of it
(``doc/floorplan.rst``, Port budgets). We measured the spine's side on the placed top,
with ideal clocks, as the arrival at each tile pin after the launching clock edge:

=====  ==============  ================  =====================
tile   operands in     advance in        results, at merge
=====  ==============  ================  =====================
0      538 ps          472 ps            533 ps
1      470 ps          366 ps            415 ps
2      614 ps          458 ps            328 ps
3      692 ps          506 ps            448 ps
4      739 ps          387 ps            417 ps
5      588 ps          283 ps            328 ps
6      564 ps          258 ps            188 ps
7      690 ps          361 ps            314 ps
=====  ==============  ================  =====================

The result column includes the tile's own clock-to-output. The top meets its clock
(+54 ps), yet three tiles see operands arrive after 650 ps. The path to ``u_tile_4``
shows why: from the operand register, placed near bank 2 rather than at the centre, it
runs through fourteen ``BUFx2`` repeaters of 42 to 51 ps each, 21 um apart. Repair made
these chains because the tile's timing view has the tile's real setup time at its
pins (44 ps), far below its 232 ps share, so the top saw slack to spend.

The budgets hold as derived (a well-buffered path needs about 380 ps), so the top's
layout now reads ``constraints/rtu_top.budgets.sdc``, which bounds every path into a
tile at 650 ps, setup included. Sign-off does not read it; it stands for the tile's
share until the top is timed against views shaped by the budgets.

=====  ==============  ================  =====================
tile   operands in     advance in        results, at merge
=====  ==============  ================  =====================
0      459 ps          445 ps            531 ps
1      394 ps          353 ps            408 ps
2      453 ps          302 ps            328 ps
3      507 ps          405 ps            438 ps
4      499 ps          363 ps            413 ps
5      414 ps          267 ps            297 ps
6      468 ps          230 ps            181 ps
7      505 ps          333 ps            321 ps
=====  ==============  ================  =====================

Every path into a tile now arrives by 507 ps. The top still meets its clock (+51 ps
after the later grid change), its placed cell area fell from 5,943 to 5,767 um2, and
the share of LVT cells rose from 17% to 33%, since repair used faster cells in place
of long chains.
