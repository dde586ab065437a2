# Layout picture from a DEF: DCAL_DEF in, DCAL_PICTURE out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro {fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DCAL_DEF)

set picture_width 1800
if {[info exists ::env(DCAL_PICTURE_WIDTH)]} {
  set picture_width $::env(DCAL_PICTURE_WIDTH)
}

# Cells, macros, pins and signal wires; the supply grid would hide the rows
proc draw {} {
  gui::fit
  set area {}
  if {[info exists ::env(DCAL_PICTURE_AREA)]} {
    set area [list -area $::env(DCAL_PICTURE_AREA)]
  }

  # Marked cells stand out only with the wires hidden
  if {[info exists ::env(DCAL_PICTURE_MARK)]} {
    gui::set_display_controls "Nets/*" visible false
    foreach pattern $::env(DCAL_PICTURE_MARK) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image {*}$area -width $::picture_width $::env(DCAL_PICTURE)
}

# The picture is drawn by the viewer, started hidden
gui::show draw false
