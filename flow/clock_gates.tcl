# ============================================================================
# clock_gates.tcl  Clone clock gates over their register groups
# ============================================================================

# Synthesis gives one ICG to each enable, and some enables hold registers
# all over the die (up to 752 behind one gate in route-6). Each such gate
# then roots a die-wide subtree below it, and every other branch was padded
# up to that depth. Here each gate whose registers do not fit one cluster
# is split by location: the group is bisected along its longer side until
# each part has at most clock_gates::size sinks within clock_gates::span
# (half-perimeter), and each part gets its own copy of the gate, with the
# same clock, enable and test enable, at the part's centroid. Registers see
# the same gated clock as before.
#
# Gates that drive other gates (the datapath gate) are left alone.

namespace eval clock_gates {
  variable size  48
  variable span  40.0
  variable count 0
}

proc clock_gates::parts {pins} {
  variable size
  variable span
  set xs {}
  set ys {}
  foreach entry $pins {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [parts [lrange $sorted 0 [expr {$half - 1}]]] [parts [lrange $sorted $half end]]]
}

proc clock_gates::clone_all {} {
  variable count
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  set split 0
  foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} continue

    # Sinks with their locations in microns
    set pins {}
    set nested 0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { set nested 1 }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {$nested || [llength [$out getBTerms]]} continue

    set groups [parts $pins]
    if {[llength $groups] == 1} continue
    incr split

    set master [$gate getMaster]
    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set first 1
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach entry $group {
        set sx [expr {$sx + [lindex $entry 1]}]
        set sy [expr {$sy + [lindex $entry 2]}]
      }
      set cx [ord::microns_to_dbu [expr {$sx / [llength $group]}]]
      set cy [ord::microns_to_dbu [expr {$sy / [llength $group]}]]

      if {$first} {
        set first 0
        $gate setLocation $cx $cy
        $gate setPlacementStatus PLACED
        continue
      }

      incr count
      set clone [odb::dbInst_create $block $master "clock_gate_clone_$count"]
      set net   [odb::dbNet_create $block "clock_gate_clone_${count}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm CLK] connect $clock
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test
      [$clone findITerm GCLK] connect $net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
    }
  }
  puts "clock_gates: $split of [llength $gates] gates split, $count copies added"
}
