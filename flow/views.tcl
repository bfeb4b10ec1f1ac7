# ============================================================================
# views.tcl  Hand-off timing model, abstract and constraints
# ============================================================================

# Run as: VIEW=liberty CORNER=SS|TT|FF, VIEW=sdc MODE=func|shift or VIEW=lef,
#   [DATABASE=DB.odb] [SPEF=FILE] [VIEWS=DIR]
#   openroad -no_init -exit flow/views.tcl
# An empty SPEF takes the wires from placement estimates.

set view     $::env(VIEW)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_final.odb"}]
set spef     [expr {[info exists ::env(SPEF)]     ? $::env(SPEF)     : "build/flow/6_final.spef"}]
set views    [expr {[info exists ::env(VIEWS)]    ? $::env(VIEWS)    : "build/flow/views"}]

# One corner per session. With several loaded, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the top.
switch $view {
  liberty {
    set corner $::env(CORNER)
    set mode   func
  }
  sdc {
    set corner SS
    set mode   $::env(MODE)
  }
  lef {
    set corner SS
  }
  default {
    error "VIEW is '$view', not liberty, sdc or lef"
  }
}
set corners [list $corner]
source flow/setup.tcl

read_db $database
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/rcw.lef
  exit
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model is written with the inputs undriven, because
# write_timing_model counts a driving cell into every arc of its port, and
# set_drive 0 does not remove one. The SoC's own drivers then count once.
set sdc constraints/$mode.sdc
if {$view eq "liberty"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
    error "$sdc sets no driving cell on one line, so the model's inputs cannot be left undriven"
  }
  set channel [file tempfile sdc rcw_${mode}_undriven.sdc]
  puts $channel $text
  close $channel
}

if {$spef ne ""} {
  read_spef $spef
} else {
  # A first read with ideal clocks finds the clock nets for the estimates
  read_sdc $sdc
  source flow/parasitics.tcl
  estimate_parasitics -placement
}

# Port delays count from the mean clock arrival, which the constraints
# measure when they are read on the wires of the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$view ne "liberty"} {
  write_sdc -no_timestamp $views/rcw_$mode.sdc
  exit
}

file delete $sdc
set liberty $views/rcw_$corner.lib
write_timing_model -library_name rcw_$corner $liberty

# Supply pins
# write_timing_model writes the supply ports as signal inputs. They are
# rewritten as pg_pin groups at the library's own voltage, so that the
# SoC's tools take them as supplies and not as undriven inputs.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$liberty gives no nom_voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER   { set pg_type primary_power;  set level $voltage }
    GROUND  { set pg_type primary_ground; set level 0.0 }
    default { continue }
  }
  set name [$bterm getName]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set group "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {![regsub "\n *pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text "\n$group" text]} {
    error "$liberty has no plain pin group for the supply $name"
  }
}
if {![regsub {(\n *nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text]} {
  error "$liberty has no nom_voltage line to put the voltage maps after"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
