# ============================================================================
# global_place.tcl  Global placement and scan stitching
# ============================================================================

source flow/setup.tcl

read_db build/flow/2_floorplan.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Target density of the plan's regions
global_placement -density 0.60 -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
global_connect

write_db build/flow/3_gplace.odb
