read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ABSTRACT
# Each layer that the block uses is obstructed over the whole outline, since the chip crosses the block on
# TopMetal2 alone. The TopMetal1 straps stay pins inside that obstruction.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)

# NETLIST
# Fill and other cells without a signal pin are left out, as in the flow's own netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)

# CELL PINS ON EACH PORT NET
set loads [open $::env(HANDOFF_PORT_LOADS) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {![llength $pins]} {
    puts $loads "[$bterm getName] [$bterm getIoType] - - -"
  }
  foreach pin $pins {
    lassign $pin inst master mterm
    puts $loads "[$bterm getName] [$bterm getIoType] $inst $master $mterm"
  }
}
close $loads
