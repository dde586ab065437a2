# Lane hold and forwarding hold: the edited netlist, for the proof ahead of placement

read_db $::env(DCAL_ECO_START)
remove_fillers
source $::env(DCAL_ECO_POINTS)
source $::env(DCAL_FLOW)/eco2_netlist.tcl
source $::env(DCAL_FLOW)/fwd_hold_netlist.tcl
write_verilog $::env(DCAL_ECO_NETLIST)
