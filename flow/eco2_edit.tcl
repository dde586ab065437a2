# ECO 2: the edited netlist, for the proof ahead of placement

read_db $::env(DCAL_ECO2_START)
remove_fillers
source $::env(DCAL_ECO2_POINTS)
source $::env(DCAL_FLOW)/eco2_netlist.tcl
write_verilog $::env(DCAL_ECO2_NETLIST)
