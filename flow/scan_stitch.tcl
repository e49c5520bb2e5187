# SCAN STITCHING
# Chains are stitched by location once global placement has placed the flops: chain 15 takes every pclk flop,
# chains 0 to 14 take the clk flops in fifteen bands of equal count from south to north. Each chain runs east
# along the lower half of its band and back west along the upper half, so that it starts and ends near its
# ports on the west edge.
set block [ord::get_db_block]

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', which is neither clk nor pclk"
  }
  dict lappend domains $root [list $inst {*}[center $inst]]
}

# The chains: clk in fifteen bands, pclk in one
set chains {}
set clk_flops [lsort -integer -index 2 [dict get $domains clk]]
set total [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set band [lrange $clk_flops [expr {$chain * $total / 15}] [expr {($chain + 1) * $total / 15 - 1}]]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [concat $east $west]
}
set pclk_flops [dict get $domains pclk]
set half [expr {[llength $pclk_flops] / 2}]
set pclk_flops [lsort -integer -index 2 $pclk_flops]
lappend chains [concat [lsort -integer -index 1 [lrange $pclk_flops 0 [expr {$half - 1}]]] \
  [lsort -integer -decreasing -index 1 [lrange $pclk_flops $half end]]]

# A chain must not end on a synchronizer's first stage, whose output would then drive a port as well as the
# second stage. The last other flop of the chain moves to its end instead.
set ordered {}
foreach chain $chains {
  set insts [lmap entry $chain {lindex $entry 0}]
  if {[string match *stage_first* [[lindex $insts end] getName]]} {
    set index [llength $insts]
    while {[incr index -1] > 0 && [string match *stage_first* [[lindex $insts $index] getName]]} {}
    set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
  }
  lappend ordered $insts
}

# The scan enable, behind the port buffer if there is one
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach insts $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $insts {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # scan_out is tied low in the RTL until now
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts $report "chain $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
  incr chain
}
close $report
puts "scan_stitch: [llength $ordered] chains, [llength $clk_flops] clk flops, [llength [dict get $domains pclk]] pclk flops"
