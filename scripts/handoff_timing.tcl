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

# PORT CLOCKS
# The mode SDC written for the hand-off names the clock of each port delay on a line of its own.
set port_clocks {}
set sdc [open $::env(HANDOFF_PORT_SDC)]
while {[gets $sdc line] >= 0} {
  if {![regexp {^set_(?:input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{([^{}]+)\}\]$} \
          $line -> clock names]} {
    continue
  }
  foreach name $names {
    if {[dict exists $port_clocks $name] && [dict get $port_clocks $name] ne $clock} {
      error "$name has delays on [dict get $port_clocks $name] and $clock"
    }
    dict set port_clocks $name $clock
  }
}
close $sdc
if {![dict size $port_clocks]} {
  error "no port delay in $::env(HANDOFF_PORT_SDC)"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}

# PORT DELAYS AT THE CLOCK PORT
# Each input gets a delay of zero against its own clock, so that setup and hold count from the clock port as
# a Liberty constraint does. Clock-to-output is the arrival at the output, whatever its output delay.
set ports {}
set block [ord::get_db_block]
foreach port_object [get_ports *] {
  set port [get_full_name $port_object]
  set direction [get_property $port_object direction]
  if {[[$block findBTerm $port] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $clock_sources $port]} {
    lappend ports $port $port_object $direction [dict get $clock_sources $port]
    continue
  }
  if {![dict exists $port_clocks $port]} {
    error "$port has no port delay"
  }
  set clock [dict get $port_clocks $port]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port_object
  }
  lappend ports $port $port_object $direction $clock
}

# PORT TIMING
# Setup and hold are the worst over every register that the input reaches, for each edge at the input.
# Each search frees the paths of the one before it, so values are read before the next search.
proc input_timing {port port_object clock} {
  set values [dict create setup {rise none fall none} hold {rise none fall none}]
  foreach rf {rise fall} {
    set paths [find_timing_paths -${rf}_from $port_object -path_delay min_max -group_path_count 1000000]
    foreach path $paths {
      set end_clock [get_property $path endpoint_clock]
      if {[$path is_path_delay] || $end_clock eq "NULL" || [get_name $end_clock] ne $clock} {
        error "$port reaches [get_full_name [$path pin]] outside a check on $clock"
      }
      if {[$path min_max] eq "max"} {
        set kind setup
        set value [expr {[$path data_arrival_time] - [$path target_clk_delay] + [$path margin]}]
      } else {
        set kind hold
        set value [expr {[$path target_clk_delay] + [$path margin] - [$path data_arrival_time]}]
      }
      set worst [dict get $values $kind $rf]
      if {$worst eq "none" || $value > $worst} {
        dict set values $kind $rf $value
      }
    }
  }
  return $values
}

proc output_timing {port port_object clock} {
  set values {}
  foreach {kind side} {clock_to_output_latest max clock_to_output_earliest min} {
    foreach rf {rise fall} {
      set path [find_timing_paths -${rf}_to $port_object -path_delay $side]
      if {![llength $path]} {
        dict set values $kind $rf none
        continue
      }
      if {[get_name [get_property $path startpoint_clock]] ne $clock} {
        error "$port is launched by [get_name [get_property $path startpoint_clock]], not $clock"
      }
      dict set values $kind $rf [$path data_arrival_time]
    }
  }
  return $values
}

proc port_timing {ports} {
  set timing {}
  foreach {port port_object direction clock} $ports {
    if {[dict exists $::clock_sources $port]} {
      continue
    }
    if {$direction eq "input"} {
      dict set timing $port [input_timing $port $port_object $clock]
    } else {
      dict set timing $port [output_timing $port $port_object $clock]
    }
  }
  return $timing
}

# The block is timed with the SDC's derates, as sign-off times it, and again without them, as the timing
# model is written.
set derated [port_timing $ports]
unset_timing_derate
set nominal [port_timing $ports]

proc nanoseconds {value} {
  if {$value eq "none"} {
    return none
  }
  format %.5f [expr {$value * 1e9}]
}

set table [open $::env(HANDOFF_TIMING) w]
puts $table "# port direction clock kind edge nominal derated"
foreach {port port_object direction clock} $ports {
  if {[dict exists $clock_sources $port]} {
    puts $table "$port $direction $clock source - - -"
    continue
  }
  dict for {kind edges} [dict get $derated $port] {
    dict for {rf value} $edges {
      set nominal_value [nanoseconds [dict get $nominal $port $kind $rf]]
      puts $table "$port $direction $clock $kind $rf $nominal_value [nanoseconds $value]"
    }
  }
}
close $table
