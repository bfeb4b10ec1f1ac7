# ============================================================================
# scan_stitch.tcl  Stitch eight scan chains by location
# ============================================================================

set block       [ord::get_db_block]
set core_chains 7
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

# Buffers, inverters and clock gates pass a clock or a bit unchanged
proc is_transparent {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV|ICG)} $master_name]
}

proc input_of {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The clock port behind a register's clock pin, through gates and buffers
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} { return $clock_roots($start) }
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_transparent [[$driver getMaster] getName]]} break
    set net [input_of $driver]
  }
  set clock_roots($start) $root
  return $root
}

# The register that drives a net through buffers and inverters only
proc source_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} $master_name]} { return NULL }
    set net [input_of $driver]
  }
  return NULL
}

# The scan flop that a QN net reaches through buffers and inverters only
proc next_stage {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match "SDF*" $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} { lappend flops $inst }
}

foreach inst $flops {
  set domain([$inst getName]) [clock_root [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage takes its D from a register of the other
# domain. It is stitched right before its second stage, so that it feeds
# nothing else and never ends a chain.
set first_stages {}
set paired {}
foreach inst $flops {
  set source [source_register [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  set source_domain [clock_root [[$source findITerm CLK] getNet]]
  if {$source_domain eq $domain([$inst getName])} continue
  set second [next_stage [[$inst findITerm QN] getNet]]
  if {$second eq "NULL"} {
    error "synchronizer stage [$inst getName] feeds no second stage"
  }
  set follower([$inst getName]) $second
  lappend first_stages [$inst getName]
  lappend paired [$second getName]
}
puts "scan: [llength $first_stages] synchronizer first stages"

# Units are single flops or first and second stage pairs, placed at the
# first flop's location
set units(clk)      {}
set units(ring_clk) {}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $paired} continue
  if {![info exists units($domain($name))]} {
    error "scan flop $name is clocked from '$domain($name)'"
  }
  set members [list $inst]
  if {[info exists follower($name)]} { lappend members $follower($name) }
  lassign [$inst getLocation] x y
  lappend units($domain($name)) [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Seven chains on clk take strips of equal flop count from west to east, and
# ring_clk has the eighth. Each chain runs north through the west half of its
# strip and back south through the east half, so both ends stay near the
# south pins.
proc serpentine {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half  [expr {[llength $strip] / 2}]
  set west  [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach unit [concat $west $east] { lappend order {*}[lindex $unit 2] }
  return $order
}

proc strips {units count} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 2]] }
  set result {}
  set strip  {}
  set filled 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= $total * ([llength $result] + 1) / $count && [llength $result] < $count - 1} {
      lappend result $strip
      set strip {}
    }
  }
  lappend result $strip
  return $result
}

set chains {}
foreach strip [strips $units(clk) $core_chains] {
  lappend chains [serpentine $strip]
}
lappend chains [serpentine $units(ring_clk)]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
  }

  set last [lindex $chain end]
  if {[$last getName] in $first_stages} {
    error "chain $index ends on synchronizer stage [$last getName]"
  }

  # The scan output was tied low until now
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  puts "scan: chain $index has [llength $chain] flops, ends on [$last getName]"
  incr index
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The scan enable reaches every flop. The resizer takes very long over one
# net of 20,000 pins, so the flops are first grouped by 10 um bins, each with
# its own buffer, and the resizer then only buffers the few hundred bins.
set bin_size [ord::microns_to_dbu 10.0]
set bins     [dict create]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE" || ![string match "SDF*" [[[$iterm getInst] getMaster] getName]]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
dict for {key iterms} $bins {
  set net    [odb::dbNet_create $block "scan_en_bin_$count"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_en_bin_buffer_$count"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "scan: scan_en split over $count bin buffers"
