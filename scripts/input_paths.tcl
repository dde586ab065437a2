# Sample input paths of routed designs, from the west pins to the input registers and on to the stage behind them

set step $::env(DCAL_INPUT_STEP)

set lines {}
proc say {text} {
  lappend ::lines $text
}
proc finish {file status} {
  set handle [open $file w]
  puts $handle [join $::lines \n]
  close $handle
  puts [join $::lines \n]
  exit $status
}
proc fail {file text} {
  set ::lines [list "FAIL $text"]
  finish $file 1
}
proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no timed value ($value)"
  }
  return $value
}

# Measurement of one design at one corner
# Each line of the part file is a key and its figures, read back by the
# comparison below.
if {$step eq "measure"} {
  set corner $::env(DCAL_INPUT_CORNER)
  set database $::env(DCAL_INPUT_ODB)
  set parasitics $::env(DCAL_INPUT_SPEF)
  set view $::env(DCAL_INPUT_LIBERTY)
  set part $::env(DCAL_INPUT_FILE)

  foreach file [list $database $parasitics $view] {
    if {![file exists $file]} {
      fail $part "$corner: no file $file"
    }
  }

  # Design, one corner's libraries, constraints and parasitics
  # The parasitics are read again after the constraints, which compute the
  # clocks' mean arrival with the models that were reduced before.
  if {[catch {
    set library_corner [dict get {SS WC FF BC} $corner]
    foreach library $::env(${library_corner}_LIB_FILES) {
      read_liberty $library
    }
    read_db $database
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $::env(DCAL_SDC)
    set_propagated_clock [all_clocks]
    read_spef $parasitics
  } message]} {
    fail $part "$corner: cannot read the design: $message"
  }

  set block [ord::get_db_block]
  set top [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  say "corner $corner"
  say [list database $database]
  say [list parasitics $parasitics]
  say [list liberty $view]

  # Sample ports and input registers
  set ports [lsort -dictionary [lmap port [get_ports -quiet {smp_data* smp_valid}] { get_full_name $port }]]
  if {[llength $ports] != 65} {
    fail $part "$corner: [llength $ports] sample ports, not 64 and the valid"
  }
  set registers {}
  foreach cell [get_cells -quiet u_coarse*.x_s0*] {
    if {[regexp {^u_coarse([0-3])\.x_s0\[([0-9]+)\]} [get_full_name $cell] name phase bit] && $bit < 16} {
      dict set registers $name $cell
    }
  }
  if {[dict size $registers] != 64} {
    fail $part "$corner: [dict size $registers] input registers u_coarse*.x_s0, not 64"
  }

  # Pin loads of the hand-off timing model
  if {[catch {read_liberty $view} message]} {
    fail $part "$corner: cannot read $view: $message"
  }
  set capacitance {}
  foreach port $ports {
    set pin [get_lib_pins -quiet */$top/$port]
    if {[llength $pin] != 1} {
      fail $part "$corner: $view has [llength $pin] pins $port on cell $top"
    }
    dict set capacitance $port [number [get_property $pin capacitance]]
  }

  # Every net on a measured path must carry parasitics, or its wire counts
  # as zero
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach name [lrange [split [sta::redirect_string_end] \n] 1 end] {
    set name [string trim $name]
    if {$name ne "" && ![string match Found* $name]} {
      dict set unannotated $name 1
    }
  }

  proc location {pin} {
    set port [get_ports -quiet [get_full_name $pin]]
    if {[llength $port]} {
      set box [[sta::sta_to_db_port $port] getBBox]
    } else {
      set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [list $x $y]
  }

  # Wire of a timing path: the routed length of its nets, the net delays,
  # the most loads on one of its nets, the cells it passes and the distance
  # from start to end
  proc path_wires {path_end} {
    set points [get_property $path_end points]
    set length 0.0
    set delay 0.0
    set loads 0
    set port_length 0.0
    set cells 0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [number [get_property $point arrival]]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $::unannotated $net_name] || [dict exists $::unannotated [get_full_name $previous_pin]]} {
          error "$net_name has no parasitics"
        }
        set db_net [sta::sta_to_db_net $net]
        set wire [$db_net getWire]
        if {$wire eq "NULL"} {
          error "$net_name has no routed wire"
        }
        set net_length [expr {[$wire getLength] / double($::dbu)}]
        if {[llength [get_ports -quiet [get_full_name $previous_pin]]]} {
          set port_length $net_length
        }
        set length [expr {$length + $net_length}]
        set delay [expr {$delay + $arrival - $previous}]
        set loads [expr {max($loads, [llength [$db_net getITerms]] - ([llength [$db_net getBTerms]] ? 0 : 1))}]
      } elseif {$previous ne ""} {
        incr cells
      }
      set previous $arrival
      set previous_pin $pin
    }
    lassign [location [get_property [lindex $points 0] pin]] start_x start_y
    lassign [location [get_property [lindex $points end] pin]] end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    return [dict create wire $length port_wire $port_length wire_delay $delay loads $loads cells $cells \
      distance $distance end_x $end_x end_y $end_y]
  }

  # Time at which the input delay puts the data on the pin, before the
  # driving cell, as the timer's path report gives it
  proc external_time {port endpoint kind} {
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -to $endpoint -path_delay $kind -format full -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*input external delay\s*$} $text line delay time]} {
      error "no input external delay in the $kind path report of $port"
    }
    return $time
  }

  # Ports to input registers
  # smp_data[16 p + b] enters the input register x_s0[b] of coarse unit p,
  # and smp_valid all 64 of them.
  if {[catch {
    foreach port $ports {
      if {[regexp {^smp_data\[([0-9]+)\]$} $port name bit]} {
        set expected [list "u_coarse[expr {$bit / 16}].x_s0\[[expr {$bit % 16}]\]"]
      } else {
        set expected [lsort [dict keys $registers]]
      }
      set row [dict create cap [dict get $capacitance $port] registers [llength $expected]]
      foreach kind {max min} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $kind -group_path_count 1000 \
          -endpoint_path_count 1]
        set reached {}
        set worst ""
        foreach end $ends {
          set endpoint [get_full_name [get_property $end endpoint]]
          if {![regexp {^(u_coarse[0-3]\.x_s0\[[0-9]+\])\S*/D$} $endpoint whole register]} {
            error "$port reaches $endpoint, which is no input register's data pin"
          }
          lappend reached $register
          if {$worst eq "" || [number [get_property $end slack]] < [get_property $worst slack]} {
            set worst $end
          }
        }
        if {[lsort $reached] ne $expected} {
          error "$port reaches [llength $reached] input registers ([lrange [lsort $reached] 0 3]), not $expected"
        }
        set endpoint [get_property $worst endpoint]
        set arrival [number [get_property [lindex [get_property $worst points] end] arrival]]
        set start [external_time $port $endpoint $kind]
        set first [number [get_property [lindex [get_property $worst points] 0] arrival]]
        set wires [path_wires $worst]
        if {$kind eq "max"} {
          regexp {^(u_coarse[0-3]\.x_s0\[[0-9]+\])} [get_full_name $endpoint] whole register
          lassign [location [get_ports $port]] pin_x pin_y
          dict set row register $register
          dict set row pin_x $pin_x
          dict set row pin_y $pin_y
          dict set row register_x [dict get $wires end_x]
          dict set row register_y [dict get $wires end_y]
          foreach key {distance wire port_wire wire_delay loads cells} {
            dict set row $key [dict get $wires $key]
          }
          dict set row driver [expr {$first - $start}]
          dict set row path_delay [expr {$arrival - $start}]
          dict set row setup [get_property $worst slack]
        } else {
          dict set row min_wire_delay [dict get $wires wire_delay]
          dict set row min_path_delay [expr {$arrival - $start}]
          dict set row hold [get_property $worst slack]
        }
      }
      say [list pin $port $row]
    }
  } message]} {
    fail $part "$corner: cannot trace the sample paths: $message"
  }

  # Input registers to the stage behind them
  # The registers feed the table address of every coarse unit and the
  # sample copies. Their outputs also reach the next flops' scan inputs,
  # which this mode never selects.
  set classes {
    table {^u_table[0-3]\.u_macro/addr_in\[[0-9]+\]$} 32
    copy  {^u_coarse[0-3]\.x_s1\[[0-9]+\]\S*/D$} 64
    scan  {/SI$} 0
  }
  if {[catch {
    set clock_pins [get_pins -of_objects [dict values $registers] -filter "name == CLK"]
    if {[llength $clock_pins] != 64} {
      error "[llength $clock_pins] clock pins on the 64 input registers"
    }
    set next {}
    foreach kind {max min} {
      set ends [find_timing_paths -from $clock_pins -path_delay $kind -group_path_count 10000 -endpoint_path_count 1]
      foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set class other
        foreach {name pattern count} $classes {
          if {[regexp $pattern $endpoint]} {
            set class $name
            break
          }
        }
        dict lappend next $class,$kind $end
      }
    }
    foreach {name pattern count} $classes {
      if {$count == 0} {
        continue
      }
      set row {}
      foreach kind {max min} {
        if {![dict exists $next $name,$kind] || [llength [dict get $next $name,$kind]] != $count} {
          set found [expr {[dict exists $next $name,$kind] ? [llength [dict get $next $name,$kind]] : 0}]
          error "the input registers reach $found $name endpoints in the $kind analysis, not $count"
        }
        set worst ""
        foreach end [dict get $next $name,$kind] {
          if {$worst eq "" || [number [get_property $end slack]] < [get_property $worst slack]} {
            set worst $end
          }
        }
        dict set row [dict get {max setup min hold} $kind] [get_property $worst slack]
        if {$kind eq "max"} {
          set points [get_property $worst points]
          set wires [path_wires $worst]
          dict set row endpoints $count
          dict set row start [get_full_name [get_property [lindex $points 0] pin]]
          dict set row end [get_full_name [get_property $worst endpoint]]
          set launch [get_property [lindex $points 0] arrival]
          dict set row path_delay [expr {[get_property [lindex $points end] arrival] - $launch}]
          foreach key {distance wire wire_delay loads cells} {
            dict set row $key [dict get $wires $key]
          }
        }
      }
      say [list next $name $row]
    }
    foreach class {scan other} {
      set count [expr {[dict exists $next $class,max] ? [llength [dict get $next $class,max]] : 0}]
      say [list next $class [dict create endpoints $count]]
    }
  } message]} {
    fail $part "$corner: cannot trace the paths behind the input registers: $message"
  }

  say "PASS $corner"
  finish $part 0
}

