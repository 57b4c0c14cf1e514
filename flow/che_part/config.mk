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

# Logic lies in the channels and bands only, about 40% of the free rows
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Reports are read from the project's own timing script
export SKIP_REPORT_METRICS    = 1
