# Lane window at one corner, taken apart from the lane gate to the pins

set corner $::env(DCAL_REPORT_CORNER)
set database $::env(DCAL_REPORT_ODB)
set parasitics $::env(DCAL_REPORT_SPEF)
set report_file $::env(DCAL_REPORT_FILE)

# Specification figures: port window, setup and hold uncertainty, derate
set window 35.0
set setup_uncertainty 30.0
set hold_uncertainty 8.0
set derate 0.05

set lanes {
  C0 {c0_data dac_ck[0] dac_ck0}
  C1 {c1_data dac_ck[1] dac_ck1}
  F0 {f0_data dac_ck[2] dac_ck2}
  F1 {f1_data dac_ck[3] dac_ck3}
}

set lines {}
proc say {text} {
  lappend ::lines $text
}
proc finish {status} {
  set handle [open $::report_file w]
  puts $handle [join $::lines \n]
  close $handle
  puts [join $::lines \n]
  exit $status
}
proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no timed arrival ($value)"
  }
  return $value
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
  say "FAIL $corner: cannot read the design: $message"
  finish 1
}

say "Lane paths at $corner"
say "Database:    $database"
say "Parasitics:  $parasitics"
say ""

# Every net on a lane path must carry parasitics, or its wire counts as zero
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach name [lrange [split [sta::redirect_string_end] \n] 1 end] {
  set name [string trim $name]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

# Path tracing
proc driver {pin} {
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} {
    error "[get_full_name $pin] is on no net"
  }
  set found {}
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      lappend found $candidate
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $pin] has [llength $found] drivers"
  }
  if {[dict exists $::unannotated [get_full_name [lindex $found 0]]]} {
    error "[get_full_name $net] has no parasitics"
  }
  return [lindex $found 0]
}

proc flip {edge} {
  return [dict get {rise fall fall rise} $edge]
}

# Stages from a port back to the lane gate, last stage first: {master from
# to from_edge to_edge}, with "wire" as master for a net. The data side
# passes one register from its clock pin, the clock side only repeaters and
# the forwarding gate.
proc trace {end edge} {
  set stages {}
  set pin $end
  while 1 {
    set out [driver $pin]
    set cell [get_cells -of_objects $out]
    set master [get_property $cell ref_name]
    lappend stages [list wire $out $pin $edge $edge]
    if {[regexp {^ICG} $master]} {
      return [list $out $stages]
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      set in [get_pins [get_full_name $cell]/CLK]
      lappend stages [list $master $in $out rise $edge]
      set edge rise
      set pin $in
      continue
    }
    if {[regexp {^(INV|NOR|NAND)} $master]} {
      set in_edge [flip $edge]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set in_edge $edge
    } else {
      error "[get_full_name $cell] ($master) on a lane path is neither a repeater nor a gate"
    }
    set inputs {}
    foreach in [get_pins -of_objects $cell] {
      if {[get_property $in direction] eq "input"} {
        lappend inputs $in
      }
    }
    # The forwarding gate's other input is the hold
    if {[llength $inputs] > 1} {
      set inputs [lmap in $inputs {
        if {![sta::is_clock $in]} {
          continue
        }
        set in
      }]
    }
    if {[llength $inputs] != 1} {
      error "[get_full_name $cell] has [llength $inputs] inputs on the lane path"
    }
    set in [lindex $inputs 0]
    lappend stages [list $master $in $out $in_edge $edge]
    set edge $in_edge
    set pin $in
  }
}

proc arrival {object edge late} {
  set kind [expr {$late ? "max" : "min"}]
  return [number [get_property $object arrival_${kind}_$edge]]
}

# Delay of a path from the gate output in one analysis, its cell and wire
# parts, and its stages in order
proc measure {start stages late offset} {
  set gate [arrival $start rise $late]
  set last [lindex $stages 0]
  set cells 0.0
  set wires 0.0
  set steps {}
  foreach stage $stages {
    lassign $stage kind from to from_edge to_edge
    set from_time [arrival $from $from_edge $late]
    set to_time [arrival $to $to_edge $late]
    if {$stage eq $last} {
      set to_time [expr {$to_time - $offset}]
      set end $to_time
    }
    set delay [expr {$to_time - $from_time}]
    if {$kind eq "wire"} {
      set wires [expr {$wires + $delay}]
    } else {
      set cells [expr {$cells + $delay}]
    }
    set steps [linsert $steps 0 [format "%s %.2f" [string map {_ASAP7_75t_SL "" _ASAP7_75t_L ""} $kind] $delay]]
  }
  return [list [expr {$end - $gate}] $cells $wires [join $steps ", "]]
}

