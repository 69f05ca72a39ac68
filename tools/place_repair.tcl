# laypnr: the second setup round on the placement read back changes a few cells of the failing
# paths at a time and moves none, so that the placement keeps its shape
repair_timing -setup -few_cells -skip_cell_moves -repair_tns $::env(TNS_END_PERCENT)
