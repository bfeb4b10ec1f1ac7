# ============================================================================
# clock_report.tcl  Insertion delay, skew and port registers at one corner
# ============================================================================

# Run as: DATABASE=DB.odb CORNER=SS|TT|FF [SPEF=FILE] [PLANT=gated] [CHECKS_DIR=DIR]
#   openroad -no_init -exit scripts/clock_report.tcl

set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     [expr {[info exists ::env(SPEF)]       ? $::env(SPEF)       : ""}]
set plant    [expr {[info exists ::env(PLANT)]      ? $::env(PLANT)      : ""}]
set checks   [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]

if {$corner ni {SS TT FF}} {
  puts "FAIL corner '$corner' is not SS, TT or FF"
  exit 1
}
if {$plant ni {"" gated}} {
  puts "FAIL no fault named '$plant', only 'gated'"
  exit 1
}
foreach file [concat [list $database] $spef] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# One corner per session, because OpenSTA mixes the clock latencies of
# several corners
set corners [list $corner]
source flow/setup.tcl

read_db $database
set block [ord::get_db_block]

# The first read keeps the clocks ideal and so skips the mean arrival, which
# is measured only once the parasitics are in
set mode func
source flow/mode.tcl

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks from a clock pin up to the port, collecting the clock gates on the
# way. Anything other than a buffer, an inverter or a gate ends the walk
# with no root, and the pin then fails as untraced.
proc clock_source {iterm} {
  set gates {}
  set net   [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] }
    }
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
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set input A
    } else {
      break
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list {} $gates]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Register clock pins by instance, SRAM macros apart
set register_clock {}
set sram_clock     {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set sram_clock [get_full_name [$pin instance]] $pin
  } else {
    dict set register_clock [get_full_name [$pin instance]] $pin
  }
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

# Clocks, resets, test and scan ports carry no functional data. The supply
# ports are left out by direction, because get_fanin crashes on them.
set quiet_ports {^(clk|ring_clk|rst_n|ring_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {![regexp $quiet_ports [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  if {![regexp $quiet_ports [get_full_name $port]]} { lappend outputs $port }
}

set input_side  {}
set output_side {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $data_pins [get_full_name $pin]] && [dict exists $register_clock $name]} {
    dict set input_side $name 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[$pin instance] eq "NULL"} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clock $name]} {
    dict set output_side $name 1
  }
}
set port_registers [lsort -unique [concat [dict keys $input_side] [dict keys $output_side]]]
puts [format "clock report: %d functional inputs, %d outputs, %d port registers (%d from inputs, %d to outputs)" \
        [llength $inputs] [llength $outputs] [llength $port_registers] [dict size $input_side] [dict size $output_side]]
if {![llength $port_registers]} {
  puts "FAIL no port registers found"
  exit 1
}

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The first ungated port register on clk is moved behind the first clock
# gate of clk, and the copy is written for the record
if {$plant eq "gated"} {
  set victim NULL
  foreach name $port_registers {
    set iterm [sta::sta_to_db_pin [dict get $register_clock $name]]
    lassign [clock_source $iterm] root gates
    if {$root eq "clk" && ![llength $gates]} {
      set victim $iterm
      break
    }
  }
  set clock_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { dict set clock_gates [$inst getName] $inst }
  }
  set gate NULL
  foreach name [lsort [dict keys $clock_gates]] {
    if {[lindex [clock_source [[dict get $clock_gates $name] findITerm CLK]] 0] eq "clk"} {
      set gate [dict get $clock_gates $name]
      break
    }
  }
  if {$victim eq "NULL" || $gate eq "NULL"} {
    puts "FAIL no ungated port register or clock gate on clk to plant the fault"
    exit 1
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  $victim disconnect
  $victim connect $gated_net
  file mkdir $checks
  set planted $checks/clock_gated_$corner.odb
  write_db $planted
  puts "planted fault 'gated' in $planted: [[$victim getInst] getName] clocked from [$gate getName]"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints with the tree
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
source flow/mode.tcl
set_propagated_clock [all_clocks]

puts "clock report: $corner on $database, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late rise arrival at every clock pin, by clock. A pin without exactly one
# clock or without a number fails, since its figure would be missing.
set failures {}
set arrival  {}
set clock_of {}
set time_of  {}
foreach {kind pins} [list register $register_clock sram $sram_clock] {
  dict for {name pin} $pins {
    set clocks [get_property $pin clocks]
    set time   [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $time]} {
      lappend failures "[get_full_name $pin] has [llength $clocks] clocks and arrival '$time'"
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    dict set clock_of $name $clock
    dict set time_of  $name $time
    dict lappend arrival [list $clock $kind] $time
  }
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

puts ""
puts "clock     sinks       count      min     mean      max     skew       p1      p99  (ps)"
set mean {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach kind {register sram} {
    set values {}
    if {[dict exists $arrival [list $clock $kind]]} {
      set values [dict get $arrival [list $clock $kind]]
    }
    set label [expr {$kind eq "register" ? "registers" : "SRAMs"}]
    if {![llength $values]} {
      puts [format "%-9s %-9s %7d" $clock $label 0]
      if {$kind eq "register"} { lappend failures "$clock reaches no register" }
      continue
    }
    set sorted  [lsort -real $values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$kind eq "register"} { dict set mean $clock $average }
    puts [format "%-9s %-9s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $label [llength $values] \
            [lindex $sorted 0] $average [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
            [percentile $sorted 0.01] [percentile $sorted 0.99]]
  }
}

# ----------------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------------

# Only reported here. The sign-off clocks check judges this figure.
puts ""
puts "clock     port registers  from mean  worst registers  (ps)"
foreach clock [lsort [dict keys $mean]] {
  set deviations {}
  foreach name $port_registers {
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} continue
    set deviation [expr {[dict get $time_of $name] - [dict get $mean $clock]}]
    lappend deviations [list $name $deviation [expr {abs($deviation)}]]
  }
  set ranked [lsort -real -decreasing -index 2 $deviations]
  if {![llength $ranked]} {
    puts [format "%-9s %14d" $clock 0]
    continue
  }
  set shown_clock $clock
  set shown_count [llength $ranked]
  foreach entry [lrange $ranked 0 4] {
    puts [format "%-9s %14s  %+9.1f  %s" $shown_clock $shown_count [lindex $entry 1] [lindex $entry 0]]
    set shown_clock ""
    set shown_count ""
  }
}

# ----------------------------------------------------------------------------
# Clock gates above port registers
# ----------------------------------------------------------------------------

set gated 0
foreach name $port_registers {
  lassign [clock_source [sta::sta_to_db_pin [dict get $register_clock $name]]] root gates
  if {$root eq ""} {
    lappend failures "port register $name: clock not traced to a port"
  } elseif {[llength $gates]} {
    lappend failures "port register $name is gated by [join $gates {, }]"
    incr gated
  }
}
puts ""
puts "clock report: [expr {[llength $port_registers] - $gated}] of [llength $port_registers] port registers ungated"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
puts "clock report $corner [expr {[llength $failures] ? "failed" : "passed"}]"
exit [expr {[llength $failures] ? 1 : 0}]
