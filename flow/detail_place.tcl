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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffers the scan enable, the resets and other wide nets
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at SS with an ideal clock. Cells may move to LVT and SLVT here, and
# leakage recovery after routing moves the ones with slack back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

report_worst_slack -max
report_tns

write_db build/flow/3_place.odb
