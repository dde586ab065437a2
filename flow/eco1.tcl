# ECO 1: saturation flags added to the release 1.0 routed database

read_db $::env(DCAL_ECO1_START)
source $::env(DCAL_ECO1_POINTS)

set block [ord::get_db_block]
set db [ord::get_db]
set vt _ASAP7_75t_L

# Release cells and each net's pins, to show what the ECO changes
proc release_cells {block} {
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
    if {[$net isSpecial]} {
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

set cells_before [release_cells $block]
set pins_before [net_pins $block]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Netlist edits
proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO1: net $name is not in the database"
  }
  return $net
}

# A new net of the plan, eco1_NAME, is eco1_net_NAME in the database, apart from the cells' names
proc new_net {name} {
  set block [ord::get_db_block]
  set name [regsub {^eco1_} $name eco1_net_]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc existing_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO1: instance $name is not in the database"
  }
  return $inst
}

# add NAME CELL TARGET {PIN NET ...}: nets named eco1_* are made, others must exist
set added {}
proc add {name cell target connections} {
  global db vt added
  set master [$db findMaster $cell$vt]
  if {$master eq "NULL"} {
    error "ECO1: no cell $cell$vt"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net_name} $connections {
    if {[string match eco1_* $net_name]} {
      set net [new_net $net_name]
    } else {
      set net [existing_net $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
  lappend added $inst
  puts "ECO1 added $name $cell$vt near $target: $connections"
}

# Moves the D pin of a release register onto a new net and returns the net it left
proc take_d {register new_net_name} {
  set iterm [[existing_inst $register] findITerm D]
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [new_net $new_net_name]
  puts "ECO1 moved $register/D from $old to $new_net_name"
  return $old
}

# Coarse-code units
for {set unit 0} {$unit < 4} {incr unit} {
  set target $eco1_target(unit_$unit)
  set flop "u_coarse$unit.sat_s3\$_SDFF_PP0_"
  add eco1_npos_$unit INVx1 $target [list A $eco1_net(pos_$unit) Y eco1_npos_$unit]
  add eco1_sat_d_$unit AOI211x1 $target [list A1 eco1_npos_$unit A2 $eco1_net(nneg_$unit) \
    B $eco1_net(nrun_$unit) C $eco1_net(reset_unit_$unit) Y eco1_sat_d_$unit]
  add $flop SDFHx1 $target [list D eco1_sat_d_$unit CLK $eco1_clock(u_coarse$unit.sat_s3) \
    SE $eco1_scan_enable(u_coarse$unit.sat_s3) QN eco1_nsat_s3_$unit]
}

# Access decode: a performed access to 0x0024
set target $eco1_target(decode)
add eco1_hit_low NOR3x1 $target [list A $eco1_net(naddr_5) B $eco1_net(naddr_2) C $eco1_net(nvalid) Y eco1_hit_low]
add eco1_hit AND4x1 $target [list A eco1_hit_low B $eco1_net(naddr_4) C $eco1_net(naddr_3) \
  D $eco1_net(high_zero) Y eco1_hit]
add eco1_nhit INVx1 $target [list A eco1_hit Y eco1_nhit]

# Lane select: unit (p + D) mod 4 holds lane p
set target $eco1_target(select)
add eco1_rot_0 INVx1 $target [list A $eco1_net(ndelay_0) Y eco1_rot_0]
add eco1_rot_1 INVx1 $target [list A $eco1_net(ndelay_1) Y eco1_rot_1]
add eco1_nsel_0 NAND2x1 $target [list A $eco1_net(ndelay_0) B $eco1_net(ndelay_1) Y eco1_nsel_0]
add eco1_nsel_1 NAND2x1 $target [list A eco1_rot_0 B $eco1_net(ndelay_1) Y eco1_nsel_1]
add eco1_nsel_2 NAND2x1 $target [list A $eco1_net(ndelay_0) B eco1_rot_1 Y eco1_nsel_2]
add eco1_nsel_3 NAND2x1 $target [list A eco1_rot_0 B eco1_rot_1 Y eco1_nsel_3]

# Flags, read data and error of each lane
for {set lane 0} {$lane < 4} {incr lane} {
  set target $eco1_target(flag_$lane)
  set flop "u_regs.sat\\\[$lane\\\]\$_SDFF_PP0_"
  set units {}
  for {set k 0} {$k < 4} {incr k} {
    lappend units eco1_nsat_s3_[expr {($lane + $k) % 4}]
  }
  add eco1_nset_a_$lane OA22x2 $target [list A1 eco1_nsel_0 A2 [lindex $units 0] \
    B1 eco1_nsel_1 B2 [lindex $units 1] Y eco1_nset_a_$lane]
  add eco1_nset_b_$lane OA22x2 $target [list A1 eco1_nsel_2 A2 [lindex $units 2] \
    B1 eco1_nsel_3 B2 [lindex $units 3] Y eco1_nset_b_$lane]
  add eco1_nset_$lane AND2x2 $target [list A eco1_nset_a_$lane B eco1_nset_b_$lane Y eco1_nset_$lane]
  add eco1_clear_$lane NOR2x1 $target [list A $eco1_net(nwrite) B $eco1_net(nwdata_$lane) Y eco1_clear_$lane]
  add eco1_keep_$lane AO21x1 $target [list A1 eco1_hit A2 eco1_clear_$lane B eco1_nsat_$lane Y eco1_keep_$lane]
  add eco1_sat_d_r$lane AOI21x1 $target [list A1 eco1_nset_$lane A2 eco1_keep_$lane \
    B $eco1_net(reset_flag_$lane) Y eco1_sat_d_r$lane]
  add $flop SDFHx1 $target [list D eco1_sat_d_r$lane CLK $eco1_clock(u_regs.sat\[$lane\]) \
    SE $eco1_scan_enable(u_regs.sat\[$lane\]) QN eco1_nsat_$lane]

  set old [take_d $eco1_register(rdata_$lane) eco1_rdata_d_$lane]
  add eco1_read_$lane NOR2x1 $eco1_target(rdata_$lane) [list A eco1_nhit B eco1_nsat_$lane Y eco1_read_$lane]
  add eco1_rdata_$lane OR2x2 $eco1_target(rdata_$lane) [list A $old B eco1_read_$lane Y eco1_rdata_d_$lane]
}

set old [take_d $eco1_register(error) eco1_error_d]
add eco1_error AND2x2 $eco1_target(error) [list A $old B eco1_nhit Y eco1_error_d]

# Scan: each new flop goes into its chain behind the planned neighbour
foreach name [lsort [array names eco1_chain]] {
  set register "[string map {\[ \\\[ \] \\\]} $name]\$_SDFF_PP0_"
  set inst [existing_inst $register]
  set following [[existing_inst $eco1_following($name)] findITerm SI]
  set link [existing_net $eco1_link($name)]
  if {[[$following getNet] getName] ne $eco1_link($name)} {
    error "ECO1: $eco1_following($name)/SI is not on $eco1_link($name)"
  }
  $following disconnect
  $following connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  puts "ECO1 scan chain $eco1_chain($name): $eco1_previous($name) -> $register -> $eco1_following($name)"
}

# Placement
# Release cells are locked while the placer puts the new ones on the nearest free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
    error "ECO1: release cell $name was removed"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    puts "ECO1 changed $name: $entry -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO1: $moved release cells moved or changed"
}
foreach inst $added {
  puts "ECO1 placed [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Netlist after the edits, the record of the scan stitch
write_verilog $::env(DCAL_ECO1_NETLIST)

# Routing of the new and touched nets
set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO1 routes $name"
  incr rerouted
}
puts "ECO1: [llength $added] cells added, 0 moved or removed, $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco1_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
