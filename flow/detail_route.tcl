# ============================================================================
# detail_route.tcl  Detailed routing of the signal nets
# ============================================================================

source flow/setup.tcl

read_db build/flow/5_grt.odb
set reports build/flow/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Signals on M2 to M7, as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -or_seed              1 \
  -drc_report_iter_step 8 \
  -verbose              1]

detailed_route -output_drc $reports/route_drc.rpt {*}$route_args
write_db build/flow/5_2_route.odb
