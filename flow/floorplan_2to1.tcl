# Macro rows of the 2:1 outline: captures against the south edge from the
# west strip, tables against the north edge east of the capture row

# The flow sources this file inside a procedure
global dbu core_x0 site_width

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site [lindex [$block getRows] 0]
set site_width [expr {[[$site getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site getSite] getHeight] / double($dbu)}]

proc macros_named {pattern} {
  set found {}
  foreach cell [get_cells -hier $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc up_to_site {value} {
  global core_x0 site_width
  return [expr {$core_x0 + ceil(($value - $core_x0) / $site_width - 1e-6) * $site_width}]
}

# Places macros in pin-facing pairs from west to east and returns the row's
# east end. Pins sit on the west edge of an unmirrored macro, so the first of
# a pair is mirrored about Y and faces its partner across the channel. Pairs
# stand back to back with a small gap, because abutted obstructions end a
# few nanometres apart after snapping and break metal spacing.
proc place_row {macros x y facing_east facing_west} {
  global dbu
  set index 0
  set east $x
  foreach inst $macros {
    if {$index % 2 == 0} {
      set orient $facing_east
    } else {
      set orient $facing_west
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set east [expr {[[$inst getBBox] xMax] / double($dbu)}]
    if {$index % 2 == 0} {
      set x [up_to_site [expr {$east + $::env(DCAL_CHANNEL)}]]
    } else {
      set x [up_to_site [expr {$east + $::env(DCAL_PAIR_GAP)}]]
    }
    incr index
  }
  return $east
}

# Capture row, observation pair west of the residual pair, mirrored about X
# so that the read data faces north into the LMS engine's region
set captures [concat [macros_named *u_cap_obs*] [macros_named *u_cap_ref*]]
set capture_x [up_to_site [expr {$core_x0 + $::env(DCAL_WEST_STRIP)}]]
set capture_east [place_row $captures $capture_x $core_y0 R180 MX]

# Table row, tables 0 to 3 from west to east, top flush with the core. It
# starts past the capture row's east end, so no channel opens between rows.
set tables [macros_named *u_table*]
set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set table_y [expr {$core_y1 - ceil($table_height / $row_height - 1e-6) * $row_height}]
set table_x [up_to_site [expr {$capture_east + $::env(DCAL_ROW_STAGGER)}]]
set table_east [place_row $tables $table_x $table_y MY R0]

utl::info FLW 9004 [format "Capture row %.2f to %.2f um, table row %.2f to %.2f um." \
  $capture_x $capture_east $table_x $table_east]
