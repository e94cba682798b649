# Vt plan of a grade: SLVT twins on the worst paths into the cones that need them.
# Sourced by a stage (vt_plan_stages) after the clock tree or the global route has set
# its parasitics, and before the stage's own repair, which never takes SLVT itself
# (kit_dont_use). Settings:
#   vt_plan_cones   endpoint pins, by pattern, whose fan-in may take SLVT
#   vt_plan_slack   a path into one of them under this setup slack (ps) takes SLVT
#   vt_plan_rounds  passes over the cones; each swaps the worst path of each endpoint
# Only combinational cells and buffers of the data path change flavour, never a register,
# clock gate, latch, clock-tree buffer or held cell (the port buffers), and never a cell
# that is already SLVT.

proc vt_plan_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} $master_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || $twin eq ""} {
    return ""
  }
  return [$twin getName]
}

set vt_plan_swapped 0
set vt_plan_report [open [file dirname $stage_out]/reports/vt_plan_[file tail $stage_out].txt w]
puts $vt_plan_report "# round\tendpoint\tslack_ps\tinstance\tfrom\tto"
for {set round 1} {$round <= $vt_plan_rounds} {incr round} {
  set endpoints {}
  foreach pin [get_pins -quiet $vt_plan_cones] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $vt_plan_slack} {
      lappend endpoints [list $slack $pin]
    }
  }
  if {![llength $endpoints]} {
    break
  }
  set swapped_round 0
  foreach item [lsort -real -index 0 $endpoints] {
    lassign $item slack pin
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} continue
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      set inst_name [get_full_name [get_cells -of_objects $point_pin]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      if {[string match clkbuf* $inst_name] || [string match clkdelay* $inst_name] || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      set twin [vt_plan_twin $master]
      if {$twin eq ""} continue
      replace_cell $inst_name $twin
      puts $vt_plan_report "$round\t[get_full_name $pin]\t[format %.1f $slack]\t$inst_name\t$master\t$twin"
      incr swapped_round
    }
  }
  incr vt_plan_swapped $swapped_round
  puts "vt plan: round $round, [llength $endpoints] endpoints under $vt_plan_slack ps, $swapped_round cells to SLVT"
  if {$swapped_round == 0} {
    break
  }
}
close $vt_plan_report
set vt_plan_cells 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr vt_plan_cells
  }
}
puts "vt plan: $vt_plan_swapped cells to SLVT at this stage, $vt_plan_cells SLVT cells in all"
