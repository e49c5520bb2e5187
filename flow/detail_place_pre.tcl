# FENCES ON THE SITE GRID
# The fences follow the soft blockages, whose edges lie off the 0.48 um sites and 3.78 um rows, so the
# detailed placer put cells across their edges (DPL-0008). Each fence shrinks to the whole sites inside it.
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set origin_x [lindex [$row getOrigin] 0]
set origin_y [lindex [$row getOrigin] 1]

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / double($step)}]
  set steps [expr {$direction > 0 ? int(ceil($steps)) : int(floor($steps))}]
  expr {$origin + $steps * $step}
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x_min [snap [$box xMin] $origin_x $site_width 1]
  set y_min [snap [$box yMin] $origin_y $row_height 1]
  set x_max [snap [$box xMax] $origin_x $site_width -1]
  set y_max [snap [$box yMax] $origin_y $row_height -1]
  if {$x_min == [$box xMin] && $y_min == [$box yMin] && $x_max == [$box xMax] && $y_max == [$box yMax]} {
    continue
  }

  # A region keeps its first box, so the fence is made again under its own name
  set name [$region getName]
  set group [lindex [$region getGroups] 0]
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# STRAY CELLS IN THE TOWERS
# The global placer leaves tie cells, buffers and inverters inside the pin channels and over the SRAMs,
# where every free site belongs to an exclusive fence. The detailed placer cannot move them out of a
# tower within its displacement limit (DPL-0036), so each one joins a channel fence within 250 um. The
# corridor fence is left out, since cells can leave it sideways.
set core_height [[$block getCoreArea] dy]

set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    if {[$box getDY] < $core_height / 2} {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_box {x y box} {
  lassign $box x_min y_min x_max y_max
  expr {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max}
}

proc overlaps_box {box other} {
  lassign $other x_min y_min x_max y_max
  expr {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max}
}

proc box_distance {x y box} {
  lassign $box x_min y_min x_max y_max
  set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
  set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
  expr {$dx + $dy}
}

set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set stray 0
  foreach fence $fences {
    if {[inside_box $x $y [lrange $fence 1 end]]} {
      set stray 1
    }
  }
  foreach keepout $keepouts {
    if {[overlaps_box $box $keepout]} {
      set stray 1
    }
  }
  if {!$stray} {
    continue
  }

  set nearest ""
  set nearest_distance 0
  foreach fence $fences {
    set distance [box_distance $x $y [lrange $fence 1 end]]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $fence 0]
      set nearest_distance $distance
    }
  }
  if {$nearest_distance < 250000} {
    $nearest addInst $inst
    incr joined
  }
}
utl::info FLW 901 "$joined stray cells joined the nearest fence"
