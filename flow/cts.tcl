# ============================================================================
# cts.tcl  Clock tree, SRAM clocks and repair after the tree
# ============================================================================

set corners {SS FF}
source flow/setup.tcl

read_db build/flow/3_place.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl

# The scan enable stays free in the flow, so that the scan flops' shift
# paths get hold repair too. The port itself is static in every mode, and
# sign-off holds it by case analysis, so no path from it is repaired here.
# test_mode stays low, because with it free the reset bypass puts the reset
# pins' crossing bound on every reset-gated output.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the nine SRAMs on a macro tree of their own and
# clock them well before the registers. They are taken off the clock here
# and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![string match "fakeram*" [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

source flow/clock_gates.tcl
clock_gates::clone_all

# The gates and the tree's buffers are LVT: on cts-17's RVT tree the clk
# registers arrived 614 ps after the port at SS (mean), against 520 ps on
# cts-18's LVT tree, and the tree's hold repair needed 1,242 buffers against
# 919. The balance delay buffers stay RVT.
set lvt_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG.*)_ASAP7_75t_R$} $name -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    incr lvt_gates
  }
}
puts "cts: $lvt_gates gates in LVT"
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The builder's own latency balance pads every branch up to the deepest
# gated one, and it ran before the datapath gate is moved to the root
# below. Here it is left out, and flow/clock_balance.tcl pads the early
# branches once the tree is final.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets

# The builder gives each tree's upper nets a non-default rule of double
# spacing. The rule stays on the trees from the two clock ports and from the
# datapath gate, whose nets span the die; the short trees below the other
# gates lose it. Their 1,738 nets with the rule cost the router 15% of its
# time in the first batch of its first pass (runs/runs.rst, router time).
set ndr_nets [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} { dict lappend ndr_nets [$rule getName] $net }
}
set kept {}
set cleared 0
dict for {rule nets} $ndr_nets {
  set names [lmap net $nets {$net getName}]
  set roots {}
  foreach root {clk ring_clk dp_clk} {
    if {$root in $names} { lappend roots $root }
  }
  if {[llength $roots]} {
    lappend kept {*}$roots
    continue
  }
  foreach net $nets {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
if {[lsort $kept] ne {clk dp_clk ring_clk}} {
  error "cts: the rules of the clk, ring_clk and dp_clk trees were not all found (found: $kept)"
}
puts "cts: non-default rule kept on the clk, ring_clk and dp_clk trees, cleared from $cleared nets"

# The builder leaves the datapath gate at a leaf of the clk tree, about
# 250 ps down at SS, with the whole datapath tree and its gates below it.
# It is moved onto the port net, so that the longest branch starts at the
# root.
set datapath_gate [[$block findInst u_dp_gate.u_icg] findITerm CLK]
set clock_root    [[$block findBTerm clk] getNet]
$datapath_gate disconnect
$datapath_gate connect $clock_root

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, driven from the input of the leaf
# buffer that clocks the nearest register of its original clock net. Its
# arrival then matches that leaf's, and its 25 fF pin loads no leaf.
proc leaf_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [list $inst $net]
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set db          [ord::get_db]
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set leaves      [dict create]
set index       0
foreach entry $srams {
  lassign $entry inst root
  set root_name [$root getName]
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [leaf_nets $root]
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net  NULL
  set best_dist 0
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf flop net
    lassign [$flop getLocation] fx fy
    set dist [expr {abs($fx - $px) + abs($fy - $py)}]
    if {$best_net eq "NULL" || $dist < $best_dist} {
      set best_net  $net
      set best_dist $dist
    }
  }
  if {$best_net eq "NULL"} {
    error "cts: no register leaf on $root_name for [$inst getName]"
  }
  set leaf_buffer [driver_of $best_net]
  if {$leaf_buffer eq "NULL" || ![string match "BUF*" [[$leaf_buffer getMaster] getName]]} {
    error "cts: leaf [$best_net getName] of [$inst getName] has no clock buffer"
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_$index"]
  set net    [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  set macro_box [$inst getBBox]
  if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
    set bx [expr {[$macro_box xMin] - [ord::microns_to_dbu 2.0]}]
  } else {
    set bx [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.0]}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on its own buffer from %s" [$inst getName] [$feed getName]]
  incr index
}

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# Some leaves of the gated branches span the die: in route-5 a BUFx12 leaf
# of a u_vscale clock gate reached six registers over 129 um, and 16 clock
# pins read 76.6 ps of slew at TT against the 60 ps limit. Clock wires
# longer than 60 um get repeaters before the branches are balanced.
repair_clock_nets -max_wire_length 60

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Early branches and early groups of registers get delay buffers ahead of
# them, up to the latest sink of their clock (flow/clock_balance.tcl). The
# first pass counts 25 ps for each buffer, more than one gives, so that no
# branch overshoots; the second measures again and fills the rest at 20 ps.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/clock_balance.tcl
clock_balance::pass clk 25.0
estimate_parasitics -placement
clock_balance::pass clk 20.0
clock_balance::pass ring_clk 20.0
estimate_parasitics -placement
clock_balance::measure
foreach port {clk ring_clk} {
  clock_balance::report $port
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree, so neighbours in a
# chain often hang on different branches. In cts-15's tree 8,804 of the
# 12,889 hold buffers led to scan inputs, where the 5% derate on the
# unshared part of two clock paths outweighs the flop's clock-to-output.
# Each chain is reordered along the tree (flow/scan_order.tcl).
source flow/scan_order.tcl
scan_order::reorder_all

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Placement kept scan_en constant, so its net is buffered only now that it
# is free
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

report_clock_skew
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1
report_worst_slack -max
report_worst_slack -min
report_tns

write_db build/flow/4_cts.odb
