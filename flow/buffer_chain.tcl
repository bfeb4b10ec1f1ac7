# ============================================================================
# buffer_chain.tcl  A chain of buffers between a net and one pin
# ============================================================================

# Puts n buffers of master in series between the net of term (a dbITerm or
# a dbBTerm, or a list of dbITerms on one net) and the term, at x y (dbu),
# and names them
# PREFIX_buf_N and PREFIX_net_N, counting on in the variable counter (a
# fully qualified name). sig_type, if given, is the new nets' signal type.
proc buffer_chain {term n master prefix counter x y {sig_type ""}} {
  upvar #0 $counter count
  set block [ord::get_db_block]
  set net   [[lindex $term 0] getNet]
  for {set i 0} {$i < $n} {incr i} {
    # Names left by an earlier stage with the same prefix are skipped
    while {[$block findInst "${prefix}_buf_$count"] ne "NULL"
           || [$block findNet "${prefix}_net_$count"] ne "NULL"} {
      incr count
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_buf_$count"]
    set out    [odb::dbNet_create $block "${prefix}_net_$count"]
    if {$sig_type ne ""} { $out setSigType $sig_type }
    foreach pin $term { $pin disconnect }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach pin $term { $pin connect $out }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $out
    incr count
  }
}
