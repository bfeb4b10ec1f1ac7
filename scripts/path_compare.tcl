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
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set names {}
    foreach pin [[$path_end path] pins] {
      lappend names [get_full_name $pin]
    }
    puts $out $names
  }
  close $out
}

close [open $::env(OUT) w]
set in [open $paths_file]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} { continue }
  set through {}
  foreach name [lrange $line 1 end-1] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "path_compare: pin $name is not in $::env(DATABASE)" }
    lappend through -through $pin
  }
  set from [get_pins -quiet [lindex $line 0]]
  set to   [get_pins -quiet [lindex $line end]]
  if {$from eq "" || $to eq ""} { error "path_compare: an end of the path is not in $::env(DATABASE): $line" }
  report_checks -path_delay max -from $from {*}$through -to $to -format json \
    -fields {capacitance slew net} >> $::env(OUT)
}
close $in
