# ============================================================================
# congestion.tcl  Global routing of the placed database, for congestion
# ============================================================================

source flow/setup.tcl

read_db build/flow/3_place.odb
source flow/parasitics.tcl
set reports build/flow/reports
file mkdir $reports

# The global route stage's layers and adjustments, with a few congestion
# iterations only, so that a floorplan or placement change is judged here
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $reports/3_place_congestion.rpt -verbose
