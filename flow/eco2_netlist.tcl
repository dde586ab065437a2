# ECO 2 netlist edits: the lane hold and the transport stages' reset inputs
#
# Sourced after the patch points, on the release 1.4 routed database. The new
# cells are left unplaced here.

set block [ord::get_db_block]
set db [ord::get_db]
set vt _ASAP7_75t_L
set eco2_added {}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO2: net $name is not in the database"
  }
  return $net
}

proc existing_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO2: instance $name is not in the database"
  }
  return $inst
}

# add NAME CELL {PIN NET ...}: nets named eco2_net_* are made, others must exist
proc add {name cell connections} {
  global db vt eco2_added
  set master [$db findMaster $cell$vt]
  if {$master eq "NULL"} {
    error "ECO2: no cell $cell$vt"
  }
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "ECO2: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    if {[string match eco2_net_* $net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    } else {
      set net [existing_net $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO2: $cell has no pin $pin"
    }
    $iterm connect $net
  }
  lappend eco2_added $inst
  puts "ECO2 added $name $cell$vt: $connections"
  return $inst
}

# Lane hold
# The flops have QN only, so the logic below works on the inverted count and
# hold. The hold rises with the core reset and falls on the eighth edge after
# it, when the count wraps from 7.
set reset $eco2_net(reset)
set clock $eco2_net(clock)
set scan_enable $eco2_net(scan_enable)

add eco2_toggle_0 XNOR2x1 [list A eco2_net_count_n_0 B eco2_net_hold_n Y eco2_net_toggle_0]
add eco2_next_0 NOR2x1 [list A $reset B eco2_net_toggle_0 Y eco2_net_next_0]
add eco2_carry_1 NOR2x1 [list A eco2_net_hold_n B eco2_net_count_n_0 Y eco2_net_carry_1]
add eco2_toggle_1 XOR2x1 [list A eco2_net_count_n_1 B eco2_net_carry_1 Y eco2_net_toggle_1]
add eco2_next_1 NOR2x1 [list A $reset B eco2_net_toggle_1 Y eco2_net_next_1]
add eco2_carry_2 NOR3x1 [list A eco2_net_hold_n B eco2_net_count_n_0 C eco2_net_count_n_1 Y eco2_net_carry_2]
add eco2_toggle_2 XOR2x1 [list A eco2_net_count_n_2 B eco2_net_carry_2 Y eco2_net_toggle_2]
add eco2_next_2 NOR2x1 [list A $reset B eco2_net_toggle_2 Y eco2_net_next_2]
add eco2_last NOR3x1 [list A eco2_net_count_n_0 B eco2_net_count_n_1 C eco2_net_count_n_2 Y eco2_net_last]
add eco2_keep NOR2x1 [list A eco2_net_hold_n B eco2_net_last Y eco2_net_keep]
add eco2_next_hold OR2x2 [list A $reset B eco2_net_keep Y eco2_net_next_hold]
add eco2_hold INVx2 [list A eco2_net_hold_n Y eco2_net_hold]

foreach bit {0 1 2} {
  set eco2_flop(u_lane_hold.count\[$bit\]) [add "u_lane_hold.count\\\[$bit\\\]\$_SDFFE_PP0P_" SDFHx1 \
    [list D eco2_net_next_$bit CLK $clock SE $scan_enable QN eco2_net_count_n_$bit]]
}
set eco2_flop(u_lane_hold.hold) [add "u_lane_hold.hold\$_SDFFE_PP1P_" SDFHx1 \
  [list D eco2_net_next_hold CLK $clock SE $scan_enable QN eco2_net_hold_n]]

# Transport stages
# Each gate's reset input leaves its reset copy for OR(reset, hold), or for
# NOR(reset, hold) where the input is active low. The copy stays on its
# other loads and feeds the new gate.
foreach group $eco2_groups {
  lassign $group index old polarity cell target pins
  if {$polarity eq "high"} {
    set driven eco2_net_reset_hold_$index
    add eco2_reset_hold_$index $cell [list A $old B eco2_net_hold Y $driven]
  } elseif {$polarity eq "low"} {
    set driven eco2_net_reset_hold_n_$index
    add eco2_reset_hold_n_$index $cell [list A $old B eco2_net_hold_n Y $driven]
  } else {
    error "ECO2: group $index has polarity $polarity"
  }
  set eco2_target(eco2_reset_hold_$index) $target
  set eco2_target(eco2_reset_hold_n_$index) $target
  foreach {gate pin} $pins {
    set iterm [[existing_inst $gate] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} {
      error "ECO2: $gate/$pin is not on $old"
    }
    $iterm disconnect
    $iterm connect [existing_net $driven]
    puts "ECO2 moved $gate/$pin from $old to $driven"
  }
}

# Scan
# Each new flop goes into its chain ahead of the planned core flop.
foreach name [lsort [array names eco2_chain]] {
  set flop $eco2_flop($name)
  set following [[existing_inst $eco2_following($name)] findITerm SI]
  if {[[$following getNet] getName] ne $eco2_link($name)} {
    error "ECO2: $eco2_following($name)/SI is not on $eco2_link($name)"
  }
  $following disconnect
  $following connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [existing_net $eco2_link($name)]
  puts "ECO2 scan chain $eco2_chain($name): $eco2_previous($name) -> $name -> $eco2_following($name)"
}
puts "ECO2: [llength $eco2_added] cells added"
