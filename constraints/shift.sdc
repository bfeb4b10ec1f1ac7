# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and the reset bypass on
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# ----------------------------------------------------------------------------
# Port delays on clk
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set rec_in  [get_ports -filter "direction == input"  rec_*]
set rec_out [get_ports -filter "direction == output" rec_*]
set_input_delay  {*}$core -max 400 $rec_in
set_input_delay  {*}$core -min 0   $rec_in
set_output_delay {*}$core -max 400 $rec_out
set_output_delay {*}$core -min 0   $rec_out

set axi_in  [get_ports -filter "direction == input"  {ref_axi_* dsp_axi_*}]
set axi_out [get_ports -filter "direction == output" {ref_axi_* dsp_axi_* pic_done}]
set_input_delay  {*}$core -max 500 $axi_in
set_input_delay  {*}$core -min 0   $axi_in
set_output_delay {*}$core -max 500 $axi_out
set_output_delay {*}$core -min 0   $axi_out

# Chains 0 to 6, at 40% of the shift period
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 4000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ----------------------------------------------------------------------------
# Port delays on ring_clk
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_in  [get_ports ring_i_*]
set ring_out [get_ports ring_o_*]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Chain 7, at 40% of the shift period
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# With test_mode high both resets bypass rcw_reset_sync and drive the
# registers' synchronous resets, so the tester times them like scan inputs
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0    [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0    [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every ring_clk to clk path ends on the first stage of a synchronizer
# (commit_req, snap_req) or on the active configuration sets, whose load
# enable follows the synchronized commit_req while the shadow set is held.
# The shadow set has no reset, and after a ring reset it can be written again
# only a frame later, long after the core has seen commit_req fall. The
# bound is the functional one, because the wires are the same.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Every clk to ring_clk path ends on the first stage of a synchronizer
# (commit_ack, snap_ack) or on the status snapshot, which changes only as
# snap_ack rises and is held while snap_ack is high, whichever side resets,
# so it is still while the synchronized snap_ack loads it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
