# MODE
# Sign-off or a mode wrapper names the mode. The implementation flow names
# none and gets "flow", func timing with scan_en left free, so that shift
# paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set bsf_mode $::env(SIGNOFF_MODE)
} elseif {![info exists bsf_mode]} {
  set bsf_mode flow
}
if {$bsf_mode ni {func shift flow}} {
  error "bsf_top.sdc: unknown mode $bsf_mode"
}
set shift [expr {$bsf_mode eq "shift"}]
set channels {0 1 2 3}

# CORE CLOCK
create_clock -name core_clk -period [expr {$shift ? 10000.0 : 888.9}] [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LINK CLOCKS
foreach channel $channels {
  create_clock -name lnk_clk$channel -period [expr {$shift ? 10000.0 : 1333.3}] \
    [get_ports lnk_clk$channel]
  set_clock_uncertainty -setup 40 [get_clocks lnk_clk$channel]
  set_clock_uncertainty -hold 8 [get_clocks lnk_clk$channel]
}

# POSITION CLOCK
create_clock -name pos_clk -period [expr {$shift ? 10000.0 : 20000.0}] [get_ports pos_clk]
set_clock_uncertainty -setup 40 [get_clocks pos_clk]
set_clock_uncertainty -hold 8 [get_clocks pos_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST PINS
if {$bsf_mode eq "shift"} {
  # Shift mode: scan enable high, and test mode bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$bsf_mode eq "func"} {
  # Func mode: scan enable and test mode held low in the application.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Flow: test mode held low as in func, scan enable free.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# INGEST AND STATUS
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {ing_valid ing_data[*] ing_cfg ing_last sts_ready}]
set stream_outputs [get_ports {ing_ready sts_valid sts_data[*]}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# POSITION
# In shift the position clock runs at 10 ns, so the sample gets half of it.
set position [at_mean_arrival pos_clk]
set sample [get_ports {pos_valid pos_sample[*]}]
set_input_delay {*}$position -max [expr {$shift ? 5000 : 10000}] $sample
set_input_delay {*}$position -min 0 $sample

# LINKS
foreach channel $channels {
  set link [at_mean_arrival lnk_clk$channel]
  set outputs [get_ports "lnk_data$channel\[*\] lnk_valid$channel lnk_sof$channel"]
  set_output_delay {*}$link -max 600 $outputs
  set_output_delay {*}$link -min 0 $outputs
}

# SCAN
# Each partition shifts chains 0 to 10 on core_clk and chain 11 on its
# link clock. The top's own chains are 48 to 62 on core_clk and 63 on
# pos_clk.
set chain_clocks {}
foreach channel $channels {
  for {set chain 0} {$chain < 12} {incr chain} {
    lappend chain_clocks [expr {$chain == 11 ? "lnk_clk$channel" : "core_clk"}]
  }
}
for {set chain 48} {$chain < 64} {incr chain} {
  lappend chain_clocks [expr {$chain == 63 ? "pos_clk" : "core_clk"}]
}
set port 0
foreach clock $chain_clocks {
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -max 2000 [get_ports "scan_in\[$port\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$port\]"]
  set_output_delay {*}$arrival -max 2000 [get_ports "scan_out\[$port\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$port\]"]
  incr port
}

# Scan ports carry data only in shift, and are held by scan_en low in
# func, so outside shift only their hold is checked.
if {$bsf_mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# ASYNCHRONOUS INPUTS
# Resets are asserted asynchronously and released through bsf_reset_sync,
# so a pin needs only a bound on its spread, which also times its path to
# the handshake outputs. In shift, test mode passes the pins to every
# register. The bound counts from the pin: the input delays name no
# register, whose clock latency the bound would otherwise include at the
# launch and ignore at the capture.
set reset_bound [expr {$shift ? 5000 : 888.9}]
set resets [get_ports {core_rst_n pos_rst_n lnk_rst_n*}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock pos_clk 0 [get_ports pos_rst_n]
foreach channel $channels {
  set_input_delay -clock lnk_clk$channel 0 [get_ports lnk_rst_n$channel]
}
set_max_delay $reset_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
if {$bsf_mode eq "flow"} {
  # Scan enable is static around capture, so the flow bounds its spread
  # to every flop and clock gate instead of timing it on a clock.
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  set_max_delay 800 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# POSITION CROSSING
set toggle_sync [get_cells u_position.u_toggle_sync.meta_q*]
set held_sample [get_cells u_position.hold_q*]
# The sample toggle enters core_clk through a two-flop synchronizer, so it
# needs a bound, not a clock relation. The position reset does not cross:
# the toggle clears with the core reset alone, while the core side is held
# in reset, so no order between two crossings is needed.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pos_clk] -to $toggle_sync
set_false_path -hold -from [get_clocks pos_clk] -to $toggle_sync
# The held sample is loaded only at the third core_clk edge after the
# toggle changed, so it is stable by then and needs the same bound.
set_max_delay 800 -ignore_clock_latency -from $held_sample -to [get_clocks core_clk]
set_false_path -hold -from $held_sample -to [get_clocks core_clk]
