# Hand-off views of one mode at one corner

# With both corners loaded, a timing model can take the other corner's
# delays, so every mode and corner has a session of its own.

set corner $::env(DCAL_VIEW_CORNER)
set mode $::env(DCAL_VIEW_MODE)
set constraints [dict get [list func $::env(DCAL_SDC) shift $::env(DCAL_SHIFT_SDC)] $mode]
set views $::env(DCAL_VIEWS)
set name dcal_${mode}_[string tolower $corner]
set parasitics $views/dcal_[string tolower $corner].spef

foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics
# The functional session extracts the corner and writes its SPEF. The
# extraction reaches the timer only when the SPEF is read back, and a model
# written before that has no wires, so both sessions read it.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
}
read_spef $parasitics

# The timing model would count the ports' driving cell into every arc, so
# the constraints are read without it and the driver stays with the parent
rename set_driving_cell ::constraints_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $constraints
rename set_driving_cell {}
rename ::constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The constraints set the port loads after the parasitics were reduced
read_spef $parasitics

write_timing_model -library_name $name $views/$name.lib

if {$corner eq [lindex $::env(CORNERS) 0] && $mode eq "func"} {
  write_abstract_lef $views/dcal.lef
}
