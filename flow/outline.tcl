# Outline from the synthesized area
# The core holds cells and macros at the starting utilization, and the die is
# a 3:2 rectangle with its short edges west and east, a fixed margin outside
# the core. Values go to a make include as DIE_AREA and CORE_AREA.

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

set core_area [expr {($cell_area + $macro_area) / ($::env(DCAL_UTILIZATION) / 100.0)}]
set margin $::env(DCAL_CORE_MARGIN)

# (w - 2m)(2w/3 - 2m) = core area, rounded up to 2.16 um in width so that
# the height stays on a whole number of 1.44 um steps
set a [expr {2.0 / 3.0}]
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {ceil($width / 2.16) * 2.16}]
set height [expr {$width * 2.0 / 3.0}]

set out [open $::env(DCAL_OUTLINE) w]
puts $out [format "export DCAL_SYNTH_CELL_AREA = %.1f" $cell_area]
puts $out [format "export DCAL_SYNTH_MACRO_AREA = %.1f" $macro_area]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
close $out
utl::info FLW 9001 [format "Die %.2f x %.2f um from %.0f um2 of cells and %.0f um2 of macros." $width $height $cell_area $macro_area]
