# Clock tree set-up

set block [ord::get_db_block]
set db [ord::get_db]

# The macros' clock pins leave the clock net until the tree stands and then
# hang on the register tree. Left on, the tree builder gives them a branch of
# their own that arrives well ahead of their registers, and hold repair pays.
global macro_clocks
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# Rows and sites
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Puts a cell on the site grid at a point, for the legalizer to finish
proc place_cell {inst x y} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set width [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  lassign [$row getOrigin] x0 y0
  set x [expr {$x0 + int(round(($x - $x0) / double($width))) * $width}]
  set y [expr {$y0 + int(round(($y - $y0) / double($height))) * $height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Loads behind a net through buffers and inverters: each load pin or port
# with its parity, and the repeaters passed on the way
proc trace_loads {net parity} {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set inverting [string match INV* [[$inst getMaster] getName]]
      lassign [trace_loads [[$inst findITerm Y] getNet] [expr {$parity ^ $inverting}]] more passed
      lappend repeaters $inst {*}$passed
      lappend loads {*}$more
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $parity]
  }
  return [list $loads $repeaters]
}

# Takes out every buffer and inverter behind a net and returns the loads
# behind them with their parity. Nets left without a driver go too, except
# those of ports.
proc strip_repeaters {net} {
  lassign [trace_loads $net 0] loads repeaters
  set nets {}
  foreach inst $repeaters {
    lappend nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach stale $nets {
    if {[llength [$stale getBTerms]] == 0 && [llength [$stale getITerms]] == 0} {
      odb::dbNet_destroy $stale
    }
  }
  return $loads
}

proc attach {load net} {
  if {[$load getNet] ne "NULL"} {
    $load disconnect
  }
  $load connect $net
}

proc new_cell {master name input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pins [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $inst getITerm $mterm
  }]
  foreach iterm $pins {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $inst
}

set dont_touch {}

# Clock inputs
# Each clock port gets a buffer at its pin, and the scan clock mux behind it
# stands right there, so that the tree starts at the edge.
set clock_entries {core_clk u_clk_mux_core hclk u_clk_mux_h}
foreach {port mux} $clock_entries {
  set bterm [$block findBTerm $port]
  lassign [pin_centre $bterm] pin_x pin_y
  set x [expr {max([$core xMin], min([$core xMax] - 4000, $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $pin_y))}]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffered [odb::dbNet_create $block ${port}_buffered]
  set buffer [new_cell $::env(DCAL_CLOCK_PORT_BUFFER) ${port}_buffer $net $buffered]
  foreach load $loads {
    attach $load $buffered
  }
  place_cell $buffer $x $y
  foreach part {u_ao u_inv} offset {1000 2000} {
    set inst [$block findInst $mux.$part]
    place_cell $inst [expr {$x + $offset}] $y
    lappend dont_touch $inst
  }
  lappend dont_touch $buffer
}

# hclk registers
# The AHB front end's registers that the placer left east of the west strip
# move to its edge, so that hclk's tree stays in the strip.
set strip_edge [expr {[$core xMin] + round($::env(DCAL_WEST_STRIP) * [$block getDbUnitsPerMicron])}]
set nets [list [[[$block findInst u_clk_mux_h.u_ao] findITerm Y] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$inst getBBox] xMax] > $strip_edge} {
      place_cell $inst [expr {$strip_edge - [[$inst getMaster] getWidth]}] [lindex [$inst getLocation] 1]
    }
  }
}

# Lane outputs
# Every data bit leaves its launch flop through one inverter and a port
# buffer, all three in the row of its pin. The scan chain takes the flop's
# output through a buffer of its own, so that every launch flop drives the
# same load. The lane clock gate drives the launch flops and the forwarding
# gate directly, and the forwarded clock passes a fixed delay line and a port
# buffer in the row of dac_ck. The clock gate and the forwarding gate stand
# in that row, in the middle of the lane.
set port_master $::env(DCAL_LANE_PORT_BUFFER)
set port_width [[$db findMaster $port_master] getWidth]
set inverter_width [[$db findMaster $::env(DCAL_LANE_INVERTER)] getWidth]
set flop_width [[$db findMaster $::env(DCAL_LAUNCH_FLOP)] getWidth]
set port_x [expr {[$core xMax] - $port_width}]
set inverter_x [expr {$port_x - $inverter_width}]
set flop_x [expr {$inverter_x - $flop_width}]
set scan_x [expr {$flop_x - [[$db findMaster $::env(DCAL_LANE_SCAN_BUFFER)] getWidth]}]

