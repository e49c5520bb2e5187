read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# CONSTRAINTS OF THE TIMING MODEL
# The outputs carry the load that the chip is assumed to put on them, and the extraction is read after it,
# since a load set later is timed wrongly.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_load $::env(HANDOFF_LOAD) [all_outputs]
read_spef $::env(HANDOFF_SPEF)
suppress_message STA 1010

# PORT TIMING
# Each sample port gets a delay of zero against its clock at the clock port, so that setup and hold count
# from the clock port as a Liberty constraint does. Each search frees the path of the one before it, so a
# value is read before the next search.
proc path_value {path expression} {
  if {![llength $path]} {
    return none
  }
  format %.5f [expr "($expression) * 1e9"]
}

proc measure {port direction} {
  set values {}
  foreach rf {rise fall} {
    if {$direction eq "input"} {
      set path [find_timing_paths -${rf}_from [get_ports $port] -path_delay max]
      dict set values setup $rf [path_value $path {[$path data_arrival_time] - [$path target_clk_delay] + [$path margin]}]
      set path [find_timing_paths -${rf}_from [get_ports $port] -path_delay min]
      dict set values hold $rf [path_value $path {[$path target_clk_delay] + [$path margin] - [$path data_arrival_time]}]
    } else {
      set path [find_timing_paths -${rf}_to [get_ports $port] -path_delay max]
      dict set values clock_to_output_max $rf [path_value $path {[$path data_arrival_time]}]
      set path [find_timing_paths -${rf}_to [get_ports $port] -path_delay min]
      dict set values clock_to_output_min $rf [path_value $path {[$path data_arrival_time]}]
    }
  }
  return $values
}

set samples {}
foreach sample $::env(HANDOFF_SAMPLES) {
  lassign [split $sample :] clock port
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  lappend samples $port $clock $direction
}

# The model leaves out the SDC's derates, so it is compared with the block timed without them. The derated
# figures are kept beside them for the integration notes.
set derated {}
foreach {port clock direction} $samples {
  dict set derated $port [measure $port $direction]
}
unset_timing_derate

set table [open $::env(HANDOFF_TIMING) w]
puts $table "# port clock kind edge nominal derated"
foreach {port clock direction} $samples {
  dict for {kind edges} [measure $port $direction] {
    dict for {rf value} $edges {
      puts $table "$port $clock $kind $rf $value [dict get $derated $port $kind $rf]"
    }
  }
}
close $table
