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
# One wide to two high (2.016). Release 1.3's 60.75 x 123.12 um held 52.07%.
# The spare cells (40.4 um2), and the 14 um2 of hold and clock buffers that
# came with them, took a core of 58.914 x 120.96 um to 52.55% on global
# routes (record 039), past the window. The outline is six sites wider,
# the most that the locked 7,520 um2 allows (61.074 x 123.12 um, 7,519.4
# um2), and the core keeps 1.08 um to the die on the pin edges but only
# 0.54 um to the north and south, where the top's rows stop 2 um short of
# the partition: 58.914 x 122.04 um, 7,189.9 um2, 52.1% at that build's
# cells (specification, Floorplan, Outlines). The height is a multiple of
# 2.16 um, which keeps the top's band pitch on its grid, and the width a
# multiple of the 0.054 um site.
export DIE_AREA = 0 0 61.074 123.12
export CORE_AREA = 1.08 0.54 59.994 122.58
# Standard cells with taps that the outline is sized for: release 1.3's
# routed cells (3,690.2 um2, record 038) and 16 spare clusters of
# 2.52 um2. The floorplan check judges placed databases by it.
export PLANNED_CELL_AREA = 3730.6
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
# The inferred clock gates below the module gates take the SLVT cell. At
# the wider outline the corner turns' latest registers came 4.2 ps later
# than release 1.3's extracted (190.6 ps below the pin at SS, over the
# plan's 190), behind an ICGx2 at the far end of a 16-gate branch; the
# SLVT gate is about 5 ps faster there (record 039).
export CLOCK_TREE_INFERRED_GATE_CELL = ICGx2_ASAP7_75t_SL

# SPARE CELLS
# Sixteen clusters of 16 spare cells (256, 1.1% of release 1.3's 24,077
# cells), every register within 35 um of one (specification,
# Implementation, Spare cells).
export SPARE_CLUSTERS = 16

# SCAN
export SCAN_CHAINS = core_clk 11 lnk_clk 1
export SCAN_FIRST_PORT = 0
