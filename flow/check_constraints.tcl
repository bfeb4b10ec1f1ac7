# ============================================================================
# check_constraints.tcl  Unconstrained endpoints of one mode after placement
# ============================================================================

# A name that matches nothing is reported by OpenSTA while the SDC is read,
# and the make target fails on it from the log
source flow/setup.tcl

set mode    $::env(MODE)
set reports build/flow/reports
file mkdir $reports

read_db build/flow/3_gplace.odb
source flow/mode.tcl

check_setup -verbose -unconstrained_endpoints -no_clock > $reports/${mode}_unconstrained.rpt

set report [open $reports/${mode}_unconstrained.rpt]
set found  [string trim [read $report]]
close $report
if {$found ne ""} {
  puts "FAIL $mode: unconstrained or unclocked points, listed in $reports/${mode}_unconstrained.rpt"
  exit 1
}
puts "constraints of $mode checked"
