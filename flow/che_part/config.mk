# ---------------------------------------------------------------------------
# config.mk
# Flow settings of the partition che_part
# ---------------------------------------------------------------------------

# Repository root, from this file's place
CHE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export DESIGN_NAME     = che_part
export DESIGN_NICKNAME = che_part
export PLATFORM        = asap7

# Hooks and settings of this partition
export CHE_FLOW_DIR    = $(CHE_ROOT)/flow/che_part

# Netlist and constraints
# The netlist comes from the synthesis step before the flow. The flow's own
# constraints leave scan_en and test_mode free, so shift paths get hold repair.
export SYNTH_NETLIST_FILES ?= $(CHE_ROOT)/build/che_part/synth/che_part.v
export SDC_FILE            = $(CHE_FLOW_DIR)/che_part.sdc

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# RVT first: it gives taps, fill, ties and hold buffers. The netlist mixes all three.
export ASAP7_USE_VT    = RVT LVT SLVT

# Slow corner: the targets are at SS, 0.63 V, 100 C
export CORNER          = WC

# The SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline from the synthesized cell area at 63% (geometry.tcl)
export PRE_FLOORPLAN_TCL   = $(CHE_FLOW_DIR)/outline.tcl

# Flops to scan flops, before the grid
export POST_FLOORPLAN_TCL  = $(CHE_FLOW_DIR)/scan_replace.tcl

# SRAMs in two tiers; the macro placer then finds nothing left to place
export MACRO_PLACEMENT_TCL = $(CHE_FLOW_DIR)/macros.tcl

# SRAM keep-out: rows are cut this far from each SRAM
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.08 1.08

# Power grid
export PDN_TCL             = $(CHE_FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------------------
# Pins and routing layers
# ---------------------------------------------------------------------------
# All pins on the north edge, on M5
export PRE_IO_PLACEMENT_TCL = $(CHE_FLOW_DIR)/pins.tcl
export IO_PLACER_V          = M5
export IO_PLACER_H          = M4

# M7 belongs to the top, M8 and M9 to its power
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Chains stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHE_FLOW_DIR)/scan_stitch.tcl

# Clock wire values before the tree
export PRE_GLOBAL_PLACE_TCL = $(CHE_FLOW_DIR)/placement.tcl

# Port buffers
# The outputs drive the top's wires to the spine. The default smallest
# buffer gave 420 ps of slew at the top on pins such as pow_own and scan_out.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx6f_ASAP7_75t_R

# Output buffers at their pins after global placement, held in size
export POST_GLOBAL_PLACE_TCL = $(CHE_FLOW_DIR)/port_buffers.tcl

# Setup repair at placement, after the flow's repair_design
export POST_RESIZE_TCL = $(CHE_FLOW_DIR)/place_repair.tcl

# Logic lies in the channels and bands only, about 40% of the free rows
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Reports are read from the project's own timing script
export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------------------
# Corners from the clock tree on
# ---------------------------------------------------------------------------
# Repair sees setup at the slow corner and hold at the fast one. The lists
# are the platform's, expanded when the flow reads them. The make include
# gives CORNERS = slow fast to the stages after placement.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Clock wires on M5, SRAM clock pins off the tree while it is built
export PRE_CTS_TCL  = $(CHE_FLOW_DIR)/clock_prepare.tcl

# SRAM clock pins on the register tree, constraints again, repair
export POST_CTS_TCL = $(CHE_FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The flow unsets SDC_FILE before the tree step; the repair reads this one.
export CHE_FLOW_SDC = $(SDC_FILE)

# Skew bound in ps. Registers on port paths must lie within 37 ps (5% of
# the period) of the mean arrival; without a bound the builder spends skew
# on timing.
#
# Tree cells
# The builder picks RVT buffers: 420 to 427 ps of estimated insertion at SS.
# SLVT buffers of the same sizes gave 253 to 269 ps on the same placed
# layout, 9 levels in place of 14, and registers 53 ps apart by the timer
# against 76. Stronger RVT cells alone, buffer distances and gate copies
# moved it by 20 ps at most.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL INVx11_ASAP7_75t_SL}

# Repair margins in ps
# Setup keeps some slack for the routed wires. Hold keeps a reserve for
# extracted parasitics and for flat timing at the top, which read hold
# inside a block 4 to 6 ps worse than alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Layer reserve for global routing
export PRE_GLOBAL_ROUTE_TCL = $(CHE_FLOW_DIR)/global_route.tcl
