set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "CHECK FAIL $message"
}

set settings [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $settings

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# CONSTRAINTS
# Every warning while the SDC is read (a name that matches nothing, above all) fails the check.
tee -variable sdc_log {read_sdc flow/cmc.sdc}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "sdc: $line"
  }
}

tee -variable setup_log {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# SUPPLIES
set block [ord::get_db_block]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more unconnected supply pins"
}

# MACROS
# The standard cells are not legal before detailed placement, so they leave this session and check_placement
# sees the macros alone.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed"
    }
  } else {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: clean"
