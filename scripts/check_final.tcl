set failures 0
proc result {passed message} {
  upvar #0 failures failures
  if {$passed} {
    puts "PASS $message"
  } else {
    incr failures
    puts "FAIL $message"
  }
}

set settings [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $settings

set odb_file build/cmc/final.odb
if {[info exists ::env(FINAL_ODB)] && $::env(FINAL_ODB) ne ""} {
  set odb_file $::env(FINAL_ODB)
}
if {![file exists $odb_file]} {
  puts "FAIL $odb_file does not exist, so nothing was checked"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ARRIVAL AT ONE CORNER
# Each corner is timed in a session of its own, started by the main session below, because OpenSTA
# mixes the latencies of several loaded corners.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set spef_name [string toupper $corner]_SPEF
  if {[info exists ::env($spef_name)] && $::env($spef_name) ne ""} {
    if {![file exists $::env($spef_name)]} {
      puts "FAIL clock items at $corner: $::env($spef_name) does not exist"
      exit 1
    }
    read_spef $::env($spef_name)
    sta::worst_slack_cmd max
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    set clock_drivers 0
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [$pin net] eq "NULL"} {
        continue
      }
      incr unannotated
      if {[sta::is_clock $pin]} {
        incr clock_drivers
      }
    }
    puts "parasitics at $corner: $::env($spef_name), $unannotated drivers unannotated"
    if {$clock_drivers} {
      puts "FAIL clock items at $corner: $clock_drivers clock-tree drivers have no parasitics in $::env($spef_name)"
      exit 1
    }
  } elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics at $corner: placement estimate"
  } else {
    puts "FAIL clock items at $corner: no $spef_name given, and no estimate asked for (PARASITICS=placement)"
    exit 1
  }
  sta::worst_slack_cmd max

  # Latest arrival of the rising clock edge in ns, from clock paths only
  proc clock_arrival {pin clock} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
        set time [expr {[$path arrival] * 1e9}]
        set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
      }
    }
    $paths finish
    return $arrival
  }

  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }

  # Registers that drive one macro's inputs, through buffers and logic
  proc driving_registers {inst} {
    set found {}
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend queue [list [$iterm getNet] 0]
      }
    }
    set seen {}
    while {[llength $queue]} {
      lassign [lindex $queue 0] net depth
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]] || $depth > 12} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set found [$driver getName] 1
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    dict keys $found
  }

  # Bounds by clock and corner: skew, then mean insertion delay, in ns
  set bounds {
    clk,slow {0.6 4.5}
    clk,fast {0.45 2.5}
    pclk,slow {0.6 ""}
    pclk,fast {0.6 ""}
  }
  foreach clock {clk pclk} {
    lassign [dict get $bounds $clock,$corner] skew_limit insertion_limit
    set arrivals {}
    set macros {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        if {[get_property $pin lib_pin_name] eq "A_CLK"} {
          lappend macros $inst $pin
        }
        continue
      }
      set arrival [clock_arrival $pin $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
        set register_arrival([$inst getName]) $arrival
      }
    }
    if {![llength $arrivals]} {
      result 0 "$clock skew at $corner: no register clock pin has a propagated arrival"
      if {$insertion_limit ne ""} {
        result 0 "$clock insertion at $corner: no register clock pin has a propagated arrival"
      }
      continue
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$most - $least}]
    result [expr {$skew <= $skew_limit}] [format "%s skew at %s %.3f ns (at most %s), %d registers from %.3f to %.3f ns" \
      $clock $corner $skew $skew_limit [llength $arrivals] $least $most]
    if {$insertion_limit ne ""} {
      result [expr {[mean $arrivals] <= $insertion_limit}] [format "%s insertion at %s %.3f ns mean (at most %s)" \
        $clock $corner [mean $arrivals] $insertion_limit]
    }

    # SRAMS APART
    foreach {inst pin} $macros {
      set own [clock_arrival $pin $clock]
      set drivers {}
      foreach name [driving_registers $inst] {
        if {[info exists register_arrival($name)]} {
          lappend drivers $register_arrival($name)
        }
      }
      if {$own eq "" || ![llength $drivers]} {
        puts "SRAM [$inst getName] at $corner: no clock arrival or no clocked driving register"
        continue
      }
      puts [format "SRAM %s at %s: clock %.3f ns, %d driving registers at %.3f ns mean, early by %.3f ns" \
        [$inst getName] $corner $own [llength $drivers] [mean $drivers] [expr {[mean $drivers] - $own}]]
    }
  }
  exit [expr {$failures > 0}]
}

# UTILIZATION
# Standard cells exclude fill and taps
proc is_standard_cell {master} {
  expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![is_standard_cell $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$cell_area > 0 && $macro_area > 0 && $utilization <= 60.0}] [format \
  "utilization %.2f%% (at most 60%%): standard cells %.0f um2 and SRAMs %.0f um2 over a core of %.0f um2" \
  $utilization $cell_area $macro_area $core_area]

