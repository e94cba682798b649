# A buffer at each port that meets logic

# A port whose net reaches a logic gate, other than a buffer (a hold buffer included)
# or a register, gets a buffer of its own: an input behind the port, an output between its driver and the
# port. Later repairs may not take these out.
proc meets_logic {net skip} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip || [$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

# An input net with loads, none of them a buffer
proc bare {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  expr {$loads > 0}
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || $name in $port_buffer_skip || [$bterm getSigType] in {POWER GROUND}} continue
  # Once the repairs are done, an input that reaches a register with no buffer on the
  # way gets one too: the minimum input delays leave some inputs without hold buffers.
  set bare_input [expr {[info exists ::port_buffer_registers] && [$bterm getIoType] eq "INPUT" && [bare $net]}]
  if {![meets_logic $net NULL] && !$bare_input} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  lappend port_buffers $name
}
puts "ports: [llength $port_buffers] buffered: $port_buffers"
