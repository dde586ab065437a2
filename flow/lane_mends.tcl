# Lane hold and forwarding hold added together to a released routed database

read_db $::env(DCAL_ECO_START)

set block [ord::get_db_block]

# Cells of the start and each net's pins, to show what the ECO changes
proc start_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Every shape of a net's routed wire, vias by name and place
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO: lane net [$net getName] has no wire"
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    switch [$shape getType] {
      1 {
        lappend shapes [list via [[$shape getTechVia] getName] {*}[$shape getViaXY]]
      }
      2 {
        lappend shapes [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]
      }
      default {
        error "ECO: lane net [$net getName] has a wire shape of type [$shape getType]"
      }
    }
  }
  return $shapes
}

set lane_nets {}
set channel [open $::env(DCAL_ECO_LANE_NETS)]
foreach line [split [read $channel] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      error "ECO: lane net $line is not in the database"
    }
    lappend lane_nets $net
  }
}
close $channel
set lane_before [dict create]
foreach net $lane_nets {
  dict set lane_before [$net getName] [wiring $net]
}
puts "ECO: [llength $lane_nets] lane nets recorded"

set cells_before [start_cells $block]
set pins_before [net_pins $block]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Netlist edits, which must give the netlist that was proved
source $::env(DCAL_ECO_POINTS)
source $::env(DCAL_FLOW)/eco2_netlist.tcl
source $::env(DCAL_FLOW)/fwd_hold_netlist.tcl
write_verilog $::env(DCAL_ECO_NETLIST)

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if {[file_text $::env(DCAL_ECO_NETLIST)] ne [file_text $::env(DCAL_ECO_PROVED)]} {
  error "ECO: the edited netlist differs from the one proved in $::env(DCAL_ECO_PROVED)"
}
puts "ECO: the edited netlist is the one proved"

# Placement
# The new cells start at their planned places and the placer puts them on the
# nearest free sites, with every cell of the start locked.
foreach inst $eco2_added {
  set name [$inst getName]
  if {[info exists eco2_target($name)]} {
    set target $eco2_target($name)
  } else {
    set target $eco2_target(hold)
  }
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco2_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved 0
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name of the start was removed"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    puts "ECO changed $name: $entry -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved cells of the start moved or changed"
}
foreach inst $eco2_added {
  puts "ECO placed [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Routing of the new and touched nets
set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  if {[dict exists $lane_before $name]} {
    error "ECO: the edits touch lane net $name"
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO routes $name"
  incr rerouted
}
puts "ECO: [llength $eco2_added] cells added, 0 moved or removed, $rerouted nets to route"

# Lane nets held
# Each lane net's wire is copied as special wiring, which the router keeps as
# it stands and routes around. The wire itself stays in the database.
foreach net $lane_nets {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape getType] == 2} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    } else {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    }
  }
  $net setSpecial
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_lane_mends_drc.rpt -verbose 1

# Lane nets released, each with its wire as before
set changed 0
foreach net $lane_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[wiring $net] ne [dict get $lane_before [$net getName]]} {
    puts "ECO lane net [$net getName] changed"
    incr changed
  }
}
if {$changed > 0} {
  error "ECO: $changed lane nets changed"
}
puts "ECO: [llength $lane_nets] lane nets as routed in the start"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
