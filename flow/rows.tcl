cut_rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_halo [expr {round($::env(CMC_PIN_HALO) * $dbu)}]
set side_halo [expr {round($::env(CMC_SIDE_HALO) * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set srams [linsert $srams end $inst]
  }
}

# SRAM KEEP-OUTS
# The halo is narrow on the pin edge, whose channel rows hold the pair's own cells, and narrower on the others.
foreach inst $srams {
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set bottom [expr {$pins_down ? $pin_halo : $side_halo}]
  set top [expr {$pins_down ? $side_halo : $pin_halo}]
  set x1 [expr {max([$box xMin] - $side_halo, [$core xMin])}]
  set x2 [expr {min([$box xMax] + $side_halo, [$core xMax])}]
  set y1 [expr {max([$box yMin] - $bottom, [$core yMin])}]
  set y2 [expr {min([$box yMax] + $top, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

proc soft_blockage {block x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# Legal placement of a few cells near their target x. The rows are {y orient} pairs in order of preference,
# and as many are used as hold the cells at 80% fill. Taken by target, each cell goes to the emptiest row, each
# row is then swept east and west to remove overlaps, and every cell stays FIRM until global placement is done.
proc pack_cells {cells targets lx ux rows} {
  set site 480
  set total 0
  foreach cell $cells {
    incr total [[$cell getMaster] getWidth]
  }
  set count [expr {int(ceil($total / (0.8 * ($ux - $lx))))}]
  if {$count > [llength $rows]} {
    error "pack_cells: [llength $cells] cells need $count rows, [llength $rows] available"
  }
  set entries [lsort -integer -index 1 [lmap cell $cells target $targets {list $cell $target}]]
  set filled [lrepeat $count 0]
  set members [lrepeat $count {}]
  foreach entry $entries {
    set row [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
    lset filled $row [expr {[lindex $filled $row] + [[[lindex $entry 0] getMaster] getWidth]}]
    lset members $row [concat [lindex $members $row] [list $entry]]
  }
  for {set row 0} {$row < $count} {incr row} {
    set placed [lindex $members $row]
    set positions {}
    set edge $lx
    foreach entry $placed {
      lassign $entry cell target
      set width [[$cell getMaster] getWidth]
      set x [expr {$lx + int(round(double($target - $width / 2 - $lx) / $site)) * $site}]
      set x [expr {max($x, $edge)}]
      lappend positions $x
      set edge [expr {$x + $width}]
    }
    set edge $ux
    for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
      set width [[[lindex $placed $index 0] getMaster] getWidth]
      set x [expr {min([lindex $positions $index], $edge - $width)}]
      lset positions $index $x
      set edge $x
    }
    if {$edge < $lx} {
      error "pack_cells: row [lindex $rows $row 0] overflows"
    }
    lassign [lindex $rows $row] y orient
    foreach entry $placed x $positions {
      set cell [lindex $entry 0]
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
    }
  }
}

proc rows_between {block lx ux y1 y2} {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] <= $lx && [$box xMax] >= $ux} {
      lappend found [list [$box yMin] [$row getOrient]]
    }
  }
  return [lsort -integer -index 0 -unique $found]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# PASS-THROUGH CORRIDOR
# The corridor east of the north-west tower holds u_passthru alone. The north stage of bit i stands in the rows
# under pt_in[i] and its south stage in the rows above pt_out[i], each flop with the tie cell of its reset pin.
set west_tower_ux 0
foreach inst $srams {
  if {[regexp {gen_sram\\?\[[0-3]\\?\]} [$inst getName]]} {
    set west_tower_ux [expr {max($west_tower_ux, [[$inst getBBox] xMax])}]
  }
}
set corridor_lx [expr {int(ceil(($west_tower_ux + $side_halo) / (0.48 * $dbu))) * round(0.48 * $dbu)}]
set corridor_ux [expr {$corridor_lx + round($::env(CMC_CORRIDOR_WIDTH) * $dbu)}]

set north {}
set south {}
for {set bit 0} {$bit < 128} {incr bit} {
  set port [$block findBTerm "pt_in\[$bit\]"]
  foreach load [[$port getNet] getITerms] {
    if {[[[$load getInst] getMaster] isSequential]} {
      lappend north [list [$load getInst] [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
    }
  }
  set port [$block findBTerm "pt_out\[$bit\]"]
  set driver [net_driver [$port getNet]]
  if {$driver ne "NULL" && [[$driver getMaster] isSequential]} {
    lappend south [list $driver [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
  }
}
if {[llength $north] != 128 || [llength $south] != 128} {
  error "rows: pass-through stages of [llength $north] and [llength $south] flops"
}

set band [expr {round(40 * 3.78 * $dbu)}]
foreach stage [list $north $south] {
  set cells {}
  set targets {}
  foreach entry $stage {
    lassign $entry flop target
    if {![string match u_passthru.* [$flop getName]]} {
      error "rows: [$flop getName] on the pass-through bus is outside u_passthru"
    }
    lappend cells $flop
    lappend targets $target
    set tie [net_driver [[$flop findITerm RESET_B] getNet]]
    if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      lappend cells $tie
      lappend targets [expr {$target + 1}]
    }
  }
  if {$stage eq $north} {
    set rows [lreverse [rows_between $block $corridor_lx $corridor_ux [expr {[$core yMax] - $band}] [$core yMax]]]
  } else {
    set rows [rows_between $block $corridor_lx $corridor_ux [$core yMin] [expr {[$core yMin] + $band}]]
  }
  pack_cells $cells $targets $corridor_lx $corridor_ux $rows
}
soft_blockage $block $corridor_lx [$core yMin] $corridor_ux [$core yMax]

# SRAM PIN CHANNELS
# The rows between the two macros of a pair hold the pair's own cells: the tie cells of the constant pins next
# to their macro, and the shared driver registers and the read-data capture registers with their select under
# the pins that they serve.
proc sram_index {inst} {
  regexp {gen_sram\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

for {set pair 0} {$pair < 4} {incr pair} {
  foreach inst $srams {
    if {[sram_index $inst] == 2 * $pair} {
      set upper $inst
    } elseif {[sram_index $inst] == 2 * $pair + 1} {
      set lower $inst
    }
  }
  set lx [[$upper getBBox] xMin]
  set ux [[$upper getBBox] xMax]
  set y1 [expr {[[$lower getBBox] yMax] + $pin_halo}]
  set y2 [expr {[[$upper getBBox] yMin] - $pin_halo}]
  set rows [rows_between $block $lx $ux $y1 $y2]

  set ties [dict create $upper {} $lower {}]
  set drivers {}
  set selects {}
  set captures {}
  foreach macro [list $upper $lower] {
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL"} {
          continue
        }
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          dict lappend ties $macro [list $driver [pin_x $iterm]]
        } else {
          dict set drivers [$driver getName] [list $driver [pin_x $iterm]]
        }
      } elseif {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
        foreach load [[$iterm getNet] getITerms] {
          set select [$load getInst]
          if {$select eq $macro || ![$load isInputSignal]} {
            continue
          }
          dict set selects [$select getName] [list $select [pin_x $iterm]]
          foreach output [$select getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            foreach capture [[$output getNet] getITerms] {
              if {[$capture isInputSignal] && [[[$capture getInst] getMaster] isSequential]} {
                dict set captures [[$capture getInst] getName] [list [$capture getInst] [pin_x $iterm]]
              }
            }
          }
        }
      }
    }
  }

  # A register that synthesis shared between pairs stays with the first pair.
  set shared 0
  foreach name [dict keys $drivers] {
    if {[[lindex [dict get $drivers $name] 0] getPlacementStatus] eq "FIRM"} {
      dict unset drivers $name
      incr shared
    }
  }

  set middle [lrange $rows 1 end-1]
  pack_cells [lmap entry [dict get $ties $upper] {lindex $entry 0}] [lmap entry [dict get $ties $upper] {lindex $entry 1}] \
    $lx $ux [lreverse $rows]
  pack_cells [lmap entry [dict get $ties $lower] {lindex $entry 0}] [lmap entry [dict get $ties $lower] {lindex $entry 1}] \
    $lx $ux $rows
  set inner [concat [dict values $drivers] [dict values $selects] [dict values $captures]]
  pack_cells [lmap entry $inner {lindex $entry 0}] [lmap entry $inner {lindex $entry 1}] $lx $ux $middle
  soft_blockage $block $lx $y1 $ux $y2
  puts "sram_channel_$pair: [llength [dict get $ties $upper]] + [llength [dict get $ties $lower]] ties,\
    [dict size $drivers] drivers ($shared shared with an earlier pair), [dict size $selects] selects,\
    [dict size $captures] captures"
}
