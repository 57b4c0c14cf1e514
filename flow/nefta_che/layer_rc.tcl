# ---------------------------------------------------------------------------
# layer_rc.tcl
# Resistance of M8 and M9 for the flow's drop analysis
# ---------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, and the drop analysis stops
# on the grid's top layers without it (PSM-0021). Values in ohm per um are
# those of the kit's extraction rules.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
