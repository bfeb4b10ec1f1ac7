# ============================================================================
# global_route.tcl  Pin access and global routing
# ============================================================================

set corners {SS FF}
source flow/setup.tcl

read_db build/flow/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The scan enable stays free, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

# M1 holds the cells' own pins and rails. Signals route on M2 to M7, and M8
# and M9 carry the supply alone. The macros block M1 to M4, so nets that
# cross one have M5 to M7 alone, and M5 there is shared with the macros'
# straps. With M5 to M7 reduced by 20%, the congestion iterations sent
# clock leaves round the macros on M2 and M3 (grt-3); with those layers
# left whole they did not (grt-4, a trial).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.40
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.0

pin_access
global_route -congestion_iterations 50
write_db build/flow/5_1_grt.odb
