read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# FUNCTIONAL CONSTRAINTS AFTER THE TREE
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
write_timing_model -library_name cmc_$::env(HANDOFF_CORNER) -cell_name cmc $::env(HANDOFF_LIB)
