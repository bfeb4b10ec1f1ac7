# ============================================================================
# route_resume.tcl  Detailed routing continued from the saved first passes
# ============================================================================
#
# The router's first iterations rip up and route the whole block and take
# most of the time and memory (about 86 minutes and 48 GB at 14 threads for
# two). Their database is saved (5_2_route.odb), and this stage runs the
# repair iterations on it: the router keeps the existing wires and works on
# the regions that still hold violations. A stopped run restarts here.

source flow/setup.tcl

read_db build/flow/5_2_route.odb
set reports build/flow/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list \
  -droute_end_iter      $::env(RESUME_ITERATIONS) \
  -or_seed              1 \
  -drc_report_iter_step 8 \
  -verbose              1]

detailed_route -output_drc $reports/route_resume_drc.rpt {*}$route_args
write_db build/flow/5_3_route.odb
