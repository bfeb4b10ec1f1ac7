# ============================================================================
# clock_balance.tcl  Delay early branches of the built clock tree
# ============================================================================

# The tree builder runs without its own latency balance, so gated and
# ungated branches leave it up to 250 ps apart at SS. Every such pair of
# registers that a path or a scan chain joins would need hold buffers.
#
# This script walks each clock tree from its port, takes the latest
# arrival at the registers and SRAM clock pins below each buffer or clock
# gate, and, top-down, puts a chain of delay buffers in front of each
# branch whose latest sink is early against the clock's target. A branch
# is delayed as high in the tree as possible, so that one chain serves all
# its sinks. Registers on a net that also feeds deeper branches get one
# chain for each group that needs the same delay. Two passes are run; each
# measures the arrivals again.
#
# Expects: the tree built, clocks propagated, placement parasitics.

namespace eval clock_balance {
  variable block   [ord::get_db_block]
  variable master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  variable leaf    [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  variable count   0
  variable arrival
  variable latest
  variable sinks
}

# Sink pins and tree nodes
proc clock_balance::is_sink {inst} {
  return [regexp {^(SDF|DFF|fakeram)} [[$inst getMaster] getName]]
}

proc clock_balance::is_node {inst} {
  return [regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]
}

proc clock_balance::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Latest arrival on each register and SRAM clock pin, in ps. The pins are
# found from the timer's side, since escaped names do not round-trip.
proc clock_balance::measure {} {
  variable arrival
  array unset arrival
  # A full update first: a single vertex's arrival is not searched for
  sta::worst_slack_cmd max
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {![is_sink $inst]} continue
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      error "clock_balance: no arrival at [$inst getName]"
    }
    set arrival([$inst getName]) [expr {[$path arrival] * 1e12}]
  }
}

# Latest sink arrival below each node, by the node's name
proc clock_balance::latest_below {net} {
  variable arrival
  variable latest
  variable sinks
  set worst -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists arrival($name)]} {
      set value $arrival($name)
      set sinks($name) 1
    } elseif {[is_node $inst]} {
      set out [output_net $inst]
      if {$out eq "NULL"} continue
      set value [latest_below $out]
      set latest($name) $value
    } else {
      continue
    }
    if {$value > $worst} { set worst $value }
  }
  return $worst
}

# A chain of n buffers between a net and one input pin
source flow/buffer_chain.tcl
proc clock_balance::insert_chain {iterm n} {
  variable master
  lassign [[$iterm getInst] getLocation] x y
  buffer_chain $iterm $n $master clkbal ::clock_balance::count $x $y CLOCK
}

# A chain of n buffers ahead of several sinks of one net, at their centroid
proc clock_balance::insert_group {iterms n} {
  variable master
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $iterms]
  buffer_chain $iterms $n $master clkbal ::clock_balance::count [expr {$sx / $count}] [expr {$sy / $count}] CLOCK
  # The last buffer drives the whole group. On route-11b a BUFx2 with seven
  # ring_clk registers over 33 by 22 um gave 68.9 ps of clock slew at TT,
  # against the 60 ps limit, so a group of three or more gets a BUFx4.
  if {$count >= 3} {
    variable leaf
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster $leaf }
    }
  }
}

# Top-down: delay each branch by what its latest sink allows. Registers
# that share a net with deeper branches are delayed too, by one chain for
# each group of them that needs the same number of buffers.
proc clock_balance::visit {net target delayed step} {
  variable latest
  variable arrival
  set inserted 0
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists arrival($name)]} {
      set n [expr {int(floor(($target - $arrival($name) - $delayed) / $step))}]
      if {$n > 0} { dict lappend groups $n $iterm }
      continue
    }
    if {![info exists latest($name)]} continue
    set room [expr {$target - $latest($name) - $delayed}]
    set n [expr {int(floor($room / $step))}]
    if {$n > 0} {
      insert_chain $iterm $n
      incr inserted $n
    }
    set below [expr {$delayed + max($n, 0) * $step}]
    incr inserted [visit [output_net $inst] $target $below $step]
  }
  dict for {n pins} $groups {
    insert_group $pins $n
    incr inserted $n
  }
  return $inserted
}

# One pass over one clock: measure, then delay the early branches up to
# the latest sink arrival, with a step per buffer that is read from the
# library at SS for a buffer driving its own kind
proc clock_balance::pass {port step} {
  variable arrival
  variable latest
  variable sinks
  variable block
  set root [[$block findBTerm $port] getNet]
  measure
  array unset latest
  array unset sinks
  set target [latest_below $root]
  set values {}
  foreach name [array names sinks] { lappend values $arrival($name) }
  set values [lsort -real $values]
  puts [format "clock_balance: %s %d sinks, arrival %.1f to %.1f ps at SS" \
          $port [llength $values] [lindex $values 0] [lindex $values end]]
  set n [visit $root $target 0.0 $step]
  puts "clock_balance: $port $n delay buffers inserted"
  return $n
}

# The spread of sink arrivals on one clock, as measured last
proc clock_balance::report {port} {
  variable arrival
  variable latest
  variable sinks
  variable block
  array unset latest
  array unset sinks
  latest_below [[$block findBTerm $port] getNet]
  set values {}
  foreach name [array names sinks] { lappend values $arrival($name) }
  set values [lsort -real $values]
  set n [llength $values]
  puts [format "clock_balance: %s after balance %d sinks, arrival %.1f (min) %.1f (1%%) %.1f (median) %.1f (max) ps at SS" \
          $port $n [lindex $values 0] [lindex $values [expr {$n / 100}]] \
          [lindex $values [expr {$n / 2}]] [lindex $values end]]
}
