09: tile routing, GDS and views
===============================

The tile was routed globally with every layer's capacity cut by a quarter, repaired on
the routes' parasitics at both corners, and routed again before it was judged. Filler and
decap cells went in before detailed routing, because the decaps carry M1 shapes that the
router must see. Commands: ``make tile-groute tile-route tile-final``.

The global route closed with no overflow on any layer::

    M5               97638         21725           22.25%             0 /  0 /  0
    M6               65183         11786           18.08%             0 /  0 /  0
    Total           532488        138470           26.00%             0 /  0 /  0
    Tightest area (16.0, 60.4) (18.2, 62.7) um: 83% of what detailed routing can fill

Timing at the global route was +2.2 ps of setup and +7.4 ps of hold, so we went on to
detailed routing, which ended after five passes with no violation and ``check_wiring``
found no fault.

=================  ============  ============  =========  ==========
stage              setup ps      hold ps       area um2   overflow
=================  ============  ============  =========  ==========
placement, ideal   +20.6         -6.7          2,422      n/a
tree, repaired     -8.3          +10.0         2,628      n/a
global route       +2.2          +7.4          2,649      0
detailed route     +5.2          +8.8          2,649      0
=================  ============  ============  =========  ==========

The detailed-route row is from extracted parasitics. The DEF is written before
extraction, as sign-off reads it. ``flow/gds.py`` streams the DEF with the kit's cell
layouts into ``build/rtu_tile/rtu_tile.gds`` (154 cells). The abstract and the three
Liberty views are written from the routed tile, one corner a session, without the
SDC's driving cell, and the slow view gives the top a clock tree of 190 to 200 ps
inside the tile.
