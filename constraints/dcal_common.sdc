# Port drivers and loads, shared by every mode

# Inputs, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Outputs
set_load 5 [all_outputs]

# DAC lanes and their forwarded clocks
set_load 10 [get_ports {c0_data* c1_data* f0_data* f1_data* dac_ck*}]
