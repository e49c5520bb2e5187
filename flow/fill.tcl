source $::env(SCRIPTS_DIR)/load.tcl
load_design fill_start.odb fill_start.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DECAP CELLS
source [file join [file dirname [file normalize [info script]]] decap.tcl]

# CRITICAL NETS
# Sign-off's extraction leaves floating fill out. With every fill shape tied to ground, setup at slow lost
# up to 0.58 ns, so the nets of every path within 0.8 ns of failing at slow keep fill further away.
read_spef -corner slow $::env(CMC_SLOW_SPEF)
# The pins are taken from every path before any net is looked up, since a lookup can start a new search
# that frees the paths still to be read.
set critical_pins {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(CMC_FILL_CRITICAL_SLACK)] {
  foreach point [get_property $path points] {
    lappend critical_pins [get_property $point pin]
  }
}
# The timer can give a port without its net (bin_in_tvalid in signoff_13), so a port's net is taken
# from the block terminal.
set critical {}
foreach pin $critical_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} {
    dict set critical [sta::sta_to_db_net $net] 1
    continue
  }
  set bterm [$block findBTerm [get_full_name $pin]]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    dict set critical [$bterm getNet] 1
  }
}
utl::info FLW 942 "[dict size $critical] nets within $::env(CMC_FILL_CRITICAL_SLACK) ns of failing at slow"

# FILL RULES
# The platform's rules leave Metal1 to Metal3 at 26 to 29% against the kit's global minimum of 35%, so
# those layers also take 2 um and 1 um shapes, 0.6 um apart and 0.6 um from other metal (the kit allows
# 0.42 um for both), and Metal4 fill goes 0.6 um apart. Metal2 fill goes 0.42 um apart, so that windows
# crossed by many critical nets keep the kit's 25%: at 0.6 um, the 800 um window from (800, 400) um held
# 24.93% after the clearance below. TopMetal2 belongs to the chip and gets none. Fill keeps its spacing from
# the outline too, so that a chip wire at its minimum spacing outside the block meets no fill closer than that.
set rules [open $::env(CMC_FILL_RULES) w]
puts $rules [exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal2"]
for name, layer in rules["layers"].items():
    shapes = layer["non-opc"]
    width, height = shapes["width"][0], shapes["height"][0]
    if name in ("Metal1", "Metal2", "Metal3"):
        shapes["width"] = [width, min(width, 2.0), 1.0] if width > height else [width, 1.0, 1.0]
        shapes["height"] = [height, 1.0, 1.0] if width > height else [height, min(height, 2.0), 1.0]
        shapes["space_to_non_fill"] = 0.6
    if name in ("Metal1", "Metal2", "Metal3", "Metal4"):
        shapes["space_to_fill"] = 0.42 if name == "Metal2" else 0.6
    layer["space_to_outline"] = shapes["space_to_non_fill"]
print(json.dumps(rules, indent=1))
} $::env(FILL_CONFIG)]
close $rules

density_fill -rules $::env(CMC_FILL_RULES)

# PIN ACCESS
# Fill is taken out of a band from each block pin to the die edge, on the pin's layer and the layers above
# and below it, so that the chip can reach the pin along its layer or by a via.
set clearance [expr {round($::env(CMC_FILL_PIN_CLEARANCE) * $dbu)}]
set die [$block getDieArea]
set keepouts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set edge_distances [list \
        [expr {$x0 - [$die xMin]}] [expr {[$die xMax] - $x1}] [expr {$y0 - [$die yMin]}] [expr {[$die yMax] - $y1}]]
      set nearest [lindex [lsort -integer -indices $edge_distances] 0]
      switch $nearest {
        0 { set x0 [$die xMin] }
        1 { set x1 [$die xMax] }
        2 { set y0 [$die yMin] }
        3 { set y1 [$die yMax] }
      }
      set level [[$box getTechLayer] getRoutingLevel]
      lappend keepouts [list [expr {$level - 1}] [expr {$level + 1}] \
        [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
  }
}

set depth 0
foreach keepout $keepouts {
  lassign $keepout low high x0 y0 x1 y1
  set depth [expr {max($depth, min($x1 - [$die xMin], [$die xMax] - $x0, $y1 - [$die yMin], [$die yMax] - $y0))}]
}

set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMin] > [$die xMin] + $depth && [$rect xMax] < [$die xMax] - $depth
      && [$rect yMin] > [$die yMin] + $depth && [$rect yMax] < [$die yMax] - $depth} {
    continue
  }
  set level [[$fill getTechLayer] getRoutingLevel]
  foreach keepout $keepouts {
    lassign $keepout low high x0 y0 x1 y1
    if {$level >= $low && $level <= $high && [$rect xMax] > $x0 && [$rect xMin] < $x1 \
        && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
utl::info FLW 940 "$removed fill shapes removed at [llength $keepouts] pin shapes"

# CLEARANCE AROUND CRITICAL NETS
# Fill stays CMC_FILL_NET_CLEARANCE from each wire of those nets on its own layer, and off its footprint
# widened by CMC_FILL_NET_OVERLAP on the layers above and below. Keep-outs are bucketed on a 20 um grid.
set grid [expr {20 * $dbu}]
set clearance [expr {round($::env(CMC_FILL_NET_CLEARANCE) * $dbu)}]
set overlap [expr {round($::env(CMC_FILL_NET_OVERLAP) * $dbu)}]
set buckets [dict create]
set segments 0
foreach net [dict keys $critical] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous {}
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    set level [[$decoder getLayer] getRoutingLevel]
    if {$previous ne "" && [lindex $previous 2] == $level} {
      incr segments
      lassign $previous x0 y0
      lassign $point x1 y1
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
      foreach {low high bloat} [list $level $level $clearance [expr {$level - 1}] [expr {$level + 1}] $overlap] {
        set box [list $low $high [expr {min($x0, $x1) - $half - $bloat}] [expr {min($y0, $y1) - $half - $bloat}] \
          [expr {max($x0, $x1) + $half + $bloat}] [expr {max($y0, $y1) + $half + $bloat}]]
        for {set gx [expr {[lindex $box 2] / $grid}]} {$gx <= [lindex $box 4] / $grid} {incr gx} {
          for {set gy [expr {[lindex $box 3] / $grid}]} {$gy <= [lindex $box 5] / $grid} {incr gy} {
            dict lappend buckets $gx,$gy $box
          }
        }
      }
    }
    set previous [list {*}$point $level]
  }
}

set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set level [[$fill getTechLayer] getRoutingLevel]
  set columns [lsort -unique [list [expr {[$rect xMin] / $grid}] [expr {[$rect xMax] / $grid}]]]
  set rows [lsort -unique [list [expr {[$rect yMin] / $grid}] [expr {[$rect yMax] / $grid}]]]
  set hit 0
  foreach gx $columns {
    foreach gy $rows {
      if {$hit || ![dict exists $buckets $gx,$gy]} {
        continue
      }
      foreach box [dict get $buckets $gx,$gy] {
        lassign $box low high x0 y0 x1 y1
        if {$level >= $low && $level <= $high && [$rect xMax] > $x0 && [$rect xMin] < $x1
            && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 943 "$removed fill shapes removed along $segments wire segments of critical nets"

# REPORT
set counts [dict create]
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
dict for {layer count} $counts {
  utl::info FLW 941 "$layer: $count fill shapes"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
