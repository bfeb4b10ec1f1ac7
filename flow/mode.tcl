# ============================================================================
# mode.tcl  Constraints of one mode for the flow's own timing
# ============================================================================

read_sdc constraints/$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Here the scan flops' SE pins
# are held instead and the gate's SE stays free. Sign-off reads the mode as
# written and times those registers itself.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  # The enable reaches the gates of both clocks with the same 40% of the
  # period on each, and neither copy of it is a crossing
  set_input_delay 4000 -clock ring_clk -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
