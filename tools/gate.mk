# ---------------------------------------------------------------------------
# gate.mk
# Gate-level scan flush and memory BIST targets
# ---------------------------------------------------------------------------
# poppy simulates the netlists in four states, from unknown, with the kit's
# cell models; laypnr writes a netlist from a placed database until the
# routed one exists. Verilator is not used: it took 6 to 22 minutes to build
# one partition netlist, and with the kit's flop models it moved each bit
# through about two flops a clock (2,175-flop chains flushed in 1,061 to
# 1,101 shifts).

BUILD     ?= build
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy
PYTHON    ?= /usr/bin/python3

GATE_BUILD ?= $(BUILD)/gate
GATE_CELLS := $(GATE_BUILD)/cells

# Two threads, pinned, beside the layout runs
GATE_CPUS    ?= 0,1
GATE_THREADS ?= 2

# Routed netlists once they exist, else netlists of the placed databases
GATE_PART_FINAL ?= $(BUILD)/che_part/final/che_part.v
GATE_TOP_FINAL  ?= $(BUILD)/nefta_che/final/nefta_che.v
GATE_PART_ODB   ?= $(BUILD)/che_part/results/asap7/che_part/base/3_place.odb
GATE_TOP_ODB    ?= $(BUILD)/nefta_che/results/asap7/nefta_che/base/3_place.odb
GATE_PART_NETLIST := $(or $(wildcard $(GATE_PART_FINAL)),$(GATE_BUILD)/placed/che_part.v)
GATE_TOP_NETLIST  := $(or $(wildcard $(GATE_TOP_FINAL)),$(GATE_BUILD)/placed/nefta_che.v)

# Simulation: no specify paths, zero delay
GATE_SIM = taskset -c $(GATE_CPUS) $(POPPY) sim --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
  --seed 1 -nospecify --timescale 1ns/1ps
GATE_LIBRARIES = -f $(GATE_CELLS)/cells.f
GATE_TRACE = $(PYTHON) tests/gate/chain_trace.py --cells $(GATE_CELLS) --cells tb
GATE_CHECK = tests/gate/check_log.sh

