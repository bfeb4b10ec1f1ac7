# ============================================================================
# antenna_fill.tcl  Antenna rounds and fill on a routed database
# ============================================================================
#
# Sourced by the fill and ECO stages. Expects route_args (the router's
# arguments), drc_report and antenna_report (report files) to be set.

# Diodes for what the router left, and a route of the nets they touch
source flow/route_retry.tcl
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  route_retry::route [list -output_drc $drc_report {*}$route_args]
}
check_antennas -report_file $antenna_report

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
