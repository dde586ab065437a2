# Pins of the 2:1 outline by interface and edge

# The flow sources this file inside a procedure
global die_x0 die_y0 die_x1 die_y1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# West and east pins on the platform's horizontal pin layer, north and south
# on its vertical one
set side_layer $::env(DCAL_SIDE_PIN_LAYER)
set end_layer $::env(DCAL_END_PIN_LAYER)

proc track_grid {layer direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

proc snap {value grid} {
  lassign $grid origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Ports of a bus, highest bit first
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_b - $bit_a}]
}

# Places ports in order from a start along an edge, step apart
proc place_run {ports layer edge start step} {
  global die_x0 die_y0 die_x1 die_y1
  set vertical [expr {$edge eq "west" || $edge eq "east"}]
  set grid [track_grid $layer [expr {$vertical ? "y" : "x"}]]
  set position $start
  foreach port $ports {
    set along [snap $position $grid]
    switch $edge {
      west  { set location [list $die_x0 $along] }
      east  { set location [list $die_x1 $along] }
      north { set location [list $along $die_y1] }
      south { set location [list $along $die_y0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

# West edge, north to south: samples, AHB, observation
# The three groups spread over the whole edge at one pitch. The observation
# group stands beside the obs pair, and its data climbs the strip to the
# row's top, where the obs channel opens.
set samples [concat [bus_ports smp_valid] [bus_ports smp_data*]]
set ahb {}
foreach pattern {hclk hresetn hsel htrans* hwrite hsize* haddr* hready hwdata* hrdata* hreadyout hresp} {
  set ahb [concat $ahb [bus_ports $pattern]]
}
set observation [concat [bus_ports obs_valid] [bus_ports obs_data*]]

set group_gap 2.0
set west_bottom [expr {$core_y0 + 1.0}]
set west_top [expr {$die_y1 - 2.0}]
set west_count [expr {[llength $samples] + [llength $ahb] + [llength $observation]}]
set west_pitch [expr {($west_top - $west_bottom - 2 * $group_gap) / ($west_count - 1)}]

set next [place_run [lreverse $observation] $side_layer west $west_bottom $west_pitch]
set next [place_run [lreverse $ahb] $side_layer west [expr {$next + $group_gap}] $west_pitch]
place_run [lreverse $samples] $side_layer west [expr {$next + $group_gap}] $west_pitch

# East edge, north to south: lanes C0, C1, F0, F1
# Each lane sits in its own quarter of the edge with its forwarded clock in
# the middle of its data bits.
set lane_pitch 0.48
set lanes {c0_data 0 c1_data 1 f0_data 2 f1_data 3}
set band [expr {($die_y1 - $die_y0) / 4.0}]
set lane_index 0
foreach {bus clock_bit} $lanes {
  set bits [bus_ports $bus*]
  set half [expr {[llength $bits] / 2}]
  set group [concat [lrange $bits 0 [expr {$half - 1}]] [list "dac_ck\[$clock_bit\]"] [lrange $bits $half end]]
  set centre [expr {$die_y1 - ($lane_index + 0.5) * $band}]
  set top [expr {$centre + ([llength $group] - 1) / 2.0 * $lane_pitch}]
  place_run $group $side_layer east $top [expr {-$lane_pitch}]
  incr lane_index
}

# North edge: clock, reset and test controls at the middle, scan inputs
# spread one per chain from west to east
set middle [expr {($die_x0 + $die_x1) / 2.0}]
place_run {scan_clk scan_mode scan_en} $end_layer north [expr {$middle - 3.0}] 1.0
place_run {core_clk core_rst_n} $end_layer north $middle 1.0

set scan_in [lreverse [bus_ports scan_in*]]
set chain_width [expr {($die_x1 - $die_x0) / [llength $scan_in]}]
place_run $scan_in $end_layer north [expr {$die_x0 + $chain_width / 2.0}] $chain_width

# South edge: scan outputs under their chains
set scan_out [lreverse [bus_ports scan_out*]]
place_run $scan_out $end_layer south [expr {$die_x0 + $chain_width / 2.0}] $chain_width
