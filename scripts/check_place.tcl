# Placed design against its constraints
# Fails on an unconstrained endpoint, a constraint that matches nothing, a
# macro out of place or a supply pin off the grid, and reports timing at the
# slow and fast corners. DCAL_CHECK_SDC names the mode's constraints.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set sdc $::env(DCAL_CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set report_dir $::env(DCAL_PLACED)
set faults {}

# Constraints, with every query that finds nothing recorded, and the objects
# of every full cut kept to explain endpoints that are left untimed on purpose
# A query with -quiet may come back empty on purpose.
set unmatched {}
set cut_objects {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
rename set_false_path ::checked_set_false_path
proc set_false_path {args} {
  if {[lsearch -exact $args -hold] < 0} {
    foreach option {-from -to} {
      set index [lsearch -exact $args $option]
      if {$index >= 0} {
        foreach object [lindex $args [expr {$index + 1}]] {
          if {[catch {get_full_name $object} name]} {
            set name [get_name $object]
          }
          lappend ::cut_objects $name
        }
      }
    }
  }
  ::checked_set_false_path {*}$args
}
read_sdc $sdc
foreach query [concat $queries set_false_path] {
  rename $query {}
  rename ::checked_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

# Endpoints
# check_setup also lists clock outputs, ends timed only by a delay limit and
# ends fed only from ports that a written cut names. Those pass; any other is
# a fault.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $report_dir/$mode.endpoints.txt

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# Whether every start point behind a pin, through logic alone, is a port
# that a written cut names
proc cut_behind {pin} {
  set queue [list [sta::sta_to_db_pin $pin]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $::cut_objects [$bterm getName]] < 0} {
        return 0
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[dict size $seen] > 5000 || [[$inst getMaster] isBlock]
        || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
  return 1
}

set untimed 0
set endpoints_file [open $report_dir/$mode.endpoints.txt]
foreach line [split [read $endpoints_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {[lsearch -exact $clock_sources $name] >= 0 || [lsearch -exact $cut_objects $name] >= 0} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr untimed
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    continue
  }
  if {[cut_behind $pin]} {
    continue
  }
  incr untimed
  puts "unconstrained endpoint: $name"
}
close $endpoints_file
if {$untimed > 0} {
  lappend faults "$untimed unconstrained endpoints, listed in $mode.endpoints.txt"
}

# Cells, area and threshold voltages
set cells 0
set slvt 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Timing
set timing [open $report_dir/$mode.timing.txt w]
puts $timing [format "cells %d, cell area %.1f um2, SLVT %.1f%% of cells" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
foreach corner $::env(CORNERS) {
  puts $timing [format "%s setup: worst slack %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $timing [format "%s hold: worst slack %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $timing
report_checks -path_delay max -corner [lindex $::env(CORNERS) 0] -group_path_count 1 \
  -format end -digits 1 > $report_dir/$mode.groups.txt
report_checks -path_delay max -corner [lindex $::env(CORNERS) 0] -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/$mode.paths.txt

if {$mode eq "dcal_func"} {
  # Netlist of the placed design for the equivalence check
  write_verilog -remove_cells [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] $report_dir/dcal.v

  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Macros: fixed, inside the core, turned only by mirroring, apart
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "macro $name is not fixed"
    }
    if {[lsearch -exact {R0 MY MX R180} [$inst getOrient]] < 0} {
      lappend faults "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend faults "no macros"
  }

  set violations [check_placement]
  if {$violations > 0} {
    lappend faults "$violations placement violations"
  }

  # Supplies: every supply pin on a net of its kind, and each net a whole grid
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    lappend faults "$floating supply pins on no supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/$net.grid.txt} message]} {
      lappend faults "grid of $net: $message"
    }
  }
}

set out [open $report_dir/$mode.check.txt w]
foreach fault $faults {
  puts $out "FAIL $fault"
}
if {[llength $faults] == 0} {
  puts $out "PASS $mode"
}
close $out

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  utl::error FLW 9401 "[llength $faults] faults in the placed design under $mode, listed in $mode.check.txt."
}
utl::info FLW 9402 "Placed design passes its checks under $mode."
