# ============================================================================
# scan_swap.tcl  Swap plain flops for scan flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have QN only,
# so D keeps its sense, and SI takes the previous flop's QN once the chains
# are stitched after global placement.
set db [ord::get_db]

# The reset synchronizers stay plain, since test_mode bypasses them. Their
# flops are found through the asynchronous set and reset cells they hold.
set unscanned {}
foreach inst [$block getInsts] {
  if {[string match "DFFASRHQN*" [[$inst getMaster] getName]]} {
    regexp {^(.*\.)[^.]+$} [$inst getName] -> prefix
    lappend unscanned $prefix
  }
}
set unscanned [lsort -unique $unscanned]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

  set skip 0
  foreach prefix $unscanned {
    if {[string first $prefix [$inst getName]] == 0} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }

  # The scan twin has two more pins, so the flop is rebuilt under its own
  # name rather than swapped in place
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped, $kept left plain in [llength $unscanned] reset synchronizers"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the gates' test enable low. Joined to scan_en, every gate
# passes the clock while the chains shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICGx*" [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

puts "scan: $gates clock gates opened by scan_en"
