# ============================================================================
# eco_route.tcl  Detailed route, antennas and fill after the timing ECO
# ============================================================================

source flow/setup.tcl

# The round's name (flow/eco.tcl): eco by default, eco2 for the second
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
read_db build/flow/5_${eco_name}_edit.odb
set reports build/flow/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Routing, antennas and fill
# ----------------------------------------------------------------------------

# The nets that the ECO changed have guides and no wires; the router routes
# them and mends what it must around them
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -or_seed              1 \
  -drc_report_iter_step 8 \
  -verbose              1]
source flow/antenna_fill.tcl
route_retry::route [list -output_drc $reports/${eco_name}_drc.rpt {*}$route_args]
antenna_fill::run $route_args $reports/${eco_name}_drc.rpt $reports/${eco_name}_antennas.rpt

report_design_area
write_db build/flow/5_${eco_name}.odb
