source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SIGN-OFF PARASITICS
# Repair starts from the extracted figures of the last sign-off run, one SPEF for each corner.
read_spef -corner slow $::env(CMC_SLOW_SPEF)
read_spef -corner fast $::env(CMC_FAST_SPEF)
report_worst_slack -max
report_worst_slack -min

# PINS BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
remove_fillers
global_route -start_incremental
# SCAN PORT BUFFERS
# The chains are stitched to the scan ports after the flow has buffered its ports, so the first and last
# flops of some chains meet their ports directly. Each such port gets a buffer of its own.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffered
    }
  }
  if {[$bterm getIoType] eq "INPUT" && ($buffered == 1 && [llength $loads] == 1)} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT" && $buffered == 1 && [llength [$net getITerms]] == 1} {
    continue
  }

  # A port buffered in an earlier round can have a hold cell of a later repair ahead of its buffer.
  set stem [string map {[ _ ] {}} $name]
  if {[$block findInst "${stem}_buffer"] ne "NULL"} {
    continue
  }
  set location [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "${stem}_buffer"]
  $buffer setLocation [$location xMin] [$location yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${stem}_port"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  utl::info FLW 932 "$name gets a port buffer"
}

# CLOCK FANOUT
# The tree builder left the root buffers of some gated branches with 16 sinks, over the kit's limit of 8.
# Each such buffer gets a twin on the same input, which takes the eastern half of the sinks.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $sinks] <= 8} {
    continue
  }
  set inst [$driver getInst]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set twin_name "[$inst getName]_twin"
  while {[$block findInst $twin_name] ne "NULL"} {
    append twin_name _twin
  }
  set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "[$net getName]_[string range $twin_name [string length [$inst getName]]+1 end]"]
  $twin_net setSigType CLOCK
  foreach iterm [$twin getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $twin_net
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  foreach entry [lrange $sinks [expr {[llength $sinks] / 2}] end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  utl::info FLW 931 "[$net getName]: [llength $sinks] sinks shared with [$twin getName]"
}
global_connect

# CLOCK BYPASS
# Each tree buffer named in CMC_ECO_CLOCK_BYPASS is taken out, and its sinks join its input net. The tree
# builder padded three clock gates of the input corner turn with one delay buffer too many, which made
# their registers the latest of the tree.
foreach name $::env(CMC_ECO_CLOCK_BYPASS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 934 "clock buffer $name to bypass is not in the database"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  utl::info FLW 935 "$name bypassed: its sinks hang on [$input getName]"
}

# CLOCK SINK MOVES
# CMC_ECO_CLOCK_MOVE pairs a clock sink with a clock net of the same tree: a register's clock pin or a
# tree buffer's input moves to that net. A register that the tree builder hung on a long upper-level net
# gets its clock edge from a nearby leaf, and a far leaf buffer its edge from one level higher.
foreach {name net_name} $::env(CMC_ECO_CLOCK_MOVE) {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 936 "clock move of $name to $net_name: not in the database"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm A]
  }
  if {$clock_pin eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 938 "clock move of $name to $net_name: no clock pin on a clock net"
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 937 "$name: clock moved from [$old_net getName] to [$net getName]"
}

# DRIVER SIZING
# repair_design judges a net by its own wire estimate, which misses the routed detours around the SRAMs
# (1,400 um of wire for 430 um between the pins), and sizes the buffers that it adds on wire-load models.
# Each driver within CMC_ECO_SIZING_MARGIN percent of its capacitance limit, or of a pin as near the slew
# limit, on the extracted parasitics first gets the next drive strength of its cell. The margin keeps
# every pin 5% inside its limit at sign-off, whose extraction of a rerouted neighbour can move a load by a
# few percent. The last round does only this, so that it adds no net that the extraction has not seen.
proc near_limit_drivers {} {
  set ratio [expr {1.0 - $::env(CMC_ECO_SIZING_MARGIN) / 100.0}]
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 -corner slow
  }
  set drivers {}
  foreach line [split $report "\n"] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]
        || ![string is double -strict [lindex $line 2]]} {
      continue
    }
    lassign $line name limit value
    if {$limit <= 0 || $value < $ratio * $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal]} {
      set iterm [[$iterm getNet] getFirstOutput]
    }
    if {$iterm ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  return [lsort -unique $drivers]
}

proc next_drive {master} {
  if {[$master isSequential] || ![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
    return NULL
  }
  set best NULL
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$candidate getName] -> size] && $size > $drive
          && [lsearch -exact $::env(DONT_USE_CELLS) [$candidate getName]] < 0
          && ($best eq "NULL" || $size < $best_size)} {
        set best $candidate
        set best_size $size
      }
    }
  }
  return $best
}

for {set step 0} {$step < 3} {incr step} {
  set resized 0
  foreach name [near_limit_drivers] {
    set inst [$block findInst $name]
    set master [next_drive [$inst getMaster]]
    if {$master ne "NULL"} {
      utl::info FLW 933 "$name: [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -violators -corner slow

if {!$::env(CMC_ECO_SIZING_ONLY)} {
  repair_design -slew_margin $::env(CMC_ECO_REPAIR_MARGIN) -cap_margin $::env(CMC_ECO_REPAIR_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(CMC_ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(CMC_ECO_HOLD_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# Every net whose pins were added, removed or moved loses its wires, so that the router routes it again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 930 "$rerouted nets to route again"
global_route -end_incremental

# DETAILED ROUTE
set arguments ""
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$arguments -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