# PASS-THROUGH ALIGNMENT
set die [$block getDieArea]
set pitch [[[ord::get_db_tech] findLayer Metal4] getPitchX]
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
}
set faults {}
set previous_in ""
set previous_out ""
for {set bit 0} {$bit < 128} {incr bit} {
  set in_box [pin_box $block "pt_in\[$bit\]"]
  set out_box [pin_box $block "pt_out\[$bit\]"]
  if {![llength $in_box] || ![llength $out_box]} {
    lappend faults "pt_in\[$bit\] or pt_out\[$bit\] has no pin"
    continue
  }
  lassign $in_box in_x1 in_y1 in_x2 in_y2 in_layer
  lassign $out_box out_x1 out_y1 out_x2 out_y2 out_layer
  set in_x [expr {($in_x1 + $in_x2) / 2}]
  set out_x [expr {($out_x1 + $out_x2) / 2}]
  if {$in_layer ne "Metal4" || $out_layer ne "Metal4"} {
    lappend faults "pt_in\[$bit\] is on $in_layer and pt_out\[$bit\] on $out_layer, not Metal4"
  }
  if {$in_y2 != [$die yMax]} {
    lappend faults "pt_in\[$bit\] is not on the north edge"
  }
  if {$out_y1 != [$die yMin]} {
    lappend faults "pt_out\[$bit\] is not on the south edge"
  }
  if {abs($in_x - $out_x) > $pitch} {
    lappend faults [format "pt_in\[%d\] and pt_out\[%d\] are %.3f um apart" $bit $bit [expr {($out_x - $in_x) / double($dbu)}]]
  }
  if {$previous_in ne "" && $in_x <= $previous_in} {
    lappend faults "pt_in\[$bit\] is not east of pt_in\[[expr {$bit - 1}]\]"
  }
  if {$previous_out ne "" && $out_x <= $previous_out} {
    lappend faults "pt_out\[$bit\] is not east of pt_out\[[expr {$bit - 1}]\]"
  }
  set previous_in $in_x
  set previous_out $out_x
}
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
result [expr {![llength $faults]}] [format \
  "pass-through: %d faults in 128 bits (same x within %.2f um, north and south, bit 0 at the west end)" \
  [llength $faults] [expr {$pitch / double($dbu)}]]

# HOLD BUFFERS
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
result [expr {$cell_area > 0 && $hold_share < 8.0}] [format \
  "hold buffers %.2f%% of standard-cell area (under 8%%): %d cells, %.0f of %.0f um2" \
  $hold_share $hold_count $hold_area $cell_area]

# TOPMETAL2
# TopMetal2 belongs to the chip, so the block draws nothing on it: no signal or supply wire, via, fill, pin or
# obstruction, and no cell or SRAM with a shape on it. The kit's global density rule for TopMetal2 (TM2.c) is
# the chip's to meet.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set tm2_uses {}
proc via_uses {via layer} {
  expr {$via ne "NULL" && ([$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer)}
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set used [expr {[via_uses [$box getTechVia] $tm2] || [via_uses [$box getBlockVia] $tm2]}]
      } else {
        set used [expr {[$box getTechLayer] eq $tm2}]
      }
      if {$used} {
        lappend tm2_uses "supply wire of [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set used [via_uses [$decoder getTechVia] $tm2]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set used [via_uses [$decoder getVia] $tm2]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM} {
      continue
    } else {
      set used [expr {[$decoder getLayer] eq $tm2}]
    }
    if {$used} {
      lappend tm2_uses "wire of [$net getName]"
      break
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $tm2} {
    lappend tm2_uses "fill at [[$fill getRect] ll]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $tm2} {
        lappend tm2_uses "pin [$bterm getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $tm2} {
    lappend tm2_uses "obstruction"
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $tm2} {
      lappend tm2_uses "master $name"
      break
    }
  }
}
foreach use [lrange $tm2_uses 0 9] {
  puts "  TopMetal2: $use"
}
result [expr {$tm2 ne "NULL" && ![llength $tm2_uses]}] [format \
  "TopMetal2: %d uses in the block (none: the layer is the chip's)" [llength $tm2_uses]]

# CLOCK SKEW AND INSERTION DELAY
set script [file normalize [info script]]
set threads [ord::thread_count]
foreach corner {slow fast} {
  set ::env(CHECK_CORNER) $corner
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script 2>@1} output]
  unset ::env(CHECK_CORNER)
  set items 0
  set failed 0
  foreach line [split $output "\n"] {
    if {[regexp {^(PASS|FAIL) } $line]} {
      incr items
      if {[string match FAIL* $line]} {
        incr failed
      }
      puts $line
    } elseif {[regexp {^(SRAM |parasitics |Error|\[ERROR)} $line]} {
      puts "  $line"
    }
  }
  incr failures $failed
  if {!$failed && ($status || $items != 3)} {
    result 0 "clock items at $corner could not be evaluated ($items of 3 results): [lindex [split [string trim $output] "\n"] end]"
  }
}

if {$failures} {
  puts "check_final: $failures failures"
  exit 1
}
puts "check_final: clean"
