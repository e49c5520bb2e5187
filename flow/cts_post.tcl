source [file join [file dirname [info script]] report_tree.tcl]
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# CLK TREE NETS
# Every net from the clk pin through the tree's buffers, with the arrival at its driver and its place
set tree {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend queue $output
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $sinks >= 8} {
    continue
  }
  set inst [$driver getInst]
  set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  if {$slow eq "" || $fast eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend tree [list $net $slow $fast [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
utl::info FLW 902 "[llength $tree] clk tree nets can take another load"

# SRAM CLOCK BUFFERS
# Each pair of macros gets a trunk buffer, fed from the tree net whose arrival lies CMC_SRAM_SKEW ahead
# of the pair's driver registers at the slow corner, and as far ahead in proportion at the fast one. The
# macros' input holds then need no delay cells. The trunk buffer stands beside the feed's driver, so that
# the tree net gets one more pin and no long wire, and a second buffer at the channel gives the macros a
# sharp edge, since their hold time triples with a slow clock. The feed is chosen three times, first with
# the buffers and the trunk guessed, then twice with them measured.
proc pick_feed {tree x y targets extras reference} {
  set best ""
  foreach entry $tree {
    lassign $entry net slow fast net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0 - $reference}]
    set error [expr {abs($slow + [lindex $extras 0] + 0.0003 * $distance - [lindex $targets 0]) + \
                     abs($fast + [lindex $extras 1] + 0.00015 * $distance - [lindex $targets 1])}]
    if {$best eq "" || $error < $best_error} {
      set best $entry
      set best_error $error
    }
  }
  return $best
}

set skew $::env(CMC_SRAM_SKEW)
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set pair 0} {$pair < 4} {incr pair} {
  set pins {}
  set x 0
  set y 0
  foreach sram [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set pin [[$block findInst "u_classmap.gen_sram\\\[$sram\\\].u_sram.u_macro"] findITerm A_CLK]
    lappend pins $pin
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4}]
  }
  set sram_pins($pair) $pins
  set mouth($pair) [list $x $y]

  set means {}
  foreach corner {slow fast} {
    set arrivals {}
    foreach driver [driver_clock_pins $pair] {
      lappend arrivals [clock_arrival $driver $corner]
    }
    lappend means [lindex [spread $arrivals] 1]
  }
  lassign $means mean_slow mean_fast
  set targets($pair) [list [expr {$mean_slow - $skew}] [expr {$mean_fast - $skew * $mean_fast / $mean_slow}]]

  set feed [pick_feed $tree $x $y $targets($pair) {0.15 0.08} 0]
  set trunk [odb::dbInst_create $block $master sram_clock_trunk_$pair]
  $trunk setLocation [expr {int([lindex $feed 3])}] [expr {int([lindex $feed 4])}]
  $trunk setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$pair]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block sram_clock_trunk_$pair]
  set sram_net [odb::dbNet_create $block sram_clock_$pair]
  $trunk_net setSigType CLOCK
  $sram_net setSigType CLOCK
  [$trunk findITerm A] connect [lindex $feed 0]
  [$trunk findITerm X] connect $trunk_net
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $sram_net
  foreach pin $pins {
    $pin connect $sram_net
  }
  set feeds($pair) $feed
}

foreach round {1 2} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  for {set pair 0} {$pair < 4} {incr pair} {
    set pin [lindex $sram_pins($pair) 0]
    set pin [get_pins "[[$pin getInst] getName]/A_CLK"]
    lassign $feeds($pair) net slow fast net_x net_y
    lassign $mouth($pair) x y
    set extras [list [expr {[clock_arrival $pin slow] - $slow}] [expr {[clock_arrival $pin fast] - $fast}]]
    set reference [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    set feed [pick_feed $tree $x $y $targets($pair) $extras $reference]
    set trunk [$block findInst sram_clock_trunk_$pair]
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect [lindex $feed 0]
    $trunk setLocation [expr {int([lindex $feed 3])}] [expr {int([lindex $feed 4])}]
    set feeds($pair) $feed
    utl::info FLW 903 [format "SRAM pair %d: targets %.3f and %.3f ns, fed from %s" $pair {*}$targets($pair) \
      [[lindex $feed 0] getName]]
  }
}

global_connect

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
source $::env(CMC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "after the tree"

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "after repair"
