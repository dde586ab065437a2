# Lane offsets, lane clock spread and core_clk tree at one corner

set corner $::env(DCAL_REPORT_CORNER)
set database $::env(DCAL_REPORT_ODB)
set parasitics $::env(DCAL_REPORT_SPEF)
set report_file $::env(DCAL_REPORT_FILE)

set limits [dict create lane_window 35 lane_spread 100 core_skew 80 core_insertion 350]
if {[info exists ::env(DCAL_REPORT_LIMITS)] && $::env(DCAL_REPORT_LIMITS) ne ""} {
  set handle [open $::env(DCAL_REPORT_LIMITS)]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      error "unknown limit: $line"
    }
    dict set limits $name $value
  }
  close $handle
}

set lanes {
  C0 {c0_data dac_ck[0] dac_ck0}
  C1 {c1_data dac_ck[1] dac_ck1}
  F0 {f0_data dac_ck[2] dac_ck2}
  F1 {f1_data dac_ck[3] dac_ck3}
}

set lines {}
set faults {}
proc say {text} {
  lappend ::lines $text
}
proc fault {text} {
  lappend ::faults $text
}
proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no timed arrival ($value)"
  }
  return $value
}
proc finish {status} {
  set handle [open $::report_file w]
  puts $handle [join $::lines \n]
  close $handle
  puts [join $::lines \n]
  exit $status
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

say "Clock and lane report at $corner"
say "Database:    $database"
say "Parasitics:  $parasitics"
say ""

# Clock nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
foreach name [lrange [split $annotation \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [sta::is_clock $pin]} {
    incr bare
  }
}
if {$bare > 0} {
  say "FAIL $corner: $bare clock drivers have no parasitics in $parasitics"
  finish 1
}

# Slacks under the constraints, with derates and uncertainty
set slacks {}
foreach {lane entry} $lanes {
  foreach port [get_ports [lindex $entry 0]*] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
}

# Everything below is nominal: no derate and no uncertainty, late arrivals
unset_timing_derate

if {[catch {
  # Lanes
  # The offset of a data edge is its arrival at the pin less that of the
  # dac_ck falling edge from the same core_clk edge. dac_ck is inverted, so
  # that edge is the generated clock's fall at one period.
  set window [dict get $limits lane_window]
  set clock_latencies {}
  foreach {lane entry} $lanes {
    lassign $entry bus clock_port clock_name
    set period [get_property [get_clocks $clock_name] period]
    set latency [expr {[number [get_property [get_ports $clock_port] arrival_max_fall]] - $period}]
    if {$latency <= 0 || $latency >= $period} {
      error "dac_ck of lane $lane falls [format %.1f $latency] ps after its edge"
    }
    dict set clock_latencies $lane $latency
    # The DAC samples on the rising edge, which comes from the falling edge of core_clk half a period later. The
    # tree and the lane cells can pass the two edges with different delays, which moves that edge off the middle.
    set rise_latency [expr {[number [get_property [get_ports $clock_port] arrival_max_rise]] - $period / 2.0}]
    if {$rise_latency <= 0 || $rise_latency >= $period} {
      error "dac_ck of lane $lane rises [format %.1f $rise_latency] ps after its edge"
    }
    say [format "Lane %s, %s falls at %.1f ps and rises at %.1f ps after the half period" $lane $clock_port \
      $latency $rise_latency]
    say [format "  %-14s %9s %9s %9s %9s %9s %9s  %s" port "rise" "fall" "offset r" "offset f" "setup" "hold" result]
    set ports [lsort -dictionary [lmap port [get_ports $bus*] { get_full_name $port }]]
    set lowest 1e9
    set highest -1e9
    foreach port $ports {
      set rise [number [get_property [get_ports $port] arrival_max_rise]]
      set fall [number [get_property [get_ports $port] arrival_max_fall]]
      set offset_rise [expr {$rise - $latency}]
      set offset_fall [expr {$fall - $latency}]
      lassign [dict get $slacks $port] setup hold
      set result pass
      foreach offset [list $offset_rise $offset_fall] {
        set lowest [expr {min($lowest, $offset)}]
        set highest [expr {max($highest, $offset)}]
        if {abs($offset) > $window} {
          set result FAIL
        }
      }
      if {$result ne "pass"} {
        fault "$port is [format %+.1f [expr {abs($offset_rise) > abs($offset_fall) ? $offset_rise : $offset_fall}]] ps off dac_ck"
      }
      say [format "  %-14s %9.1f %9.1f %+9.1f %+9.1f %9.1f %9.1f  %s" $port $rise $fall $offset_rise $offset_fall $setup $hold $result]
    }
    dict set offsets $lane [list $lowest $highest]
    say ""
  }

  say [format "%-6s %12s %12s %12s  %s" lane "dac_ck (ps)" "offset min" "offset max" "window"]
  foreach {lane entry} $lanes {
    lassign [dict get $offsets $lane] lowest highest
    say [format "%-6s %12.1f %+12.1f %+12.1f  +-%g ps" $lane [dict get $clock_latencies $lane] $lowest $highest $window]
  }
  set latencies [dict values $clock_latencies]
  set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  set limit [dict get $limits lane_spread]
  say [format "Lane clocks: spread %.1f ps, limit %g ps" $spread $limit]
  if {$spread > $limit} {
    fault [format "lane clocks spread %.1f ps" $spread]
  }
  say ""

  # core_clk at the registers and macros
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    lappend arrivals [list [number [get_property $pin arrival_max_rise]] [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    error "core_clk reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set sum 0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  say [format "core_clk: %d clock pins, mean arrival %.1f ps" [llength $arrivals] [expr {$sum / [llength $arrivals]}]]
  say [format "  earliest %.1f ps at %s" $earliest $earliest_pin]
  say [format "  latest   %.1f ps at %s" $latest $latest_pin]
  set limit [dict get $limits core_insertion]
  say [format "  insertion delay %.1f ps, limit %g ps" $latest $limit]
  if {$latest > $limit} {
    fault [format "core_clk insertion delay %.1f ps" $latest]
  }
  set limit [dict get $limits core_skew]
  say [format "  skew %.1f ps, limit %g ps" $skew $limit]
  if {$skew > $limit} {
    fault [format "core_clk skew %.1f ps" $skew]
  }
  say ""
} message]} {
  say "FAIL $corner: cannot measure: $message"
  finish 1
}

if {[llength $faults]} {
  foreach text $faults {
    say "miss: $text"
  }
  say "FAIL $corner: [llength $faults] misses"
  finish 1
}
say "PASS $corner"
finish 0