# Timer's slacks under the constraints, before the derates come off
if {[catch {
  set slacks {}
  foreach {lane entry} $lanes {
    foreach port [get_ports [lindex $entry 0]*] {
      dict set slacks [get_full_name $port] [list [number [get_property $port slack_max]] [number [get_property $port slack_min]]]
    }
  }
} message]} {
  say "FAIL $corner: no lane slack: $message"
  finish 1
}

set faults {}

# Late and early analyses without the derates
if {[catch {
  set paths {}
  foreach {lane entry} $lanes {
    lassign $entry bus clock_port clock_name
    set period [get_property [get_clocks $clock_name] period]
    lassign [trace [get_ports $clock_port] fall] gate stages
    dict set paths $lane clock [list $gate $stages $period]
    foreach port [lsort -dictionary [lmap port [get_ports $bus*] { get_full_name $port }]] {
      foreach edge {rise fall} {
        lassign [trace [get_ports $port] $edge] start stages
        if {[get_full_name $start] ne [get_full_name $gate]} {
          error "$port leaves [get_full_name $start], dac_ck of lane $lane leaves [get_full_name $gate]"
        }
        dict set paths $lane data $port $edge $stages
      }
    }
  }

  unset_timing_derate
  set times {}
  foreach {key late} {late 1 early 0} {
    dict for {lane path} $paths {
      lassign [dict get $path clock] gate stages period
      dict set times $key $lane clock [measure $gate $stages $late $period]
      dict for {port edges} [dict get $path data] {
        dict for {edge stages} $edges {
          dict set times $key $lane $port $edge [measure $gate $stages $late 0]
        }
      }
    }
  }
} message]} {
  say "FAIL $corner: cannot trace the lane paths: $message"
  finish 1
}

# Window for the nominal offset s = D - C of each data edge, D and C being
# the late delays from the gate output without derate:
#   setup   s <= 35 - 30 - 0.05 D - 0.05 C' - (C - C')
#   hold    s >= -35 + 8 + 0.05 C + 0.05 D' + (D - D')
# where C' and D' are the early delays without derate, smaller than C and D
# because the early analysis takes the smallest pin capacitances.
proc get_time {key lane port {edge ""}} {
  set entry [dict get $::times $key $lane $port]
  if {$edge ne ""} {
    set entry [dict get $entry $edge]
  }
  return $entry
}

