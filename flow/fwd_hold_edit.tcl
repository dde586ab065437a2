# Forwarding hold ECO: the edited netlist, for the proof ahead of routing

read_db $::env(DCAL_ECO_START)
remove_fillers
source $::env(DCAL_ECO_POINTS)
source $::env(DCAL_FLOW)/fwd_hold_netlist.tcl
write_verilog $::env(DCAL_ECO_NETLIST)
