# Block constraints of one mode at one corner that read without the sign-off command

set corner $::env(DCAL_VIEW_CORNER)
set mode $::env(DCAL_VIEW_MODE)
set source_sdc [dict get [list func $::env(DCAL_SDC) shift $::env(DCAL_SHIFT_SDC)] $mode]
set views $::env(DCAL_VIEWS)
set database $::env(RESULTS_DIR)/6_final.odb
set parasitics $views/dcal_[string tolower $corner].spef
set output $views/dcal_${mode}_[string tolower $corner].sdc

# Design and parasitics of this corner
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_spef $parasitics

# Recorded commands
# We read the project's constraints as sign-off reads them and record every
# constraint command where the constraint files call it, to write it out
# again with the comment above it. The sign-off command's port budget
# procedures set the clocks propagated from inside, which the written file
# does once at its end.
set recorded_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_false_path
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay set_max_time_borrow
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_case_analysis
  set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
  set_operating_conditions set_port_fanout_number set_resistance set_timing_derate set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group set_sense
}
set constraint_calls {}

set constraints_dir [file dirname [file normalize $source_sdc]]

proc record_call {command arguments frame} {
  if {![dict exists $frame file] || [file dirname [file normalize [dict get $frame file]]] ne $::constraints_dir} {
    if {$command eq "set_propagated_clock"} {
      return
    }
    error "$command was called from outside the constraint files ($frame), so it has no place in the record"
  }
  lappend ::constraint_calls [list $command $arguments [dict get $frame file] [dict get $frame line]]
}

foreach command $recorded_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    record_call COMMAND $args [info frame -1]
    uplevel 1 [list ::recorded_COMMAND {*}$args]
  }]
}

# Constraints as sign-off reads them
# They are sourced rather than read with read_sdc, which evaluates line by
# line and loses each command's file and line. The parasitics are read again
# afterwards, because the port budgets were computed on the models reduced
# before the constraints set the loads.
set ::clock_tree_built 1
source $source_sdc
foreach command $recorded_commands {
  if {[info commands ::recorded_$command] ne ""} {
    rename ::$command {}
    rename ::recorded_$command ::$command
  }
}
set_propagated_clock [all_clocks]
read_spef $parasitics

# Comment above a line
# The nearest block of comment lines above it, past code but not past a
# blank line, so that a loop body or a grouped statement takes the comment
# of its group.
proc comment_above {file line} {
  global source_lines
  if {![info exists source_lines($file)]} {
    set handle [open $file]
    set source_lines($file) [split [read $handle] \n]
    close $handle
  }
  set lines $source_lines($file)
  set end [expr {$line - 2}]
  while {$end >= 0} {
    set text [string trim [lindex $lines $end]]
    if {$text eq ""} {
      return {}
    }
    if {[string index $text 0] eq "#"} {
      break
    }
    incr end -1
  }
  if {$end < 0} {
    return {}
  }
  set start $end
  while {$start > 0 && [string index [string trim [lindex $lines [expr {$start - 1}]]] 0] eq "#"} {
    incr start -1
  }
  return [lmap text [lrange $lines $start $end] { string trim $text }]
}

# Objects as queries
# A port bus whose bits are all in a list is written as one pattern.
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc port_patterns {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_widths $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return [lsort -dictionary $names]
}

proc braced {names} {
  foreach name $names {
    if {![regexp {^[][A-Za-z0-9_/*.$]+$} $name]} {
      error "the name '$name' cannot be written in a query"
    }
  }
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_/*.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

proc object_query {objects} {
  set types [lsort -unique [lmap object $objects { sta::object_type $object }]]
  if {[llength $types] != 1} {
    error "a list of several kinds of object ($types) cannot be written as one query"
  }
  switch $types {
    Port {
      return "\[get_ports [braced [port_patterns $objects]]\]"
    }
    Clock {
      return "\[get_clocks [braced [lsort -dictionary [lmap object $objects { get_name $object }]]]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [braced [lsort -unique [lmap object $objects { string cat */ [get_name $object] }]]]\]"
    }
    Pin {
      return "\[get_pins [braced [lsort -dictionary [lmap object $objects { get_full_name $object }]]]\]"
    }
    Instance {
      return "\[get_cells [braced [lsort -dictionary [lmap object $objects { get_full_name $object }]]]\]"
    }
    Net {
      return "\[get_nets [braced [lsort -dictionary [lmap object $objects { get_full_name $object }]]]\]"
    }
  }
  error "no query for objects of kind $types"
}

