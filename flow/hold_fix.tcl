# ============================================================================
# hold_fix.tcl  Delay buffers right at the pins that miss hold
# ============================================================================
#
# repair_timing -hold puts its buffers at the driver and takes one back
# whenever the driver's setup slack falls, which it does on any driver
# whose other loads are near-critical. Scan inputs and port paths then keep
# their hold misses (cts-4: -85 ps at SS on scan_in[3] to a scan input).
#
# This script puts a chain of buffers in front of each pin that misses
# hold, at that pin alone, so that no other load of the driver is touched.
# The chain is sized from each corner's miss and the buffer's delay there,
# and is cut short where the endpoint's own setup slack at SS would not
# cover it with margin.
#
# Expects: constraints, propagated clocks and parasitics loaded, and the
# session's corners, two or three of SS, TT and FF, in the global corners.

namespace eval hold_fix {
  variable block  [ord::get_db_block]
  variable master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  variable count  0
  # Delay of one BUFx2 that drives another, in ps, per corner
  variable step   [dict create SS 24.0 TT 17.0 FF 13.0]
}

# The number of buffers each endpoint needs, over the session's corners
proc hold_fix::needs {margin} {
  variable step
  set need [dict create]
  foreach corner $::corners {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set pin   [$end pin]
      set slack [$end slack]
      set n [expr {int(ceil(($margin - $slack * 1e12) / [dict get $step $corner]))}]
      set name [get_full_name $pin]
      if {![dict exists $need $name] || [lindex [dict get $need $name] 1] < $n} {
        dict set need $name [list $pin $n]
      }
    }
  }
  return $need
}

# A chain of n buffers between a net and one instance pin or port
source flow/buffer_chain.tcl
proc hold_fix::insert {pin n} {
  variable block
  variable master
  if {[sta::Pin_is_top_level_port $pin]} {
    set term [$block findBTerm [get_full_name $pin]]
    if {$term eq "NULL"} { error "hold_fix: no port [get_full_name $pin]" }
    set box  [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    # At the pin itself: an SRAM's origin is its lower left corner, up to
    # 84 um from its pins on the left edge
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} { error "hold_fix: no database pin for [get_full_name $pin]" }
    set box  [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  buffer_chain $term $n $master holdfix ::hold_fix::count $x $y
}

# One round: every endpoint within margin (ps) of a hold miss gets its
# chain, limited by its setup slack at SS less setup_margin (ps)
proc hold_fix::round {margin setup_margin} {
  variable step
  set need [needs $margin]
  set buffers 0
  set short   0
  dict for {name entry} $need {
    lassign $entry pin n
    # The pin's own slack property, since the worst-slack path of a vertex
    # comes without required times until a max path search has run
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set room [expr {$slack - $setup_margin}]
      set most [expr {max(0, int(floor($room / [dict get $step SS])))}]
      if {$most < $n} {
        incr short
        set n $most
      }
    }
    if {$n > 0} {
      insert $pin $n
      incr buffers $n
    }
  }
  puts "hold_fix: [dict size $need] endpoints within $margin ps, $buffers buffers, $short cut short by setup"
  return $buffers
}

# Removal at the reset synchronizers' first stages in shift, where the
# tester drives rst_n like a scan input (-146 ps at SS on route-3, -92.0 ps
# on route-5): delay buffers at the reset pins that miss it by less than
# margin (ps). Shift's setup bound on them is 40% of a 10 ns period, and
# func times the reset by a 1 ns bound without clock latency. The mode's
# constraints stay loaded after this round, so it comes last in a stage.
# Constraints add up in a session: func's hold false path from the reset
# ports is taken back, since shift times them as inputs.
proc hold_fix::reset_round {margin} {
  variable step
  set ::mode shift
  uplevel #0 {source flow/mode.tcl}
  sta::unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  set_propagated_clock [all_clocks]
  set need [dict create]
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$end pin]
      if {[sta::Pin_is_top_level_port $pin]} { continue }
      if {[get_property $pin lib_pin_name] ni {RESETN SETN}} { continue }
      set n [expr {int(ceil(($margin - [$end slack] * 1e12) / [dict get $step $corner]))}]
      set name [get_full_name $pin]
      if {![dict exists $need $name] || [lindex [dict get $need $name] 1] < $n} {
        dict set need $name [list $pin $n]
      }
    }
  }
  set buffers 0
  dict for {name entry} $need {
    lassign $entry pin n
    insert $pin $n
    incr buffers $n
  }
  puts "hold_fix: $buffers delay buffers at [dict size $need] reset pins in shift"
  return $buffers
}
