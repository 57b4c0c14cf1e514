# ---------------------------------------------------------------------------
# equivalence.mk
# Equivalence of the routed netlists to the RTL
# ---------------------------------------------------------------------------
# Only exit 0 passes: a real fault can also end as 2, no answer.

EQCHECK ?= eqcheck

# Work folders
# eqcheck refuses a path through a symbolic link, and build is one.
EQ_ROOT := $(or $(realpath $(BUILD)),$(CURDIR)/$(BUILD))/eqcheck

# Libraries, as tools/synth.tcl reads them, the SRAM last
EQ_LIB_DIR    := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQ_LIB_GROUPS := AO INVBUF OA SIMPLE
EQ_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(foreach group,$(EQ_LIB_GROUPS),$(firstword $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib

# Cells without logic, which the timing libraries lack
EQ_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# Held inputs: functional mode, no shift
EQ_CONSTANTS := {scan_en: 0, test_mode: 0}

# Values that the RTL leaves open
# free: the netlist has to agree whatever an x of the RTL holds, the
# stricter claim. Where the findings name x and free fails, dont_care lets
# any value pass, and the pass line says so.
EQ_GOLDEN_X := free

# Flow stage whose database is checked: the last one
EQ_STAGE ?= 6_final

# Budgets: wall time in seconds, threads
# The partition of about 120,000 cells proves whole in about a minute and
# a half; the budget leaves room for a larger RTL.
EQ_WALL    := 1200
EQ_THREADS := 4

# Partition: routed, scan flops swapped in and chains stitched
# The chains drive scan_out, which the RTL ties low: these ports leave the
# reference and the netlist copy.
part-equiv: EQ_LEVEL      := che_part
part-equiv: EQ_WORK       := $(EQ_ROOT)/che_part
part-equiv: EQ_SYNTH      := $(PART_NETLIST)
part-equiv: EQ_SDC        := constraints/che_part_func.sdc
part-equiv: EQ_RTL        := $(PART_RTL)
part-equiv: EQ_ODB        := $(PART_LAST_RESULTS)/$(EQ_STAGE).odb
part-equiv: EQ_SCAN_PORTS := scan_out
part-equiv: EQ_BOXES      :=
part-equiv: EQ_CLOCKS     := 'clk'
part-equiv: EQ_EXTRA      :=

# Top: routed, the partition a black box on both sides
# The top's own flops join the chains after the last partition, so scan_out
# leaves the reference and the netlist copy, as at the partition.
# Two clocks need control_rule off, which leaves glitches and crossings unchecked.
top-equiv: EQ_LEVEL      := nefta_che
top-equiv: EQ_WORK       := $(EQ_ROOT)/nefta_che
top-equiv: EQ_SYNTH      := $(TOP_NETLIST)
top-equiv: EQ_SDC        := $(TOP_SYNTH_SDC)
top-equiv: EQ_RTL        := $(TOP_RTL)
top-equiv: EQ_ODB         = $(TOP_LAST_RESULTS)/$(EQ_STAGE).odb
top-equiv: EQ_SCAN_PORTS := scan_out
top-equiv: EQ_BOXES      := --blackbox che_part
top-equiv: EQ_CLOCKS     := 'clk', 'aclk'
top-equiv: EQ_EXTRA      := "control_rule: off"

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: part-equiv top-equiv

part-equiv top-equiv:
	rm -rf $(EQ_WORK)/in
	mkdir -p $(EQ_WORK)/in

# Stages of a second synthesis, which has to give the flow's netlist
	$(GATESYN) tools/eqcheck_synth.tcl $(EQ_WORK)/in/stages $(EQ_LEVEL) $(EQ_WORK)/in/synth.v $(EQ_SDC) $(EQ_RTL) \
	  > $(EQ_WORK)/synth.log 2>&1
	cmp -s $(EQ_WORK)/in/synth.v $(EQ_SYNTH) || { echo "$(EQ_SYNTH) is not the netlist of the present RTL"; exit 1; }

# Reference
	$(GATESYN) ref --top $(EQ_LEVEL) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) \
	  $(addprefix --remove-port ,$(EQ_SCAN_PORTS)) --threads $(EQ_THREADS) \
	  -o $(EQ_WORK)/in/ref.v --findings $(EQ_WORK)/findings.txt $(EQ_RTL) > $(EQ_WORK)/ref.log 2>&1

# Laid-out netlist, and the copy without scan outputs or physical cells
	EQCHECK_ODB=$(EQ_ODB) EQCHECK_NETLIST=$(EQ_WORK)/placed.v EQCHECK_COPY=$(EQ_WORK)/in/net.v \
	  EQCHECK_REMOVE_PORTS="$(addsuffix *,$(EQ_SCAN_PORTS))" EQCHECK_PHYSICAL="$(EQ_PHYSICAL_CELLS)" \
	  $(LAYPNR) -threads $(EQ_THREADS) -exit tools/eqcheck_netlist.tcl > $(EQ_WORK)/netlist.log 2>&1

# Job file, as gatesyn help ref shows
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(EQ_LEVEL)'" \
	  "verilog_design2_top: '$(EQ_LEVEL)'" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQ_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: $(EQ_GOLDEN_X)" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "constants: $(EQ_CONSTANTS)" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL)" \
	  $(EQ_EXTRA) > $(EQ_WORK)/job.yaml

# Proof in the real folder, inputs one below; the exit code is the verdict
	cd $(EQ_WORK) && /usr/bin/time -v -o time.txt $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; \
	  grep -E 'Elapsed|Maximum resident' time.txt; \
	  echo "eqcheck $(EQ_LEVEL): exit $$status"; \
	  exit $$status
