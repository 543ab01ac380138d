# ============================================================================
# wire_rc.tcl : slice wire estimate with clock nets on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and M6, whose resistance is less than half of the
# platform's clock estimate, which would otherwise size the tree for wires
# that are never drawn.
set_wire_rc -clock -layer M5
