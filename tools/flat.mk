# ---------------------------------------------------------------------------
# flat.mk
# Flat timing and power-ratio targets
# ---------------------------------------------------------------------------
# laypnr times the hierarchy and prices the activity; poppy builds the
# gate-level bench that gives it.

BUILD     ?= build
LAYPNR    ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= /usr/bin/python3

FLAT_BUILD   ?= $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_MODES   ?= func mbist shift
FLAT_CORNERS ?= SS FF
FLAT_SCOPES  ?= flat top part

# Final netlists and parasitics of both levels
FLAT_TOP_FINAL    ?= $(BUILD)/nefta_che/final
FLAT_PART_FINAL   ?= $(BUILD)/che_part/final
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_FINAL)/nefta_che.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_FINAL)/nefta_che.spef
FLAT_PART_NETLIST ?= $(FLAT_PART_FINAL)/che_part.v
FLAT_PART_SPEF    ?= $(FLAT_PART_FINAL)/che_part.spef
FLAT_PART_VIEWS   ?= $(BUILD)/che_part/views
FLAT_CLOCKS       ?= propagated

# Placed stand-ins: netlists and estimated SPEF from the placed databases
FLAT_PLACED   := $(FLAT_BUILD)/placed
PART_PLACED   ?= $(BUILD)/che_part/results/asap7/che_part/base/3_place.odb
TOP_PLACED    ?= $(BUILD)/nefta_che/results/asap7/nefta_che/base/3_place.odb

.PHONY: flat-inputs flat-timing flat-timing-placed power-bench power-ratio power-bench-top power-ratio-top

flat-inputs:
	mkdir -p $(FLAT_PLACED)
	FLOW_HOME=$(FLOW_HOME) FLAT_INPUT_ODB=$(PART_PLACED) \
	  FLAT_INPUT_NETLIST=$(FLAT_PLACED)/che_part.v FLAT_INPUT_SPEF=$(FLAT_PLACED)/che_part.spef \
	  $(LAYPNR) -threads $(FLAT_THREADS) -exit flow/flat_inputs.tcl > $(FLAT_PLACED)/che_part.log 2>&1
	FLOW_HOME=$(FLOW_HOME) FLAT_INPUT_ODB=$(TOP_PLACED) \
	  FLAT_INPUT_NETLIST=$(FLAT_PLACED)/nefta_che.v FLAT_INPUT_SPEF=$(FLAT_PLACED)/nefta_che.spef \
	  $(LAYPNR) -threads $(FLAT_THREADS) -exit flow/flat_inputs.tcl > $(FLAT_PLACED)/nefta_che.log 2>&1

# One session a scope, mode and corner
define flat_timing_runs
	mkdir -p $(FLAT_BUILD)/timing
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    for scope in $(FLAT_SCOPES); do \
	      log=$(FLAT_BUILD)/timing/$${scope}_$${mode}_$${corner}.log; \
	      FLOW_HOME=$(FLOW_HOME) FLAT_SCOPE=$$scope FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	        FLAT_OUT_DIR=$(FLAT_BUILD)/timing FLAT_CLOCKS=$(FLAT_CLOCKS) \
	        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	        FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	        FLAT_PART_VIEWS=$(FLAT_PART_VIEWS) \
	        $(LAYPNR) -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $$log 2>&1 \
	        || { grep -h "FLAT FAIL\|Error" $$log; exit 1; }; \
	    done; \
	  done; \
	done
	status=0; \
	$(PYTHON) flow/flat_summary.py $(FLAT_BUILD)/timing "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	  > $(FLAT_BUILD)/timing/summary.txt || status=$$?; \
	cat $(FLAT_BUILD)/timing/summary.txt; \
	exit $$status
endef

flat-timing:
	$(flat_timing_runs)

# Until the final files exist: placed netlists, estimated SPEF, ideal clocks
flat-timing-placed: FLAT_CLOCKS = ideal
flat-timing-placed: FLAT_TOP_NETLIST = $(FLAT_PLACED)/nefta_che.v
flat-timing-placed: FLAT_TOP_SPEF = $(FLAT_PLACED)/nefta_che.spef
flat-timing-placed: FLAT_PART_NETLIST = $(FLAT_PLACED)/che_part.v
flat-timing-placed: FLAT_PART_SPEF = $(FLAT_PLACED)/che_part.spef
flat-timing-placed: flat-inputs
	$(flat_timing_runs)

# ---------------------------------------------------------------------------
# Power ratios
# ---------------------------------------------------------------------------
# The bench's three runs on a gate-level bench, each to the end of one slot,
# with one SAIF file a window of the nets of one partition instance; its
# cell pins take their nets' activity, and laypnr prices the windows at SS.

