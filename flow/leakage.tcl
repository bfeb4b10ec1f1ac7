# ============================================================================
# leakage.tcl  Setup repair and leakage recovery by Vt swaps
# ============================================================================

set corners {SS TT FF}
source flow/setup.tcl

read_db $::env(ROUTED)
set db    [ord::get_db]
set block [ord::get_db_block]

set physical {^(TAPCELL|FILLER|DECAP)}
set flavour  {^(.*_ASAP7_75t_)(R|L|SL)$}

source flow/footprint.tcl

# Every master in use against its two other flavours
set stems [dict create]
foreach inst [$block getInsts] {
  if {[regexp $flavour [[$inst getMaster] getName] -> stem]} {
    dict set stems $stem 1
  }
}
set mismatched {}
foreach stem [dict keys $stems] {
  set shapes {}
  foreach vt {R L SL} {
    set master [$db findMaster $stem$vt]
    if {$master eq "NULL"} {
      lappend mismatched "$stem$vt (missing)"
    } else {
      lappend shapes [footprint $master]
    }
  }
  if {[llength [lsort -unique $shapes]] > 1} {
    lappend mismatched "${stem}R/L/SL"
  }
}
if {[llength $mismatched]} {
  error "leakage: [llength $mismatched] masters differ in size, pins or obstructions between Vt flavours: [join $mismatched {, }]"
}
puts "leakage: [dict size $stems] masters in use have the same size, pins and obstructions in RVT, LVT and SLVT"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed wires' parasitics are read from a file. A test on a database
# without detailed routes sets parasitics to placement or global_routing
# before it sources this script. The estimates are then written out and
# read back like the extraction, because estimates kept in the session
# lost the wires of every swapped cell's nets from the timing.
if {![info exists parasitics]} {
  set parasitics extracted
}
source flow/parasitics.tcl
set spef [dict create]
if {$parasitics eq "extracted"} {
  # The routed wires are extracted in a session of their own
  # (flow/extract.tcl, file SPEF): extract_parasitics drops the router's
  # patches from the database, and this stage writes its database.
  foreach corner $corners {
    dict set spef $corner $::env(SPEF)
  }
} else {
  set mode func
  set clock_tree_built 1
  source flow/mode.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics -spef_file build/flow/5_leak.spef
  foreach corner $corners {
    dict set spef $corner build/flow/5_leak_$corner.spef
  }
}

# One mode's constraints on the parasitics. Constraints read into one
# session add up, so the session is cleared before each mode, and the
# parasitics go with it. Port delays count from the mean clock arrival,
# which is measured on the parasitics as the constraints are read.
proc load_mode {mode} {
  sta::clear_sta
  # The constraints' port delay helper refuses a second input delay with a
  # reference pin on one port, because OpenSTA crashes after deleting one.
  # Clearing the session deleted all of them together, so its record of
  # them is emptied as well.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  dict for {corner file} $::spef {
    read_spef -corner $corner $file
  }
  set ::mode $mode
  set ::clock_tree_built 1
  uplevel #0 {source flow/mode.tcl}
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst setup and hold slack in ps at each corner
proc worst_slacks {} {
  set figures {}
  foreach corner $::corners {
    foreach delay {max min} {
      set slack [sta::worst_slack_scene $corner $delay]
      lappend figures [expr {abs($slack) > 1e-6 ? "-" : [format %.1f [expr {$slack * 1e12}]]}]
    }
  }
  return $figures
}

