# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the global router puts the tree
# The platform's clock estimate of 51 ohm/um is close to M1 and overstates the tree's insertion delay.
set_wire_rc -clock -layer M5
