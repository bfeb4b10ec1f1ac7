# ============================================================================
# check_views.tcl  Ports of the hand-off views against the pin order
# ============================================================================

# Run as: [VIEWS=DIR] [NETLIST=FILE] [LEF=FILE] [CORNERS="SS TT FF"]
#   [PLANT=name|direction|width] [CHECKS_DIR=DIR]
#   openroad -no_init -exit scripts/check_views.tcl

set views          [expr {[info exists ::env(VIEWS)]      ? $::env(VIEWS)      : "build/flow/views"}]
set netlist        [expr {[info exists ::env(NETLIST)]    ? $::env(NETLIST)    : "$views/rcw.v"}]
set lef            [expr {[info exists ::env(LEF)]        ? $::env(LEF)        : "$views/rcw.lef"}]
set timing_corners [expr {[info exists ::env(CORNERS)]    ? $::env(CORNERS)    : "SS TT FF"}]
set plant          [expr {[info exists ::env(PLANT)]      ? $::env(PLANT)      : ""}]
set checks         [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]

set pin_order doc/pin_order.rst
set interface doc/interface.rst
set clocks    {clk ring_clk}
set supplies  {VDD POWER VSS GROUND}
set supply_layer M9

if {$plant ni {"" name direction width}} {
  puts "FAIL no fault named '$plant', only 'name', 'direction' or 'width'"
  exit 1
}
if {![llength $timing_corners] || [llength [lsearch -all -inline -not -regexp $timing_corners {^(SS|TT|FF)$}]]} {
  puts "FAIL corners '$timing_corners' are not among SS, TT and FF"
  exit 1
}
set liberty {}
foreach corner $timing_corners {
  dict set liberty $corner $views/rcw_$corner.lib
}
foreach file [concat [list $pin_order $interface $netlist $lef] [dict values $liberty]] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

set failures {}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Pin order tables
# ----------------------------------------------------------------------------

# Every line between a table's rules must be a row, and each row's pins must
# follow on from the row before
set expected {}
set table_rule {^=+( +=+)+ *$}
set state outside
set tables 0
set number 0
foreach line [split [read_text $pin_order] \n] {
  incr number
  if {[regexp $table_rule $line]} {
    switch $state {
      outside { set state header }
      header  { set state body }
      body    { set state outside }
    }
    if {$state eq "body"} {
      incr tables
      set order 0
      set next_pin 1
    }
    continue
  }
  switch $state {
    header {
      if {![regexp {^Order +Port +Bits +Pins *$} $line]} {
        lappend failures "$pin_order line $number: unparsed table header '$line'"
      }
    }
    body {
      if {![regexp {^(\d+) +``([A-Za-z_][A-Za-z0-9_]*)`` +(\d+) +(\d+)(?:-(\d+))? *$} $line -> row name bits first last]} {
        lappend failures "$pin_order line $number: unparsed row '$line'"
        incr order
        continue
      }
      if {$last eq ""} { set last $first }
      if {$row != [incr order]} {
        lappend failures "$pin_order line $number: order $row follows [expr {$order - 1}]"
      }
      if {$first != $next_pin || $last - $first + 1 != $bits} {
        lappend failures "$pin_order line $number: pins $first-$last for $bits bits after pin [expr {$next_pin - 1}]"
      }
      set next_pin [expr {$last + 1}]
      if {[dict exists $expected $name]} {
        lappend failures "$pin_order line $number: $name is listed twice"
      }
      dict set expected $name bits $bits
    }
  }
}
if {$state ne "outside"} {
  lappend failures "$pin_order: the last table is not closed"
}
if {!$tables || ![dict size $expected]} {
  puts "FAIL $pin_order: no pin order table found"
  exit 1
}

# ----------------------------------------------------------------------------
# Port directions
# ----------------------------------------------------------------------------

