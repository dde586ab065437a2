# Functional constraints with a cut on a pin that does not exist
source [file join [file dirname [info script]] ../../constraints/dcal_func.sdc]
set_false_path -to [get_pins u_no_such_block/D]
