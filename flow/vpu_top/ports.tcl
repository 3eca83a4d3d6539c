# PORT BUFFERS OF THE TOP
# A port is bare when its net reaches anything but one buffer: an input that
# feeds logic, or an output driven by logic or shared with internal loads.
# Each bare port gets a buffer of its own at its pin, kept from later repair
# by dont_touch, so that every pin shows one known load or drive. Run after
# timing repair, which has already buffered the long port nets.

proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc bare_ports {skip} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1 || ![is_buffer [lindex $iterms 0]]} {
      lappend bare $bterm
    }
  }
  return $bare
}

proc buffer_bare_ports {buffer_cell skip} {
  set count 0
  foreach bterm [bare_ports $skip] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name port_buffer -net_name port_net]
    } else {
      set buffer [insert_buffer -net [$net getName] -load_pins [get_ports $name] -buffer_cell $buffer_cell \
        -buffer_name port_buffer -net_name port_net]
    }
    incr count
  }
  set dont_touch {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
      lappend dont_touch [$inst getName]
    }
  }
  if {[llength $dont_touch] > 0} {
    set_dont_touch [get_cells $dont_touch]
  }
  set left [llength [bare_ports $skip]]
  puts "ports: $count bare ports buffered, $left left bare"
  if {$left > 0} {
    fail "$left ports still meet logic without a buffer"
  }
  return $count
}
