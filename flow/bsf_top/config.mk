export DESIGN_NAME = bsf_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# PARTITION AND SRAM VIEWS
CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/bsf_channel/abstract
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CHANNEL_VIEWS)/bsf_channel.lef
export MACRO_SLOW_LIBS = $(SRAM_LIB) $(CHANNEL_VIEWS)/bsf_channel_SS.lib
export MACRO_FAST_LIBS = $(SRAM_LIB) $(CHANNEL_VIEWS)/bsf_channel_FF.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/bsf_channel/results/asap7/bsf_channel/base/6_final.gds

# SYNTHESIS
# The partition is a black box here, from its Liberty view.
RTL = $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= $(addprefix $(RTL)/,bsf_pkg.sv bsf_sync.sv bsf_reset_sync.sv \
  bsf_clock_gate.sv bsf_sram_256x64.sv bsf_ingest.sv bsf_config.sv bsf_status.sv \
  bsf_position.sv bsf_window.sv bsf_top.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/bsf_top.flow.sdc

# FLOORPLAN
# Four partition bands of 123.12 um with 6.48 um gaps along the east edge,
# 4.32 um in from it for the link ports' buffers, three SRAM columns with
# their pin-side channels, and a west strip of 19.13 um. Band offsets are
# multiples of 2.16 um, which keeps rows and the partitions' M4 pins on the
# top's grid. The width is 3,352 sites: release 1.3's 3,346, the fewest
# that keep the middle SRAM column of channel 0 2 um clear of the keep-out,
# and the six that the partition grew for its spare cells. Everything west
# of the partitions stays where it was. With the SRAMs and partitions as
# macros the core holds about 53.1% (specification, Floorplan); release
# 1.3's 180.684 x 516.24 um gave 52.96%.
export DIE_AREA = 0 0 181.008 516.24
export CORE_AREA = 2.16 2.16 178.848 514.08
# Standard cells with taps that the outline is sized for: release 1.3's
# routed top cells (3,851.8 um2, record 038) and 40 spare clusters of
# 2.52 um2. The floorplan check judges placed databases by it.
export PLANNED_CELL_AREA = 3952.7
export CHANNEL_GAP = 6.48
export LINK_STRIP = 4.32
# The pin-side channels between SRAM columns hold the window registers and
# every SRAM pin, and were congested at 8 um.
export SRAM_GAP = 14
export SRAM_ROW_GAP = 2.16
export KEEPOUT = 0 0 50 50
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bsf_top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MAX_ROUTING_LAYER = M7
export POST_PDN_TCL = $(FLOW_SCRIPTS)/bsf_top_post_pdn.tcl
export PLACE_DENSITY = 0.60

# SPARE CELLS
# 40 clusters of 16 spare cells (640, 2.6% of release 1.3's 24,159 cells),
# which keep every register within 35 um of one across the west strip, the
# SRAM channels and the partition strip. No site stands within 2 um of an
# SRAM's pins (specification, Implementation, Spare cells).
export SPARE_CLUSTERS = 40
export SPARE_PIN_CLEARANCE = 2

# SCAN
export SCAN_CHAINS = core_clk 15 pos_clk 1
export SCAN_FIRST_PORT = 48

# CLOCK TREE
# core_clk gets the trunk and band trees of bsf_top_clock_tree.tcl, which
# also drive the partitions' and SRAMs' clock pins; the tree builder builds
# the other clocks. The trunk's repeaters are BUFx12f every 200 um at most
# on M7 and M6 at five times the width, the fastest stage per 100 um of
# scripts/trunk_stage.py with an edge under 60 ps (tabulated at twice the
# width). The split and the half
# buffers drive forks and are BUFx24. Each half buffer drives a tap for each
# partition pin and a feed buffer (BUFx24) for each of its two bands, at the
# centre of the band's loads, which drives the band's trees and SRAM clock
# chain. Record 028's half buffers drove all of these as one net of 374 and
# 439 um, whose far loads came 44 to 103 ps after the half buffer at SS.
export PRE_CTS_LEVEL_TCL = $(FLOW_SCRIPTS)/bsf_top_clock_tree.tcl
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
# The split and the half buffers stand 16 um west of the partitions' clock
# pins and the taps 3 um west of them, so that the half buffers' runs to
# the taps keep off the split's column: on one column the router moved the
# wide split onto M5 at the default width (release 1.1, 52.3 and 52.8 ps
# for 131 um at SS against about 35 on wide M7).
export CLOCK_TRUNK_INSET = 16
export CLOCK_TAP_INSET = 3
# Wide clock wires on M6 and M7 take five times the minimum width (0.16
# um), the narrowest wide width of the technology LEF's width table: the
# width across the direction may be no even multiple of the minimum (ASAP7
# PDK Design Rule Manual, M6.W.3 and M7.W.3), on a piece of any length.
export CLOCK_TRUNK_WIDTH = M1:M5 *1 M6:M9 *5
# The split is wide on M7 only, so that its jogs on M6 around another
# clock net's M7 run on the spine's column keep the default width.
export CLOCK_SPLIT_WIDTH = M1:M6 *1 M7:M9 *5
export CLOCK_TRUNK_FORK_CELL = BUFx24_ASAP7_75t_SL
# A tap drives only its partition's clock pin, 3 um away, and a BUFx6f
# does that about 10 ps sooner than a BUFx24 at the tree stage's estimate
# (partition pins 232.6 to 238.2 against 242.4 to 248.6 ps at SS).
export CLOCK_TRUNK_TAP_CELL = BUFx6f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 200
export CLOCK_BAND_FEED = feed
export CLOCK_SRAM_FEED = feed
# Each band's loads are split by position between two feeds: release 1.1's
# single feed of the ingest's band drove 14 loads across the band.
export CLOCK_BAND_FEEDS = 2
# Clock nets that drive no register route on M6 and M7. Only the trunk's
# single-load stages and the split are wide: on nets with branches the
# router leaves short wide jogs across the preferred direction (M6.W.3 and
# M7.W.3 at twice the width: 178 markers on the half buffers' nets and the
# band trees in record 028). The half buffers' nets, the feeds and the band
# trees' nets above the branches keep the default width at twice the
# spacing. The branch nets (40 um spans down to
# the leaf buffers) take the default rule. The estimate reads every such
# net on M7 at the default width, as most of them are; the wide trunk reads
# slower than it routes, which shifts every sink alike.
export CLOCK_MIN_LAYER = M6
export CLOCK_WIRE_LAYER = M7
export CLOCK_WIRE_WIDTH = 1
export CLOCK_SPACED_NETS = ^clock_(trunk_half|band_feed|band_root|rib|gate_buffer|sram)_[0-9]+_net$$
# Buffer-to-buffer clock nets within 20 um, the balance step's delay chains
# and the clock gates' short outputs, route on the signal layers.
export CLOCK_LAYER_MIN_SPAN = 20
# The tree builder's clock net repair put BUFx6f repeaters into the 160 um
# trunk stages (about 25 ps each), so it runs without it. It builds only
# the small pos_clk tree and the link clocks' port nets.
export CTS_ARGS = -sink_clustering_enable -buf_list {$(CTS_BUF_LIST)}
# Band trees are sized to their loads: below the feed every register sees
# a root, then a module gate (ICGx4) or a branch, then a leaf buffer. Roots
# take at most six loads within 60 um. Branches take at most eight leaves
# within 40 um, and a module gate drives at most four leaves itself. A gate
# with more leaves is copied (each copy with the gate's enable and test
# enable), so that no register sees a gate buffer. Release 1.1 had a rib or
# gate and a branch between the root and the leaf, and hung the beat gate
# and its gate buffer on the feed; its registers came at 366.5 to 396.0 ps
# at SS. At six leaves a gate, release 1.3's placement gave the beat gate a
# copy of six leaves, 328.5 ps at SS on global routes (release 1.2's latest
# copy: 318.7 ps), which set the balance's aim 4.8 ps later than release
# 1.2's and took the top's registers to 362.2 ps (record 036).
export CLOCK_BAND_TREE = fit
export CLOCK_TREE_ROOT_SIZE = 6
export CLOCK_BAND_ROOT_SPAN = 60
export CLOCK_TREE_BRANCH_SPAN = 40
export CLOCK_TREE_BRANCH_SIZE = 8
export CLOCK_TREE_GATE_BUFFER_SIZE = 10
export CLOCK_TREE_BRANCH_LEVEL = 0
export CLOCK_TREE_GATE_CLONE = 1
export CLOCK_TREE_GATE_BRANCHES_FIT = 4
export CLOCK_TREE_GATE_CELL = ICGx4_ASAP7_75t_SL
# Early leaves get delay buffers up to 5 ps before the latest, so that the
# port registers of one interface share one arrival and the earliest top
# registers stay within the hierarchy window of the partitions' latest. The
# balance reads the placement estimate, which puts a leaf behind a delay
# chain 10 to 13 ps earlier against the unpadded leaves than the routed
# tree does: release 1.1's padded leaves came up to 12.7 ps after its latest
# unpadded leaf extracted (388.2 against 375.5 ps at SS), and this tree's
# up to 9.6 ps after it on global routing parasitics (353.6 against 344.0).
# The balance aims 5 ps under the latest rather than 10, since every padded
# leaf moves the top's earliest register, and with it the hierarchy skew,
# as much as its latest.
export CLOCK_TREE_BALANCE = 1
export CLOCK_TREE_TOLERANCE = 5
export CLOCK_TREE_BALANCE_OFFSET = -5
# Each SRAM clock pin gets a buffer of its own (one BUFx24 on all five
# pins spread them 46 ps in record 022), driven by the band's feed, which
# puts the SRAM pins three cells ahead of the registers' leaves. A BUFx24
# between the feed and the five buffers put them at -73 to -96 ps from the
# median at SS in the tree stage's estimate, against the plan's -110.
export CLOCK_SRAM_CELLS =
export CLOCK_SRAM_LEAF_CELL = BUFx12f_ASAP7_75t_SL
# Channel 0's SRAM leaves take one more BUFx12f each. Its five SRAM pins
# were the earliest against the plan in release 1.2 (-11.2 to -15.0 ps at
# SS), and the partition's registers, whose median the offsets count from,
# came 4.5 ps later at SS and 5.8 ps later at FF at the 60.75 um outline
# (record 036), which would put them near the 20 ps tolerance.
export CLOCK_SRAM_PAD_BANDS = 0
# Leaf sinks farther than this from their buffer move to a nearer leaf.
export CLOCK_SINK_REACH = 50
# Leaf buffers farther than this from the centroid of their sinks move onto
# it (flow/scripts/clock_outliers.tcl).
export CLOCK_LEAF_PULL = 10
# The test mode net reaches every reset bypass and is held low in the flow.
export CASE_REPAIR_PORTS = test_mode
# With margins of 10 ps (hold) and none (setup), the first top's sign-off
# missed hold by up to 16 ps and setup by up to 12 ps; 30 ps of hold margin
# met hold and doubled the hold buffers (record 019).
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 15
# The cfg_wdata nets run 400 um to all four partitions; at a full slew
# limit their repaired slew read 0.363 ns extracted against 0.32 (record
# 019), so repair aims 20% under the limit. Record 028 still missed it on
# two window data nets, each a BUFx3 driving 145 um of M3 (0.345 and
# 0.321 ns extracted at the far load), so the tree stage also buffers every
# net longer than 120 um.
export SLEW_MARGIN = 20
export REPAIR_MAX_WIRE_LENGTH = 120

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/bsf_top_final.tcl
