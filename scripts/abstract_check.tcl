# Timing abstract against flat timing, by port group

# Steps
# flat, block and abstract each time one mode at one corner and write the
# worst slacks into DCAL_CHECK_DIR. flat is the routed database with the SPEF
# of the views and the project's constraints, block the same with the block
# constraints, abstract the Liberty cell in a one-cell wrapper under the block
# constraints. compare reads all of them and writes the report.
set step $::env(DCAL_CHECK_STEP)
set check_dir $::env(DCAL_CHECK_DIR)
set views $::env(DCAL_VIEWS)
set corners {WC SS BC FF}
set modes {func shift}
set views_compared {flat block abstract}
set limit_ps 2.0

# Port groups: name, whether the paths start or end at the ports, ports
set groups {
  func {
    smp      from {smp_data* smp_valid}
    obs      from {obs_data* obs_valid}
    ahb_in   from {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
    ahb_out  to   {hrdata* hreadyout hresp}
    c0       to   {c0_data*}
    c1       to   {c1_data*}
    f0       to   {f0_data*}
    f1       to   {f1_data*}
  }
  shift {
    scan_in  from {scan_in*}
    scan_out to   {scan_out*}
  }
}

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

# Worst slack of the paths from or to ports, "none" where none is timed
proc worst_slack {direction ports delay} {
  set worst none
  foreach end [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "unreadable slack '$slack'"
    }
    if {abs($slack) < 1e6 && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc measure {mode} {
  foreach {group direction patterns} [dict get $::groups $mode] {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "no port matches $patterns"
    }
    say "group $group [worst_slack $direction $ports max] [worst_slack $direction $ports min]"
  }
}

# Comparison
if {$step eq "compare"} {
  set report $::env(DCAL_CHECK_REPORT)
  set faults {}
  set differences {}
  set arcs {}
  say "Timing abstract against flat timing"
  say ""
  say "flat:     $::env(DCAL_FINAL)/dcal.odb with the corner's SPEF of the views and the project's constraints"
  say "block:    the same with the block constraints dcal_MODE_CORNER.sdc of the views"
  say "abstract: dcal_MODE_CORNER.lib as the one cell of a wrapper, under dcal_MODE_CORNER.sdc"
  say ""
  say "Worst slack in ps of the paths from (inputs) or to (outputs) each group of ports. diff is abstract"
  say "less flat. Differences over $limit_ps ps are listed below the tables."
  foreach {corner corner_name} $corners {
    say ""
    say "$corner_name ($corner)"
    say [format "%-6s %-9s  %-35s   %s" "" "" "    setup" "    hold"]
    say [format "%-6s %-9s  %8s %8s %9s %7s   %8s %8s %9s %7s" mode group flat block abstract diff flat block abstract diff]
    foreach mode $modes {
      set names [lmap {group direction patterns} [dict get $groups $mode] { set group }]
      set figures {}
      foreach view $views_compared {
        set file $check_dir/${mode}_[string tolower $corner]_$view.txt
        if {![file exists $file]} {
          lappend faults "$mode $corner $view: no result ($file)"
          continue
        }
        set handle [open $file]
        foreach line [split [string trim [read $handle]] \n] {
          if {[string match FAIL* $line]} {
            lappend faults [string range $line 5 end]
          } elseif {[llength $line] == 4 && [lindex $line 0] eq "group" && [lindex $line 1] in $names} {
            dict set figures [lindex $line 1] $view [lrange $line 2 3]
          } elseif {[llength $line] == 4 && [lindex $line 0] eq "arcs"} {
            lappend arcs "[lindex $line 1]: [lindex $line 2] lane data pins and [lindex $line 3] dac_ck pins"
          } else {
            lappend faults "$mode $corner $view: unread line '$line'"
          }
        }
        close $handle
      }
      foreach group $names {
        set row [list $mode $group]
        foreach index {0 1} check {setup hold} {
          set values {}
          foreach view $views_compared {
            set value -
            if {![dict exists $figures $group $view]} {
              if {$check eq "setup"} {
                lappend faults "$mode $corner $view: no figure for $group"
              }
            } else {
              set value [lindex [dict get $figures $group $view] $index]
              if {$value eq "none"} {
                lappend faults "$mode $corner $view: $group has no timed $check path"
              }
            }
            lappend values $value
          }
          lassign $values flat block abstract
          if {[string is double -strict $flat] && [string is double -strict $block] && abs($block - $flat) > $limit_ps} {
            lappend faults [format "%s %s %s %s: the block constraints give %.1f ps, the project's %.1f ps" \
              $mode $corner $group $check $block $flat]
          }
          set difference -
          if {[string is double -strict $flat] && [string is double -strict $abstract]} {
            set difference [format %+.1f [expr {$abstract - $flat}]]
            if {abs($abstract - $flat) > $limit_ps} {
              lappend differences [format "%s %-6s %-9s %-5s flat %8.1f  abstract %8.1f  %s" \
                $corner_name $mode $group $check $flat $abstract $difference]
            }
          }
          foreach value $values {
            lappend row [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
          }
          lappend row $difference
        }
        say [format "%-6s %-9s  %8s %8s %9s %7s   %8s %8s %9s %7s" {*}$row]
      }
    }
  }
  say ""
  say "Differences over $limit_ps ps: [llength $differences]"
  foreach text $differences {
    say "  $text"
  }
  say ""
  say "Arcs from core_clk in the functional models"
  foreach text $arcs {
    say "  $text"
  }
  if {[llength $arcs] != [llength $corners] / 2} {
    lappend faults "the lane arcs were checked in [llength $arcs] functional models, not in one for each corner"
  }
  say ""
  if {[llength $faults]} {
    foreach text $faults {
      say "FAIL $text"
    }
    finish $report 1
  }
  say "PASS: every group has setup and hold paths in every view, the block constraints time the routed design as"
  say "the project's do, and both functional models carry the lane arcs"
  finish $report 0
}

set corner $::env(DCAL_CHECK_CORNER)
set mode $::env(DCAL_CHECK_MODE)
set name ${mode}_[string tolower $corner]
set result $check_dir/${name}_$step.txt
set parasitics $views/dcal_[string tolower $corner].spef
set block_constraints $views/dcal_$name.sdc

# Flat and block: the routed database with the corner's SPEF, as sign-off
# times it
if {$step in {flat block}} {
  set constraints [dict get [list func $::env(DCAL_SDC) shift $::env(DCAL_SHIFT_SDC)] $mode]
  if {$step eq "block"} {
    set constraints $block_constraints
  }
  if {[catch {
    foreach library $::env(${corner}_LIB_FILES) {
      read_liberty $library
    }
    read_db $::env(DCAL_FINAL)/dcal.odb
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    read_spef $parasitics
    measure $mode
  } message]} {
    fail $result "$mode $corner $step: cannot time the routed design: $message"
  }
  finish $result 0
}

if {$step ne "abstract"} {
  error "unknown step $step"
}

# Abstract: the block as one Liberty cell in a wrapper whose ports carry the
# block's names. The kit's libraries give the port drivers and the SRAM cells
# that the derates name.
set liberty $views/dcal_$name.lib
if {[info exists ::env(DCAL_CHECK_LIBERTY)]} {
  set liberty $::env(DCAL_CHECK_LIBERTY)
}
if {[catch {
  foreach library $::env(${corner}_LIB_FILES) {
    read_liberty $library
  }
  read_liberty $liberty
  set cell [get_lib_cells -quiet */dcal]
  if {[llength $cell] != 1} {
    error "$liberty holds no cell dcal"
  }

  # Wrapper
  set bits {}
  set directions {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set pin_name [get_name $pin]
    if {![regexp {^(.+)\[([0-9]+)\]$} $pin_name -> port bit]} {
      set port $pin_name
      set bit ""
    }
    dict lappend bits $port $bit
    dict set directions $port [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {port indices} $bits {
    set range ""
    if {[lindex $indices 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get $directions $port] $range$port;"
    lappend connections "    .$port\($port\)"
  }
  set wrapper $check_dir/${name}_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module dcal_wrapper ([join [dict keys $bits] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  dcal u_dcal (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design dcal_wrapper
} message]} {
  fail $result "$mode $corner abstract: cannot build the wrapper: $message"
}

# Lane arcs
# The chip times each lane by the arcs from core_clk to the lane's data and
# to its dac_ck, so a functional model without all of them is no abstract.
if {$mode eq "func"} {
  set missing {}
  set found {data 0 clock 0}
  foreach {kind pattern} {data c0_data* data c1_data* data f0_data* data f1_data* clock dac_ck*} {
    set pins [get_pins -quiet u_dcal/$pattern]
    if {[llength $pins] == 0} {
      lappend missing "u_dcal/$pattern (no pin)"
    }
    foreach pin $pins {
      if {[llength [get_timing_edges -from [get_pins u_dcal/core_clk] -to $pin]]} {
        dict incr found $kind
      } else {
        lappend missing [get_full_name $pin]
      }
    }
  }
  if {[llength $missing]} {
    set others ""
    if {[llength $missing] > 1} {
      set others " and [expr {[llength $missing] - 1}] more lane pins"
    }
    fail $result "$mode $corner abstract: [file tail $liberty] has no arc from core_clk to [lindex $missing 0]$others"
  }
  say "arcs [file tail $liberty] [dict get $found data] [dict get $found clock]"
}

if {[catch {
  read_sdc $block_constraints
  measure $mode
} message]} {
  fail $result "$mode $corner abstract: cannot time the wrapper: $message"
}
finish $result 0
