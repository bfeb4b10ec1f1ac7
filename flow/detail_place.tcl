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

# A buffer at every port that meets logic, so that the ports' load and
# drive do not depend on the cells behind them (signoff's port_buffers
# listed 36 AXI handshake and response ports without one in route-5).
# Clock ports are left to the tree. buffer_ports skips inputs under case
# analysis, so the two test inputs get theirs by name.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] \
    -buffer_name ${port}_port_buf -net_name ${port}_buffered
}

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
