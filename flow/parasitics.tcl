# Wire values for estimates: the platform's, then the level's choice for clock and signal wires
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATE_TCL)
