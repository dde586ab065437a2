# Placed design as DEF, for the early sign-off and the picture

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(DCAL_PLACED)/dcal.def
