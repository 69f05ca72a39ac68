# Netlist of a routed level for the equivalence check

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_ODB) $::env(NETLIST_SDC)
write_verilog $::env(NETLIST_OUT)
