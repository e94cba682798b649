# A buffer at each port that meets logic

# A port whose net reaches a logic gate, other than a buffer or a register, gets a
# buffer of its own: an input behind the port, an output between its driver and the
# port. Later repairs may not take these out.
proc meets_logic {net skip} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip || [$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match BUF* [$master getName]]} {
      return 1
    }
  }
  return 0
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || $name in $port_buffer_skip || [$bterm getSigType] in {POWER GROUND}} continue
  if {![meets_logic $net NULL]} continue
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
