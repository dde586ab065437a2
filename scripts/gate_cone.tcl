# Where the enable logic of one clock gate stands against the gate, in the
# final database: the combinational cells of the enable's fan-in cone and
# the registers that start it

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst $::env(DCAL_GATE)]
if {$gate eq "NULL"} {
  error "no instance $::env(DCAL_GATE)"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

lassign [centre $gate] gate_x gate_y
set cone [get_fanin -to [get_pins $::env(DCAL_GATE)/ENA] -flat -only_cells -trace_arcs timing]

set logic {}
set registers {}
foreach cell $cone {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq $gate} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    lappend registers $inst
  } else {
    lappend logic $inst
  }
}
if {[llength $logic] == 0 || [llength $registers] == 0} {
  error "enable cone of $::env(DCAL_GATE) has [llength $logic] cells of logic and [llength $registers] registers"
}

# Manhattan distances from the gate
proc spread {insts} {
  global gate_x gate_y
  set distances {}
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend distances [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    lappend xs $x
    lappend ys $y
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  set median [lindex $distances [expr {$count / 2}]]
  set far [lindex $distances end]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [format "%d cells, median %.1f um and at most %.1f um from the gate, x %.1f to %.1f, y %.1f to %.1f" \
    $count $median $far [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

set out [open $::env(DCAL_CONE_REPORT) w]
puts $out [format "Enable of %s, gate at (%.1f, %.1f) um" $::env(DCAL_GATE) $gate_x $gate_y]
puts $out "logic:     [spread $logic]"
puts $out "registers: [spread $registers]"
close $out
