# Rovereto-ACR layout settings

export DESIGN_NAME = acr_chip
export DESIGN_NICKNAME = acr_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/acr_chip/synth/acr_chip.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# SRAM views, at both repair corners
# The timing views are the kit's own. The platform's copies give A_DOUT a
# max_capacitance of 6.4e-14 pF, where the kit has 0.064 pF, and the repair
# would chase that on all 576 read-data nets.
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Pad cells and ports
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export PAD_PLAN = $(FLOW_DIR)/pad_plans/release14.tsv
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_feeds.tcl

# Wire parasitics and repair
# Slew and load stay well inside the cells' Liberty limits (2.5 ns and
# 0.3 pF), because on slower nets the flow's timing and sign-off's part by up
# to 0.6 ns.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export SLEW_MARGIN = 70
export CAP_MARGIN = 50

# Repair margins on estimated wires. On release 1.0's final layout the
# estimate read setup at most 0.175 ns better than sign-off at 95% of the
# endpoints within 1 ns of the worst (slow corner), and hold at most
# 0.082 ns better at 99% of those within 0.3 ns (fast corner).
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# Placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# The trunk hook adds the tap nets to CTS_ARGS, which replaces the cluster
# settings, so the Liberty fanout limit of 8 is repeated here.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.06
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routing.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export ROUTE_SLEW_MARGIN = $(SLEW_MARGIN)
export ROUTE_CAP_MARGIN = $(CAP_MARGIN)
# Hold margin on extracted wires, which read hold at most 0.030 ns better
# than sign-off at the fast corner on release 1.0's final layout
export ROUTE_HOLD_MARGIN = 0.05

# Timing ECO on the routed layout
# Extracted wires read setup at most 0.060 ns better than sign-off at any
# endpoint within 1 ns of the worst (the loop SRAM's write data), and hold at
# the fast corner at most 0.030 ns better. Setup is repaired up to the goal of
# 0.45 ns at sign-off plus that gap.
export ECO_SETUP_MARGIN = 0.51
export ECO_HOLD_MARGIN = 0.05
