# laypnr: estimates from the extraction rules that sign-off extracts with. Its clock trunks are then
# priced by the layers they will be routed on, and a later set_wire_rc would end the forecast.
set_extraction_rules_file -flow $::env(RCX_RULES)