# Comparison
# DCAL_INPUT_CONFIGS names each configuration and the stem of its part
# files, STEM_SS.txt and STEM_FF.txt; the last is set against the first.
if {$step ne "compare"} {
  error "unknown step $step"
}
set report $::env(DCAL_INPUT_REPORT)
set configs $::env(DCAL_INPUT_CONFIGS)
set pin_keys {cap registers register pin_x pin_y register_x register_y distance wire port_wire wire_delay loads cells
  driver path_delay setup min_wire_delay min_path_delay hold}
set next_keys {setup hold endpoints start end path_delay distance wire wire_delay loads cells}

set figures {}
foreach {config stem} $configs {
  foreach corner {SS FF} {
    set file ${stem}_$corner.txt
    if {![file exists $file]} {
      fail $report "$config $corner: no result ($file)"
    }
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    set passed 0
    foreach line [split $text \n] {
      if {[string match FAIL* $line]} {
        fail $report "$config [string range $line 5 end]"
      } elseif {$line eq "PASS $corner"} {
        set passed 1
      } elseif {[llength $line] == 2 && [lindex $line 0] in {corner database parasitics liberty}} {
        dict set figures $config $corner [lindex $line 0] [lindex $line 1]
      } elseif {[llength $line] == 3 && [lindex $line 0] in {pin next}} {
        dict set figures $config $corner [lindex $line 0] [lindex $line 1] [lindex $line 2]
      } else {
        fail $report "$config $corner: unread line '$line' in $file"
      }
    }
    if {!$passed} {
      fail $report "$config $corner: $file has no PASS $corner"
    }
    foreach key {corner database parasitics liberty} {
      if {![dict exists $figures $config $corner $key]} {
        fail $report "$config $corner: $file names no $key"
      }
    }
    if {[dict get $figures $config $corner corner] ne $corner} {
      fail $report "$config $corner: $file is of corner [dict get $figures $config $corner corner]"
    }
    if {![dict exists $figures $config $corner pin] || [dict size [dict get $figures $config $corner pin]] != 65} {
      fail $report "$config $corner: $file lacks the 65 sample pins"
    }
    dict for {port row} [dict get $figures $config $corner pin] {
      foreach key $pin_keys {
        if {![dict exists $row $key]} {
          fail $report "$config $corner: pin $port has no $key in $file"
        }
      }
    }
    foreach class {table copy} {
      if {![dict exists $figures $config $corner next $class]} {
        fail $report "$config $corner: no section for the paths to the $class in $file"
      }
      foreach key $next_keys {
        if {![dict exists $figures $config $corner next $class $key]} {
          fail $report "$config $corner: the paths to the $class have no $key in $file"
        }
      }
    }
  }
}

