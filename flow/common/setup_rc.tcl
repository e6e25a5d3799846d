# ============================================================================
# setup_rc.tcl
# Layer and wire parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at about 51 ohm/um. The tree is routed
# on M5, which has 19.
set_wire_rc -clock -layer M5
