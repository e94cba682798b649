# Tile port budgets of the 1.2 GHz grade, held on the top's implementation only

# The tiles' timing views carry each tile's real setup time at its pins, far below the
# tile's share of the period, so repair on the top would spend that share. These bounds
# keep the spine to its 574 ps into a tile, as the tile's own constraints assume.
# The tile counts the 574 ps from its registers' mean clock arrival, which the top's tree
# matches to the spine's registers, so the bound leaves the clock latency out.
set_max_delay 574 -ignore_clock_latency -to [get_pins {u_tile_*/op_* u_tile_*/advance u_tile_*/rst_n}]
# The operand valid bit gets 40 ps less, for the tiles' clock gates.
set_max_delay 534 -ignore_clock_latency -to [get_pins {u_tile_*/op_valid}]
