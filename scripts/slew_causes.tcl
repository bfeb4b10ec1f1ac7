# ============================================================================
# slew_causes.tcl  Slew and capacitance violators sorted by cause
# ============================================================================

# Run as: DATABASE=DB.odb SPEF=FILE [CORNER=SS] openroad -no_init -exit scripts/slew_causes.tcl
#
# Causes, first match: driven by a hold buffer, more than 16 loads, cells
# of the net spread over more than 60 um (half perimeter), a cell of the
# net within 5 um above the row of 256x128 banks, other.

set database $::env(DATABASE)
set spef     $::env(SPEF)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach file [list $database $spef] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

set corners [list $corner]
source flow/setup.tcl
read_db $database
source flow/parasitics.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
read_spef $spef
set ::clock_tree_built 1
set mode func
source flow/mode.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Top edge of the row of 256x128 banks, in um
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# ----------------------------------------------------------------------------
# Violators
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -max_count 100000
set text [sta::redirect_string_end]

set check ""
set rows {}
foreach line [split $text "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> check]} { continue }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> name slack]} { continue }
  if {$check eq ""} { error "slew_causes: limit line before its heading: $line" }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "slew_causes: no pin $name" }
  set net [sta::Pin_net $pin]
  if {$net eq "NULL"} { error "slew_causes: $name has no net" }
  set dbnet [sta::sta_to_db_net $net]

  # Driver, fanout, length and place of the net
  set driver ""
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  # Half perimeter of the cells on the net
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set ymin [lindex $ys 0]
  set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - $ymin}]
  set dname  [expr {$driver eq "" ? "port" : [$driver getName]}]
  set dcell  [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}]

  if {[string match holdfix_* $dname]} {
    set cause "hold chain"
  } elseif {$loads > 16} {
    set cause "high fanout"
  } elseif {$length > 60.0} {
    set cause "long net"
  } elseif {$ymin < $row_top + 5.0} {
    set cause "at the macro row"
  } else {
    set cause "other"
  }
  lappend rows [list $check $name $slack [$dbnet getName] $dcell $loads [format %.1f $length] $cause]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set causes [dict create]
set nets [dict create]
foreach row $rows {
  lassign $row check name slack net dcell loads length cause
  puts [format "%-12s %-50s %8s  net %-30s driver %-24s loads %3d span %7s um  %s" \
          $check $name $slack $net $dcell $loads $length $cause]
  dict incr causes "$check: $cause"
  dict set nets "$check $net" $cause
}
set by_net [dict create]
dict for {key cause} $nets { dict incr by_net "[lindex $key 0]: $cause" }
puts "slew_causes: $corner, macro row top at [format %.2f $row_top] um, [llength $rows] pins"
dict for {key count} $causes {
  puts "slew_causes: $key: $count pins on [dict get $by_net $key] nets"
}
