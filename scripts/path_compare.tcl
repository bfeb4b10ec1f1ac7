# ============================================================================
# path_compare.tcl  Worst setup paths on one parasitic source
# ============================================================================

# Run as: DATABASE=DB.odb (SPEF=FILE | ROUTES=global) PATHS=FILE OUT=FILE
#   openroad -no_init -exit scripts/path_compare.tcl
# With no PATHS file yet, the worst COUNT endpoints at SS are found and
# their pins written to it. Otherwise the paths through the listed pins are
# reported. scripts/path_compare.py sets two such reports side by side.

set corners {SS}
source flow/setup.tcl
read_db $::env(DATABASE)

set mode func
source flow/mode.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTES)] && $::env(ROUTES) eq "global"} {
  estimate_parasitics -global_routing
} else {
  error "path_compare: give SPEF or ROUTES=global"
}
set ::clock_tree_built 1
source flow/mode.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set paths_file $::env(PATHS)
if {![file exists $paths_file]} {
  set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
  set out [open $paths_file w]
  # A path's pins come from its endpoint back to the clock source; they are
  # written from the start, clock network included
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set names {}
    foreach pin [[$path_end path] pins] {
      set names [linsert $names 0 [get_full_name $pin]]
    }
    puts $out $names
  }
  close $out
}

close [open $::env(OUT) w]
set in [open $paths_file]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} { continue }
  # The data path starts at the launching register's clock pin, the last
  # register clock pin of the line, or at the input port that starts it
  set pins {}
  set start 0
  foreach name $line {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[llength $pins] == 0 && [get_ports -quiet $name] ne ""} {
        lappend pins [get_ports $name]
        continue
      }
      error "path_compare: pin $name is not in $::env(DATABASE)"
    }
    if {[get_property $pin is_register_clock]} {
      set start [llength $pins]
    }
    lappend pins $pin
  }
  if {[llength $pins] < 2} { error "path_compare: a path of fewer than two pins: $line" }
  set from [lindex $pins $start]
  set to   [lindex $pins end]
  set through {}
  foreach pin [lrange $pins [expr {$start + 1}] end-1] {
    lappend through -through $pin
  }
  report_checks -path_delay max -from $from {*}$through -to $to -format json \
    -fields {capacitance slew net} >> $::env(OUT)
}
close $in
