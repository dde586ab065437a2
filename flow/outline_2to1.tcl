# Starting utilization in the derivative's given outline

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set out [open $::env(DCAL_OUTLINE) w]
puts $out [format "export DCAL_SYNTH_CELL_AREA = %.1f" $cell_area]
puts $out [format "export DCAL_SYNTH_MACRO_AREA = %.1f" $macro_area]
puts $out "export DIE_AREA = $::env(DIE_AREA)"
puts $out "export CORE_AREA = $::env(CORE_AREA)"
close $out
utl::info FLW 9002 [format "Core %.2f x %.2f um holds %.0f um2 of cells and %.0f um2 of macros, %.1f%%." \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cell_area $macro_area $utilization]

# The outline is the slot's, so a netlist that strays from the starting
# utilization stops here rather than at the placement check
if {abs($utilization - $::env(DCAL_UTILIZATION)) > 1.0} {
  utl::error FLW 9003 [format "Starting utilization %.1f%% is not %s%% within 1%%." $utilization $::env(DCAL_UTILIZATION)]
}
