07: floorplan and constraint checks on bad inputs
=================================================

Two scripts hold a placed level to its targets. ``flow/check_constraints.tcl`` runs in
the layout tool on the placed database, once for each mode: it reads the mode's SDC
again with every pattern of every object query tried on its own, runs ``check_setup``,
and checks macro legality and every supply pin. ``flow/check_floorplan.tcl`` runs in
OpenROAD on the placed DEF and checks utilization, keep-outs, pin sides and layers,
macro orientation, the scan chains and the routing layers. Both pass on the current
tile and top (``make check-rtu_tile check-rtu_top``). Each was run once on a broken
input to see it fail.

A tile SDC with ``op_matrix[*]`` misspelt and the result delays left out::

    FAIL constraint: get_ports op_matrx[*] matches nothing
    FAIL timing: check_setup reports gaps, see build/flow/bad/reports/check_setup_func.rpt
    Warning: There are 384 input ports missing set_input_delay.
    Warning: There are 49 output ports missing set_output_delay.
    Warning: There are 433 unconstrained endpoints.

The first version of the query check missed the misspelt pattern, because the other
patterns of the same ``get_ports`` matched; it now tries each pattern alone.

The tile's DEF with ``op_matrix[0]`` moved from M3 to M4, and the top's DEF with
``u_bank_2.u_ram`` turned from MY to R0::

    FAIL pins: op_matrix[0] is on M4
    FAIL macros: u_bank_2.u_ram is R0, not MY, so its pins miss the pair's channel

The floorplan check also found two faults of the flow on its first real run. The pin
placement snapped each pin to the nearest free track, which let an M3 and an M5 pin
swap places in x and put two pins of one layer side by side; it now takes the nearest
free track east of the last pin. The chain trace stopped where repair had put
buffers and inverters between a flop and the next one's scan input; it now follows
them. Neither check was tried on an unconnected supply pin or an overlapping macro.
