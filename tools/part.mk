# ---------------------------------------------------------------------------
# part.mk
# Synthesis and layout targets of the partition
# ---------------------------------------------------------------------------
# gatesyn synthesizes; laypnr runs the OpenROAD flow scripts on its netlist.

PART_BUILD   ?= $(BUILD)/che_part
PART_RTL     ?= rtl/che_pkg.sv $(filter-out rtl/che_pkg.sv,$(wildcard rtl/*.sv))
PART_NETLIST := $(PART_BUILD)/synth/che_part.v
PART_RESULTS := $(CURDIR)/$(PART_BUILD)/results/asap7/che_part/base
PART_CONFIG  := $(CURDIR)/flow/che_part/config.mk

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow

# Flops without a scan twin stay out, beside the platform's own list, which
# the platform sets with = and only the command line overrides.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Threads of the flow; fewer where it runs beside a sign-off
PART_CORES ?= 4

# The flow starts from the netlist: -o keeps make from synthesizing again.
PART_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(CURDIR)/$(PART_BUILD) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(PART_NETLIST) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PART_CORES) \
  DONT_USE_CELLS="$(PART_DONT_USE)" \
  -o $(PART_RESULTS)/1_2_yosys.v \
  -o $(PART_RESULTS)/1_2_yosys.sdc

.PHONY: part-synth part-floorplan part-place part-timing part-def part-early part-picture part-check \
        part-cts part-route part-final part-eco part-views part-clocks part-final-timing

# From the tree on, repair and reports see the slow and the fast corner.
PART_LATE_FLOW = $(PART_FLOW) CORNERS="slow fast"

# Synthesis
part-synth:
	mkdir -p $(PART_BUILD)/synth $(PART_RESULTS)
	$(GATESYN) tools/synth.tcl che_part $(PART_NETLIST) constraints/che_part_func.sdc $(PART_RTL) \
	  > $(PART_BUILD)/synth/synth.log 2>&1
	cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	cp flow/che_part/che_part.sdc $(PART_RESULTS)/1_2_yosys.sdc
	rm -f $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_synth.sdc

# Floorplan: outline, scan flops, SRAMs, taps, power grid
# Make does not see the hooks change, so every floorplan starts afresh.
part-floorplan:
	$(PART_FLOW) clean_floorplan clean_place
	$(PART_FLOW) floorplan

# Placement: first global placement, chains, pins, placement, repair
part-place:
	$(PART_FLOW) clean_place
	$(PART_FLOW) place

# Placed timing at the slow corner, func and mbist
part-timing:
	for mode in func mbist; do \
	  PART_MODE=$$mode PART_RESULTS=$(PART_RESULTS) $(LAYPNR) -threads $(PART_CORES) -exit flow/che_part/report_timing.tcl \
	    > $(PART_BUILD)/timing_$$mode.log 2>&1 || exit 1; \
	done

# Placed DEF for the early sign-off and the checks
part-def:
	PART_RESULTS=$(PART_RESULTS) PART_DEF=$(CURDIR)/$(PART_BUILD)/placed.def \
	  $(LAYPNR) -threads $(PART_CORES) -exit flow/che_part/write_def.tcl > $(PART_BUILD)/write_def.log 2>&1

part-early: part-def
	signoff run signoff/che_part.toml --early $(PART_BUILD)/placed.def

# Placement picture
part-picture:
	PART_DEF=$(CURDIR)/$(PART_BUILD)/placed.def PART_IMAGE=$(CURDIR)/$(PART_BUILD)/placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/che_part/picture.tcl > $(PART_BUILD)/picture.log 2>&1

# Floorplan and scan targets on the placed DEF, or on the routed one with
# PART_CHECK_DEF=$(PART_BUILD)/final/che_part.def
PART_CHECK_DEF ?= $(PART_BUILD)/placed.def
part-check:
	PART_DEF=$(CURDIR)/$(PART_CHECK_DEF) $(OPENROAD) -exit flow/check_floorplan.tcl

# Clock tree, timing repair at both corners
part-cts:
	$(PART_LATE_FLOW) clean_cts
	$(PART_LATE_FLOW) do-cts

# Global and detailed routing
part-route:
	$(PART_LATE_FLOW) clean_route
	$(PART_LATE_FLOW) do-route

# Finish: fill, final report and GDS, then the hand-off files
# part-eco replaces the hand-off files with those of its own variant.
PART_FINAL := $(PART_BUILD)/final
part-final:
	$(PART_LATE_FLOW) clean_finish
	$(PART_LATE_FLOW) do-finish
	$(PART_LATE_FLOW) do-gds
	mkdir -p $(PART_FINAL)
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL)/che_part.def
	cp $(PART_RESULTS)/6_final.gds $(PART_FINAL)/che_part.gds
	cp $(PART_RESULTS)/6_final.v $(PART_FINAL)/che_part.v
	cp $(PART_RESULTS)/6_final.spef $(PART_FINAL)/che_part.spef

# Setup repair on the routed layout, in a flow variant of its own
# eco.tcl repairs and routes again; the flow's finish stages then write
# 6_final.* and the GDS of that variant. A run that stops early writes
# no database, which test -f catches.
PART_ECO_RESULTS := $(CURDIR)/$(PART_BUILD)/results/asap7/che_part/eco
PART_ECO_FLOW = $(PART_LATE_FLOW) FLOW_VARIANT=eco

$(PART_ECO_RESULTS)/5_route.odb: $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef flow/che_part/eco.tcl flow/che_part/leakage.tcl flow/che_part/edge_buffers.tcl
	mkdir -p $(PART_ECO_RESULTS)
	rm -f $@
	ECO_INPUT=$(PART_RESULTS) $(PART_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/che_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@
	cp $(PART_RESULTS)/6_final.sdc $(PART_ECO_RESULTS)/5_route.sdc

$(PART_ECO_RESULTS)/6_final.gds: $(PART_ECO_RESULTS)/5_route.odb
	$(PART_ECO_FLOW) do-finish
	$(PART_ECO_FLOW) do-gds

part-eco: $(PART_ECO_RESULTS)/6_final.gds
	mkdir -p $(PART_FINAL)
	cp $(PART_ECO_RESULTS)/6_final.def $(PART_FINAL)/che_part.def
	cp $(PART_ECO_RESULTS)/6_final.gds $(PART_FINAL)/che_part.gds
	cp $(PART_ECO_RESULTS)/6_final.v $(PART_FINAL)/che_part.v
	cp $(PART_ECO_RESULTS)/6_final.spef $(PART_FINAL)/che_part.spef

# Results that the views, clocks and timing reports read: the ECO's
# PART_LAST_RESULTS=$(PART_RESULTS) reads the flow's own, and earlier
# stages for part-clocks.
PART_LAST_RESULTS ?= $(PART_ECO_RESULTS)

# Views for the top from the final layout: LEF, and Liberty at each corner
# in a session of its own
PART_VIEWS   := $(PART_BUILD)/views
PART_CORNERS ?= SS TT FF
part-views:
	mkdir -p $(PART_VIEWS)
	for corner in $(PART_CORNERS); do \
	  PART_ODB=$(PART_LAST_RESULTS)/6_final.odb PART_SDC=constraints/che_part_func.sdc \
	    PART_CORNER=$$corner PART_VIEWS=$(CURDIR)/$(PART_VIEWS) \
	    $(LAYPNR) -threads $(PART_CORES) -exit flow/che_part/write_views.tcl \
	    > $(PART_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done

# Clock insertion delay and skew at SS and FF, from a stage's database
PART_CLOCK_STAGE ?= 6_final
part-clocks:
	for corner in SS FF; do \
	  CLOCK_DB=$(PART_LAST_RESULTS)/$(PART_CLOCK_STAGE).odb CLOCK_SDC=constraints/che_part_func.sdc \
	    CLOCK_CORNER=$$corner CLOCK_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	    CLOCK_REPORT=$(CURDIR)/$(PART_BUILD)/clocks_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	    $(LAYPNR) -threads $(PART_CORES) -exit flow/report_clocks.tcl > $(PART_BUILD)/clocks_$$corner.log 2>&1 || exit 1; \
	  cat $(PART_BUILD)/clocks_$$corner.rpt; \
	done

# Routed timing at SS and FF in every mode, from the final database and its
# extracted parasitics; the slack check reads every report.
PART_FINAL_MODES   ?= func mbist shift
PART_FINAL_CORNERS ?= SS FF
part-final-timing:
	for mode in $(PART_FINAL_MODES); do \
	  for corner in $(PART_FINAL_CORNERS); do \
	    FINAL_ODB=$(PART_LAST_RESULTS)/6_final.odb FINAL_SPEF=$(PART_LAST_RESULTS)/6_final.spef \
	      FINAL_SDC=constraints/che_part_$$mode.sdc FINAL_CORNER=$$corner \
	      FINAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib FLOW_HOME=$(FLOW_HOME) \
	      $(LAYPNR) -threads $(PART_CORES) -exit flow/report_final_timing.tcl \
	      > $(PART_BUILD)/final_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	$(PYTHON) flow/check_slack.py $(foreach mode,$(PART_FINAL_MODES),$(foreach corner,$(PART_FINAL_CORNERS),$(PART_BUILD)/final_timing_$(mode)_$(corner).log))

# Floorplan and scan targets on the routed DEF
part-check-final:
	$(MAKE) --no-print-directory part-check PART_CHECK_DEF=$(PART_FINAL)/che_part.def
