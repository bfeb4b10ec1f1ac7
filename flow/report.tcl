# ============================================================================
# report.tcl  Timing of one stage in one mode, and a layout picture
# ============================================================================

set mode  $::env(MODE)
set stage $::env(STAGE)
if {$stage ne "3_place"} {
  set corners {SS FF}
}
source flow/setup.tcl

set reports build/flow/reports
file mkdir $reports

read_db build/flow/$stage.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# After the tree the port delays count from the mean arrival, which the
# constraints measure when they are read. They are read once to find the
# clock nets for the estimates, and again on the estimated parasitics, as
# sign-off reads its SDC after extraction.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
source flow/mode.tcl
source flow/parasitics.tcl
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

switch $stage {
  3_place -
  4_cts   { estimate_parasitics -placement }
  5_grt   { estimate_parasitics -global_routing }
  6_final {
    foreach corner $corners {
      read_spef -corner $corner build/flow/6_final.spef
    }
  }
}

if {$stage ne "3_place"} {
  source flow/mode.tcl
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set late  [expr {$stage eq "3_place" ? {} : {-corner SS}}]
set early [expr {$stage eq "3_place" ? {} : {-corner FF}}]

report_checks -path_delay max -group_path_count 20 {*}$late -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 20 {*}$early > $reports/${stage}_${mode}_hold.rpt
check_setup -verbose > $reports/${stage}_${mode}_check_setup.rpt

puts "$stage $mode: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "$stage $mode: hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
if {$stage ne "3_place"} {
  report_clock_skew
}
report_design_area

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The image is drawn by the GUI, started offscreen for this one script
if {$mode eq "func"} {
  gui::show "source flow/picture.tcl" false
}