set summary {}
foreach {lane entry} $lanes {
  lassign [get_time late $lane clock] clock_late clock_cells clock_wires
  set clock_early [lindex [get_time early $lane clock] 0]
  say [format "Lane %s, lane gate output to %s falling, C = %.2f ps (cells %.2f, wires %.2f), C' = %.2f ps" \
    $lane [lindex $entry 1] $clock_late $clock_cells $clock_wires $clock_early]
  say "  C by stage: [lindex [get_time late $lane clock] 3]"
  say [format "  %-12s %4s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" port edge "D" cells wires "D'" \
    offset upper lower setup hold "timer s" "timer h"]
  set worst_setup {}
  set worst_hold {}
  set offsets {}
  foreach port [lsort -dictionary [dict keys [dict get $paths $lane data]]] {
    set port_setup 1e9
    set port_hold 1e9
    foreach edge {rise fall} {
      lassign [get_time late $lane $port $edge] data_late data_cells data_wires
      set data_early [lindex [get_time early $lane $port $edge] 0]
      set offset [expr {$data_late - $clock_late}]
      set setup_derate [expr {$derate * ($data_late + $clock_early)}]
      set setup_range [expr {$clock_late - $clock_early}]
      set hold_derate [expr {$derate * ($clock_late + $data_early)}]
      set hold_range [expr {$data_late - $data_early}]
      set upper [expr {$window - $setup_uncertainty - $setup_derate - $setup_range}]
      set lower [expr {-$window + $hold_uncertainty + $hold_derate + $hold_range}]
      set setup [expr {$upper - $offset}]
      set hold [expr {$offset - $lower}]
      set port_setup [expr {min($port_setup, $setup)}]
      set port_hold [expr {min($port_hold, $hold)}]
      lappend offsets $offset
      set row [list $port $edge $data_late $data_cells $data_wires $data_early $offset $upper $lower $setup $hold \
        $setup_derate $setup_range $hold_derate $hold_range]
      if {$worst_setup eq "" || $setup < [lindex $worst_setup 9]} {
        set worst_setup $row
      }
      if {$worst_hold eq "" || $hold < [lindex $worst_hold 10]} {
        set worst_hold $row
      }
      lassign [dict get $slacks $port] timer_setup timer_hold
      if {$edge eq "rise"} {
        set timer_columns [format "%7.2f %7.2f" $timer_setup $timer_hold]
      } else {
        set timer_columns ""
      }
      say [string trimright [format "  %-12s %4s %7.2f %7.2f %7.2f %7.2f %+7.2f %+7.2f %+7.2f %7.2f %7.2f %s" $port \
        $edge $data_late $data_cells $data_wires $data_early $offset $upper $lower $setup $hold $timer_columns]]
    }

    # The sum must give the timer's own slack, or the paths are not shared
    # where the trace says
    lassign [dict get $slacks $port] timer_setup timer_hold
    if {abs($port_setup - $timer_setup) > 0.05 || abs($port_hold - $timer_hold) > 0.05} {
      lappend faults [format "%s: derived setup %.2f and hold %.2f ps, timer %.2f and %.2f ps" $port \
        $port_setup $port_hold $timer_setup $timer_hold]
    }
  }
  lassign $worst_setup port edge
  say "  D of $port ($edge) by stage: [lindex [get_time late $lane $port $edge] 3]"
  say ""
  dict set summary $lane [list $clock_late $clock_cells $clock_wires $clock_early $worst_setup $worst_hold \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Summary, one column per lane; the setup side is that of the bit with the
# least setup margin, the hold side that of the bit with the least hold margin
set columns [dict keys $summary]
proc row {label values {format %.2f}} {
  set text [format "%-44s" $label]
  foreach value $values {
    append text [format " %10s" [format $format $value]]
  }
  say $text
}
proc column {index {field ""}} {
  lmap lane $::columns {
    set value [lindex [dict get $::summary $lane] $index]
    if {$field ne ""} {
      set value [lindex $value $field]
    }
    set value
  }
}
say "Window summary at $corner (ps)"
row "" $columns %s
row "C, clock side late (cells + wires)" [column 0]
row "  cells" [column 1]
row "  wires" [column 2]
row "C', clock side early" [column 3]
row "Setup-side bit" [column 4 0] %s
row "  edge" [column 4 1] %s
row "  D, data side late" [column 4 2]
row "  offset s = D - C" [column 4 6] %+.2f
row "  35 - 30 setup uncertainty" [lrepeat 4 [expr {$window - $setup_uncertainty}]]
row "  derate 0.05 (D + C')" [column 4 11]
row "  early pin loads C - C'" [column 4 12]
row "  upper end of the window" [column 4 7] %+.2f
row "  setup margin" [column 4 9]
row "Hold-side bit" [column 5 0] %s
row "  edge" [column 5 1] %s
row "  D, data side late" [column 5 2]
row "  D', data side early" [column 5 5]
row "  offset s = D - C" [column 5 6] %+.2f
row "  -35 + 8 hold uncertainty" [lrepeat 4 [expr {-$window + $hold_uncertainty}]]
row "  derate 0.05 (C + D')" [column 5 13]
row "  early pin loads D - D'" [column 5 14]
row "  lower end of the window" [column 5 8] %+.2f
row "  hold margin" [column 5 10]
row "Offsets of the lane, lowest" [column 6] %+.2f
row "Offsets of the lane, highest" [column 7] %+.2f
say ""

if {[llength $faults]} {
  foreach text $faults {
    say "miss: $text"
  }
  say "FAIL $corner: [llength $faults] ports do not add up to the timer's slack"
  finish 1
}
say "PASS $corner"
finish 0
