Integration notes
=================

These notes are for the team that places Aldeyjarfoss-RTU in the ray-tracing core. The
behaviour at the ports is specified in :doc:`interface`; the layout in :doc:`floorplan`.

Hand-off views
--------------

``make handoff`` builds the views that integration takes: the routed database and its
DEF, the GDS with the tiles merged,
the top's LEF abstract, its Liberty views at the slow, typical and fast corners, the
final netlist, the extracted SPEF per corner and the sign-off SDC of each mode. The
tile's own views are built as well, because the top instantiates the tile eight times,
and the IR maps of the tile at each of its eight positions come with a table of the
drops (``ir/summary.txt``), and so do the logs of the BIST runs that sign-off simulated
on the final netlist (``bist/``). The Liberty views are timed on sign-off's extraction, so
``make handoff`` needs the top's sign-off run on the same DEF and fails without it.
Timing figures that rest on the SRAM macro's typical-only view are estimates.

Clocks and resets
-----------------

===========  ==========  ==============================================================
signal       value       note
===========  ==========  ==============================================================
``clk``      909 ps      enters at the middle of the north edge
``pclk``     10 ns       asynchronous to ``clk``; must run whenever ``rst_n`` is
                         released with ``presetn`` high, because the core leaves reset
                         only after the APB side has seen it
``rst_n``    active low  asserted asynchronously, released through a synchronizer
``presetn``  active low  asserted asynchronously, released through a synchronizer
===========  ==========  ==============================================================

In scan shift both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are 1. In
functional mode both are held at 0.

Port timing
-----------

The budgets count from the mean clock arrival at the port registers. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.

=====================  =========  ============  ========================================
ports                  edge       outside       note
=====================  =========  ============  ========================================
``lh_*``               west       410 ps        captured straight into the intake
``dsp_*``              west       455 ps        captured straight into the dispatch skid
``bt_*``               east       590 ps        ``bt_valid`` and payload from registers;
                                                ``bt_ready`` acts on the output stage
``apb_*``              north      4 ns
``scan_*``, test       north      4 ns (shift)  static in functional mode
=====================  =========  ============  ========================================

Power
-----

The package's bumps sit on a 50 um grid over the whole block, anchored 25 um in from
the lower left corner, VDD where the column and row indices sum to an even number and
VSS where they sum to an odd one. The package's pad size is not given, so we take a
16 um pad, and each bump feeds the M9 straps of its net under its pad. A different pad
size or anchor changes the static drop and must be checked again with the IR scripts in
``checks/``.

M8 and M9 carry only the supply mesh, and signals stay on M7 and below. Each SRAM is
taken as 5 mW for the IR analysis.

Scan and BIST
-------------

The 36 scan chains are listed in :doc:`spec` (Modes and test): chains 0 to 31 belong
to the tiles (four per tile, tile ``t`` on bits ``4t`` to ``4t+3``), 32 to 34 are the
top's ``clk`` chains and 35 its ``pclk`` chain. ASAP7's scan flop has only an inverted
output, so a chain inverts at every stage and at any inverter the layout placed on it.

Memory BIST is started over APB (:doc:`interface`, Registers). It closes ``lh_ready``
and ``dsp_ready``, waits for the work in flight to leave, and destroys the contents of
every slot.
