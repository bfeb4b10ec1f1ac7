# ============================================================================
# global_route.tcl  Global routing and repair on routed estimates
# ============================================================================

set corners {SS FF}
source flow/setup.tcl

read_db build/flow/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The scan enable stays free for hold repair, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports build/flow/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# M1 holds the cells' own pins and rails. Signals route on M2 to M7, and M8
# and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each repair runs inside an incremental global route, which records the
# changed nets and routes them again at its end
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# What the resizer leaves on hold gets delay buffers at the failing pins
# themselves (flow/hold_fix.tcl), in two rounds on fresh estimates
source flow/hold_fix.tcl
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_fix::round 15 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_hold_fix_$round.rpt
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db build/flow/5_grt.odb
