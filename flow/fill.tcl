# ============================================================================
# fill.tcl  Antenna repair and fill on the routed database
# ============================================================================

source flow/setup.tcl

read_db build/flow/5_2_route.odb
set reports build/flow/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

# Antenna repair with the router's own arguments, then fill
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -or_seed              1 \
  -drc_report_iter_step 8 \
  -verbose              1]
source flow/antenna_fill.tcl
antenna_fill::run $route_args $reports/route_drc.rpt $reports/antennas.rpt

report_design_area
write_db build/flow/5_route.odb
