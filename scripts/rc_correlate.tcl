# ============================================================================
# rc_correlate.tcl  Wire lengths by layer against extracted wire RC, per net
# ============================================================================

# Run as: DATABASE=5_grt.odb SPEF=FILE OUT=FILE.csv
#   openroad -no_init -exit scripts/rc_correlate.tcl
# For every signal net with a global route, writes its pin count, the
# global route's length on each routing layer (um), the wire capacitance (fF) and
# resistance (ohm) that the flow's estimate gives from those routes, and the
# wire capacitance and resistance of the same net in the extracted SPEF of
# the routed database. scripts/rc_correlate.py fits per-layer values to it.
# The netlist of DATABASE and the SPEF must be the same; fill cells, which
# have no signal nets, may differ.

set corners {SS}
source flow/setup.tcl
read_db $::env(DATABASE)
source flow/parasitics.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] != 0} {
    lappend layers [$layer getNumber] [$layer getName]
  }
}

# The estimate from the global routes
estimate_parasitics -global_routing
set scene [sta::cmd_scene]
set estimate [dict create]
set lengths  [dict create]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} { continue }
  set per_layer [grt::route_layer_lengths $db_net]
  set total 0
  foreach length $per_layer { set total [expr {$total + $length}] }
  if {$total == 0} { continue }
  set name [get_full_name $net]
  dict set lengths $name $per_layer
  dict set estimate $name [list [rsz::sum_parasitic_network_resist $net] \
                             [$net wire_capacitance $scene max]]
}
if {[dict size $lengths] == 0} {
  error "rc_correlate: no net has a global route in $::env(DATABASE)"
}

# The extracted wires
read_spef $::env(SPEF)
set out [open $::env(OUT) w]
set header {net pins est_res est_cap ext_res ext_cap}
foreach {number name} $layers { lappend header $name }
puts $out [join $header ,]
set written 0
dict for {name per_layer} $lengths {
  set net [get_nets $name]
  lassign [dict get $estimate $name] est_res est_cap
  set db_net [sta::sta_to_db_net $net]
  set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
  set row [list $name $pins [format %.4g $est_res] [format %.4g [expr {$est_cap * 1e15}]] \
             [format %.4g [rsz::sum_parasitic_network_resist $net]] \
             [format %.4g [expr {[$net wire_capacitance $scene max] * 1e15}]]]
  foreach {number layer_name} $layers {
    lappend row [format %.3f [ord::dbu_to_microns [lindex $per_layer $number]]]
  }
  puts $out [join $row ,]
  incr written
}
close $out
puts "rc_correlate: $written nets written to $::env(OUT)"