POWER_BUILD        ?= $(FLAT_BUILD)/power
POWER_PART_NETLIST ?= $(FLAT_PART_NETLIST)
# The final netlist with its own SPEF (the ECO stage writes both)
POWER_PART_SPEF    ?= $(FLAT_PART_SPEF)
POWER_INSTANCE     ?= u_part0
POWER_LIBRARIES    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_BENCH        := $(POWER_BUILD)/obj/power_bench

# Two threads, pinned, beside a sign-off run
POWER_CPUS    ?= 2,3
POWER_THREADS ?= 2
POWER_PIN     := taskset -c $(POWER_CPUS)

# Eight 20,000-cycle windows at each eighth of a 675,000-cycle slot
POWER_WINDOWS ?= +power_windows=8 +power_window_cycles=20000 +power_slot_cycles=675000 \
                 +slot_cycles=675000 +timeout_cycles=3000000

# Full load is one unit of two iterations: with one lane a slot holds one
# DMRS symbol, and a second unit does not finish within the slot.
POWER_RUN_full    := +test=workload +case=strong_neighbour
POWER_RUN_partial := +test=partial +case=partial_load
POWER_RUN_idle    := +test=idle
POWER_COVERS      ?= standard cells of $(POWER_INSTANCE) only, netlist $(POWER_PART_NETLIST); \
                     other partitions and the top as RTL, not priced

# Bench build: folder, bench options, extra Verilator options
define power_bench_build
	mkdir -p $(1)
	$(PYTHON) flow/power_bench.py --out $(1) --library-dir $(POWER_LIBRARIES) $(2)
	$(POWER_PIN) verilator --cc --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore $(3) \
	  --threads $(POWER_THREADS) --Mdir $(1)/obj \
	  --top-module power_window -o power_bench -f $(1)/files.f $(CURDIR)/flow/power_main.cpp \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	$(POWER_PIN) $(MAKE) -C $(1)/obj -f Vpower_window.mk -j $(POWER_THREADS) \
	  >> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# One run: folder, run name, SAIF scope
# Bench errors do not stop the run, so that a netlist that differs from the
# RTL still gives its activity; the log keeps them.
define power_simulation
	mkdir -p $(1)/saif
	rm -f $(1)/saif/$(2)_*.saif
	$(POWER_PIN) $(1)/obj/power_bench $(POWER_RUN_$(2)) $(POWER_WINDOWS) +period_ns=0.7407 +verilator+error+limit+1000000 \
	  +saif_prefix=$(1)/saif/$(2) +saif_scope=$(3) \
	  > $(1)/$(2).log.part 2>&1 || { tail -n 5 $(1)/$(2).log.part; exit 1; }
	mv $(1)/$(2).log.part $(1)/$(2).log
endef

# Window prices: folder, run name, design, netlist, SPEF, SAIF scope with /,
# Liberty view of the partition for the top
# Cell pins take their nets' activity, then laypnr prices each window.
define power_pricing
	mkdir -p $(1)/pins
	rm -f $(1)/pins/$(2)_*.saif
	for saif in $(1)/saif/$(2)_*.saif; do \
	  $(POWER_PIN) $(PYTHON) flow/power_pins.py --netlist $(4) --scope $(6) \
	    --input $$saif --output $(1)/pins/$$(basename $$saif) || exit 1; \
	done
	FLOW_HOME=$(FLOW_HOME) POWER_DESIGN=$(3) POWER_SCOPE=$(6) POWER_PART_VIEW=$(7) \
	  POWER_NETLIST=$(4) POWER_SPEF=$(5) POWER_OUT=$(1)/$(2).tsv \
	  POWER_SAIF_PREFIX=$(1)/pins/$(2) \
	  $(POWER_PIN) $(LAYPNR) -threads $(POWER_THREADS) -exit flow/power_report.tcl > $(1)/$(2)_report.log 2>&1 \
	  || { grep -h "POWER FAIL\|Error" $(1)/$(2)_report.log; rm -f $(1)/$(2).tsv; exit 1; }
endef