# Directions come from the port tables of section 1 of the interface. A
# table whose section names prefixes (``ref_axi_``) lists its ports without
# them, once for every prefix.
set directions {}
set section ""
set prefixes {}
set state outside
set previous ""
set number 0
foreach line [split [read_text $interface] \n] {
  incr number
  if {$state eq "outside" && [regexp {^(=+|-+)$} $line] && [string length $line] >= [string length $previous]} {
    if {[string index $line 0] eq "="} {
      regexp {^(\S*)} $previous -> section
    }
    set prefixes {}
    set previous $line
    continue
  }
  set previous $line
  if {$section ne "1"} continue
  if {[regexp $table_rule $line]} {
    switch $state {
      outside { set state header }
      header  { set state body }
      body    { set state outside }
    }
    continue
  }
  switch $state {
    outside {
      foreach {- prefix} [regexp -all -inline {``([A-Za-z0-9_]+_)``} $line] {
        lappend prefixes $prefix
      }
    }
    header {
      if {![regexp {^Port +Dir +Bits +Function *$} $line]} {
        lappend failures "$interface line $number: unparsed table header '$line'"
      }
    }
    body {
      if {[regexp {^ +\S} $line]} continue
      if {![regexp {^``([A-Za-z_][A-Za-z0-9_]*)`` +(in|out) +(\d+)( .*)?$} $line -> name direction bits]} {
        lappend failures "$interface line $number: unparsed row '$line'"
        continue
      }
      set names [expr {[llength $prefixes] ? [lmap prefix $prefixes {string cat $prefix $name}] : [list $name]}]
      foreach name $names {
        dict set directions $name [list [dict get {in input out output} $direction] $bits]
      }
    }
  }
}
if {![dict size $directions]} {
  puts "FAIL $interface: no port table found in section 1"
  exit 1
}

dict for {name fields} $expected {
  if {![dict exists $directions $name]} {
    lappend failures "$name is in the pin order but in no port table of the interface"
    continue
  }
  lassign [dict get $directions $name] direction bits
  if {$bits != [dict get $fields bits]} {
    lappend failures "$name has [dict get $fields bits] bits in the pin order and $bits in the interface"
  }
  dict set expected $name direction $direction
}
foreach name [dict keys $directions] {
  if {![dict exists $expected $name]} {
    lappend failures "$name is in the interface but not in the pin order"
  }
}
set total_bits [tcl::mathop::+ {*}[lmap {name fields} $expected {dict get $fields bits}]]
puts "views check: [dict size $expected] ports, $total_bits pins in $tables pin order tables"

# The views are not compared with documents that could not be read whole
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "views check failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Groups single pins into ports ({name direction}). A bus must have bits
# 0 to width - 1, all of one direction.
proc view_ports {label pins} {
  set bits {}
  foreach pin $pins {
    lassign $pin name direction
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$} $name -> base index]} {
      lappend ::failures "$label: pin '$name' is not a port name"
      continue
    }
    dict lappend bits $base [list $index $direction]
  }
  set ports {}
  dict for {base entries} $bits {
    set indices [lsort -integer [lmap entry $entries {expr {[lindex $entry 0] eq "" ? -1 : [lindex $entry 0]}}]]
    set kinds   [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    set width   [llength $entries]
    set range   {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend range $bit
    }
    if {$indices ne "-1" && $indices ne $range} {
      lappend ::failures "$label: $base has bits [join $indices {, }]"
    }
    if {[llength $kinds] != 1} {
      lappend ::failures "$label: the bits of $base have directions [join $kinds {, }]"
    }
    dict set ports $base [list [lindex $kinds 0] $width]
  }
  return $ports
}

