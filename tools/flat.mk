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

.PHONY: flat-inputs flat-timing flat-timing-placed power-bench power-ratio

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
	$(PYTHON) flow/flat_summary.py $(FLAT_BUILD)/timing "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	  | tee $(FLAT_BUILD)/timing/summary.txt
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
POWER_PART_SPEF    ?= $(BUILD)/che_part/results/asap7/che_part/base/6_final.spef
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

$(POWER_BENCH): $(POWER_PART_NETLIST) flow/power_bench.py flow/power_window.sv flow/power_main.cpp \
                $(wildcard rtl/*.sv tb/*.sv)
	mkdir -p $(POWER_BUILD)
	$(PYTHON) flow/power_bench.py --out $(POWER_BUILD) --library-dir $(POWER_LIBRARIES) \
	  --part-netlist $(POWER_PART_NETLIST) --instance $(POWER_INSTANCE)
	$(POWER_PIN) verilator --cc --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore \
	  --threads $(POWER_THREADS) --Mdir $(POWER_BUILD)/obj \
	  --top-module power_window -o power_bench -f $(POWER_BUILD)/files.f $(CURDIR)/flow/power_main.cpp \
	  > $(POWER_BUILD)/build.log 2>&1 || { tail -n 20 $(POWER_BUILD)/build.log; exit 1; }
	$(POWER_PIN) $(MAKE) -C $(POWER_BUILD)/obj -f Vpower_window.mk -j $(POWER_THREADS) \
	  >> $(POWER_BUILD)/build.log 2>&1 || { tail -n 20 $(POWER_BUILD)/build.log; exit 1; }

power-bench: $(POWER_BENCH)

# One run: the simulation, with one SAIF file a window
# Bench errors do not stop the run, so that a netlist that differs from the
# RTL still gives its activity; the log keeps them.
$(POWER_BUILD)/%.log: $(POWER_BENCH)
	mkdir -p $(POWER_BUILD)/saif
	rm -f $(POWER_BUILD)/saif/$*_*.saif
	$(POWER_PIN) $(POWER_BENCH) $(POWER_RUN_$*) $(POWER_WINDOWS) +period_ns=0.7407 +verilator+error+limit+1000000 \
	  +saif_prefix=$(POWER_BUILD)/saif/$* +saif_scope=power_window.tb.dut.$(POWER_INSTANCE) \
	  > $@.part 2>&1 || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

# The price of each window: cell pins take their nets' activity
$(POWER_BUILD)/%.tsv: $(POWER_BUILD)/%.log flow/power_pins.py flow/power_report.tcl
	mkdir -p $(POWER_BUILD)/pins
	rm -f $(POWER_BUILD)/pins/$*_*.saif
	for saif in $(POWER_BUILD)/saif/$*_*.saif; do \
	  $(POWER_PIN) $(PYTHON) flow/power_pins.py --netlist $(POWER_PART_NETLIST) \
	    --scope TOP/power_window/tb/dut/$(POWER_INSTANCE) \
	    --input $$saif --output $(POWER_BUILD)/pins/$$(basename $$saif) || exit 1; \
	done
	FLOW_HOME=$(FLOW_HOME) POWER_DESIGN=che_part POWER_SCOPE=TOP/power_window/tb/dut/$(POWER_INSTANCE) \
	  POWER_NETLIST=$(POWER_PART_NETLIST) POWER_SPEF=$(POWER_PART_SPEF) POWER_OUT=$@ \
	  POWER_SAIF_PREFIX=$(POWER_BUILD)/pins/$* \
	  $(POWER_PIN) $(LAYPNR) -threads $(POWER_THREADS) -exit flow/power_report.tcl > $(POWER_BUILD)/$*_report.log 2>&1 \
	  || { grep -h "POWER FAIL\|Error" $(POWER_BUILD)/$*_report.log; rm -f $@; exit 1; }

.PRECIOUS: $(POWER_BUILD)/%.log

power-ratio: $(POWER_BUILD)/full.tsv $(POWER_BUILD)/partial.tsv $(POWER_BUILD)/idle.tsv
	$(PYTHON) flow/power_ratio.py --folder $(POWER_BUILD) --covers "$(POWER_COVERS)" \
	  > $(POWER_BUILD)/summary.txt; status=$$?; cat $(POWER_BUILD)/summary.txt; exit $$status
