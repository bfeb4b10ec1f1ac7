# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================
#
# Slew, setup and hold are judged on the extracted wires of the routed
# block. repair_design mends slew and capacitance, the resizer repairs
# setup, and the hold fix (flow/hold_fix.tcl) puts delay buffers at the
# pins that still miss hold. The cells that the edits leave alone are locked
# in place while the new and resized ones are legalized, so that their
# wires stay valid. Only the nets whose pins changed lose their wires, and
# the incremental global route gives them new guides. The stage writes
# 5_eco_edit.odb; flow/eco_route.tcl routes it in a session of its own.
#
# A round starts from a routed database and its extraction (ECO_FROM, by
# default the fill stage's 5_route) and is named by ECO_NAME (by default
# eco, which writes 5_eco_edit.odb). flow/flow.mk runs a second round,
# eco2, on the first round's routed and extracted database.

# Sign-off reads hold at TT too, where route-5 missed most (-18.3 ps at TT
# against -15.7 ps at FF), so the ECO loads all three corners
set corners {SS TT FF}
source flow/setup.tcl

set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
puts "eco: round $eco_name from build/flow/$eco_from.odb"
read_db build/flow/$eco_from.odb
set reports build/flow/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.40
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The routed wires are extracted in a session of their own
# (flow/extract.tcl). Nets that the edits change are estimated from their
# global routes until the router has run.
source flow/parasitics.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach corner $corners {
  read_spef -corner $corner build/flow/$eco_from.spef
}

# Port delays count from the mean arrival, measured on these parasitics
set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
read_constraints

# Worst slack in ps of one corner and one kind of check
proc eco_worst {delay corner} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return [format %.1f $worst]
}
proc eco_summary {label} {
  puts "eco $label: setup SS [eco_worst max SS] ps, hold SS [eco_worst min SS] ps, TT [eco_worst min TT] ps, FF [eco_worst min FF] ps"
  report_tns
  puts "eco $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_summary "routed"

# ----------------------------------------------------------------------------
# What each net and cell is before the edits
# ----------------------------------------------------------------------------

# A Vt swap keeps a cell's footprint, so its nets keep their wires and the
# cell its place. On route-19 the first round rerouted 1,471 nets, most of
# them only for swaps, and 269 of its 534 resized cells sat in the channel
# between two macros, where the route ended with 462 violations.
source flow/footprint.tcl
set layout_keys [dict create]
proc layout_key {master} {
  global layout_keys
  set name [$master getName]
  if {![dict exists $layout_keys $name]} {
    set key $name
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem]} {
      set regular [[ord::get_db] findMaster ${stem}R]
      if {$regular ne "NULL" && [footprint $master] eq [footprint $regular]} {
        set key $stem
      }
    }
    dict set layout_keys $name $key
  }
  return [dict get $layout_keys $name]
}

# A net's signature is its pins with their cells' footprints and places. A
# net whose signature changes, or a new one, is routed again.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                    [layout_key [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

remove_fillers

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set nets_before [$net getName] [net_signature $net]
}
set masters_before [dict create]
set keys_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set keys_before [$inst getName] [layout_key [$inst getMaster]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

# The new cells' wires are estimated until the router runs, so slew and
# capacitance keep 10% in hand
repair_design -slew_margin 10 -cap_margin 10
eco_summary "after repair_design"

# OpenSTA's violator count and repair_design missed a capacitance miss that
# its verbose report shows (route-11b: the AOI21x1 on u_vscale.item[33],
# 23.57 fF against 23.04), so the verbose report is read here and each
# such driver gets a BUFx4 beside it that takes over its loads. The
# driver's net keeps its extracted parasitics until the router has run.
proc cap_misses {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose -max_count 500
  set text [sta::redirect_string_end]
  set pins [dict create]
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+) } $line -> pin]} { continue }
    if {[regexp {^Slack\s+(-?[0-9.]+) \(VIOLATED\)} $line]} {
      if {$pin eq ""} { error "eco: capacitance slack before its pin" }
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}
set cap_count 0
foreach name [cap_misses] {
  set pin [sta::find_pin $name]
  set term [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$term eq "NULL" || ![$term isOutputSignal]} {
    error "eco: capacitance miss on $name, which is not a cell output"
  }
  lassign [[$term getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::Pin_net $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${eco_name}cap_buf_$cap_count -net_name ${eco_name}cap_net_$cap_count
  puts "eco: capacitance miss on $name, buffered"
  incr cap_count
}
puts "eco: $cap_count capacitance misses buffered"

# The changed nets stay on estimates until the router has run, and on
# route-11 the worst nets' extracted capacitance was 17% over the estimate,
# so setup keeps 10 ps in hand
repair_timing -setup -setup_margin 10 -skip_buffer_removal
eco_summary "after setup repair"

# Hold at the failing pins, two rounds, each cut short by the pin's setup
# slack at SS
source flow/hold_fix.tcl
foreach round {1 2} {
  hold_fix::round 10 10
  eco_summary "after hold round $round"
}

# Removal at the reset pins in shift (flow/hold_fix.tcl); the mode's
# constraints stay loaded from here on, so this round is last
hold_fix::reset_round 10
puts "eco shift: removal and hold SS [eco_worst min SS] ps, TT [eco_worst min TT] ps, FF [eco_worst min FF] ps"

# Only new cells and cells with a new footprint are legalized; the rest
# keep their places
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $keys_before $name]} { continue }
  if {[dict get $keys_before $name] ne [layout_key [$inst getMaster]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set changed 0
set created 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr created
    continue
  }
  if {[dict get $nets_before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
    if {[dict get $keys_before $name] eq [layout_key [$inst getMaster]]} {
      incr swapped
    }
  }
}
puts "eco: $added cells added, $resized resized ($swapped of them Vt swaps in place), $changed nets changed, $created nets created"

global_route -end_incremental -congestion_report_file $reports/congestion_$eco_name.rpt

# The router runs in a session of its own (flow/eco_route.tcl): this
# session's timer, parasitics and incremental global route would add their
# memory to the router's peak
write_db build/flow/5_${eco_name}_edit.odb