proc compare {label ports} {
  set before [llength $::failures]
  dict for {name fields} $::expected {
    if {![dict exists $ports $name]} {
      lappend ::failures "$label: $name is missing"
      continue
    }
    lassign [dict get $ports $name] direction width
    if {$direction ne [dict get $fields direction]} {
      lappend ::failures "$label: $name is $direction, the interface gives [dict get $fields direction]"
    }
    if {$width != [dict get $fields bits]} {
      lappend ::failures "$label: $name has $width bits, the pin order gives [dict get $fields bits]"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $::expected $name]} {
      lappend ::failures "$label: $name is not in the pin order"
    }
  }
  set bits [tcl::mathop::+ {*}[lmap {name fields} $ports {lindex $fields 1}]]
  set differences [expr {[llength $::failures] - $before}]
  set verdict [expr {$differences ? "$differences [expr {$differences == 1 ? "difference" : "differences"}]" : "as the pin order"}]
  puts [format "views check: %-8s %3d ports, %3d pins, %s" $label [dict size $ports] $bits $verdict]
}

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# name: pic_done renamed in a copy of the first Liberty view
# direction: rec_ready made an input in a copy of the abstract
# width: scan_out declared with nine bits in a copy of the netlist
proc plant_copy {source pattern replacement target} {
  set text [read_text $source]
  if {![regsub -all $pattern $text $replacement text]} {
    puts "FAIL cannot plant the fault: '$pattern' not found in $source"
    exit 1
  }
  file mkdir [file dirname $target]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  puts "planted fault '$::plant' in $target"
}

if {$plant eq "name"} {
  set corner [lindex $timing_corners 0]
  set planted $checks/views_name_$corner.lib
  plant_copy [dict get $liberty $corner] {pin\("pic_done"\)} {pin("pic_dome")} $planted
  dict set liberty $corner $planted
} elseif {$plant eq "direction"} {
  set planted $checks/views_direction.lef
  plant_copy $lef {(PIN rec_ready\s+DIRECTION )OUTPUT} {\1INPUT} $planted
  set lef $planted
} elseif {$plant eq "width"} {
  set planted $checks/views_width.v
  plant_copy $netlist {output \[7:0\] scan_out;} {output [8:0] scan_out;} $planted
  set netlist $planted
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Read and linked before the block's own LEF and Liberty, so that the top
# module cannot be taken for the block's macro
set corners SS
source flow/setup.tcl

read_verilog $netlist
link_design rcw

set pins {}
foreach port [get_ports *] {
  lappend pins [list [get_full_name $port] [get_property $port direction]]
}
compare netlist [view_ports netlist $pins]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $lef
set master [[ord::get_db] findMaster rcw]
if {$master eq "NULL"} {
  puts "FAIL $lef holds no macro rcw"
  exit 1
}
set pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set use [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    dict set supply_pins [$mterm getName] [list $use [lsort -unique $layers]]
    continue
  }
  lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
}
compare LEF [view_ports LEF $pins]

