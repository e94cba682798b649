# Scan flop swap

# Every edge-triggered flop but the synchronizers' becomes its SDFH twin, which has the
# same CLK, D and QN pins and adds SE and SI. SE goes to scan_en now; SI stays open
# until the chains are stitched after placement.

source flow/open.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set plain 0
  foreach pattern $scan_keep_plain {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} {
    lappend kept $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $master -> size vt]} {
    error "scan: $name is a $master, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan twins, [llength $kept] kept plain: $kept"

save_stage
