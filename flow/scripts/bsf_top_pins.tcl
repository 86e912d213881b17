source $::env(FLOW_SCRIPTS)/pins.tcl
set height [die_height]
lassign $::env(KEEPOUT) keepout_west keepout_south keepout_east keepout_north
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster bsf_channel] getHeight]]
set gap $::env(CHANNEL_GAP)
set core_south [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]

# WEST EDGE
# The clock enters just north of the keep-out. Ingest and status sit at
# mid-height beside their logic, with scan and test below and above.
set clock_y [expr {$keepout_north + 1}]
place_edge core_clk west $clock_y [expr {$clock_y + 0.5}]
set lower [concat core_rst_n test_mode scan_en [bus scan_in*]]
set ingest [concat [bus ing_data*] ing_valid ing_ready ing_cfg ing_last \
  sts_valid sts_ready [bus sts_data*]]
set upper [bus scan_out*]
set span [expr {$height - 2 - ($clock_y + 2)}]
set lower_top [expr {$clock_y + 2 + 0.20 * $span}]
set ingest_top [expr {$lower_top + 0.62 * $span}]
place_edge $lower west [expr {$clock_y + 2}] $lower_top
place_edge $ingest west $lower_top $ingest_top
place_edge $upper west $ingest_top [expr {$height - 2}]

# SOUTH EDGE
# Position pins east of the keep-out, beside the interpolator.
set position [concat pos_clk pos_rst_n pos_valid [bus pos_sample*]]
place_edge $position south [expr {$keepout_east + 2}] [expr {$keepout_east + 42}]

# EAST EDGE
# Each link group sits beside its own partition.
foreach channel {0 1 2 3} {
  set bottom [expr {$core_south + $channel * ($partition_height + $gap)}]
  set link [bus lnk_data$channel*]
  set half [expr {[llength $link] / 2}]
  set names [concat [lrange $link 0 [expr {$half - 1}]] lnk_clk$channel lnk_rst_n$channel \
    lnk_valid$channel lnk_sof$channel [lrange $link $half end]]
  place_edge [lreverse $names] east [expr {$bottom + 0.1 * $partition_height}] \
    [expr {$bottom + 0.9 * $partition_height}]
}
