# ============================================================================
# detail_route.tcl  Detailed routing, antennas and fill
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
# The router's result before antenna repair and fill, to restart from
write_db build/flow/5_2_route.odb

# Diodes for what the router left, and a route of the nets they touch
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in every row is filled, decap first where it fits. Taps stay.
filler_placement {DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

report_design_area
write_db build/flow/5_route.odb
