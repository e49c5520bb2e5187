set odb_file build/cmc/final.odb
if {[info exists ::env(FINAL_ODB)] && $::env(FINAL_ODB) ne ""} {
  set odb_file $::env(FINAL_ODB)
}
set csv_file build/checks/current/grid_shapes.csv
if {[info exists ::env(GRID_SHAPES)] && $::env(GRID_SHAPES) ne ""} {
  set csv_file $::env(GRID_SHAPES)
}
if {![file exists $odb_file]} {
  puts "FAIL $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_fields {box} {
  return [join [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] ,]
}

# Pin box in block coordinates, from the instance's origin and orientation
proc placed_fields {inst box} {
  lassign [$inst getOrigin] x y
  set corners {}
  foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
      R90 { lappend corners [expr {$x - $v}] [expr {$y + $u}] }
      R180 { lappend corners [expr {$x - $u}] [expr {$y - $v}] }
      R270 { lappend corners [expr {$x + $v}] [expr {$y - $u}] }
      MY { lappend corners [expr {$x - $u}] [expr {$y + $v}] }
      MYR90 { lappend corners [expr {$x - $v}] [expr {$y - $u}] }
      MX { lappend corners [expr {$x + $u}] [expr {$y - $v}] }
      MXR90 { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
    }
  }
  lassign $corners x0 y0 x1 y1
  set fields {}
  foreach value [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] {
    lappend fields [microns $value]
  }
  return [join $fields ,]
}

# Cuts of each via on each of its cut layers
proc via_cuts {via} {
  set cuts [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName]
    }
  }
  return $cuts
}

file mkdir [file dirname $csv_file]
set csv [open $csv_file.tmp w]
fconfigure $csv -buffersize 1000000
puts $csv "net,kind,layer,xmin,ymin,xmax,ymax,cuts"
set counts [dict create]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL net $name does not exist"
    exit 1
  }

  # SPECIAL WIRES
  set via_table [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $csv "$name,wire,[[$box getTechLayer] getName],[box_fields $box],"
        dict incr counts "$name wire"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set via_name [$via getName]
      if {![dict exists $via_table $via_name]} {
        dict set via_table $via_name [via_cuts $via]
      }
      if {[dict size [dict get $via_table $via_name]] == 0} {
        puts "FAIL $name via $via_name has no cut"
        exit 1
      }
      dict for {layer cuts} [dict get $via_table $via_name] {
        puts $csv "$name,via,$layer,[box_fields $box],$cuts"
      }
      dict incr counts "$name via"
    }
  }

  # SUPPLY PINS OF CELLS AND MACROS
  # Sign-off's grid model also runs through the supply pins of the cells (their rail stubs) and of the
  # SRAMs (Metal4), so their shapes are written as well.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        puts $csv "$name,pin,[$layer getName],[placed_fields $inst $box],"
        dict incr counts "$name pin"
      }
    }
  }
}
close $csv
file rename -force $csv_file.tmp $csv_file

foreach key [lsort [dict keys $counts]] {
  puts "$key shapes: [dict get $counts $key]"
}
puts "wrote $csv_file"