set lanes {c0 c0_data 0 c1 c1_data 1 f0 f0_data 2 f1 f1_data 3}
foreach {lane bus clock_bit} $lanes {
  set gate [$block findInst u_lane_$lane.u_gate.u_icg]
  set forward [$block findInst u_lane_$lane.u_fwd.u_nor]
  set lane_clock [[$gate findITerm GCLK] getNet]
  $lane_clock rename lane_${lane}_clock

  # Launch flops and their outputs
  foreach bterm [$block getBTerms] {
    if {![regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      continue
    }
    set port_net [$bterm getNet]
    set flop [[$port_net getFirstOutput] getInst]
    while {![string match SDF* [[$flop getMaster] getName]]} {
      if {![repeater $flop]} {
        error "[$bterm getName] is driven through [$flop getName], which is no buffer"
      }
      set flop [[[[$flop findITerm A] getNet] getFirstOutput] getInst]
    }
    $flop swapMaster [$db findMaster $::env(DCAL_LAUNCH_FLOP)]
    set output [[$flop findITerm QN] getNet]
    set loads [strip_repeaters $output]

    set inverted [odb::dbNet_create $block lane_${lane}_inverted_$bit]
    set inverter [new_cell $::env(DCAL_LANE_INVERTER) lane_${lane}_inverter_$bit $output $inverted]
    set buffer [new_cell $port_master lane_${lane}_output_$bit $inverted $port_net]
    set scan_net [odb::dbNet_create $block lane_${lane}_scan_wire_$bit]
    set scan [new_cell $::env(DCAL_LANE_SCAN_BUFFER) lane_${lane}_scan_$bit $output $scan_net]
    foreach entry $loads {
      lassign $entry load parity
      if {$load eq $bterm} {
        continue
      }
      if {$parity} {
        error "scan load [$load getName] of [$flop getName] is inverted"
      }
      attach $load $scan_net
    }

    lassign [pin_centre $bterm] pin_x pin_y
    set y [expr {$pin_y - $row_height / 2}]
    place_cell $buffer $port_x $y
    place_cell $inverter $inverter_x $y
    place_cell $flop $flop_x $y
    place_cell $scan $scan_x $y
    lappend dont_touch $flop $inverter $buffer $output $inverted $port_net
  }

  # Lane clock
  foreach entry [strip_repeaters $lane_clock] {
    attach [lindex $entry 0] $lane_clock
  }
  set clock_port [$block findBTerm "dac_ck\[$clock_bit\]"]
  set clock_net [$clock_port getNet]
  set old [[$forward findITerm Y] getNet]
  strip_repeaters $old
  set net [odb::dbNet_create $block lane_${lane}_forward]
  attach [$forward findITerm Y] $net
  if {$old ne $clock_net} {
    odb::dbNet_destroy $old
  }
  lappend dont_touch $net
  set chain {}
  set index 0
  foreach master $::env(DCAL_LANE_CLOCK_DELAY) {
    set next [odb::dbNet_create $block lane_${lane}_delay_wire_$index]
    lappend chain [new_cell $master lane_${lane}_delay_$index $net $next]
    set net $next
    lappend dont_touch $net
    incr index
  }
  set buffer [new_cell $port_master lane_${lane}_clock_output $net $clock_net]

  lassign [pin_centre $clock_port] pin_x pin_y
  set y [expr {$pin_y - $row_height / 2}]
  set x $port_x
  place_cell $buffer $x $y
  foreach inst [lreverse $chain] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    place_cell $inst $x $y
  }
  set x [expr {$x - [[$forward getMaster] getWidth]}]
  place_cell $forward $x $y

  # The timer gives the forwarding gate's output the slower of the edges
  # from its two inputs, so the far hold input gets a buffer of its own
  # beside the gate. Its slow edge would otherwise slow the forwarded clock
  # in the late analysis alone and cost the window several picoseconds.
  set hold_pin [$forward findITerm B]
  set hold_net [odb::dbNet_create $block lane_${lane}_hold_wire]
  set hold [new_cell $::env(DCAL_LANE_HOLD_BUFFER) lane_${lane}_hold [$hold_pin getNet] $hold_net]
  attach $hold_pin $hold_net
  place_cell $hold $x [expr {$y + $row_height}]
  lappend dont_touch $hold $hold_net
  $gate swapMaster [$db findMaster $::env(DCAL_LANE_GATE)]
  place_cell $gate [expr {$x - [[$gate getMaster] getWidth]}] $y
  lappend dont_touch $gate $forward $buffer {*}$chain $lane_clock $clock_net
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Repair and the tree builder leave the lane cells and nets, the clock port
# buffers and the clock muxes as they are built here. The lane window rests
# on the delays of these exact cells, and a copy of a clock mux would move
# part of the tree's root off the edge.
foreach object $dont_touch {
  $object setDoNotTouch 1
}

# Clock wires run on M5 to M7, so they are priced as M5 rather than as the
# platform's average layer
set_wire_rc -clock -layer M5

# Double width and spacing for the clock wires on their layers
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
