# ============================================================================
# views.tcl  Hand-off views of the routed block for one corner
# ============================================================================
#
# Writes the Liberty timing model of the block at CORNER (SS, TT or FF) from
# the final database and its extracted parasitics, with only that corner's
# libraries loaded: with several corners in one session the fast model
# takes the slow corner's clock-to-output delays. The first corner run also
# writes the abstract LEF and the constraints as read. Inputs are driven
# ideally, so that the chip's own drivers count once at the top.

set corners [list $::env(CORNER)]
source flow/setup.tcl

read_db build/flow/6_final.odb
read_spef build/flow/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

set views build/flow/views
file mkdir $views
write_timing_model -library_name rcw_$::env(CORNER) $views/rcw_$::env(CORNER).lib
if {![file exists $views/rcw.lef]} {
  write_abstract_lef -bloat_occupied_layers $views/rcw.lef
  write_sdc -no_timestamp $views/rcw_func.sdc
}
