# SCAN REPLACEMENT
# Every flop becomes sg13g2_sdfrbpq_1 here, before the grid is built, since scan_replace fails on a database with
# a power grid. The chains are stitched after global placement.
set_dft_config -max_chains 16 -clock_mixing no_mix
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan_replace: [llength $plain] flops left without scan, first [lindex $plain 0]"
}
