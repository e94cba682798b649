05: top IR drop fed at the bumps
================================

The top's grid was solved at the typical corner with the 16 um bumps as sources: on
each M9 strap of the bump's net under its pad, three points, 171 points a net. Each
tile draws its own vectorless estimate (51.6 mW) at its M7 pins and each bank 5 mW.

The first run, on the 90 um spine, dropped 43 mV (6.2%) at a cluster of buffers at
the bottom edge of the spine, in the middle. Rows there had been cut around each
tile's 2 um halo, leaving short pieces of row over the channels whose rails reached no
M7 strap. With the halo taken off in y, the next run, on the 128 um spine, dropped
99.7 mV (14.2%) along the top row of the spine: the M7 straps stop 0.64 um short of
the tiles' obstruction, so the first and last rails of the spine reached no strap at
all. Rows now keep 1.08 um clear of the tile edges.

================================================  =========  =========
run                                               VDD        VSS
================================================  =========  =========
90 um spine, rows cut at the tiles                6.19%      3.19%
128 um spine, halo 0, rows to the tile edge       14.24%     10.85%
128 um spine, rows 1.08 um clear                  4.96%      3.84%
130.41 um spine, newer RTL                        3.46%      2.60%
bank M5 between the M7 straps, 0.12 um            3.61%      5.35%
bank M5 0.312 um every 2.7 um                     3.46%      2.82%
================================================  =========  =========

Moving the banks' M5 straps off the M7 straps (run 04) cost the banks their long
stacked vias, and the banks rose from 5 to 7 mV to 25 to 37 mV. Summing the new path
at 7 mA a bank put most of it along the thin M5 straps between the M6 straps and in
their few cuts to M6. Wider and twice as many M5 straps over the banks brought them
back to 8 to 12 mV; M5 over a bank carries no bus, so this costs the buses nothing.

In the last run the top's own cells drop 21 mV at worst and 5.7 mV on average, the
banks 8 to 12 mV and the tiles 10 to 24 mV. The worst is ``u_tile_3`` in the south-east
corner: the bump grid is anchored at the lower left, so its last column stands 42 um
from the east edge and its last row 50 um from the north edge, and the corner tiles
are fed from one side.

The top's share is 2.0% at the workload's power. At the estimated power the top is
over it by 1.7 times, and the tile (run 03) by 2.2 times. The estimate assumes random
data on every tile input in three cycles of four and is probably high; the drop
scales with the power, so the decision on the grid waits for the workload's activity.
M8 and M9 are already as solid as their spacing rules allow, so if the drop stays high
the remedies are a denser tile grid, a smaller pad pitch from the package, or a lower
power budget.
