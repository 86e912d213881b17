source $::env(FLOW_SCRIPTS)/pins.tcl
set height [die_height]

# WEST EDGE
# Configuration to the north, read data around the clock at mid-height,
# read control, scan and test to the south.
set north [concat [bus cfg_rdata*] cfg_rvalid evt_overflow [bus cfg_wdata*] \
  [bus cfg_addr*] cfg_write cfg_valid [bus cfg_channel*]]
set read_data [concat [bus rd_tile*] [bus rd_map*]]
set half [expr {[llength $read_data] / 2}]
set middle [concat [lrange $read_data 0 [expr {$half - 1}]] core_clk core_rst_n \
  [lrange $read_data $half end]]
set south [concat rd_valid rd_first rd_half [bus rd_shift*] [bus rd_frac*] rd_commit \
  scan_en test_mode [bus scan_in*] [bus scan_out*]]
place_edge [lreverse $north] west [expr {0.82 * $height}] [expr {0.98 * $height}]
place_edge [lreverse $middle] west [expr {0.18 * $height}] [expr {0.82 * $height}]
place_edge [lreverse $south] west [expr {0.02 * $height}] [expr {0.18 * $height}]

# EAST EDGE
set link [bus lnk_data*]
set half [expr {[llength $link] / 2}]
set east [concat [lrange $link 0 [expr {$half - 1}]] lnk_clk lnk_rst_n lnk_valid lnk_sof \
  [lrange $link $half end]]
place_edge [lreverse $east] east [expr {0.10 * $height}] [expr {0.90 * $height}]
