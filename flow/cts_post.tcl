# After the tree: macros on the register tree, constraints with the tree's
# latencies, timing repair in both modes, legalization

global macro_clocks
set block [ord::get_db_block]
set db [ord::get_db]

# Lane clocks
# The lane clock nets are kept from the tree builder, which would otherwise
# put a buffer level between the lane gate and its launch flops.
foreach lane {c0 c1 f0 f1} {
  set net [$block findNet lane_${lane}_clock]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      error "the tree builder buffered lane_${lane}_clock"
    }
  }
}

# Leaf buffers of the core_clk tree that no clock gate lies behind
proc tree_root {inst} {
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {[regexp {^BUF} [[$leaf getMaster] getName]] && [tree_root $leaf] eq "u_clk_mux_core.u_ao"} {
    dict set leaves $leaf 1
  }
}
set leaves [dict keys $leaves]

# Macro clocks
# Each macro gets a buffer of its own, alike to the nearest leaf buffer and
# fed from the same branch, so that the macro is clocked with the registers
# at the same level. A macro hung on a leaf net directly slows that net's
# edges past the slew limit.
foreach entry $macro_clocks {
  lassign $entry macro original
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect $original
    continue
  }
  set name [string map {. _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_wire]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}
detailed_placement

assign_ndr -ndr clock_double -all_clocks

# Port delays in the constraints count from the clocks' mean arrival, which
# the constraints compute only once the tree is there
source $::env(DCAL_FLOW)/modes.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