proc is_object_list {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return 0
  }
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z_]+$} $item]} {
      return 0
    }
  }
  return 1
}

proc command_line {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[is_object_list $argument]} {
      lappend words [object_query $argument]
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words]
}

# Port budgets in numbers
# A delay with -reference_pin counts from that register clock pin's arrival.
# An input takes the late arrival on late paths and the early one on early
# paths. An output is checked like a register: setup against the early
# arrival and hold against the late one, with the credit for the clock path
# that the reference register shares with the launching register. That
# credit differs between launching registers, so each output port takes the
# figure of its own worst path.
proc reference_arrival {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "[get_full_name $pin] has no $side arrival of its clock"
  }
  return $arrival
}

proc output_reference {port clock side pin} {
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_output_delay] && [get_name [$end target_clk]] eq $clock} {
      # A path end's own methods give seconds
      return [expr {([$end target_clk_delay] + [$end crpr]) * 1e12}]
    }
  }
  return [reference_arrival $pin [dict get {max min min max} $side]]
}

# Figures within half a picosecond of their neighbours share one line, at
# the figure of the group that leaves the least slack.
proc clusters {figures} {
  set groups {}
  set group {}
  set last ""
  foreach entry $figures {
    if {$last ne "" && [lindex $entry 0] - $last > 0.5} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
    set last [lindex $entry 0]
  }
  lappend groups $group
  return $groups
}

proc resolved_lines {command arguments} {
  set valued {-clock -reference_pin}
  set flags {}
  set positional {}
  set reference ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-reference_pin"} {
      incr index
      set reference [lindex $arguments $index]
    } elseif {$word in $valued} {
      incr index
      lappend flags $word [lindex $arguments $index]
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    error "$command $arguments: expected a delay and a list of ports"
  }
  lassign $positional delay ports
  if {[llength $reference] != 1} {
    error "$command $arguments: the reference is not one pin"
  }
  set clock_index [lsearch -exact $flags -clock]
  if {$clock_index < 0} {
    error "$command $arguments: no clock"
  }
  set clock [lindex $flags [expr {$clock_index + 1}]]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $flags} {
      lappend sides $side
    }
  }
  if {$sides eq ""} {
    set sides {max min}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  set lines {}
  foreach side $sides {
    set values {}
    if {$command eq "set_input_delay"} {
      dict set values [format %.1f [expr {$delay + [reference_arrival $reference $side]}]] $ports
    } else {
      set figures {}
      foreach port $ports {
        lappend figures [list [expr {$delay - [output_reference $port $clock $side $reference]}] $port]
      }
      foreach cluster [clusters [lsort -real -index 0 $figures]] {
        set figure [tcl::mathfunc::$side {*}[lmap entry $cluster { lindex $entry 0 }]]
        dict set values [format %.1f $figure] [lmap entry $cluster { lindex $entry 1 }]
      }
    }
    dict for {value members} $values {
      lappend lines [command_line $command [list {*}$flags -$side $value $members]]
    }
  }
  return $lines
}

# Written file
set handle [open $output w]
puts $handle "# DCAL block constraints, mode $mode, corner $corner ([dict get {WC SS BC FF} $corner])"
puts $handle "# Generated by flow/block_sdc.tcl from the routed database"
puts $handle "#   $database (sha256 [string range [lindex [exec sha256sum $database] 0] 0 15])"
puts $handle "# with [file tail $source_sdc] and the parasitics [file tail $parasitics]. make views writes it again."
puts $handle "# Port budgets count from the clock port. Each includes this corner's arrival of the clock at the"
puts $handle "# register that sign-off counts from, as sign-off takes it for that check."
set last_comment {}
set last_file ""
foreach call $constraint_calls {
  lassign $call command arguments file line
  set comment [comment_above $file $line]
  if {$file ne $last_file || $comment ne $last_comment} {
    puts $handle ""
    if {[llength $comment]} {
      puts $handle [join $comment \n]
    }
  }
  set last_comment $comment
  set last_file $file
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
    puts $handle [join [resolved_lines $command $arguments] \n]
  } else {
    puts $handle [command_line $command $arguments]
  }
}
puts $handle ""
puts $handle "# Clocks"
puts $handle "# The layout has its clock trees, so every clock is propagated."
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
puts "block constraints: $output ([llength $constraint_calls] commands)"
