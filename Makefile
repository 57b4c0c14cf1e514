# ---------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Nefta-CHE
# ---------------------------------------------------------------------------
PYTHON   ?= /usr/bin/python3
SIGNOFF  ?= signoff
BUILD    := build

# Tool-specific targets (synthesis, layout, simulation, equivalence)
-include tools/part.mk
-include tools/top.mk
-include tools/sim.mk
-include tools/equivalence.mk
-include tools/gate.mk
-include tools/flat.mk
-include tools/top_backend.mk

.PHONY: ci lock model test-model test-unit bench-own signoff-function signoff-function-part signoff-function-top

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
CI_STEPS ?= lock test-model test-unit bench-own signoff-function-part signoff-function-top xcheck \
            part-synth part-floorplan part-place part-slack part-def part-check part-vt part-early part-picture \
            part-cts part-route part-final part-eco part-views part-final-timing part-check-final part-clocks \
            part-flush \
            top-synth top-floorplan top-place top-slack top-check top-def top-early top-vt top-picture \
            top-cts top-route top-final top-eco top-bumps top-ir top-final-timing flat-timing top-flush part-bist-gate \
            part-equiv top-equiv

ci:
	CI_STEPS="$(CI_STEPS)" tests/run_ci.sh

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
lock:
	$(SIGNOFF) run signoff/nefta_che.toml --only lock --out $(BUILD)/signoff/lock

model:
	$(PYTHON) model/gen_vectors.py

test-model:
	$(PYTHON) -m pytest -q model

test-unit:
	tests/unit/run_all.sh

bench-own:
	tests/run_bench.sh --all

# ---------------------------------------------------------------------------
# Sign-off, function group
# ---------------------------------------------------------------------------
signoff-function: signoff-function-part signoff-function-top

signoff-function-part:
	$(SIGNOFF) run signoff/che_part.toml --only lock,design,bench --out $(BUILD)/signoff/che_part.function

signoff-function-top:
	$(SIGNOFF) run signoff/nefta_che.toml --only lock,design,bench --out $(BUILD)/signoff/nefta_che.function

# ---------------------------------------------------------------------------
# Threshold-voltage share of the placed cells
# ---------------------------------------------------------------------------
part-vt:
	$(PYTHON) flow/check_vt_share.py $(PART_BUILD)/placed.def

top-vt:
	$(PYTHON) flow/check_vt_share.py $(TOP_BUILD)/$(TOP_STAGE).def

# ---------------------------------------------------------------------------
# Placed slack at the slow corner
# ---------------------------------------------------------------------------
part-slack: part-timing
	$(PYTHON) flow/check_slack.py --setup-only $(PART_BUILD)/timing_func.log $(PART_BUILD)/timing_mbist.log

top-slack: top-timing
	$(PYTHON) flow/check_slack.py --setup-only $(TOP_BUILD)/timing.log

# ---------------------------------------------------------------------------
# Whole sign-off runs, recorded in runs/signoff.csv
# ---------------------------------------------------------------------------
# The partition's run needs most of the machine's memory: run one level at
# a time, with nothing else beside it.
SIGNOFF_JOBS ?= 4

signoff-part:
	$(SIGNOFF) run signoff/che_part.toml --record -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/nefta_che.toml --record -j $(SIGNOFF_JOBS)

# ---------------------------------------------------------------------------
# Every result from the committed files
# ---------------------------------------------------------------------------
# The CI steps build both levels to their routed views and time them flat;
# the power ratios and the whole sign-off runs follow. Each step runs even when
# an earlier one fails, and the run fails at the end if any did.
RESULT_STEPS ?= power-ratio power-ratio-top signoff-part signoff-top

.PHONY: results signoff-part signoff-top
results:
	status=0; \
	  $(MAKE) ci || status=1; \
	  CI_STEPS="$(RESULT_STEPS)" tests/run_ci.sh || status=1; \
	  exit $$status
