# ---------------------------------------------------------------------------
# top.mk
# Synthesis, abstract and layout targets of the top
# ---------------------------------------------------------------------------
# gatesyn synthesizes and lists the partition's ports; laypnr runs the
# OpenROAD flow scripts; openroad
# draws pictures and runs the early drop analysis.

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

TOP_BUILD    ?= $(BUILD)/nefta_che
TOP_RTL      ?= rtl/che_pkg.sv $(filter-out rtl/che_pkg.sv,$(wildcard rtl/*.sv))
TOP_NETLIST  ?= $(TOP_BUILD)/synth/nefta_che.v
TOP_RESULTS  := $(CURDIR)/$(TOP_BUILD)/results/asap7/nefta_che/base
TOP_CONFIG   := $(CURDIR)/flow/nefta_che/config.mk
# Partition views from the routed partition (make part-views); the
# floorplan abstract (make top-part-abstract) stands in with
# TOP_PART_VIEWS=$(TOP_PART_ABSTRACT) until the partition is routed.
TOP_PART_VIEWS    ?= $(BUILD)/che_part/views
TOP_PART_ABSTRACT ?= $(TOP_BUILD)/part_abstract
# Synthesis builds for the period less a wire allowance; the flow, timing
# and sign-off read the functional constraints.
TOP_SYNTH_SDC ?= constraints/nefta_che_synth.sdc

# The flow starts from the netlist: -o keeps make from synthesizing again.
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
  PART_VIEWS_DIR=$(CURDIR)/$(TOP_PART_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=4 \
  -o $(TOP_RESULTS)/1_2_yosys.v \
  -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-part-abstract top-synth top-floorplan top-place top-def \
        top-early-ir top-timing top-picture top-early top-check

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------
# From the partition's floorplan, before its flow has placed it. The
# abstract has the slow corner only, so it serves up to placement.
top-part-abstract:
	mkdir -p $(TOP_PART_ABSTRACT)
	$(GATESYN) ports --top che_part -o $(TOP_PART_ABSTRACT)/che_part.ports.json rtl/che_pkg.sv rtl/che_part.sv
	PLATFORM_DIR=$(PLATFORM_DIR) PART_ABSTRACT_DIR=$(CURDIR)/$(TOP_PART_ABSTRACT) \
	  PART_PORTS=$(CURDIR)/$(TOP_PART_ABSTRACT)/che_part.ports.json \
	  PART_SDC=constraints/che_part_func.sdc PART_PDN_TCL=flow/che_part/pdn.tcl \
	  $(OPENROAD) -exit flow/nefta_che/part_abstract.tcl > $(TOP_PART_ABSTRACT)/abstract.log 2>&1

# ---------------------------------------------------------------------------
# Top synthesis and layout
# ---------------------------------------------------------------------------
top-synth:
	mkdir -p $(dir $(TOP_NETLIST)) $(TOP_RESULTS)
	$(GATESYN) tools/synth.tcl nefta_che $(TOP_NETLIST) $(TOP_SYNTH_SDC) $(TOP_RTL) \
	  > $(TOP_BUILD)/synth/synth.log 2>&1
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/nefta_che_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

# Floorplan: die, pins, partitions, spine regions, taps, power grid
# Make does not see a new netlist behind -o, so every floorplan starts afresh.
top-floorplan:
	$(TOP_FLOW) clean_floorplan clean_place
	$(TOP_FLOW) floorplan

# Placement of the spine logic
top-place:
	$(TOP_FLOW) place

# DEF of a stage for openroad and sign-off (laypnr's database is its own)
TOP_STAGE ?= 3_place
top-def:
	TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_DEF=$(CURDIR)/$(TOP_BUILD)/$(TOP_STAGE).def \
	  $(LAYPNR) -threads 4 -exit flow/nefta_che/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

# Early drop analysis of the planned grid, at the floorplan
top-early-ir:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=2_floorplan
	PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS_DIR=$(CURDIR)/$(TOP_PART_VIEWS) \
	  TOP_DEF=$(CURDIR)/$(TOP_BUILD)/2_floorplan.def TOP_IR_DIR=$(CURDIR)/$(TOP_BUILD)/early_ir \
	  NEFTA_FLOW_DIR=$(CURDIR)/flow/nefta_che \
	  $(OPENROAD) -threads 4 -exit flow/nefta_che/early_ir.tcl > $(TOP_BUILD)/early_ir.log 2>&1
	tail -n 12 $(TOP_BUILD)/early_ir.log

# Placed timing at the slow corner
top-timing:
	TOP_ODB=$(TOP_RESULTS)/3_place.odb PART_VIEWS_DIR=$(CURDIR)/$(TOP_PART_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads 4 -exit flow/nefta_che/report_timing.tcl > $(TOP_BUILD)/timing.log 2>&1

# Floorplan or placement picture
top-picture:
	PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS_DIR=$(CURDIR)/$(TOP_PART_VIEWS) \
	  NEFTA_FLOW_DIR=$(CURDIR)/flow/nefta_che TOP_DEF=$(CURDIR)/$(TOP_BUILD)/$(TOP_STAGE).def TOP_IMAGE=$(CURDIR)/$(TOP_BUILD)/$(TOP_STAGE).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/nefta_che/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Early sign-off on the placed DEF
top-early: top-def
	signoff run signoff/nefta_che.toml --early $(TOP_BUILD)/$(TOP_STAGE).def

# Placed layout against the floorplan targets
top-check: top-def
	TOP_DEF=$(CURDIR)/$(TOP_BUILD)/$(TOP_STAGE).def PART_VIEWS_DIR=$(CURDIR)/$(TOP_PART_VIEWS) \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit flow/check_top_floorplan.tcl
