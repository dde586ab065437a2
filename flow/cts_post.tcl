# After the tree: macros on the register tree, constraints with the tree's
# latencies, timing repair, legalization

global macro_clocks

# Leaf net of the register tree that no clock gate lies behind
proc ungated_leaf {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return 1
}

set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend registers [list $inst $net]
    }
  }
}

foreach entry $macro_clocks {
  lassign $entry macro original
  set pin [$macro findITerm clk]
  set box [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach register $registers {
    lassign $register inst net
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance && [ungated_leaf $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect $original
  } else {
    $pin connect $best
  }
}

assign_ndr -ndr clock_double -all_clocks

# Port delays in the constraints count from the clocks' mean arrival, which
# the constraints compute only once the tree is there
set ::clock_tree_built 1
read_sdc $::env(DCAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
