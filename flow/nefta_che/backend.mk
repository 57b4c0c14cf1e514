# ---------------------------------------------------------------------------
# backend.mk
# Top flow settings from scan to final layout
# ---------------------------------------------------------------------------
# Included at the end of config.mk; NEFTA_ROOT and NEFTA_FLOW_DIR come from there.

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Flops to scan flops before the grid; chains stitched by location after
# the first global placement
export POST_FLOORPLAN_TCL            = $(NEFTA_FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NEFTA_FLOW_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Corners from the clock tree on
# ---------------------------------------------------------------------------
# The flow repairs hold only at the corners it loads, so the stages from
# the tree on load the fast corner too. Each stage runs in a sub-make whose
# goal is do-<stage>; placement keeps the slow corner alone.
BACKEND_STAGES = do-4_1_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-6_1_fill do-6_report run
ifneq ($(filter $(BACKEND_STAGES),$(MAKECMDGOALS)),)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PART_VIEWS_DIR)/che_part_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PART_VIEWS_DIR)/che_part_FF.lib
endif

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# cts.tcl builds the common clk/aclk trunk and the early branch, then sets
# the tree builder's arguments; post_cts.tcl repairs timing against the
# flow constraints once the tree stands.
export PRE_CTS_TCL            = $(NEFTA_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(NEFTA_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SDC_FILE is unset by the time POST_CTS_TCL runs.
export NEFTA_FLOW_SDC         = $(NEFTA_FLOW_DIR)/nefta_che.sdc

# Trunk and tree settings (ps, um)
# One repeater every 90 um keeps the trunk's slew under 40 ps on M5. SLVT
# repeaters, as in the tree (cts.tcl).
export NEFTA_TRUNK_STEP       ?= 90
export NEFTA_TRUNK_CELL       ?= BUFx12f_ASAP7_75t_SL
export NEFTA_TREE_MAX_SKEW    ?= 20

# Hold margin in ps at both corners, for the routed wires to come. At 5 ps
# the RE inputs missed hold at sign-off by 46 ps (FF) and 66 ps (SS).
export HOLD_SLACK_MARGIN      ?= 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Layer limits stay those of config.mk (M2 to M7; M7 alone above the
# partitions). route.tcl turns off crosstalk buffering, which no limit
# asks for and which floods a top with buffers, and sets the width of the
# port lines that cross the partitions on M7 with no repeater.
export PRE_GLOBAL_ROUTE_TCL = $(NEFTA_FLOW_DIR)/route.tcl
# Width of the M7 port lines in um, 0 for the plain width. The kit's M7
# takes 0.032 or 0.16 um and up; at 0.16 um the first detailed route
# pass left 111,579 violations, at the plain width 3,373 to 22,205.
export NEFTA_PORT_LINE_WIDTH ?= 0
# Repair on extracted wires once the detailed route stands. The route
# stage erases the flow's own settings that it does not use, so the hook
# gets its margin (ps) and extraction rules under names of its own.
export POST_DETAIL_ROUTE_TCL   = $(NEFTA_FLOW_DIR)/route_repair.tcl
export NEFTA_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export NEFTA_RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------
# The partition's GDS once its flow has routed it; until then the partition
# stays an empty cell in the merged GDS.
PART_GDS = $(wildcard $(NEFTA_ROOT)/build/che_part/final/che_part.gds)
ifneq ($(PART_GDS),)
export ADDITIONAL_GDS  = $(PART_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|che_part
endif

# The project's own scripts read timing and clocks.
export SKIP_REPORT_METRICS = 1
