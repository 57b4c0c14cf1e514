# ---------------------------------------------------------------------------
# sim.mk
# Four-state simulation targets
# ---------------------------------------------------------------------------
# Poppy runs the bench in four states; Verilator (tests/run_bench.sh) cannot
# show an unknown value.

.PHONY: xcheck

xcheck:
	tools/xcheck.sh
