set failures 0
proc check {condition message} {
  upvar #0 failures failures
  if {![uplevel 1 [list expr $condition]]} {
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

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set track_x [expr {round(0.48 * $dbu)}]

# OUTLINE AND UTILIZATION
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - 1.5) < 0.001} "die is [um [$die dx]] x [um [$die dy]] um, ratio $ratio against 1.5"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.2f%% (cells and SRAMs %.0f um2, core %.0f um2)" $utilization \
  [expr {$cell_area / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
check {$utilization >= 45.0 && $utilization <= 47.5} "utilization [format %.2f $utilization]% outside 45 to 47.5% (46% at the floorplan)"

# SRAM TOWERS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    regexp {gen_sram\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set srams $index $inst
  }
}
check {[dict size $srams] == 8} "[dict size $srams] SRAMs instead of 8"
set channel [expr {round($::env(CMC_SRAM_CHANNEL) * $dbu)}]
foreach tower {0 1} {
  set top [dict get $srams [expr {4 * $tower}]]
  for {set slot 0} {$slot < 4} {incr slot} {
    set inst [dict get $srams [expr {4 * $tower + $slot}]]
    set box [$inst getBBox]
    set name [$inst getName]
    check {[$inst isFixed]} "$name is not fixed"
    set orient [lindex {R0 MX R0 MX} $slot]
    check {[$inst getOrient] eq $orient} "$name is [$inst getOrient], not $orient"
    if {$tower == 0} {
      check {[$box xMin] == [$core xMin]} "$name is not on the west edge of the core"
    } else {
      check {[$box xMax] == [$core xMax]} "$name is not on the east edge of the core"
    }
    if {$slot == 0} {
      check {[$box yMax] == [$core yMax]} "$name is not flush with the north edge of the core"
    } else {
      set above [[dict get $srams [expr {4 * $tower + $slot - 1}]] getBBox]
      set gap [expr {[$above yMin] - [$box yMax]}]
      if {$slot == 2} {
        check {$gap >= 0 && $gap <= 10 * $dbu} "pairs of tower $tower are [um $gap] um apart, not back to back"
      } else {
        check {abs($gap - $channel) <= 5 * $dbu} "pin channel above $name is [um $gap] um, not about [um $channel]"
      }
    }
  }
}

# KEEP-OUTS
# Every macro has a hard blockage around it, 10 um on the pin edge and at least the side halo elsewhere.
set pin_halo [expr {round($::env(CMC_PIN_HALO) * $dbu)}]
set side_halo [expr {round($::env(CMC_SIDE_HALO) * $dbu)}]
dict for {index inst} $srams {
  set box [$inst getBBox]
  set found 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$blockage isSoft] || [$keep xMin] > [$box xMin] || [$keep xMax] < [$box xMax] ||
        [$keep yMin] > [$box yMin] || [$keep yMax] < [$box yMax]} {
      continue
    }
    set pin_side [expr {[$inst getOrient] eq "R0" ? [$box yMin] - [$keep yMin] : [$keep yMax] - [$box yMax]}]
    set back_side [expr {[$inst getOrient] eq "R0" ? [$keep yMax] - [$box yMax] : [$box yMin] - [$keep yMin]}]
    set west [expr {[$box xMin] - [$keep xMin]}]
    set east [expr {[$keep xMax] - [$box xMax]}]
    set found 1
    check {$pin_side == $pin_halo} "[$inst getName] has a pin-edge keep-out of [um $pin_side] um"
    check {$back_side >= $side_halo || [$keep yMax] == [$core yMax]} "[$inst getName] has a back keep-out of [um $back_side] um"
    check {$west >= $side_halo || [$keep xMin] == [$core xMin]} "[$inst getName] has a west keep-out of [um $west] um"
    check {$east >= $side_halo || [$keep xMax] == [$core xMax]} "[$inst getName] has an east keep-out of [um $east] um"
  }
  check {$found} "[$inst getName] has no keep-out"
}

