# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps and power grid
# ============================================================================

source flow/setup.tcl

set netlist build/flow/orfs/results/asap7/rcw/base/1_2_yosys.v
read_verilog $netlist
link_design rcw
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL: 1.6:1 with the long edge north, sized
# for 53% of the frozen netlist's cells and macros over the core (budgets
# document, section 4). It is a constant here, so that a netlist change in
# closure cannot move it; the utilization that this netlist gives on it is
# reported. The height is a whole number of rail pairs, and so is the
# margin, so the rails stay on the 0.54 um grid.
set die_width   303.264
set die_height  189.540
set core_margin 2.16
set rail_pitch  0.54
if {abs($die_height / $rail_pitch - round($die_height / $rail_pitch)) > 1e-6
    || abs($die_width - 1.6 * $die_height) > 1e-6} {
  error "outline: $die_width by $die_height um is off the rail grid or not 1.6:1"
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "outline: die %.3f by %.3f um (frozen), %.1f um2 of cells and macros, %.1f%% of the core" \
  $die_width $die_height $cell_area [expr {100.0 * $cell_area / $core_area}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t

source /opt/orfs/flow/platforms/asap7/openRoad/make_tracks.tcl
source flow/parasitics.tcl

# One tie cell for each constant pin, placed next to it later
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

set core    [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Banks are told apart by the unit that holds them and ordered by the first
# index in their name
proc banks {unit master} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match "${unit}*" $name]} continue
    if {![regexp {(\d+)} [string range $name [string length $unit] end] -> index]} {
      error "macro $name has no bank index"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != 4} {
    error "expected 4 $master banks under $unit, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set line_banks   [banks u_vscale fakeram_256x128]
set retile_banks [banks u_retile fakeram_256x128]
set edge_rams    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    lappend edge_rams $inst
  }
}
if {[llength $edge_rams] != 1} {
  error "expected one fakeram7_256x34, found [llength $edge_rams]"
}

# Widths from the macro row: four 16.72 um banks each side of the centre
# channel
set site_width     0.054
set bank_width     [ord::dbu_to_microns [[[lindex $line_banks 0] getMaster] getWidth]]
set pin_channel    12.0
set centre_channel 24.0
set centre_x       [expr {($core_lx + $core_ux) / 2.0}]

# Bank widths are not whole sites, so each bank is snapped away from the
# centre to the site grid
proc snap {x direction} {
  global core_lx site_width
  set sites [expr {($x - $core_lx) / $site_width}]
  set sites [expr {$direction eq "west" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
  return [expr {$core_lx + $sites * $site_width}]
}

# West half, line context, laid from the centre channel outwards. Each bank
# faces a channel of its own, since two banks' read, write and mask pins in
# one channel overflowed M4 and M6 at global routing.
set x [expr {$centre_x - $centre_channel / 2.0}]
foreach index {3 2 1 0} orient {R0 R0 R0 R0} gap [list $pin_channel $pin_channel $pin_channel $pin_channel] {
  set x [snap [expr {$x - $bank_width}] west]
  place_macro -macro_name [[lindex $line_banks $index] getName] \
    -location [list $x $core_ly] -orientation $orient
  set x [expr {$x - $gap}]
}

# East half, retile, laid from the centre channel outwards
set x [expr {$centre_x + $centre_channel / 2.0}]
foreach index {0 1 2 3} orient {MY R0 MY R0} gap [list $pin_channel 0 $pin_channel 0] {
  set x [snap $x east]
  place_macro -macro_name [[lindex $retile_banks $index] getName] \
    -location [list $x $core_ly] -orientation $orient
  set x [expr {$x + $bank_width + $gap}]
}

# Edge context on the west edge above the row, pins facing east
set bank_height [ord::dbu_to_microns [[[lindex $line_banks 0] getMaster] getHeight]]
set edge_ram    [lindex $edge_rams 0]
place_macro -macro_name [$edge_ram getName] \
  -location [list $core_lx [expr {$core_ly + $bank_height}]] -orientation MY

foreach inst [concat $line_banks $retile_banks $edge_rams] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------

# A thin halo keeps cells off the macro edges. Taps every 25 um keep every
# cell within the kit's 30 um of a tap.
set macro_halo 1.08

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# A soft blockage along each macro's pin edge keeps global placement out, so
# hold buffers on the macro inputs and the read data registers can be
# legalized right next to the pins later
set hold_strip 3.0

# The line-context channels carry more pins than their tracks can take out
# once the placer fills them, so global placement keeps out of them
foreach inst $line_banks {
  set box [$inst getBBox]
  set lx  [ord::dbu_to_microns [$box xMin]]
  set ly  [ord::dbu_to_microns [$box yMin]]
  set uy  [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list [expr {$lx - $pin_channel}] $ly $lx $uy] -soft
}

foreach inst [concat $line_banks $retile_banks $edge_rams] {
  set box [$inst getBBox]
  set lx  [ord::dbu_to_microns [$box xMin]]
  set ly  [ord::dbu_to_microns [$box yMin]]
  set ux  [ord::dbu_to_microns [$box xMax]]
  set uy  [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $ux $ly [expr {$ux + $macro_halo + $hold_strip}] $uy] -soft
  } else {
    create_blockage -region [list [expr {$lx - $macro_halo - $hold_strip}] $ly $lx $uy] -soft
  }
}

# ----------------------------------------------------------------------------
# Core reset synchronizer
# ----------------------------------------------------------------------------

# Its second stage gates every handshake output on the north edge as soon as
# rst_n falls, so both stages are fixed in the fifth row from the top at the
# middle of that edge. The reset pin itself is south, but its path has a
# whole core cycle.
set x [expr {$core_lx + round(($centre_x - 1.0 - $core_lx) / $site_width) * $site_width}]
set y [ord::microns_to_dbu [expr {$core_uy - 5 * 0.27}]]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y == $y} { set row_orient [$row getOrient] }
}