# Placed standard cells of each Vt, without fill, decap and taps
proc vt_mix {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp $::physical [$master getName]]} { continue }
    if {[regexp $::flavour [$master getName] -> stem vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set words {}
  foreach {vt name} {R RVT L LVT SL SLVT} {
    set count [dict get $counts $vt]
    lappend words [format "%s %d (%.1f%%)" $name $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return "[join $words {, }] of $total placed cells"
}

# Leakage of report_power at one corner in mW: the Total row's and, since
# the SRAMs' share stays the same, the standard cells' without it
proc leakage {corner} {
  sta::redirect_string_begin
  report_power -scene $corner -format json -digits 6
  set text [sta::redirect_string_end]
  foreach group {Total Macro} {
    set pattern [format {"%s":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $group]
    if {![regexp $pattern $text -> watts($group)]} {
      error "leakage: no $group leakage in report_power at $corner"
    }
  }
  return [format "%.4f mW total, %.4f mW in standard cells" [expr {$watts(Total) * 1e3}] \
            [expr {($watts(Total) - $watts(Macro)) * 1e3}]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A swap must leave every setup endpoint with setup_margin (ps) at each
# corner, every hold endpoint with hold_margin, and every pin within its
# slew and capacitance limits. A check already short of that before the
# swaps may not get worse.
set setup_margin 10.0
set hold_margin  0.0

# Short of its bound and worse than in the baseline
proc worse {baseline key slack} {
  expr {![dict exists $baseline $key] || $slack < [dict get $baseline $key] - 0.01}
}

# Cells whose Vt can move the checks at these pins: the pins' cells and
# every cell that shares a net with them. A cell on a side input counts,
# because the timer takes the worst slew over all inputs of a cell.
proc neighbours {pins} {
  set cells [dict create]
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin]} { continue }
    set term [sta::sta_to_db_pin $pin]
    if {$term ne "NULL"} {
      dict set cells [$term getInst] 1
    }
  }
  set names [dict create]
  foreach inst [dict keys $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      foreach other [$net getITerms] {
        dict set names [[$other getInst] getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Every check short of its bound, as check, corner and pin against its
# slack. A path end lasts only until the next path search, so the cells
# near a path that is worse than in the baseline are noted in suspects
# right away (none while the baseline itself is taken).
proc shortfalls {{baseline -}} {
  set found [dict create]
  set ::suspects [dict create]
  foreach corner $::corners {
    foreach {delay margin} [list max $::setup_margin min $::hold_margin] {
      foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set key   [list $delay $corner [get_full_name [$end pin]]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key $slack
        }
        if {$baseline ne "-" && [worse $baseline $key $slack]} {
          set pins [[$end path] pins]
          set clock_path [$end target_clk_path]
          if {$clock_path ne "NULL"} {
            lappend pins {*}[$clock_path pins]
          }
          dict lappend ::suspects $key {*}[neighbours $pins]
        }
      }
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 1000000
  set text [sta::redirect_string_end]
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} { continue }
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
      if {$check eq ""} { error "leakage: limit report line before its heading: $line" }
      set key [list $check all $name]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
      }
      if {$baseline ne "-" && [worse $baseline $key $slack]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "leakage: no pin $name from the limit report" }
        set net [sta::Pin_net $pin]
        set pins [expr {$net eq "NULL" ? [list $pin] : [get_pins -of_objects $net]}]
        dict lappend ::suspects $key {*}[neighbours $pins]
      }
    }
  }
  return $found
}

# The checks that are short of their bound and worse than in the baseline
proc offenders {baseline current} {
  set bad {}
  dict for {key slack} $current {
    if {[worse $baseline $key $slack]} {
      lappend bad $key
    }
  }
  return $bad
}

# Swaps, and the master of every swapped cell before this stage. A cell
# can be swapped more than once (faster for setup, then slower for
# leakage), so each swap is undone to the master before it.
set original [dict create]
set history  [dict create]
proc swap {name vt} {
  set inst   [$::block findInst $name]
  set master [[$inst getMaster] getName]
  regexp $::flavour $master -> stem
  if {![dict exists $::original $name]} {
    dict set ::original $name $master
  }
  dict lappend ::history $name $master
  $inst swapMaster [$::db findMaster $stem$vt]
}

# Back to the master from before the cell's last swap
proc undo {name} {
  set masters [dict get $::history $name]
  set master  [lindex $masters end]
  [$::block findInst $name] swapMaster [$::db findMaster $master]
  if {[llength $masters] > 1} {
    dict set ::history $name [lrange $masters 0 end-1]
  } else {
    dict unset ::history $name
  }
  if {$master eq [dict get $::original $name]} {
    dict unset ::original $name
  }
}

# Undo swaps of the pool (a dict of cell names and their slacks) until no
# check is worse than in the baseline. The swaps near a failing check go
# back first. A swap further up its fan-in cone can move it as well,
# through the slew of a side input, and those go back next. Where neither
# holds a swap of the pool, the lower half of the pool by slack goes back.
# Returns the cells put back and the first check that made it so.
proc settle {baseline pool} {
  set undone {}
  set first  ""
  set full   0
  for {set round 1} {$round <= 30} {incr round} {
    set bad [offenders $baseline [shortfalls $baseline]]
    if {![llength $bad]} {
      return [list $undone $first]
    }
    if {$first eq ""} {
      set first [lindex $bad 0]
    }
    set culprits {}
    foreach key $bad {
      foreach name [dict get $::suspects $key] {
        if {[dict exists $pool $name]} {
          lappend culprits $name
        }
      }
    }
    if {![llength $culprits]} {
      foreach key $bad {
        set pin [sta::find_pin [lindex $key 2]]
        if {$pin eq "NULL"} { continue }
        foreach cell [get_fanin -to $pin -flat -only_cells] {
          # The fanin of an output port includes the top instance, which
          # has no database instance
          set inst [sta::sta_to_db_inst $cell]
          if {$inst eq "NULL"} { continue }
          set name [$inst getName]
          if {[dict exists $pool $name]} {
            lappend culprits $name
          }
        }
      }
    }
    if {![llength $culprits]} {
      set culprits [dict keys [lrange [lsort -real -stride 2 -index 1 $pool] 0 [expr {([dict size $pool] + 1) / 2 * 2 - 1}]]]
    }
    if {![llength $culprits]} {
      # Every swap of the pool is undone, so the cells are as the last
      # settled pool left them. An incremental update can differ from a
      # full one there, so the timing is found again from scratch once.
      if {!$full} {
        set full 1
        sta::find_timing_cmd 1
        puts "leakage: [llength $bad] checks worse with the whole pool undone (first: [lindex $bad 0]); timing found again in full"
        continue
      }
      set key [lindex $bad 0]
      set now [dict get [shortfalls] $key]
      set before [expr {[dict exists $baseline $key] ? [format "%.3f ps" [dict get $baseline $key]] : "none short"}]
      error "leakage: [llength $bad] checks are worse than before the swaps, with no swap left to undo, after a full timing update (first: $key at [format %.3f $now] ps, before the swaps $before)"
    }
    foreach name [lsort -unique $culprits] {
      undo $name
      dict unset pool $name
      lappend undone $name
    }
  }
  error "leakage: checks still worse than before the swaps after 30 rounds of undo (first: $first)"
}

# ----------------------------------------------------------------------------
# Baseline
# ----------------------------------------------------------------------------

# Checks, slack, leakage and Vt mix before the swaps. Every delay change
# is propagated to the end of its cone (OpenSTA's own default), so that a
# swap undone gives back the timing from before it.
sta::set_delay_calc_incremental_tolerance 0.0
load_mode shift
set baseline(shift) [shortfalls]
set before(shift)   [worst_slacks]

load_mode func
set baseline(func) [shortfalls]
set before(func)   [worst_slacks]
foreach corner {SS TT} {
  set leakage_before($corner) [leakage $corner]
}
set mix_before [vt_mix]
puts "leakage: baseline func [dict size $baseline(func)] and shift [dict size $baseline(shift)] checks short of their bound"

# ----------------------------------------------------------------------------
# Setup repair by Vt
# ----------------------------------------------------------------------------

# Setup checks still short after the ECO rounds get a faster Vt on every
# cell of their paths, a step a pass. A swap keeps the footprint, so the
# routes and their extraction stay valid, where an upsize or a buffer
# would be routed again and move its neighbours' wires. Clock cells are
# left alone, since they move every register behind them.
set faster {R L L SL}

proc setup_path_cells {} {
  set names [dict create]
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay max -corner $corner -slack_max $::setup_margin \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {[sta::Pin_is_top_level_port $pin]} { continue }
        set term [sta::sta_to_db_pin $pin]
        if {$term ne "NULL"} {
          dict set names [[$term getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} { return 1 }
  }
  return 0
}

set repaired [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set count 0
  foreach name [setup_path_cells] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp $physical $master] || ![regexp $flavour $master -> stem vt]} { continue }
    if {![dict exists $faster $vt] || [drives_clock $inst]} { continue }
    swap $name [dict get $faster $vt]
    dict set repaired $name 0
    incr count
  }
  puts "leakage: setup pass $pass, $count cells a Vt faster, setup at SS [format %.1f [expr {[sta::worst_slack_scene SS max] * 1e12}]] ps"
  if {!$count} { break }
}

# Swaps that leave a hold, slew or capacitance check worse than before go
# back, in func and then in shift
lassign [settle $baseline(func) $repaired] undone first
puts "leakage: setup repair in func, [llength $undone] swaps put back[expr {$first eq {} ? {} : " (first on $first)"}]"
foreach name $undone { dict unset repaired $name }
load_mode shift
lassign [settle $baseline(shift) $repaired] undone first
puts "leakage: setup repair in shift, [llength $undone] swaps put back[expr {$first eq {} ? {} : " (first on $first)"}]"
foreach name $undone { dict unset repaired $name }
set baseline(shift) [shortfalls]
set repair(shift)   [worst_slacks]

# The repaired timing is the baseline of the recovery
load_mode func
set baseline(func) [shortfalls]
set repair(func)   [worst_slacks]
set mix_repair     [vt_mix]
puts "leakage: setup repair kept [dict size $repaired] swaps; func [dict size $baseline(func)] and shift [dict size $baseline(shift)] checks short of their bound"
puts "leakage: Vt mix after setup repair: $mix_repair"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The resizer's own power recovery (repair_timing -recover_power) is not
# used: it also takes smaller drive strengths, whose pins lie elsewhere,
# and it judges a move by the worst setup slack alone.

# Cells of the given Vts sorted by the worst setup slack of their outputs,
# highest first. Clock tree cells and clock gates are left out, since their
# delay moves every register behind them, and so are the cells of the
# setup repair. A cell whose outputs have less than the margin can't get
# slower.
proc candidates {vts} {
  set slacks [dict create]
  set cells  {}
  foreach vt $vts {
    lappend cells {*}[get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$vt"]
  }
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp $::physical [[$inst getMaster] getName]] || [$inst isDoNotTouch] || ![$inst isPlaced]} { continue }
    set name [$inst getName]
    if {[dict exists $::repaired $name]} { continue }
    if {[sta::is_clock $pin]} {
      dict set slacks $name -1e9
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { set slack 1e6 }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  set found {}
  dict for {name slack} $slacks {
    if {$slack >= $::setup_margin} { lappend found [list $name $slack] }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Swaps in batches from the highest slack down, starting at size cells. A
# batch grows while few of its swaps are refused and shrinks when many are.
# The pass ends after two of the smallest batches in a row with nearly all
# swaps refused, since the cells after them have less slack still.
proc swap_pass {cells vt size} {
  set kept     0
  set refused  0
  set batch    0
  set hopeless 0
  set next     0
  while {$next < [llength $cells]} {
    set pool [dict create]
    foreach entry [lrange $cells $next [expr {$next + $size - 1}]] {
      lassign $entry name slack
      swap $name $vt
      dict set pool $name $slack
    }
    incr next [dict size $pool]
    lassign [settle $::baseline(func) $pool] undone first
    incr batch
    incr kept    [expr {[dict size $pool] - [llength $undone]}]
    incr refused [llength $undone]
    set line [format "leakage: to %s batch %d, %d cells down to %.1f ps of slack, %d refused" \
                $vt $batch [dict size $pool] $slack [llength $undone]]
    if {$first ne ""} {
      append line " (first on [lindex $first 0] [lindex $first 1] at [lindex $first 2])"
    }
    puts $line

    set share [expr {double([llength $undone]) / [dict size $pool]}]
    if {$size <= 250 && $share > 0.95} {
      incr hopeless
    } else {
      set hopeless 0
    }
    if {$hopeless == 2} {
      break
    }
    if {$share < 0.02} {
      set size [expr {min($size * 2, 16000)}]
    } elseif {$share > 0.10} {
      set size [expr {max($size / 2, 250)}]
    }
  }
  puts "leakage: to $vt: $kept swaps kept, $refused refused, [expr {[llength $cells] - $next}] not tried, in $batch batches"
}

# RVT for every LVT and SLVT cell, then again in small batches for those
# refused beside a neighbour's swap, then LVT for the SLVT cells left
swap_pass [candidates {L SL}] R 4000
swap_pass [candidates {L SL}] R 250
swap_pass [candidates SL] L 1000
set after(func) [worst_slacks]
foreach corner {SS TT} {
  set leakage_after($corner) [leakage $corner]
}

# ----------------------------------------------------------------------------
# Both modes on the final swaps
# ----------------------------------------------------------------------------

# Each mode is checked in turn on the swaps as they stand, until one check
# puts none back; the other mode was then checked on the same cells.
set settled 0
set stale   0
foreach mode {shift func shift func} {
  load_mode $mode
  set pool [dict create]
  foreach name [dict keys $history] {
    dict set pool $name 0
  }
  lassign [settle $baseline($mode) $pool] undone first
  set after($mode) [worst_slacks]
  if {[llength $undone]} {
    set stale 1
  }
  if {$mode eq "func" && $stale} {
    foreach corner {SS TT} {
      set leakage_after($corner) [leakage $corner]
    }
    set stale 0
  }
  puts "leakage: $mode checked, [llength $undone] swaps put back[expr {$first eq {} ? {} : " (first on $first)"}]"
  if {![llength $undone]} {
    set settled 1
    break
  }
}
if {!$settled} {
  error "leakage: func and shift still put swaps back after four checks"
}

# ----------------------------------------------------------------------------
# Fill and decap
# ----------------------------------------------------------------------------

# The fill stage gives every gap the implant of the cell on its left (of
# the cell on its right at the start of a row), so that no narrow island
# of another implant stands between two cells. The fill and decap beside a
# swapped cell follow it. They have the same footprint in every Vt.
proc implant_vt {master} {
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
      if {[regexp {^(R|L|SL)VT[NP]$} [$layer getName] -> vt]} { return $vt }
    }
  }
  return ""
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set refilled 0
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  set gap {}
  set left ""
  set left_end ""
  foreach entry [concat $row [list {{} {} {}}]] {
    lassign $entry x end name
    set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
    if {$inst ne "NULL" && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      if {![llength $gap]} {
        set vt [expr {$left ne "" && $left_end == $x ? [implant_vt [$left getMaster]] : ""}]
      }
      lappend gap $inst
      set gap_end $end
      continue
    }
    if {[llength $gap]} {
      # A gap at the start of a row takes the implant of its right neighbour
      if {$vt eq "" && $left eq "" && $inst ne "NULL" && $gap_end == $x} {
        set vt [implant_vt [$inst getMaster]]
      }
      if {$vt ne ""} {
        foreach filler $gap {
          regexp $flavour [[$filler getMaster] getName] -> stem now
          if {$now ne $vt} {
            $filler swapMaster [$db findMaster $stem$vt]
            incr refilled
          }
        }
      }
      set gap {}
    }
    if {$inst ne "NULL"} {
      set left     $inst
      set left_end $end
    }
  }
}
puts "leakage: $refilled fill and decap cells take the implant of their new neighbours"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Swaps, Vt mix, leakage and slack
set kinds {SL,L 0 SL,R 0 L,R 0 R,L 0 R,SL 0 L,SL 0}
dict for {name master} $original {
  regexp $flavour $master -> stem from
  regexp $flavour [[[$block findInst $name] getMaster] getName] -> stem to
  if {$from ne $to} {
    dict incr kinds $from,$to
  }
}
set words {}
dict for {kind count} $kinds {
  lassign [split $kind ,] from to
  lappend words "${from}VT->${to}VT $count"
}
puts "leakage: cells swapped: [join $words {, }]"
puts "leakage: Vt mix before: $mix_before"
puts "leakage: Vt mix after:  [vt_mix]"
foreach corner {SS TT} {
  puts "leakage: report_power leakage at $corner before: $leakage_before($corner)"
  puts "leakage: report_power leakage at $corner after:  $leakage_after($corner)"
}
puts "leakage: worst slack in ps      setup before  repair  after   hold before  repair  after"
foreach mode {func shift} {
  foreach corner $corners {before_setup before_hold} $before($mode) {repair_setup repair_hold} $repair($mode) {after_setup after_hold} $after($mode) {
    puts [format "leakage: %-5s %-2s            %12s %7s %6s %12s %7s %6s" $mode $corner \
            $before_setup $repair_setup $after_setup $before_hold $repair_hold $after_hold]
  }
}

write_db build/flow/5_leak.odb
