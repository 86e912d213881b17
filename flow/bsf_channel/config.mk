export DESIGN_NAME = bsf_channel
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# SYNTHESIS
RTL = $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= $(addprefix $(RTL)/,bsf_pkg.sv bsf_sync.sv bsf_reset_sync.sv \
  bsf_clock_gate.sv bsf_land.sv bsf_resampler.sv bsf_gearbox.sv bsf_corner_turn.sv \
  bsf_crossbar.sv bsf_slice_encoder.sv bsf_framer.sv bsf_link_fifo.sv \
  bsf_channel_regs.sv bsf_channel.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/bsf_channel.flow.sdc

# FLOORPLAN
# One wide to two high (2.027), 52% of release 1.2's routed cells with taps
# (3,686.4 um2, record 035) on a core of 58.59 x 120.96 um (52.0%), which
# leaves about 35 um2 of cells either way within half a point. The height
# is a multiple of 2.16 um, which keeps the top's band pitch on its grid,
# and the width a multiple of the 0.054 um site. Release 1.2's 62.64 x
# 125.28 um gave 49.5%.
export DIE_AREA = 0 0 60.75 123.12
export CORE_AREA = 1.08 1.08 59.67 122.04
# Standard cells with taps that the outline is sized for, as routed in
# release 1.2 (record 035). The floorplan check judges placed databases by it.
export PLANNED_CELL_AREA = 3686.4
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60

# REPAIR
# Repair aims 20% under the slew limit, as at the top. The first 60.75 um
# partition left a BUFx10 driving 127 loads at 0.367 ns extracted at SS
# against 0.32 ns, which the global-route estimate had passed (record 036).
export SLEW_MARGIN = 20

# CLOCK TREE
# core_clk gets the designed tree of clock_tree.tcl, lnk_clk the tree
# builder's.
export PRE_CTS_LEVEL_TCL = $(FLOW_SCRIPTS)/bsf_channel_clock_tree.tcl

# SCAN
export SCAN_CHAINS = core_clk 11 lnk_clk 1
export SCAN_FIRST_PORT = 0
