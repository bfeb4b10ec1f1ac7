# ============================================================================
# antenna_fill.tcl  Routing retry, antenna rounds and fill on a routed database
# ============================================================================
#
# Sourced by the fill and ECO stages, and by scripts/test_route_retry.tcl.
# Sourcing defines the procedures alone; antenna_fill::run does the work.

# ----------------------------------------------------------------------------
# Detailed routing of an edited routed database
# ----------------------------------------------------------------------------

# After an edit, the router can stop with DRT-1231 on a pin without an
# access point, on a net that the edit did not touch, whose old wires block
# the way in. The error that reaches Tcl holds only the message's number, so
# the router's own lines are captured with tee, and the pin is read from
# them. The nets of that pin's cell lose their wires and the route runs
# again, up to four times; any other failure stops the stage.

namespace eval antenna_fill {}
namespace eval route_retry {
  # The router's command, replaced by a stand-in in the retry test
  variable router detailed_route
  variable max_retries 4
}

# Routes with the given arguments and returns the number of retries
proc route_retry::route {route_args} {
  variable router
  variable max_retries
  set block [ord::get_db_block]
  for {set try 0} {1} {incr try} {
    set route_out ""
    if {![catch {tee -variable route_out [list $router {*}$route_args]} err]} {
      return $try
    }
    if {$err ne "DRT-1231"} {
      error "route_retry: the router stopped: $err"
    }
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
            $route_out -> inst_name pin_name]} {
      error "route_retry: DRT-1231 without a pin in the router's lines"
    }
    if {$try >= $max_retries} {
      error "route_retry: $inst_name/$pin_name still has no access point after $try retries"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "route_retry: DRT-1231 on $inst_name, which is not a cell of the block"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "route_retry: $inst_name/$pin_name had no access point; $destroyed nets of its cell lose their wires and the route runs again"
  }
}

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

# route_args are the router's arguments; drc_report and antenna_report are
# report files
proc antenna_fill::run {route_args drc_report antenna_report} {
  # Diodes for what the router left, and a route of the nets they touch
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas
    route_retry::route [list -output_drc $drc_report {*}$route_args]
  }
  check_antennas -report_file $antenna_report

  # Every gap in every row is filled, decap first where it fits, in the Vt
  # of the row's neighbours: the filler must match their implant. Taps stay.
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}
