# ---------------------------------------------------------------------------
# config.mk
# Flow settings of the top, nefta_che
# ---------------------------------------------------------------------------
NEFTA_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NEFTA_FLOW_DIR := $(NEFTA_ROOT)/flow/nefta_che
export NEFTA_FLOW_DIR

export DESIGN_NAME     = nefta_che
export DESIGN_NICKNAME = nefta_che
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export VERILOG_FILES       = $(NEFTA_ROOT)/rtl/nefta_che.sv
export SYNTH_NETLIST_FILES ?= $(NEFTA_ROOT)/build/nefta_che/synth/nefta_che.v
# The mode files source their parts from the repository root.
export SDC_FILE            = $(NEFTA_ROOT)/constraints/nefta_che_func.sdc

# Slow corner for every step; the netlist mixes all three Vts, RVT first
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Partition views: LEF and Liberty per corner from the routed partition
# (make part-views). Before the partition is routed, the floorplan
# abstract of make top-part-abstract serves up to placement, with
# PART_VIEWS_DIR pointed at it.
PART_VIEWS_DIR ?= $(NEFTA_ROOT)/build/che_part/views
export ADDITIONAL_LEFS = $(PART_VIEWS_DIR)/che_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS_DIR)/che_part_SS.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL    = $(NEFTA_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(NEFTA_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(NEFTA_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(NEFTA_FLOW_DIR)/spine.tcl

# Rows stop one row pair short of each partition edge, where the
# partition's pins are reached on M5.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
# The platform's 10 um placement halo would take 20 um of the 55 um spine.
export MACRO_PLACE_HALO  = 0.54 0.54

# Pins: M7 north and south, M4 and M6 west
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
# Every third track: neighbouring M7 port lines run about 210 um side by
# side over the partitions, and a free track between them lowers their
# coupling. A wider rule for these lines needs every fourth (route.tcl).
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
export PDN_TCL = $(NEFTA_FLOW_DIR)/pdn.tcl
# Pitches and widths in um, chosen from the early drop analysis.
export PDN_M7_PITCH           ?= 2.7
export PDN_M8_WIDTH           ?= 2.0
export PDN_M8_PITCH           ?= 7.0
export PDN_M9_WIDTH           ?= 2.0
export PDN_M9_PAIRS_PER_BUMP  ?= 6

export PRE_FINAL_REPORT_TCL = $(NEFTA_FLOW_DIR)/layer_rc.tcl

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.55
# Every RE and estimate port wire crosses a partition, about 207 um with
# no room for a repeater, so each port gets a strong buffer: the smallest
# one left the estimate outputs 50 ps short at the placement estimate.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx12f_ASAP7_75t_R
# Ports that buffer_ports leaves bare get the same buffer, and every port
# keeps its buffer through repair.
export POST_GLOBAL_PLACE_TCL = $(NEFTA_FLOW_DIR)/port_buffers.tcl

# Setup repair at placement, after the flow's repair_design
export POST_RESIZE_TCL = $(NEFTA_FLOW_DIR)/place_repair.tcl
-include $(NEFTA_FLOW_DIR)/backend.mk
