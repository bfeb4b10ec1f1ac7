# ============================================================================
# test_route_retry.tcl  Test of the router retry in flow/antenna_fill.tcl
# ============================================================================
#
# Run as: openroad -no_init -exit scripts/test_route_retry.tcl
# With PLANT=no_retry the retry count is set to 0, and the test must fail.
#
# A block of two inverters and three nets is built in memory, with a wire on
# each net. A stand-in router stops with the router's own DRT-1231 message
# on a pin, then passes. The cases hold that the retry destroys the wires of
# that pin's cell's nets and no others, routes again, and stops on any other
# error, on an unknown cell and after its last retry.

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

source flow/antenna_fill.tcl
if {[info exists ::env(PLANT)]} {
  if {$::env(PLANT) ne "no_retry"} { error "unknown PLANT $::env(PLANT)" }
  set route_retry::max_retries 0
}

set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip test]
$block setDefUnits 1000
set inv   [$db findMaster INVx1_ASAP7_75t_R]
set m2    [[$db getTech] findLayer M2]

set u1 [odb::dbInst_create $block $inv u1]
set u2 [odb::dbInst_create $block $inv u2]
foreach {name pins} {a {{u1 A}} b {{u1 Y} {u2 A}} c {{u2 Y}}} {
  set net [odb::dbNet_create $block $name]
  foreach pin $pins {
    lassign $pin inst_name term
    [[$block findInst $inst_name] findITerm $term] connect $net
  }
}

# A short M2 wire on each net
proc give_wires {} {
  global block m2
  foreach name {a b c} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set enc [odb::dbWireEncoder]
    $enc begin [odb::dbWire_create $net]
    $enc newPath $m2 ROUTED
    $enc addPoint 0 0
    $enc addPoint 1000 0
    $enc end
  }
}
proc wired {} {
  global block
  set names {}
  foreach name {a b c} {
    if {[[$block findNet $name] getWire] ne "NULL"} { lappend names $name }
  }
  return $names
}

# The stand-in router fails with the given messages in turn, then passes
set ::script {}
set ::calls 0
proc stand_in_router {args} {
  incr ::calls
  if {[llength $::script] > 0} {
    set ::script [lassign $::script message]
    lassign $message id text
    utl::error DRT $id $text
  }
  utl::info DRT 1 "stand-in route with [llength $args] arguments"
}
set route_retry::router stand_in_router

set failures 0
proc expect {label condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $label"
  } else {
    puts "FAIL $label"
    incr ::failures
  }
}
proc run_case {messages} {
  give_wires
  set ::script $messages
  set ::calls 0
  set failed [catch {route_retry::route {-verbose 1}} result]
  return [list $failed $result]
}

set no_access {1231 "Pin u2/A does not have access point"}

# One DRT-1231 on u2/A: the wires of nets b and c go, a keeps its wire
lassign [run_case [list $no_access]] failed result
expect "one retry passes"                {!$failed && $result == 1 && $::calls == 2}
expect "u2's nets lose their wires"      {[wired] eq "a"}

# A clean route: no retry, every wire stays
lassign [run_case {}] failed result
expect "a clean route needs no retry"    {!$failed && $result == 0 && $::calls == 1}
expect "a clean route keeps every wire"  {[wired] eq "a b c"}

# Another error stops at once
lassign [run_case {{999 "something else"}}] failed result
expect "another error stops the stage"   {$failed && [string match "*router stopped*" $result] && $::calls == 1}

# A cell that the block does not hold stops at once
lassign [run_case {{1231 "Pin u9/A does not have access point"}}] failed result
expect "an unknown cell stops the stage" {$failed && [string match "*not a cell*" $result]}

# Five failures in a row: four retries, then the stage stops
lassign [run_case [lrepeat 5 $no_access]] failed result
expect "the fifth failure stops"         {$failed && [string match "*after 4 retries*" $result] && $::calls == 5}

if {$failures > 0} {
  puts "test_route_retry: $failures case(s) failed"
  exit 1
}
puts "test_route_retry: all cases pass"
