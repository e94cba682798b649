Runs
====

Each run that decided something has a record beside this file. Figures are from the
layout flow (``make flow-tile``, ``make flow-top``) at the slow corner with ideal
clocks, before the clock tree, so hold is shown before any hold repair. Overflow is in
global-route tracks and area is the placed standard-cell area without taps. No run has
reached detailed routing yet, so no DRC count exists.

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
====  ===========================  ============  ======  ======  ======  ========  ===  ============

The WNS of run 01 is the synthesis tool's own estimate of the layout. The top's area
counts the top's own cells only; its tiles and banks are macros.
