# CLOCK ARRIVAL
# Latest arrival of the rising clk edge at a pin, in ns, at one corner. Only clock paths count, since a
# register behind a clock gate also sees the gate's enable as data.
proc clock_arrival {pin corner {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene name]} {
      if {$scene eq $corner && $name eq $clock} {
        set time [expr {[$path arrival] * 1e9}]
        set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
      }
    }
  }
  $paths finish
  return $arrival
}

# Clock pins of one SRAM pair's driver registers
proc driver_clock_pins {pair} {
  set key "gen_pair\\\[$pair\\\].driver_"
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $key [$inst getName]] >= 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  return $pins
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc report_tree {title} {
  sta::worst_slack_cmd max
  puts "\n=== $title ==="

  # SLACK AT BOTH CORNERS
  puts [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # REGISTER CLOCK ARRIVAL
  set clock_pins [get_pins -quiet -of_objects [all_registers -clock clk] -filter "is_clock == 1"]
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $clock_pins {
      if {[string match *u_macro/* [get_full_name $pin]]} {
        continue
      }
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
        set register_arrival($corner,[get_full_name $pin]) $arrival
      }
    }
    lassign [spread $arrivals] least mean most
    set mean_arrival($corner) $mean
    puts [format "clk registers at %s: %d pins, arrival %.3f to %.3f ns, mean %.3f, skew %.3f" $corner \
      [llength $arrivals] $least $most $mean [expr {$most - $least}]]
  }

  # SRAM CLOCK AGAINST ITS REGISTERS
  foreach pin [get_pins -quiet u_classmap.gen_sram*.u_sram.u_macro/A_CLK] {
    set name [get_full_name $pin]
    regexp {gen_sram\[(\d)\]} $name -> sram
    set pair [expr {$sram / 2}]
    set drivers [driver_clock_pins $pair]
    set line "SRAM $sram:"
    foreach corner {slow fast} {
      set own [clock_arrival $pin $corner]
      set values {}
      foreach driver $drivers {
        set arrival [clock_arrival $driver $corner]
        if {$arrival ne ""} {
          lappend values $arrival
        }
      }
      if {$own eq "" || ![llength $values]} {
        append line " $corner unclocked"
        continue
      }
      lassign [spread $values] least mean most
      append line [format " %s %.3f ns, drivers %.3f to %.3f (early by %.3f)" $corner $own $least $most \
        [expr {$mean - $own}]]
    }
    puts $line
  }

  # PORT REGISTERS
  # Registers reached from the stream and pass-through ports through logic alone, in either direction
  set port_pins {}
  set block [ord::get_db_block]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(prg_in_|rd_out_|lvl_out_|bin_in_|pt_in|pt_out)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] [$bterm getIoType] 0]
    }
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net direction depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 12} {
      continue
    }
    dict set seen [$net getName] 1
    set forward [expr {$direction eq "INPUT"}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set port_pins "[$inst getName]/CLK" 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || ($forward ? ![$other isOutputSignal] : ![$other isInputSignal])} {
          continue
        }
        lappend queue [list $next $direction [expr {$depth + 1}]]
      }
    }
  }
  foreach corner {slow fast} {
    set worst 0.0
    set count 0
    foreach name [dict keys $port_pins] {
      set name [get_full_name [get_pins $name]]
      if {[info exists register_arrival($corner,$name)]} {
        set worst [expr {max($worst, abs($register_arrival($corner,$name) - $mean_arrival($corner)))}]
        incr count
      }
    }
    puts [format "port registers at %s: %d, farthest %.3f ns from the mean" $corner $count $worst]
  }

  # HOLD BUFFERS
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold buffers: %d, %.0f um2 of %.0f um2 (%.2f%%)" $hold_count $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]

  # WORST PATHS
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout} -digits 3
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout} -digits 3
  report_checks -path_delay min -scenes slow -format end -group_path_count 5 -digits 3
  report_checks -path_delay max -scenes fast -format end -group_path_count 5 -digits 3
}
