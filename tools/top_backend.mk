# ---------------------------------------------------------------------------
# top_backend.mk
# Clock tree, routing and final layout of the top
# ---------------------------------------------------------------------------
# Runs the OpenROAD flow scripts on laypnr from the placed top (top.mk's
# TOP_FLOW), with the hooks and settings of flow/nefta_che/backend.mk.

TOP_FINAL ?= $(TOP_BUILD)/final

.PHONY: top-cts top-route top-final top-eco top-final-timing

# Scan chains are stitched at placement; the tree and repair come here.
top-cts:
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) cts

# Global and detailed routing, fill cells
top-route:
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) route

# Final report, DEF, netlist and merged GDS, copied under the names that
# the sign-off configuration gives
top-final:
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) finish
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/nefta_che.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/nefta_che.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/nefta_che.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/nefta_che.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/nefta_che.sdc

# Hold padding off the failing port paths, in a flow variant of its own
# eco.tcl repairs and routes again, eco_hold.tcl then steps the RE input
# buffers' thresholds on its extracted wires; the flow's finish stages write
# 6_final.* and the GDS of that variant, which replace the hand-off
# files. A run that stops early writes no database, which test -f catches.
TOP_ECO_RESULTS := $(CURDIR)/$(TOP_BUILD)/results/asap7/nefta_che/eco
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/nefta_che/eco.tcl \
                                  flow/nefta_che/eco_hold.tcl flow/nefta_che/geometry.tcl
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $@
	ECO_INPUT=$(TOP_RESULTS) $(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nefta_che/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nefta_che/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
	  || { rm -f $@; exit 1; }
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	$(TOP_ECO_FLOW) do-finish
	$(TOP_ECO_FLOW) do-gds

top-eco: $(TOP_ECO_RESULTS)/6_final.gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_FINAL)/nefta_che.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_FINAL)/nefta_che.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_FINAL)/nefta_che.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_FINAL)/nefta_che.spef
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_FINAL)/nefta_che.sdc

# Results that the timing report and the equivalence check read: the
# ECO's; TOP_LAST_RESULTS=$(TOP_RESULTS) reads the flow's own.
TOP_LAST_RESULTS ?= $(TOP_ECO_RESULTS)

# Routed timing at SS and FF in every mode, with the partition's Liberty
# view of each corner; the slack check reads every report.
TOP_FINAL_MODES   ?= func mbist shift
TOP_FINAL_CORNERS ?= SS FF
top-final-timing:
	for mode in $(TOP_FINAL_MODES); do \
	  for corner in $(TOP_FINAL_CORNERS); do \
	    FINAL_ODB=$(TOP_LAST_RESULTS)/6_final.odb FINAL_SPEF=$(TOP_LAST_RESULTS)/6_final.spef \
	      FINAL_SDC=constraints/nefta_che_$$mode.sdc FINAL_CORNER=$$corner \
	      FINAL_LIBS=$(CURDIR)/$(TOP_PART_VIEWS)/che_part_$$corner.lib FLOW_HOME=$(FLOW_HOME) \
	      $(LAYPNR) -threads 4 -exit flow/report_final_timing.tcl \
	      > $(TOP_BUILD)/final_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	$(PYTHON) flow/check_slack.py $(foreach mode,$(TOP_FINAL_MODES),$(foreach corner,$(TOP_FINAL_CORNERS),$(TOP_BUILD)/final_timing_$(mode)_$(corner).log))

# ---------------------------------------------------------------------------
# Supply sources for sign-off
# ---------------------------------------------------------------------------
# The bump landings on the final layout's M9 straps, as the [power] table
# that signoff/nefta_che.toml includes. top-bumps fails when the committed
# table is not what the layout gives; top-bumps-update rewrites it.
TOP_BUMPS       ?= signoff/nefta_che.bumps.toml
TOP_BUMPS_BUILD ?= $(TOP_BUILD)/bumps/nefta_che.bumps.toml

.PHONY: top-bumps top-bumps-update
$(TOP_BUMPS_BUILD): $(TOP_FINAL)/nefta_che.def flow/nefta_che/write_bumps.tcl flow/nefta_che/bumps.tcl flow/nefta_che/geometry.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS_DIR=$(CURDIR)/$(TOP_PART_VIEWS) \
	  TOP_DEF=$(CURDIR)/$(TOP_FINAL)/nefta_che.def TOP_BUMPS_TOML=$(CURDIR)/$@.new \
	  NEFTA_FLOW_DIR=$(CURDIR)/flow/nefta_che \
	  $(OPENROAD) -threads 4 -exit flow/nefta_che/write_bumps.tcl > $(dir $@)/write_bumps.log 2>&1
	tail -n 2 $(dir $@)/write_bumps.log
	mv $@.new $@

top-bumps: $(TOP_BUMPS_BUILD)
	@if cmp -s $(TOP_BUMPS_BUILD) $(TOP_BUMPS); then \
	  echo "top-bumps: $(TOP_BUMPS) matches the final layout"; \
	else \
	  echo "top-bumps: $(TOP_BUMPS) differs from the final layout's bump landings; run make top-bumps-update"; \
	  exit 1; \
	fi

top-bumps-update: $(TOP_BUMPS_BUILD)
	cp $(TOP_BUMPS_BUILD) $(TOP_BUMPS)

# ---------------------------------------------------------------------------
# Drop of the final grid
# ---------------------------------------------------------------------------
# The project's own drop check of the routed top, with each partition's
# current spread over its supply pins (flow/nefta_che/top_ir.tcl says why).
# TOP_IR_LOAD_SCALE=5 is the bad-input run that must fail.
TOP_IR_DIR ?= $(TOP_BUILD)/top_ir
.PHONY: top-ir
top-ir:
	mkdir -p $(TOP_IR_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS_DIR=$(CURDIR)/$(TOP_PART_VIEWS) \
	  TOP_ODB=$(TOP_LAST_RESULTS)/6_final.odb TOP_SPEF=$(TOP_LAST_RESULTS)/6_final.spef \
	  TOP_IR_DIR=$(CURDIR)/$(TOP_IR_DIR) NEFTA_FLOW_DIR=$(CURDIR)/flow/nefta_che \
	  $(LAYPNR) -threads 4 -exit flow/nefta_che/top_ir.tcl > $(TOP_IR_DIR)/top_ir.log 2>&1; \
	  status=$$?; grep -E "^(Loads|VDD|VSS|TOP IR)" $(TOP_IR_DIR)/top_ir.log; exit $$status
