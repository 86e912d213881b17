# CLOCK GATES
# The stock script imports Yosys commands only where no Tcl command of
# that name exists yet, so this dfflibmap stays in force and every group
# of enabled registers gets a kit clock gate just ahead of flop mapping.
# The test enable is tied low here and moved to scan_en with the scan
# flops.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
