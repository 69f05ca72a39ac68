# Second setup round on the placement read back
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
