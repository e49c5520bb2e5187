read_db $::env(FILL_ODB)
set block [ord::get_db_block]

# FILL TIED TO VSS
# The extraction leaves floating fill out. Each fill shape becomes a VSS shape, so that the extraction counts
# a wire's whole coupling to the fill as capacitance to ground, which bounds what the floating fill adds.
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set count 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
  odb::dbFill_destroy $fill
  incr count
}
utl::info FLW 950 "$count fill shapes tied to VSS"
write_db $::env(BOUND_ODB)
