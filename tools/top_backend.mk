# ---------------------------------------------------------------------------
# top_backend.mk
# Clock tree, routing and final layout of the top
# ---------------------------------------------------------------------------
# Runs the OpenROAD flow scripts on laypnr from the placed top (top.mk's
# TOP_FLOW), with the hooks and settings of flow/nefta_che/backend.mk.

TOP_FINAL ?= $(TOP_BUILD)/final

.PHONY: top-cts top-route top-final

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
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/nefta_che.sdc
