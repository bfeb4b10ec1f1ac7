# ============================================================================
# scan_order.tcl  Scan chains reordered along the clock tree
# ============================================================================

namespace eval scan_order {}

# The nets from a clock pin up to the port, leaf first
proc scan_order::clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 96 && $net ne "NULL"} {incr depth} {
    lappend path $net
    if {[llength [$net getBTerms]]} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} break
    set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return $path
}

# The flops of one chain in shift order, from the first SI to the last QN
proc scan_order::chain {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net  [$port getNet]
  set flops {}
  set seen [dict create]
  while 1 {
    set next NULL
    set nets [list $net]
    while {$next eq "NULL" && [llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} break
    if {[dict exists $seen [$next getName]]} { error "scan_order: chain $index loops at [$next getName]" }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $flops]} { error "scan_order: chain $index has no flop" }
  return $flops
}

# True when the QN of one flop reaches the D of the next through buffers
proc scan_order::feeds {first second} {
  set nets [list [[$first findITerm QN] getNet]]
  set target [$second findITerm D]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$iterm eq $target} { return 1 }
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

# Each chain keeps its flops and its ends, and its flops are put in the
# order of a walk down the clock tree, branches taken from south to north by
# the mean location of their flops in the chain. Neighbours in the chain
# then share all but the last few stages of their clock paths, so the
# early-late derate counts on little of the path.
proc scan_order::reorder {block index} {
  set flops [chain $block $index]

  # Units keep a flop that feeds the next one's D (a synchronizer or a
  # shift register) next to it
  set units {}
  set unit [list [lindex $flops 0]]
  foreach flop [lrange $flops 1 end] {
    if {[feeds [lindex $unit end] $flop]} {
      lappend unit $flop
    } else {
      lappend units $unit
      set unit [list $flop]
    }
  }
  lappend units $unit

  # Mean y of the units below each clock net
  set sum   [dict create]
  set count [dict create]
  set paths {}
  foreach unit $units {
    set path [clock_path [[[lindex $unit 0] findITerm CLK] getNet]]
    lappend paths $path
    set y [lindex [[lindex $unit 0] getLocation] 1]
    foreach net $path {
      dict incr sum   [$net getId] $y
      dict incr count [$net getId]
    }
  }

  # The last unit stays last, since the scan output often hangs on a
  # buffer tree that the flop's functional loads share
  set last_unit [lindex $units end]
  set units     [lrange $units 0 end-1]
  set paths     [lrange $paths 0 end-1]
  set keyed {}
  foreach unit $units path $paths {
    set key {}
    foreach net [lreverse $path] {
      set id [$net getId]
      append key [format "%010d%08d." [expr {[dict get $sum $id] / [dict get $count $id]}] $id]
    }
    append key [format "%010d" [lindex [[lindex $unit 0] getLocation] 1]]
    lappend keyed [list $key $unit]
  }
  set order {}
  foreach entry [lsort -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  lappend order {*}$last_unit

  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [[[lindex $flops end] findITerm QN] getNet]

  set previous $head
  set links 0
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr links
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {$previous ne $tail} { error "scan_order: chain $index lost its last flop" }

  # Old links that drove only an SI pin lose their buffers
  set removed 0
  foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {[llength [$out_net getITerms]] == 1 && ![llength [$out_net getBTerms]]} {
        $iterm disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
      }
    }
  }

  set leaves [dict create]
  set crossings 0
  set last_leaf ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getId]
    dict set leaves $leaf 1
    if {$last_leaf ne "" && $leaf ne $last_leaf} { incr crossings }
    set last_leaf $leaf
  }
  puts "scan_order: chain $index has [llength $order] flops in [llength $units] units on [dict size $leaves] clock nets, $crossings changes of clock net, $links links changed, $removed buffers removed"
}

proc scan_order::reorder_all {} {
  set block [ord::get_db_block]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    reorder $block $index
  }
}
