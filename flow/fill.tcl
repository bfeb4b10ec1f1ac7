# ============================================================================
# fill.tcl  Antenna repair and fill on the routed database
# ============================================================================

source flow/setup.tcl

read_db build/flow/5_2_route.odb
set reports build/flow/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes for what the router left, and a route of the nets they touch
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -or_seed              1 \
  -drc_report_iter_step 8 \
  -verbose              1]
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in every row is filled, decap first where it fits, in the Vt of
# the row's neighbours: the filler must match their implant. Taps stay.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

report_design_area
write_db build/flow/5_route.odb
