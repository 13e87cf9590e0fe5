# ---------------------------------------------------------------------------
# parasitics.tcl: layer and wire RC for every stage
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um; the clock tree runs on M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Values from the extraction rules, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