# Supply pins
dict for {name use} $supplies {
  if {![dict exists $supply_pins $name]} {
    lappend failures "LEF: supply pin $name is missing"
    continue
  }
  lassign [dict get $supply_pins $name] found layers
  if {$found ne $use} {
    lappend failures "LEF: $name is $found, not $use"
  }
  if {$supply_layer ni $layers} {
    lappend failures "LEF: $name has no shape on $supply_layer (layers [join $layers {, }])"
  }
  puts "views check: LEF supply $name $found on [join $layers {, }]"
}
foreach name [dict keys $supply_pins] {
  if {![dict exists $supplies $name]} {
    lappend failures "LEF: supply pin $name is not VDD or VSS"
  }
}
puts [format "views check: LEF macro rcw %.3f x %.3f um" \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# OpenSTA keeps no supply pins and no arc values within reach of a script,
# so the text is walked for the pg_pin groups and for the min and max clock
# tree path arcs of each clock pin (in ps). Any brace that the walk cannot
# place fails.
proc liberty_walk {file} {
  set supplies  {}
  set insertion {}
  set stack {}
  set scale ""
  set number 0
  foreach line [split [read_text $file] \n] {
    incr number
    set line [string trim $line]
    if {[regexp {^time_unit\s*:\s*"1(ps|ns)"\s*;$} $line -> unit]} {
      set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    }
    if {[regexp {^([A-Za-z_]\w*)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      if {$group eq "timing"} {
        set arc_type   ""
        set arc_values {}
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "$file line $number: unmatched brace"
      }
      lassign [lindex $stack end] group
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing" && [lindex $stack end 0] eq "pin" && [regexp {^(min|max)_clock_tree_path$} $arc_type -> side]} {
        dict for {edge values} $arc_values {
          dict lappend insertion [lindex $stack end 1] [list $side $edge [lmap value $values {expr {$value * $scale}}]]
        }
      }
      continue
    }
    if {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
      error "$file line $number: unparsed line '$line'"
    }
    lassign [lindex $stack end] group name
    if {$group eq "pg_pin" && [regexp {^pg_type\s*:\s*(\w+)\s*;$} $line -> pg_type]} {
      dict set supplies $name $pg_type
    }
    if {$group eq "timing" && [regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
      set arc_type $type
    }
    if {$group in {cell_rise cell_fall} && [lindex $stack end-1 0] eq "timing"
        && [regexp {^values\s*\((.*)\)\s*;$} $line -> values]} {
      set edge [string range $group 5 end]
      dict lappend arc_values $edge {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
    }
  }
  if {[llength $stack]} {
    error "$file: [llength $stack] groups left open"
  }
  if {$scale eq ""} {
    error "$file: no time_unit of 1ps or 1ns"
  }
  return [list $supplies $insertion]
}

set insertion_of {}
dict for {corner file} $liberty {
  read_liberty $file
  if {[get_lib_cells -quiet rcw_$corner/rcw] eq ""} {
    lappend failures "$file: no cell rcw in a library rcw_$corner"
    continue
  }
  set pins {}
  foreach port [get_lib_pins rcw_$corner/rcw/*] {
    if {[$port is_bus]} continue
    lappend pins [list [get_name $port] [get_property $port direction]]
  }
  compare "lib $corner" [view_ports "lib $corner" $pins]

  if {[catch {liberty_walk $file} walked]} {
    lappend failures $walked
    continue
  }
  lassign $walked supply_pins insertion
  dict set insertion_of $corner $insertion
  dict for {name use} $supplies {
    set pg_type [dict get {POWER primary_power GROUND primary_ground} $use]
    if {![dict exists $supply_pins $name]} {
      lappend failures "lib $corner: pg_pin $name is missing"
    } elseif {[dict get $supply_pins $name] ne $pg_type} {
      lappend failures "lib $corner: pg_pin $name is [dict get $supply_pins $name], not $pg_type"
    }
  }
  foreach name [dict keys $supply_pins] {
    if {![dict exists $supplies $name]} {
      lappend failures "lib $corner: pg_pin $name is not VDD or VSS"
    }
  }
  puts "views check: lib $corner supply [join [lmap {name pg_type} $supply_pins {string cat $name " " $pg_type}] {, }]"
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

puts ""
puts "corner  clock      min rise  min fall  max rise  max fall  (ps, clock tree path arcs)"
dict for {corner insertion} $insertion_of {
  foreach clock $clocks {
    set row {}
    foreach side {min max} {
      foreach edge {rise fall} {
        set values {}
        if {[dict exists $insertion $clock]} {
          foreach arc [dict get $insertion $clock] {
            lassign $arc arc_side arc_edge arc_values
            if {$arc_side eq $side && $arc_edge eq $edge} { lappend values {*}$arc_values }
          }
        }
        if {![llength $values]} {
          lappend failures "lib $corner: $clock has no $side clock tree path arc for $edge"
          lappend row "-"
        } elseif {$side eq "min"} {
          lappend row [format %.1f [tcl::mathfunc::min {*}$values]]
        } else {
          lappend row [format %.1f [tcl::mathfunc::max {*}$values]]
        }
      }
    }
    puts [format "%-7s %-9s %9s %9s %9s %9s" $corner $clock {*}$row]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
puts "views check [expr {[llength $failures] ? "failed" : "passed"}]"
exit [expr {[llength $failures] ? 1 : 0}]
