# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "cmc.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
} else {
  set clk_period 8.51
  set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# test_mode bypasses both reset synchronizers, and scan_en shifts the chains and opens every clock gate.
# Sign-off holds scan_en at 0 in func mode and leaves it free in shift mode, where its SE and clock-gate
# pins get setup and hold against both clocks at 40 ns. The flow leaves it free too, so that its net gets a
# buffer tree and hold repair, but cuts its setup, which only the shift mode's 40 ns period bounds.
if {$mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}
set_case_analysis $test_value [get_ports test_mode]
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

proc set_port_budget {outside budget ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Scan chain 15 runs on pclk, chains 0 to 14 on clk.
set clk_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pclk_scan_ports {scan_in[15] scan_out[15]}

if {$mode eq "func"} {
  # LDPC engine, west
  set_port_budget $clk_outside 3.4 [get_ports {prg_in_* rd_out_*}]

  # APB, west
  set_port_budget $pclk_outside 10.0 [get_ports apb_*]

  # page buffers, east
  set_port_budget $clk_outside 4.25 [get_ports {lvl_out_* bin_in_*}]

  # pass-through bus, north and south
  set_port_budget $clk_outside 3.8 [get_ports {pt_in[*] pt_out[*]}]

  # resets and test
  set_port_budget $clk_outside 3.4 [get_ports [concat rst_n test_mode scan_en $clk_scan_ports]]
  set_port_budget $pclk_outside 3.4 [get_ports [concat presetn $pclk_scan_ports]]

  # scan_en also reaches the pclk chain, whose hold the flow repairs from this delay
  if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$pclk_outside -max 3.4 -add_delay [get_ports scan_en]
    set_input_delay {*}$pclk_outside -min 0.0 -add_delay [get_ports scan_en]
  }
} else {
  set_port_budget $clk_outside 10.0 [get_ports [concat {prg_in_* rd_out_* lvl_out_* bin_in_* pt_in[*] pt_out[*]} \
    {rst_n test_mode scan_en} $clk_scan_ports]]
  set_port_budget $pclk_outside 10.0 [get_ports [concat {apb_* presetn} $pclk_scan_ports]]
  set_input_delay {*}$pclk_outside -max 10.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$pclk_outside -min 0.0 -add_delay [get_ports scan_en]
}

# CROSSINGS BETWEEN CLK AND PCLK
# In func mode the two clocks are asynchronous, so every crossing is bounded in delay rather than cut. In
# shift mode the tester drives both clocks in phase at 25 MHz, and setup between them is timed on their
# common edges. The 8.5 ns bound cannot hold there, because test_mode takes rst_n, with its 10 ns outside,
# straight into the pclk registers.
if {$mode eq "func"} {
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
}
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# CLASS-MAP SRAM READ
# Each pair's read data is captured two cycles after the access. The SRAM wrapper asserts that no access
# reaches a macro in the cycle after a read, which makes the second cycle safe.
set sram_clocks [get_pins u_classmap.gen_sram*.u_sram.u_macro/A_CLK]
set sram_outputs [get_pins u_classmap.gen_sram*.u_sram.u_macro/A_DOUT*]
set read_captures [get_pins u_classmap.gen_pair*.capture_data*/D]
set_multicycle_path 2 -setup -from $sram_clocks -through $sram_outputs -to $read_captures
# The hold check of the two-cycle read stays at the launch edge
set_multicycle_path 1 -hold -from $sram_clocks -through $sram_outputs -to $read_captures

# CLASS-MAP SRAM OUTPUTS
# The kit's Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a library counted in pF. The intended
# 64 fF is set here, and sign-off holds these pins to it.
set_max_capacitance 0.064 $sram_outputs
