# The open database takes on the netlist of LQP_NETLIST, keeping the cells, places and wires that still serve
# The router pairs registers, SRAMs and ports by name. The scan flops of a floorplan come back
# as the netlist's plain flops, so the caller swaps them again.
update_netlist $::env(LQP_NETLIST)
