# DECAP CELLS
# The rows' fill cells carry 24 to 30% Activ, which left the die at 30.2% against the kit's global minimum of
# 35% (AFil.g), and Activ fill in the top cell may not overlap a cell. Decap cells carry 49 to 50%. After the
# last ECO round they take the inside of each run of fill cells, CMC_DECAP_MARGIN sites clear of the cells on
# either side, so that their Metal1 stays away from the cells' pins and the wires that reach them; fill cells
# take the rest. Placed by the flow after detailed routing, abutting the cells, decap cells broke M1.b. Every
# signal net with a Metal1 wire or a Via1 cut over a decap cell, or within CMC_DECAP_CLEARANCE of one, loses
# its wires, and the router runs once more over the whole block, which also repairs any wire that still meets
# their Metal1.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [expr {$::env(CMC_DECAP_MARGIN) * $site_width}]
set decap_masters {}
foreach name $::env(CMC_DECAP_CELLS) {
  lappend decap_masters [[ord::get_db] findMaster $name]
}
set decap_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $decap_masters]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set decap_count 0
dict for {y fills} $rows {
  set run {}
  foreach fill [concat [lsort -integer -index 0 $fills] [list {-1 -1 {}}]] {
    lassign $fill x0 x1 inst
    if {[llength $run] && $x0 != [lindex $run end 1]} {
      set x [expr {[lindex $run 0 0] + $margin}]
      set end [expr {[lindex $run end 1] - $margin}]
      set orient [[lindex $run 0 2] getOrient]
      if {$end - $x >= [[lindex $decap_masters end] getWidth]} {
        foreach item $run {
          odb::dbInst_destroy [lindex $item 2]
        }
        foreach master $decap_masters {
          while {$x + [$master getWidth] <= $end} {
            set cell [odb::dbInst_create $block $master DECAP_[incr decap_count]]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
          }
        }
      }
      set run {}
    }
    if {$inst ne ""} {
      lappend run $fill
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 944 "$decap_count decap cells placed"
set decap_names $::env(CMC_DECAP_CELLS)
set grid [expr {20 * $dbu}]
set clearance [expr {round($::env(CMC_DECAP_CLEARANCE) * $dbu)}]
set decap_buckets [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $decap_names [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  for {set gx [expr {[lindex $rect 0] / $grid}]} {$gx <= [lindex $rect 2] / $grid} {incr gx} {
    for {set gy [expr {[lindex $rect 1] / $grid}]} {$gy <= [lindex $rect 3] / $grid} {incr gy} {
      dict lappend decap_buckets $gx,$gy $rect
    }
  }
}

proc over_decap {x0 y0 x1 y1} {
  upvar decap_buckets buckets grid grid
  foreach gx [lsort -unique [list [expr {$x0 / $grid}] [expr {$x1 / $grid}]]] {
    foreach gy [lsort -unique [list [expr {$y0 / $grid}] [expr {$y1 / $grid}]]] {
      if {![dict exists $buckets $gx,$gy]} {
        continue
      }
      foreach rect [dict get $buckets $gx,$gy] {
        lassign $rect a0 b0 a1 b1
        if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
          return 1
        }
      }
    }
  }
  return 0
}

set metal1 [[$block getTech] findLayer Metal1]
set via_half [expr {round(0.2 * $dbu)}]
set decap_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set hit 0
  while {!$hit && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$previous ne "" && [$via getBottomLayer] eq $metal1} {
        lassign $previous x y
        set hit [over_decap [expr {$x - $via_half}] [expr {$y - $via_half}] [expr {$x + $via_half}] \
          [expr {$y + $via_half}]]
      }
      continue
    }
    if {$opcode == $odb::dbWireDecoder_RECT} {
      if {$previous ne "" && [$decoder getLayer] eq $metal1} {
        lassign $previous x y
        lassign [$decoder getRect] dx0 dy0 dx1 dy1
        set hit [over_decap [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    set layer [$decoder getLayer]
    if {$layer eq $metal1} {
      lassign $point x1 y1
      lassign $point x0 y0
      if {$previous ne ""} {
        lassign $previous x0 y0
      }
      set half [expr {[$layer getWidth] / 2}]
      set hit [over_decap [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
    }
    set previous $point
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    incr decap_nets
  }
}
utl::info FLW 945 "$decap_nets nets with Metal1 over or beside a decap cell to route again"

set arguments ""
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$arguments -output_drc $::env(REPORTS_DIR)/decap_route_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/decap_antennas.log]} {
  utl::error FLW 946 "antenna violations after routing around the decap cells"
}
check_placement
