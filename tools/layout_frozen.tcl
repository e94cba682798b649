# laypnr repair options on a frozen layout, sourced by flow/eco.tcl where ECO_FROZEN
# names this file: no cell moves and no clock tree changes in setup repair, and hold
# padding only at the ends that miss the margin

set layout_frozen_setup {-skip_cell_moves -skip_last_gasp -skip_placing_again}
set layout_frozen_hold {-hold_missed_only -skip_cell_moves}
