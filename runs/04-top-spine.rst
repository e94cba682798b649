04: top spine height
====================

The first top floorplan used a spine of 90.18 um, near the plan's 88 um, with the
banks in pairs at the centre. Its global route overflowed on every horizontal layer::

    M2   1155907   361215   31.25%   3 / 0 / 6340
    M4   1068400   395063   36.98%   3 / 0 / 7322
    M6    893146   365106   40.88%   5 / 0 / 9147
    Total                            11 / 8 / 22871
    Tightest area (228.0, 70.7) (230.3, 73.0) um: 170% of what detailed routing can fill

Binned by x, the overflow lay between x = 80 and 260 um, that is over the bank columns,
and across the whole height of the spine. Counting the nets with pins on both sides of
a cut showed 2,350 to 2,780 of them at the banks against the plan's 1,700: besides the
broadcast, the matrix path, dispatch, write-back and results, the placed top carries
the banks' write buffers and every bus bit that repair splits into repeated pieces. At
a bank cut 90.18 um gives 904 M4 and 1,409 M6 tracks, 1,735 of them at 75%.

The spine height was set from that count, ``(nets / 0.75 + 975) / 36.46`` um, where
975 is the M4 tracks lost to a bank and 36.46 the M4 and M6 tracks per um. Rows also
keep 1.08 um clear of the tile edges (run 05), which gives the router a lane along the
tile pins.

============================  =========  ==========  ===========================
spine                         overflow   worst cut   note
============================  =========  ==========  ===========================
90.18 um                      22,871     n/a         the plan's height
128.25 um                     54         n/a         M4 15, M6 39
128.25 um, rows clear of      0          76%         bank 1
tiles
130.41 um (newer RTL)         29         75%         in the banks' last gcells
130.41 um, tile budgets held  127        77%         in and at the banks
130.41 um, bank vias moved    0          76%         bank 1
============================  =========  ==========  ===========================

With the tile budgets held on the top (run 06) the overflow rose to 127 tracks, all of
it inside or at the edge of banks 1, 2 and 3, many in gcells of zero horizontal
capacity well inside a bank. A picture of the grid's M5 and M6 showed why. The banks'
M5 straps had been put under the spine's M7 straps to join them by stacked vias, and
the layout tool made each of those stacks run the full length of the overlap, 130 um,
the whole height of the spine. Their M6 pads were vertical bars that no horizontal M6
wire could cross, twelve of them across the bank region and four more down the
channels. The banks' M5 straps now run between the M7 straps, and three short M6
straps a net across each bank join them to M7. The global route then had no overflow
on any layer, with M6 use up from 20% to 25% as the buses took the tracks over the
banks::

    M4   1509803   388419   25.73%   0 / 0 / 0
    M6   1243159   311099   25.02%   0 / 0 / 0
    Total                            0 / 0 / 0

The bank cut stands at 76% of its M4 and M6 tracks. ``build/rtu_top/reports/track_table.rpt``
gives the table of each run. Detailed routing has not been run.
