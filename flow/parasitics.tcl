# ============================================================================
# parasitics.tcl  Wire estimates before routing
# ============================================================================

source /opt/orfs/flow/platforms/asap7/setRC.tcl

# Clock wires are planned on M5, whose resistance is well below the
# platform's clock default
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
