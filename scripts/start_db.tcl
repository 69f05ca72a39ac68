# Release 1.2's routed layout as an OpenROAD database, the [frozen] start of release 1.3's
# configuration: sign-off reads the router's DEF but not its database.
# START_LEFS (technology first), START_DEF, START_ODB
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_ODB)