# FENCES
# The corridor holds u_passthru alone, and each pin channel the cells of its own pair.
set tower_ux [[[dict get $srams 0] getBBox] xMax]
set corridor ""
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  check {[$region getRegionType] eq "EXCLUSIVE"} "region [$region getName] is not exclusive"
  if {[$box yMin] == [$core yMin] && [$box yMax] == [$core yMax]} {
    set corridor $region
  }
}
check {$corridor ne ""} "no corridor fence from the south edge to the north edge"
if {$corridor ne ""} {
  set box [lindex [$corridor getBoundaries] 0]
  set width [um [$box getDX]]
  check {abs($width - $::env(CMC_CORRIDOR_WIDTH)) < 0.5 && $width >= 90 && $width <= 130} "corridor is $width um wide"
  check {[$box xMin] >= $tower_ux && [$box xMin] - $tower_ux <= 10 * $dbu} "corridor is not just east of the north-west tower"
  set members 0
  foreach group [$corridor getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set master [[$inst getMaster] getName]
      check {[string match u_passthru.* [$inst getName]] || [string match sg13g2_tie* $master]} \
        "corridor holds [$inst getName]"
    }
  }
  set stages 0
  foreach inst [$block getInsts] {
    if {[string match u_passthru.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      incr stages
      set cell [$inst getBBox]
      check {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} "[$inst getName] is outside the corridor"
    }
  }
  check {$stages == 256} "u_passthru has $stages flops, not 256"
}
check {[llength [$block getRegions]] == 5} "[llength [$block getRegions]] fences, not 5 (corridor and four channels)"

# PINS
set tower_bottom [expr {[$core yMax] - 4 * [[[dict get $srams 0] getMaster] getHeight] - 2 * $channel}]
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
}
set lvl_low [$die yMax]
set bin_high 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $block $name] x1 y1 x2 y2 layer
  if {[string match pt_in* $name] || [string match pt_out* $name]} {
    continue
  }
  check {$layer eq "Metal3"} "$name is on $layer"
  check {$y2 <= $tower_bottom} "$name is not below the towers"
  if {[string match lvl_out_* $name] || [string match bin_in_* $name]} {
    check {$x2 == [$die xMax]} "$name is not on the east edge"
  } else {
    check {$x1 == [$die xMin]} "$name is not on the west edge"
  }
  if {[string match lvl_out_* $name]} {
    set lvl_low [expr {min($lvl_low, $y1)}]
  } elseif {[string match bin_in_* $name]} {
    set bin_high [expr {max($bin_high, $y2)}]
  }
}
check {$lvl_low > $bin_high} "lvl_out_* is not above bin_in_*"

set previous -1
for {set bit 0} {$bit < 128} {incr bit} {
  lassign [pin_box $block "pt_in\[$bit\]"] in_x1 in_y1 in_x2 in_y2 in_layer
  lassign [pin_box $block "pt_out\[$bit\]"] out_x1 out_y1 out_x2 out_y2 out_layer
  check {$in_layer eq "Metal4" && $out_layer eq "Metal4"} "pt_in\[$bit\] or pt_out\[$bit\] is not on Metal4"
  check {$in_y2 == [$die yMax] && $out_y1 == [$die yMin]} "pt_in\[$bit\] is not north or pt_out\[$bit\] not south"
  set x [expr {($in_x1 + $in_x2) / 2}]
  check {abs($x - ($out_x1 + $out_x2) / 2) <= $track_x} "pt_in\[$bit\] and pt_out\[$bit\] are more than a track apart"
  check {$x > $previous} "pt_in\[$bit\] is not east of bit [expr {$bit - 1}]"
  if {$corridor ne ""} {
    set box [lindex [$corridor getBoundaries] 0]
    check {$x > [$box xMin] && $x < [$box xMax]} "pt_in\[$bit\] is outside the corridor"
  }
  set previous $x
}

# ROUTING LAYERS
check {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"} \
  "signals are routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        check 0 "supply net [$net getName] uses TopMetal2"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        check {[[$shape getTechLayer] getName] eq "TopMetal1"} "$net pin on [[$shape getTechLayer] getName]"
        incr pins
      }
    }
  }
  check {$pins > 0} "$net has no pins"
}

# SCAN CHAINS
# Each chain is traced from scan_in through the SCD pins to scan_out.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    check {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" || [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} \
      "[$inst getName] is [[$inst getMaster] getName]"
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL" &&
      ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
check {$plain == 0} "$plain flops without scan"

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set domains {}
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    dict set domains [clock_root [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm Q] getNet]
    if {$length > 100000} {
      break
    }
  }
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  check {$length > 0 && $out eq $net} "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  set expected [expr {$chain == 15 ? "pclk" : "clk"}]
  check {[dict keys $domains] eq $expected} "chain $chain mixes or misses clocks: [dict keys $domains]"
  if {$last ne ""} {
    check {![string match *stage_first* [$last getName]]} "chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "chain $chain: $length flops on [dict keys $domains]"
  incr chained $length
}
check {$chained == $scan_flops} "$chained flops in chains, $scan_flops scan flops"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
