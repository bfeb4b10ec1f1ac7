# ============================================================================
# grt_repair.tcl  Repair on global routes, hold at the failing pins
# ============================================================================

# TT is loaded beside SS and FF: route-5's sign-off found hold at the port
# inputs worst there (-18.3 ps at TT, -15.7 ps at FF), at a corner that the
# stage did not load
set corners {SS TT FF}
source flow/setup.tcl

read_db build/flow/5_1_grt.odb
source flow/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.40
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.0

# The constraints are read once to find the clock nets, and again on the
# estimates, so that port delays count from the mean arrival there
set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
read_constraints
estimate_parasitics -global_routing
read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports build/flow/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance first, then setup, inside one incremental global
# route that records the changed nets and routes them again at its end.
# The worst setup paths fan the write slot select out to the line-context
# banks' write data over long wires, where an AO21x1 drove 19 fF at 305 ps
# of slew (-189.6 ps at SS on these routes). Buffer removal stays off:
# removing a wire buffer whose net could not be restored from its guides
# (GRT-0304) stopped the stage with GRT-0228. route-6 ended with 319 pins
# over the 320 ps slew limit at SS on extracted wires after a repair without
# margin on these estimates, so slew and capacitance are repaired here with
# 20% in hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# The resizer's hold repair is not run here: on grt-2's routes it had not
# finished a pass in 35 minutes. Hold gets delay buffers at the failing
# pins instead (flow/hold_fix.tcl), in two rounds on fresh estimates.
source flow/hold_fix.tcl
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_fix::round 15 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_hold_fix_$round.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Removal at the reset pins in shift, last since it leaves shift's
# constraints loaded (flow/hold_fix.tcl)
global_route -start_incremental
hold_fix::reset_round 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_reset.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -min

write_db build/flow/5_grt.odb
