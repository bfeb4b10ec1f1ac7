# ============================================================================
# tree_figures.tcl  Clock insertion, clock cells and hold buffers
# ============================================================================

# Run as: DATABASE=DB.odb CORNER=SS|TT|FF [SPEF=FILE | ROUTES=global]
#   openroad -no_init -exit scripts/tree_figures.tcl
# Prints the figures for the run records. It judges nothing.

set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

set corners [list $corner]
source flow/setup.tcl
read_db $database
set block [ord::get_db_block]

set mode func
source flow/mode.tcl
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {[info exists ::env(ROUTES)] && $::env(ROUTES) eq "global"} {
  source flow/parasitics.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
source flow/mode.tcl
set_propagated_clock [all_clocks]
puts "tree figures: $corner on $database, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks from a clock pin to the port, counting gates and buffers
proc clock_walk {iterm} {
  set gates  {}
  set stages 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gates $stages] }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set input CLK
    } else {
      incr stages
      set input A
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list {} $gates $stages]
}

set groups {}
set clock_cells {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set time  [get_property $pin arrival_max_rise]
  lassign [clock_walk $iterm] root gates stages
  if {[[$inst getMaster] isBlock]} {
    set kind SRAM
  } elseif {[lsearch -glob $gates u_dp_gate*] >= 0} {
    set kind "datapath, [expr {[llength $gates] - 1}] more gates"
  } else {
    set kind "[llength $gates] gates"
  }
  dict lappend groups [list $root $kind] [list $time $stages]
}

puts ""
puts "clock     sinks                            count     min    mean     max  stages (ps)"
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set times  [lsort -real [lmap entry $values {lindex $entry 0}]]
  set stages [lmap entry $values {lindex $entry 1}]
  puts [format "%-9s %-30s %7d %7.1f %7.1f %7.1f %7.1f" [lindex $key 0] [lindex $key 1] [llength $times] \
          [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
          [expr {double([tcl::mathop::+ {*}$stages]) / [llength $stages]}]]
}

# Registers of clk together
set times {}
dict for {key values} $groups {
  if {[lindex $key 0] ne "clk" || [lindex $key 1] eq "SRAM"} continue
  foreach entry $values { lappend times [lindex $entry 0] }
}
set times [lsort -real $times]
puts [format "clk registers: %d, insertion %.1f min, %.1f mean, %.1f max, spread %.1f ps" \
        [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Clock cells by name prefix: tree buffers from the builder, its wire and
# delay buffers, the balance's delay buffers, SRAM clock buffers, gates
set counts [dict create tree 0 wire 0 builder_delay 0 balance_delay 0 sram 0 gates 0 gate_copies 0]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr counts gates
    if {[string match clock_gate_clone_* $name]} { dict incr counts gate_copies }
    continue
  }
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
  switch -glob $name {
    clkbuf_*      { dict incr counts tree }
    delaybuf_*    { dict incr counts builder_delay }
    clkbal_*      { dict incr counts balance_delay }
    sram_clkbuf_* { dict incr counts sram }
    default       { dict incr counts wire }
  }
}
puts ""
puts "clock cells: [dict get $counts tree] tree buffers, [dict get $counts wire] wire buffers,\
 [dict get $counts builder_delay] builder delay buffers, [dict get $counts balance_delay] balance delay buffers,\
 [dict get $counts sram] SRAM clock buffers, [dict get $counts gates] gates ([dict get $counts gate_copies] copies)"

# Hold buffers: the resizer's (hold*) and the flow's (holdfix_buf_*). Each
# chain is followed to the pin it delays, and back to its source.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set split [dict create sram 0 register 0 port 0 other 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  # Downstream to the first load that is not a hold buffer
  set kind other
  set net [[$inst findITerm Y] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { set kind port; break }
    set next NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads $iterm
    }
    set chained NULL
    foreach iterm $loads {
      if {[is_hold [$iterm getInst]]} { set chained $iterm }
    }
    if {$chained ne "NULL"} {
      set net [[[$chained getInst] findITerm Y] getNet]
      continue
    }
    set load [lindex $loads 0]
    if {$load ne ""} {
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} {
        set kind sram
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set kind register
      }
    }
    break
  }
  # Upstream to the chain's source: a port counts before the load
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { set kind port; break }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_hold $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  dict incr split $kind
}
puts "hold buffers: $total, [dict get $split sram] at SRAM inputs, [dict get $split register] between registers,\
 [dict get $split port] from or to ports, [dict get $split other] elsewhere"
