# ============================================================================
# detail_place.tcl  Electrical repair and legal placement
# ============================================================================

source flow/setup.tcl

read_db build/flow/3_gplace.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Buffers the scan enable, the resets and other wide nets
estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/flow/3_place.odb
