set settings [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $settings

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_sdc flow/cmc.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SUMMARY
# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 3

# WORST PATH BY UNIT
# Setup paths within 1 ns of failing are grouped by the unit of their endpoint.
proc unit_of {name} {
  regsub {^\\?} $name {} name
  if {[regexp {^([A-Za-z0-9_]+(\\?\[\d+\\?\])?)[./]} $name -> unit]} {
    return $unit
  }
  return (port)
}

set worst [dict create]
set counts [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set unit [unit_of $end]
  dict incr counts $unit 0
  if {$slack < 0} {
    dict incr counts $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $end]
  }
}
puts "\nunit | failing endpoints | worst slack (ns) | from | to"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end
  puts [format "%s | %d | %.3f | %s | %s" $unit [dict get $counts $unit] $slack $start $end]
}
