02: tile floorplan and placement
================================

The floorplan sizes the tile from the netlist's cell area. The first run assumed a
growth of 1.15 from the scan netlist to the end of the flow and placed the tile at 52%.
The placed area showed a growth of only 1.03 to the repaired placement
(2,304 um2 against 2,217 um2 then), so we set the growth to 1.08, leaving about 1.05
for the clock tree and the hold buffers, to land near 58% at the end.

======================  ===============  ===============
figure                  growth 1.15      growth 1.08
======================  ===============  ===============
core                    66.42 um square  66.42 um square
placed utilization      52.1%            54.9%
worst setup slack       +9.1 ps          +20.6 ps
total negative slack    0                0
worst hold slack        -6.5 ps          -6.7 ps
======================  ===============  ===============

The RTL grew between the two runs, which is why the core came out the same. Timing is
taken after repair and legalisation, at the slow corner with ideal clocks, well within
the 5% of the period (45 ps) that we aim for before the clock tree. Hold is not
repaired yet. From ``build/rtu_tile/9_place.log``::

    Design area 2422 um^2 55% utilization.
    worst slack max 20.6
    tns max 0.0

The scan swap turned all 2,173 flops into ``SDFH`` cells and the stitch made four
chains of 543 and 544 flops, each down the west half of its stripe and back up the
east half to its ports on the spine edge. ``flow/check_floorplan.tcl`` traces them
through the buffers that repair put in.