$(POWER_BENCH): $(POWER_PART_NETLIST) flow/power_bench.py flow/power_window.sv flow/power_main.cpp \
                $(wildcard rtl/*.sv tb/*.sv)
	$(call power_bench_build,$(POWER_BUILD),--part-netlist $(POWER_PART_NETLIST) --instance $(POWER_INSTANCE))

power-bench: $(POWER_BENCH)

$(POWER_BUILD)/%.log: $(POWER_BENCH)
	$(call power_simulation,$(POWER_BUILD),$*,power_window.tb.dut.$(POWER_INSTANCE))

$(POWER_BUILD)/%.tsv: $(POWER_BUILD)/%.log flow/power_pins.py flow/power_report.tcl
	$(call power_pricing,$(POWER_BUILD),$*,che_part,$(POWER_PART_NETLIST),$(POWER_PART_SPEF),TOP/power_window/tb/dut/$(POWER_INSTANCE),)

.PRECIOUS: $(POWER_BUILD)/%.log

power-ratio: $(POWER_BUILD)/full.tsv $(POWER_BUILD)/partial.tsv $(POWER_BUILD)/idle.tsv
	$(PYTHON) flow/power_ratio.py --folder $(POWER_BUILD) --covers "$(POWER_COVERS)" \
	  > $(POWER_BUILD)/summary.txt; status=$$?; cat $(POWER_BUILD)/summary.txt; exit $$status

# ---------------------------------------------------------------------------
# Power ratios of the block
# ---------------------------------------------------------------------------
# A second bench runs the routed top netlist with the eight partitions in
# RTL, and its windows price the top's own cells. The partition's Liberty
# view makes each partition a macro, which the standard-cell sum leaves
# out. The partitions' figures are the tables of power-ratio.

POWER_TOP_BUILD        ?= $(FLAT_BUILD)/power_top
POWER_TOP_NETLIST      ?= $(FLAT_TOP_NETLIST)
POWER_TOP_SPEF         ?= $(FLAT_TOP_SPEF)
POWER_TOP_PART_VIEW    ?= $(FLAT_PART_VIEWS)/che_part_SS.lib
POWER_PART_FOLDER      ?= $(POWER_BUILD)
POWER_INPUTS           := $(POWER_TOP_BUILD)/inputs
POWER_TOP_BENCH        := $(POWER_TOP_BUILD)/obj/power_bench

# Verilator 5.046 stops with an internal error (V3Localize, "AstVarRef not
# under function", at a forked AXI write of the bench) when the top
# netlist's nets are traced; without its gate optimisation it does not.
POWER_TOP_VERILATOR ?= -fno-gate

# Partition enable mask of each run's case: strong_neighbour enables all
# eight, partial_load 0x33 (partitions 0, 1, 4 and 5), idle none.
POWER_ENABLE ?= full=0xff partial=0x33 idle=0x00

POWER_BLOCK_COVERS ?= standard cells of the top, netlist $(POWER_INPUTS)/nefta_che.v, and of eight \
                      partitions from the tables of u_part0 in $(POWER_PART_FOLDER)

# Inputs copied aside with their dates, since the layouts are rebuilt
# while the runs go on
$(POWER_INPUTS)/nefta_che.v: $(POWER_TOP_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@

$(POWER_INPUTS)/nefta_che.spef: $(POWER_TOP_SPEF)
	mkdir -p $(@D)
	cp -p $< $@

$(POWER_INPUTS)/che_part_SS.lib: $(POWER_TOP_PART_VIEW)
	mkdir -p $(@D)
	cp -p $< $@

$(POWER_TOP_BENCH): $(POWER_INPUTS)/nefta_che.v flow/power_bench.py flow/power_window.sv flow/power_main.cpp \
                    $(wildcard rtl/*.sv tb/*.sv)
	$(call power_bench_build,$(POWER_TOP_BUILD),--top-netlist $(POWER_INPUTS)/nefta_che.v,$(POWER_TOP_VERILATOR))

power-bench-top: $(POWER_TOP_BENCH)

$(POWER_TOP_BUILD)/%.log: $(POWER_TOP_BENCH)
	$(call power_simulation,$(POWER_TOP_BUILD),$*,power_window.tb.dut)

$(POWER_TOP_BUILD)/%.tsv: $(POWER_TOP_BUILD)/%.log $(POWER_INPUTS)/nefta_che.spef $(POWER_INPUTS)/che_part_SS.lib \
                          flow/power_pins.py flow/power_report.tcl
	$(call power_pricing,$(POWER_TOP_BUILD),$*,nefta_che,$(POWER_INPUTS)/nefta_che.v,$(POWER_INPUTS)/nefta_che.spef,TOP/power_window/tb/dut,$(POWER_INPUTS)/che_part_SS.lib)

.PRECIOUS: $(POWER_TOP_BUILD)/%.log

# Block: the top's tables here, the partition's from power-ratio
power-ratio-top: $(POWER_TOP_BUILD)/full.tsv $(POWER_TOP_BUILD)/partial.tsv $(POWER_TOP_BUILD)/idle.tsv \
                 $(POWER_PART_FOLDER)/full.tsv $(POWER_PART_FOLDER)/partial.tsv $(POWER_PART_FOLDER)/idle.tsv
	$(PYTHON) flow/power_ratio.py --folder $(POWER_TOP_BUILD) --part-folder $(POWER_PART_FOLDER) \
	  --enable "$(POWER_ENABLE)" --covers "$(POWER_BLOCK_COVERS)" \
	  > $(POWER_TOP_BUILD)/summary.txt; status=$$?; cat $(POWER_TOP_BUILD)/summary.txt; exit $$status
