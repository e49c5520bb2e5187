set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# SRAM TOWERS
# Each tower holds two pairs back to back. In a pair the upper macro is R0 (pins facing down) and the lower
# one MX (pins facing up), so the two share one pin channel.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set channel $::env(CMC_SRAM_CHANNEL)
set pair_gap $::env(CMC_PAIR_GAP)

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 instances of $sram_master, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set tower_height [expr {4 * $sram_height + 2 * $channel + $pair_gap}]

set slot_depth [list \
  0.0 \
  [expr {$sram_height + $channel}] \
  [expr {2 * $sram_height + $channel + $pair_gap}] \
  [expr {3 * $sram_height + 2 * $channel + $pair_gap}]]
set slot_orient {R0 MX R0 MX}

foreach inst $srams {
  if {![regexp {gen_sram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: cannot read the SRAM index of [$inst getName]"
  }
  set slot [expr {$index % 4}]
  if {$index < 4} {
    set x $core_lx
  } else {
    set x [expr {$core_ux - $sram_width}]
  }
  set y [expr {$core_uy - [lindex $slot_depth $slot] - $sram_height}]
  $inst setOrient [lindex $slot_orient $slot]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# PINS
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_side {block side groups first last layer} {
  set count 0
  foreach group $groups {
    incr count [llength [ports_matching $block $group]]
  }
  set gaps [expr {[llength $groups] - 1}]
  set pitch [expr {floor(($last - $first) / ($count + 4 * $gaps - 1) / 0.42) * 0.42}]
  set die_ux [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set x [expr {$side eq "west" ? 0.0 : $die_ux}]
  set y $first
  foreach group $groups {
    foreach name [ports_matching $block $group] {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
      set y [expr {$y + $pitch}]
    }
    set y [expr {$y + 4 * $pitch}]
  }
}

# West and east pins stand below the towers, on the 0.42 um grid of Metal3.
set pins_first [expr {ceil(($core_ly + 20.0) / 0.42) * 0.42}]
set pins_last [expr {$core_uy - $tower_height - 20.0}]

place_side $block west {
  {rd_out_*}
  {clk rst_n test_mode scan_en scan_in* scan_out*}
  {prg_in_*}
  {pclk presetn apb_*}
} $pins_first $pins_last Metal3

place_side $block east {
  {bin_in_*}
  {lvl_out_*}
} $pins_first $pins_last Metal3

# Pass-through pins pt_in[i] and pt_out[i] share one Metal4 track, bit 0 at the west end of the corridor.
set corridor_lx [expr {ceil(($core_lx + $sram_width + $::env(CMC_SIDE_HALO)) / 0.48) * 0.48}]
set corridor_width $::env(CMC_CORRIDOR_WIDTH)
set pt_first [expr {$corridor_lx + floor(($corridor_width - 127 * 0.48) / 2 / 0.48) * 0.48}]
for {set bit 0} {$bit < 128} {incr bit} {
  set x [expr {$pt_first + $bit * 0.48}]
  place_pin -pin_name "pt_in\[$bit\]" -layer Metal4 -location [list $x $die_uy] -pin_size {0.2 1.0} -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer Metal4 -location [list $x 0.0] -pin_size {0.2 1.0} -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edge"
  }
}
