# Top floorplan

source flow/open.tcl
source flow/top_geometry.tcl

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin_x $edge_margin_y [expr {$die_width - $edge_margin_x}] [expr {$die_height - $edge_margin_y}]]
source $kit_tracks_script

# The spine's M7 straps are the only supply above the top's own cells, so rows
# elsewhere (channels and margins) go. The M7 straps stop short of the tiles, so
# rows also keep a gap from the tile edges; the gap is a routing lane to the tile pins.
set low [expr {round(($spine_bottom + $spine_row_gap) * $dbu)}]
set high [expr {round(($spine_top - $spine_row_gap) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "floorplan: die %.2f x %.2f um, spine %.2f to %.2f um, %d rows outside the spine removed" \
  $die_width $die_height $spine_bottom $spine_top $removed]

save_stage
