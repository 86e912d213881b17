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
  error "bsf_channel.sdc: unknown mode $bsf_mode"
}
set shift [expr {$bsf_mode eq "shift"}]

# CORE CLOCK
create_clock -name core_clk -period [expr {$shift ? 10000.0 : 888.9}] [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LINK CLOCK
create_clock -name lnk_clk -period [expr {$shift ? 10000.0 : 1333.3}] [get_ports lnk_clk]
set_clock_uncertainty -setup 40 [get_clocks lnk_clk]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
# The abstract views are written without drivers, so the top's own
# drivers are not counted twice.
if {![info exists bsf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# READ DATA AND CONTROL
# Budgets count from the mean arrival at the partition's registers. The
# read data leaves an SRAM clocked about 120 ps ahead of that mean, and
# passes the word select at the top, so 400 ps leaves the top twice its
# estimated delay. Read control comes from registers beside the SRAM pins.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 [get_ports {rd_tile[*] rd_map[*]}]
set_input_delay {*}$core -min 0 [get_ports {rd_tile[*] rd_map[*]}]
set read_control [get_ports {rd_valid rd_first rd_half rd_shift[*] rd_frac[*] rd_commit}]
set_input_delay {*}$core -max 300 $read_control
set_input_delay {*}$core -min 0 $read_control

# CONFIGURATION AND EVENTS
# The configuration decoder and the status logic sit in the top's west
# strip, about 150 um away, so these ports leave the top 500 ps.
set configuration [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_channel[*]}]
set_input_delay {*}$core -max 500 $configuration
set_input_delay {*}$core -min 0 $configuration
set replies [get_ports {cfg_rvalid cfg_rdata[*] evt_overflow}]
set_output_delay {*}$core -max 500 $replies
set_output_delay {*}$core -min 0 $replies

# LINK
# The top's budget is 600 ps at its own pins beside the partition, and
# 50 ps more is kept here for the top's wire and buffer.
set link [at_mean_arrival lnk_clk]
set link_outputs [get_ports {lnk_data[*] lnk_valid lnk_sof}]
set_output_delay {*}$link -max 650 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# SCAN
# Chains 0 to 10 shift on core_clk and chain 11 on lnk_clk, as the flow
# stitches them.
set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10} {string cat "scan_in\[$chain\]"}]
set core_scan_in [get_ports $core_chains]
set core_scan_out [get_ports [string map {scan_in scan_out} $core_chains]]
set link_scan_in [get_ports {scan_in[11]}]
set link_scan_out [get_ports {scan_out[11]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$link -max 2000 $link_scan_in
set_input_delay {*}$link -min 0 $link_scan_in
set_output_delay {*}$link -max 2000 $link_scan_out
set_output_delay {*}$link -min 0 $link_scan_out

# Scan ports carry data only in shift, and are held by scan_en low in
# func, so outside shift only their hold is checked.
if {$bsf_mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# ASYNCHRONOUS INPUTS
# Resets are asserted asynchronously and released through bsf_reset_sync,
# so a pin needs only a bound on its spread, which also times its path to
# lnk_valid. In shift, test mode passes the pins to every register.
set reset_bound [expr {$shift ? 5000 : 888.9}]
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$link 0 [get_ports lnk_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n lnk_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n}]
if {$bsf_mode eq "flow"} {
  # Scan enable is static around capture, so the flow bounds its spread
  # to every flop and clock gate instead of timing it on a clock.
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  set_max_delay 800 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# LINK FIFO
set write_pointer_sync [get_cells u_link_fifo.u_write_pointer_sync.meta_q*]
set read_pointer_sync [get_cells u_link_fifo.u_read_pointer_sync.meta_q*]
set entries [get_cells u_link_fifo.g_entry*.entry_q*]
# The write pointer crosses to lnk_clk in Gray code through a two-flop
# synchronizer, so its bits need a bound on their skew, not a clock.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $write_pointer_sync
# The read pointer crosses back to core_clk the same way.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lnk_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks lnk_clk] -to $read_pointer_sync
# An entry is read only once the synchronized write pointer shows it
# written, two lnk_clk edges after it was loaded, so the words need the
# same bound as the pointer.
set_max_delay 800 -ignore_clock_latency -from $entries -to [get_clocks lnk_clk]
set_false_path -hold -from $entries -to [get_clocks lnk_clk]
