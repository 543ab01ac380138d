# ============================================================================
# wire_rc.tcl : top wire estimate and resistance of the bump straps
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Long top nets run along the channels on M4 and M6 and across them on M5 and
# M7, so the estimate takes the mean of those layers' values from setRC.tcl
# in place of the platform's mean over M2 to M7.
set_wire_rc -signal \
  -h_resistance 1.61e-2 -h_capacitance 1.83e-1 \
  -v_resistance 1.59e-2 -v_capacitance 1.59e-1

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3

# The tree runs in the channels on M5 to M7, whose resistance is well under
# the platform's clock estimate.
set_wire_rc -clock -layer M5