# Top bench and package only: both levels come as netlists
GATE_BENCH_SOURCES = rtl/che_pkg.sv tb/che_tb_pkg.sv $(filter-out tb/che_tb_pkg.sv,$(wildcard tb/*.sv))

# Core clock period of the top bench, ns
GATE_PERIOD_NS = 0.7407

.PHONY: part-flush part-flush-broken top-flush top-flush-broken part-bist-gate part-bist-gate-broken gate-all

gate-all: part-flush part-flush-broken top-flush top-flush-broken part-bist-gate part-bist-gate-broken

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
$(GATE_CELLS)/.done: tests/gate/cell_models.sh
	tests/gate/cell_models.sh $(GATE_CELLS)
	touch $@

$(GATE_BUILD)/placed/che_part.v: $(GATE_PART_ODB)
	mkdir -p $(dir $@)
	GATE_ODB=$< GATE_NETLIST=$@ taskset -c $(GATE_CPUS) $(LAYPNR) -threads $(GATE_THREADS) \
	  -exit tests/gate/write_netlist.tcl > $@.log 2>&1

$(GATE_BUILD)/placed/nefta_che.v: $(GATE_TOP_ODB)
	mkdir -p $(dir $@)
	GATE_ODB=$< GATE_NETLIST=$@ taskset -c $(GATE_CPUS) $(LAYPNR) -threads $(GATE_THREADS) \
	  -exit tests/gate/write_netlist.tcl > $@.log 2>&1

# Chain lengths and polarity, traced from the netlists
$(GATE_BUILD)/part/chains.txt: $(GATE_PART_NETLIST) $(GATE_CELLS)/.done tests/gate/chain_trace.py
	mkdir -p $(dir $@)
	$(GATE_TRACE) --top che_part --out $@ $(GATE_PART_NETLIST) > $(dir $@)trace.log || { cat $(dir $@)trace.log; exit 1; }
	cat $(dir $@)trace.log

$(GATE_BUILD)/top/chains.txt: $(GATE_TOP_NETLIST) $(GATE_PART_NETLIST) $(GATE_CELLS)/.done tests/gate/chain_trace.py
	mkdir -p $(dir $@)
	$(GATE_TRACE) --top nefta_che --out $@ $(GATE_TOP_NETLIST) $(GATE_PART_NETLIST) > $(dir $@)trace.log || { cat $(dir $@)trace.log; exit 1; }
	cat $(dir $@)trace.log

# Broken copies: a chain cut, two scan inputs swapped, an SRAM data bit tied
$(GATE_BUILD)/broken/che_part_cut.v $(GATE_BUILD)/broken/che_part_swap.v: $(GATE_BUILD)/broken/che_part_%.v: \
    $(GATE_PART_NETLIST) $(GATE_CELLS)/.done
	mkdir -p $(dir $@)
	$(PYTHON) tests/gate/break_chain.py --top che_part --cells $(GATE_CELLS) --cells tb --mode $* $(GATE_PART_NETLIST) $@

$(GATE_BUILD)/broken/che_part_sram.v: $(GATE_PART_NETLIST)
	mkdir -p $(dir $@)
	$(PYTHON) tests/gate/break_sram.py $(GATE_PART_NETLIST) $@

# ---------------------------------------------------------------------------
# Chain flush in shift mode, 100 MHz
# ---------------------------------------------------------------------------
GATE_PART_FLUSH = $(GATE_SIM) $(GATE_LIBRARIES) tb/fakeram_256x128.sv \
  tests/gate/scan_flush_checker.sv tests/gate/part_flush_tb.sv --top part_flush_tb
GATE_TOP_FLUSH = $(GATE_SIM) $(GATE_LIBRARIES) tb/fakeram_256x128.sv $(GATE_TOP_NETLIST) \
  tests/gate/scan_flush_checker.sv tests/gate/top_flush_tb.sv --top top_flush_tb

part-flush: $(GATE_BUILD)/part/chains.txt
	$(GATE_PART_FLUSH) $(GATE_PART_NETLIST) $$(cat $<) > $(GATE_BUILD)/part/flush.log 2>&1 || true
	grep -E '^che_part: chain' $(GATE_BUILD)/part/flush.log
	$(GATE_CHECK) $(GATE_BUILD)/part/flush.log "FLUSH PASS after [0-9]* shift cycles"

# The broken copies must fail the trace, and the flush with the intact lengths.
part-flush-broken: $(GATE_BUILD)/part/chains.txt $(GATE_BUILD)/broken/che_part_cut.v $(GATE_BUILD)/broken/che_part_swap.v
	for mode in cut swap; do \
	  if $(GATE_TRACE) --top che_part --out $(GATE_BUILD)/broken/chains_$$mode.txt \
	       $(GATE_BUILD)/broken/che_part_$$mode.v > $(GATE_BUILD)/broken/trace_$$mode.log; then \
	    echo "MISS trace passed on che_part_$$mode.v"; exit 1; \
	  fi; \
	  echo "FAILED AS EXPECTED trace of che_part_$$mode.v: $$(cat $(GATE_BUILD)/broken/trace_$$mode.log)"; \
	  $(GATE_PART_FLUSH) $(GATE_BUILD)/broken/che_part_$$mode.v $$(cat $<) \
	    > $(GATE_BUILD)/broken/flush_$$mode.log 2>&1; \
	  $(GATE_CHECK) --expect-fail $(GATE_BUILD)/broken/flush_$$mode.log "FLUSH PASS after [0-9]* shift cycles" || exit 1; \
	done

top-flush: $(GATE_BUILD)/top/chains.txt
	$(GATE_TOP_FLUSH) $(GATE_PART_NETLIST) $$(cat $<) > $(GATE_BUILD)/top/flush.log 2>&1 || true
	grep -E '^nefta_che: chain' $(GATE_BUILD)/top/flush.log
	$(GATE_CHECK) $(GATE_BUILD)/top/flush.log "FLUSH PASS after [0-9]* shift cycles"

top-flush-broken: $(GATE_BUILD)/top/chains.txt $(GATE_BUILD)/broken/che_part_cut.v
	$(GATE_TOP_FLUSH) $(GATE_BUILD)/broken/che_part_cut.v $$(cat $<) > $(GATE_BUILD)/broken/top_flush_cut.log 2>&1 || true
	$(GATE_CHECK) --expect-fail $(GATE_BUILD)/broken/top_flush_cut.log "FLUSH PASS after [0-9]* shift cycles"

# ---------------------------------------------------------------------------
# Memory BIST at speed
# ---------------------------------------------------------------------------
# The partition bench expects the named SRAM's bist_fail bit; the top bench
# (top and partitions as netlists) expects the named partition's result bit.
GATE_PART_BIST = $(GATE_SIM) $(GATE_LIBRARIES) tb/fakeram_256x128.sv tests/gate/part_bist_tb.sv --top part_bist_tb
GATE_TOP_BIST = $(GATE_SIM) $(GATE_LIBRARIES) $(GATE_BENCH_SOURCES) $(GATE_TOP_NETLIST) --top nefta_che_tb \
  +period_ns=$(GATE_PERIOD_NS)

# Stuck bits: SRAM, bit, value
GATE_STUCK_D2 = +stuck_inst=u_prof.u_sram_d2 +stuck_bit=5 +stuck_value=1
GATE_STUCK_TA = '+stuck_inst=gen_lane[0].u_lane.u_sram_ta' +stuck_bit=100 +stuck_value=0
GATE_STUCK_C1 = +stuck_inst=u_cov.u_sram_c1 +stuck_bit=127 +stuck_value=1
GATE_STUCK_PART3 = +stuck_inst=u_part3 +stuck_bit=17 +stuck_value=1

part-bist-gate: $(GATE_PART_NETLIST) $(GATE_TOP_NETLIST) $(GATE_CELLS)/.done
	mkdir -p $(GATE_BUILD)/bist
	$(GATE_PART_BIST) $(GATE_PART_NETLIST) > $(GATE_BUILD)/bist/part_clean.log 2>&1 || true
	$(GATE_PART_BIST) $(GATE_PART_NETLIST) $(GATE_STUCK_D2) > $(GATE_BUILD)/bist/part_stuck_d2.log 2>&1 || true
	$(GATE_PART_BIST) $(GATE_PART_NETLIST) $(GATE_STUCK_TA) > $(GATE_BUILD)/bist/part_stuck_ta.log 2>&1 || true
	$(GATE_PART_BIST) $(GATE_PART_NETLIST) $(GATE_STUCK_C1) > $(GATE_BUILD)/bist/part_stuck_c1.log 2>&1 || true
	$(GATE_TOP_BIST) $(GATE_PART_NETLIST) +test=bist > $(GATE_BUILD)/bist/top_clean.log 2>&1 || true
	$(GATE_TOP_BIST) $(GATE_PART_NETLIST) +test=bist_stuck $(GATE_STUCK_PART3) > $(GATE_BUILD)/bist/top_stuck.log 2>&1 || true
	grep -h -E '^BIST done|BIST_RESULT' $(GATE_BUILD)/bist/*.log
	status=0; \
	for run in part_clean part_stuck_d2 part_stuck_ta part_stuck_c1; do \
	  $(GATE_CHECK) $(GATE_BUILD)/bist/$$run.log "BIST PASS" || status=1; \
	done; \
	for run in top_clean top_stuck; do \
	  $(GATE_CHECK) $(GATE_BUILD)/bist/$$run.log "BENCH PASS" || status=1; \
	done; \
	exit $$status

# A netlist with one SRAM write-data bit tied high must fail the clean runs.
part-bist-gate-broken: $(GATE_BUILD)/broken/che_part_sram.v $(GATE_TOP_NETLIST) $(GATE_CELLS)/.done
	$(GATE_PART_BIST) $< > $(GATE_BUILD)/broken/part_bist_sram.log 2>&1 || true
	$(GATE_TOP_BIST) $< +test=bist > $(GATE_BUILD)/broken/top_bist_sram.log 2>&1 || true
	$(GATE_CHECK) --expect-fail $(GATE_BUILD)/broken/part_bist_sram.log "BIST PASS"
	$(GATE_CHECK) --expect-fail $(GATE_BUILD)/broken/top_bist_sram.log "BENCH PASS"
