# Forwarding hold ECO netlist edits
#
# Sourced after the patch points. The gate ahead of each lane's forwarding
# hold register takes its data input on the pin that took the core reset, so
# the register follows the lane enable through a reset. No cell changes.

set block [ord::get_db_block]
set fwd_hold_touched {}

foreach edit $fwd_hold_edits {
  lassign $edit gate pin old new
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "ECO: instance $gate is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    error "ECO: $gate/$pin is not on $old"
  }
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    error "ECO: net $new is not in the database"
  }
  $iterm disconnect
  $iterm connect $net
  lappend fwd_hold_touched $old $new
  puts "ECO moved $gate/$pin from $old to $new"
}
puts "ECO: [llength $fwd_hold_edits] gate inputs moved"
