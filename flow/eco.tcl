# Post-route ECO: timing repair on the routed, extracted design, then
# incremental routing of what the repair changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(DCAL_FLOW)/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_margin $::env(DCAL_ECO_SETUP_MARGIN)
set hold_margin $::env(DCAL_ECO_HOLD_MARGIN)

# Outputs are named after the stage; a test of the stage gives another name
# so that the stage's own results stay as they are
set stage 5_4_eco
if {[info exists ::env(DCAL_ECO_STAGE)] && $::env(DCAL_ECO_STAGE) ne ""} {
  set stage $::env(DCAL_ECO_STAGE)
}
set spef $::env(RESULTS_DIR)/${stage}_before.spef

# A functional ECO's repair: DCAL_ECO_KEEP names a file that lists the start
# database's instances and nets (flow/eco_keep.tcl). Each of them is marked
# not to be touched while the repair runs, so that only the ECO's own cells
# and nets can change, and the marks are cleared before the database is
# written. A listed name that the database lacks stops the stage.
set kept {}
if {[info exists ::env(DCAL_ECO_KEEP)] && $::env(DCAL_ECO_KEEP) ne ""} {
  set file [open $::env(DCAL_ECO_KEEP)]
  set missing 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set kind [lindex $line 0]
    set name [string range $line [expr {[string length $kind] + 1}] end]
    if {$kind eq "inst"} {
      set object [$block findInst $name]
    } elseif {$kind eq "net"} {
      set object [$block findNet $name]
    } else {
      puts "ECO keep: unreadable line '$line'"
      exit 1
    }
    if {$object eq "NULL"} {
      puts "ECO keep: $kind $name of the start is not in the database"
      incr missing
      continue
    }
    lappend kept $object
  }
  close $file
  if {$missing > 0 || [llength $kept] == 0} {
    puts "ECO keep: $missing names missing, [llength $kept] found"
    exit 1
  }
  set listed [dict create]
  foreach object $kept {
    dict set listed $object 1
  }
  set free_insts 0
  foreach inst [$block getInsts] {
    if {![dict exists $listed $inst] && ![[$inst getMaster] isFiller]} {
      incr free_insts
    }
  }
  set free_nets 0
  foreach net [$block getNets] {
    if {![dict exists $listed $net] && [$net getSigType] ni {POWER GROUND}} {
      incr free_nets
    }
  }
  puts "ECO keep: [llength $kept] instances and nets of the start to be marked not to be touched;\
    $free_insts cells and $free_nets nets of the ECO free"
}

# The marks are set only where the repair runs: a database that a mark has
# touched is written differently even after the mark is cleared, and a
# design kept unchanged must be written as it was read
proc mark_kept {kept value} {
  foreach object $kept {
    $object setDoNotTouch $value
  }
}

# Parasitics
# One set of extraction rules serves both corners, so one file is read for
# every scene.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst setup and hold slack of each scene, in ps
proc worst {} {
  set result {}
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend result [$scene name] [format %.1f $setup] [format %.1f $hold]
  }
  return $result
}

proc limit_violations {} {
  set count 0
  foreach mode {func shift} {
    set_mode $mode
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
  }
  set_mode func
  return $count
}

extract $spef
set before [worst]
set limits_before [limit_violations]
puts "ECO before: $before, slew and capacitance violations $limits_before"

set misses 0
foreach {scene setup hold} $before {
  if {$setup < $setup_margin || $hold < $hold_margin} {
    incr misses
  }
}

if {$misses == 0 && $limits_before == 0} {
  puts "ECO: every scene meets the margins (setup $setup_margin, hold $hold_margin) and no limit is broken,\
    so the routed design is kept unchanged"
  orfs_write_db $::env(RESULTS_DIR)/${stage}.odb
  exit
}

# Snapshot
# Each net's pins with their places, so that the nets that the repair and
# the legalization touch can be routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set cells [$inst getName] [$master getName]
  }
  return $cells
}

remove_fillers
mark_kept $kept 1
if {[llength $kept] > 0} {
  puts "ECO keep: [llength $kept] instances and nets of the start marked not to be touched"
}
set cells_before [cells $block]
set pins_before [net_pins $block]

# Repair
global_route -start_incremental
if {$limits_before > 0} {
  repair_design
}
foreach mode {func shift} {
  set_mode $mode
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
set_mode func

# Legalization
# Only new and resized cells may move; everything else is locked in place
# while the placer runs.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Change list
set cells_after [cells $block]
set added 0
set resized 0
set removed 0
dict for {name master} $cells_after {
  if {![dict exists $cells_before $name]} {
    set inst [$block findInst $name]
    puts "ECO added $name $master at [$inst getLocation]"
    incr added
  } elseif {[dict get $cells_before $name] ne $master} {
    puts "ECO resized $name [dict get $cells_before $name] -> $master"
    incr resized
  }
}
dict for {name master} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "ECO removed $name $master"
    incr removed
  }
}

# Routing of the touched nets
set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO routed again $name"
    incr rerouted
  }
}
puts "ECO: $added added, $resized resized, $removed removed, $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Result
extract $::env(RESULTS_DIR)/${stage}_after.spef
puts "ECO after: [worst], slew and capacitance violations [limit_violations]"
mark_kept $kept 0
orfs_write_db $::env(RESULTS_DIR)/${stage}.odb