# Taps in that row, which the flops step over
set taps {}
foreach inst [$block getInsts] {
  if {![string match "TAPCELL*" [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] tap_x tap_y
  if {$tap_y != $y} continue
  lappend taps [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns [expr {$tap_x + [[$inst getMaster] getWidth]}]]]
}

foreach inst [$block getInsts] {
  if {![string match "DFFASRHQN*" [[$inst getMaster] getName]]} continue
  if {![string match "u_core_reset.*" [$inst getName]]} continue
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  foreach tap $taps {
    lassign $tap tap_lx tap_ux
    if {$x < $tap_ux && $x + $width > $tap_lx} {
      set x [expr {$core_lx + ceil(($tap_ux + $site_width - $core_lx) / $site_width) * $site_width}]
    }
  }
  place_inst -name [$inst getName] -location [list $x [ord::dbu_to_microns $y]] \
    -orientation $row_orient -status FIRM
  set x [expr {$x + $width + $site_width}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each edge's table in the pin order document lists ports west to east, and a
# bus runs from bit 0 in the west
set edge  ""
set order [dict create north {} south {}]
set document [open doc/pin_order.rst]
foreach line [split [read $document] "\n"] {
  if {[regexp {North edge} $line]} { set edge north }
  if {[regexp {South edge} $line]} { set edge south }
  if {[regexp {^\d+\s+``(\w+)``\s+(\d+)\s} $line -> port bits]} {
    if {$bits == 1} {
      dict lappend order $edge $port
    } else {
      for {set bit 0} {$bit < $bits} {incr bit} {
        dict lappend order $edge "${port}\[$bit\]"
      }
    }
  }
}
close $document

set listed [concat [dict get $order north] [dict get $order south]]
if {[llength $listed] != [llength [$block getBTerms]]} {
  error "pin order lists [llength $listed] pins, the netlist has [llength [$block getBTerms]]"
}

# M5 tracks start at 0.012 um with a 0.048 um pitch
set track_offset 0.012
set track_pitch  0.048
set pin_size     [list 0.024 0.4]

proc place_edge {pins y lx ux} {
  global track_offset track_pitch pin_size
  set pitch [expr {($ux - $lx) / [llength $pins]}]
  set x [expr {$lx + $pitch / 2.0}]
  foreach pin $pins {
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    place_pin -pin_name $pin -layer M5 -pin_size $pin_size \
      -location [list [expr {$track_offset + $track * $track_pitch}] $y] \
      -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}

# North pins spread over the core width, south pins within the centre
# channel less its halos
place_edge [dict get $order north] [expr {$die_height - [lindex $pin_size 1] / 2.0}] $core_lx $core_ux
place_edge [dict get $order south] [expr {[lindex $pin_size 1] / 2.0}] \
  [expr {$centre_x - $centre_channel / 2.0 + 2.0}] \
  [expr {$centre_x + $centre_channel / 2.0 - 2.0}]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db build/flow/2_floorplan.odb
report_design_area
