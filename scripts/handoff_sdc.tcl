read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# The port budgets name the register whose clock arrival lies nearest the mean, so the extraction is read
# before the constraints.
read_spef $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
foreach sdc [split $::env(HANDOFF_MODE_SDC) ,] {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)