# Figures of the data pins, of smp_valid or of all 65 pins
proc values {config corner key {which data}} {
  set result {}
  dict for {port row} [dict get $::figures $config $corner pin] {
    set data [string match smp_data* $port]
    if {$which eq "all" || ($which eq "data" && $data) || ($which eq "valid" && !$data)} {
      lappend result [dict get $row $key]
    }
  }
  return $result
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc spread {values {format %.1f}} {
  return [format "$format / $format / $format" [tcl::mathfunc::min {*}$values] [mean $values] \
    [tcl::mathfunc::max {*}$values]]
}
proc next_figure {config corner class key} {
  return [dict get $::figures $config $corner next $class $key]
}

set names [lmap {config stem} $configs { set config }]
proc row {label values} {
  set text [format "%-58s" $label]
  foreach value $values {
    append text [format " %24s" $value]
  }
  say [string trimright $text]
}
proc each {script} {
  return [lmap config $::names { uplevel 1 [list set config $config]; uplevel 1 $script }]
}

say "Sample input paths"
say ""
foreach config $names {
  say "$config: [dict get $figures $config SS database]"
  foreach corner {SS FF} {
    say "  $corner: [dict get $figures $config $corner parasitics]"
    say "      [dict get $figures $config $corner liberty]"
  }
}
say ""
say "Figures over the 64 data pins unless the row names smp_valid or all 65 pins, as min / mean / max. Slacks and"
say "delays in ps, lengths in um, capacitance in fF. The path delay runs from the input delay's edge to the register's"
say "data pin and takes in the driving cell's delay into the pin's load."
say ""
row "" $names
row "Pin capacitance, SS view, all 65 pins" [each { spread [values $config SS cap all] %.2f }]
row "Pin capacitance, FF view, all 65 pins" [each { spread [values $config FF cap all] %.2f }]
row "Input register x" [each { spread [values $config SS register_x] }]
row "Input register x, median" [each { format %.1f [median [values $config SS register_x]] }]
row "Pin to register distance" [each { spread [values $config SS distance] }]
row "Routed wire, pin to register" [each { spread [values $config SS wire] }]
row "  of which the pin's own net" [each { spread [values $config SS port_wire] }]
row "Routed wire of smp_valid to its worst register" [each { format %.1f [values $config SS wire valid] }]
row "  loads on its widest net" [each { values $config SS loads valid }]
row "Cells on the path" [each { spread [values $config SS cells] }]
row "Cells on the path, smp_valid" [each { values $config SS cells valid }]
row "Driving cell delay at SS" [each { spread [values $config SS driver] }]
row "Wire delay at SS" [each { spread [values $config SS wire_delay] }]
row "Path delay at SS" [each { spread [values $config SS path_delay] }]
row "Path delay at SS, smp_valid" [each { format %.1f [values $config SS path_delay valid] }]
row "Setup slack at SS, all 65 pins" [each { spread [values $config SS setup all] }]
proc range {values} {
  return [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
row "Setup slack spread at SS, all 65 pins" [each { range [values $config SS setup all] }]
row "Hold slack at SS, all 65 pins" [each { spread [values $config SS hold all] }]
row "Setup slack at FF, all 65 pins" [each { spread [values $config FF setup all] }]
row "Early path delay at FF" [each { spread [values $config FF min_path_delay] }]
row "Hold slack at FF, all 65 pins" [each { spread [values $config FF hold all] }]
row "Hold slack spread at FF, all 65 pins" [each { range [values $config FF hold all] }]
foreach {class label} {table "table address" copy "sample copies"} {
  row "Input registers to $label, endpoints" [each { next_figure $config SS $class endpoints }]
  row "  worst setup slack at SS" [each { format %.1f [next_figure $config SS $class setup] }]
  row "  worst hold slack at SS" [each { format %.1f [next_figure $config SS $class hold] }]
  row "  worst setup slack at FF" [each { format %.1f [next_figure $config FF $class setup] }]
  row "  worst hold slack at FF" [each { format %.1f [next_figure $config FF $class hold] }]
  row "  worst setup path at SS, delay from the register output" [each {
    format %.1f [next_figure $config SS $class path_delay]
  }]
  row "  worst setup path at SS, cells" [each { next_figure $config SS $class cells }]
  row "  worst setup path at SS, wire delay" [each { format %.1f [next_figure $config SS $class wire_delay] }]
  row "  worst setup path at SS, routed wire" [each { format %.1f [next_figure $config SS $class wire] }]
  row "  worst setup path at SS, distance" [each { format %.1f [next_figure $config SS $class distance] }]
}
row "Paths from the input registers to scan inputs" [each { next_figure $config SS scan endpoints }]
row "Paths from the input registers elsewhere" [each { next_figure $config SS other endpoints }]
say ""
foreach config $names {
  say "Worst paths behind the input registers of $config at SS"
  foreach class {table copy} {
    say "  $class: [next_figure $config SS $class start] to [next_figure $config SS $class end]"
  }
}

# Estimate for input registers placed as the reference places them
# The inputs take the reference's path delays, cells included. The paths
# behind the registers take on the delay that the long pin nets cost now,
# in the driving cell and in the wire, over what the reference's cost.
set reference [lindex $names 0]
set derivative [lindex $names end]
if {$reference ne $derivative} {
  proc wire_cost {config} {
    set costs [lmap driver [values $config SS driver] wire [values $config SS wire_delay] { expr {$driver + $wire} }]
    return [list [mean $costs] [tcl::mathfunc::max {*}$costs]]
  }
  set input_ss [expr {[mean [values $reference SS path_delay]] - [mean [values $derivative SS path_delay]]}]
  set input_ff [expr {[mean [values $reference FF min_path_delay]] - [mean [values $derivative FF min_path_delay]]}]
  lassign [wire_cost $derivative] cost_mean cost_max
  lassign [wire_cost $reference] reference_mean reference_max
  set moved [expr {$cost_mean - $reference_mean}]
  set moved_max [expr {$cost_max - $reference_max}]
  say ""
  say "Estimate: the input registers of $derivative placed as those of $reference"
  say [format "  input path delay at SS changes by %+.1f ps on the mean, worst input setup slack at SS about %.1f ps" \
    $input_ss [expr {[tcl::mathfunc::min {*}[values $derivative SS setup all]] - $input_ss}]]
  say [format "  early input path delay at FF changes by %+.1f ps on the mean, worst input hold at FF about %.1f ps" \
    $input_ff [expr {[tcl::mathfunc::min {*}[values $derivative FF hold all]] + $input_ff}]]
  say [format "  pin net cost at SS (driving cell and wire) %.1f ps mean and %.1f ps worst, against %.1f and %.1f ps" \
    $cost_mean $cost_max $reference_mean $reference_max]
  foreach {class label} {table "table address" copy "sample copies"} {
    set now [next_figure $derivative SS $class setup]
    say [format "  to the %s, worst setup slack at SS %.1f ps now, about %.1f ps with %.1f ps added" \
      $label $now [expr {$now - $moved}] $moved]
    say [format "    and %.1f ps with the costliest pin's %.1f ps" [expr {$now - $moved_max}] $moved_max]
  }
}

# Pin tables
foreach config $names {
  say ""
  say "Pins of $config"
  say [format "%-13s %-26s %7s %7s %8s %7s %5s %6s %6s %7s %7s %8s %7s" pin register x y distance wire cells \
    "cap SS" "cap FF" "wire SS" "path SS" "setup SS" "hold FF"]
  foreach port [lsort -dictionary [dict keys [dict get $figures $config SS pin]]] {
    set ss [dict get $figures $config SS pin $port]
    set ff [dict get $figures $config FF pin $port]
    set register [dict get $ss register]
    if {[dict get $ss registers] > 1} {
      append register " (of [dict get $ss registers])"
    }
    say [format "%-13s %-26s %7.1f %7.1f %8.1f %7.1f %5d %6.2f %6.2f %7.1f %7.1f %+8.1f %+7.1f" \
      $port $register [dict get $ss register_x] [dict get $ss register_y] [dict get $ss distance] \
      [dict get $ss wire] [dict get $ss cells] [dict get $ss cap] [dict get $ff cap] [dict get $ss wire_delay] \
      [dict get $ss path_delay] [dict get $ss setup] [dict get $ff hold]]
  }
}

say ""
say "PASS"
finish $report 0
