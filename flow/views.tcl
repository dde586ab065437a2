# Hand-off views at one corner, DCAL_VIEW_CORNER (WC or BC)
# Each corner has a session of its own: with both loaded, a timing model can
# take the other corner's delays.

set corner $::env(DCAL_VIEW_CORNER)
set name dcal_[string tolower $corner]
set views $::env(DCAL_VIEWS)

foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The timing model would count the ports' driving cell into every arc, so
# the constraints are read without it and the driver stays with the parent
rename set_driving_cell ::constraints_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(DCAL_SDC)
rename set_driving_cell {}
rename ::constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$name.spef
write_timing_model -library_name $name $views/$name.lib

if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef $views/dcal.lef
}
