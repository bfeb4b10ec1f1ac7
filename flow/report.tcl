# ============================================================================
# report.tcl  Placed timing at SS in one mode, and a layout picture
# ============================================================================

source flow/setup.tcl

set mode    $::env(MODE)
set reports build/flow/reports
file mkdir $reports

read_db build/flow/3_place.odb
source flow/mode.tcl
source flow/parasitics.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/${mode}_hold.rpt
check_setup -verbose > $reports/${mode}_check_setup.rpt

report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_design_area

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The image is drawn by the GUI, started offscreen for this one script
if {$mode eq "func"} {
  gui::show "source flow/picture.tcl" false
}
