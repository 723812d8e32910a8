# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is well above M5's 19, where the
# trunks are routed, and would overstate the insertion delay.
set_wire_rc -clock -layer M5
