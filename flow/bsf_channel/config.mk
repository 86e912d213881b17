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
# One wide to two high (2.016), at the 7,520 um2 that the lock allows
# (61.074 x 123.12 um, 7,519.4 um2). Release 1.4 kept the core 1.08 um from
# the die on the pin edges and 0.54 um to the north and south, where the
# top's rows stop 2 um short of the partition, for 51.85% routed. The
# captured copy of the settings that a stop puts in force (96 flops and
# their read select) took the first routed build to 3,792.5 um2, 52.75% of
# that core and past the window (record 043), so the core now keeps 0.81 um
# to the pin edges: 59.454 x 122.04 um, 7,255.8 um2 (specification,
# Floorplan, Outlines). The height is a multiple of 2.16 um, which keeps
# the top's band pitch on its grid, and every edge is on the 0.054 um site.
export DIE_AREA = 0 0 61.074 123.12
export CORE_AREA = 0.81 0.54 60.264 122.58
# Standard cells with taps that the outline is sized for: record 043's
# first routed build. The floorplan check judges placed databases by it.
export PLANNED_CELL_AREA = 3792.5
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
