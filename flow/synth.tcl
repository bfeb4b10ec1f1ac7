# ============================================================================
# synth.tcl  Yosys synthesis with clock gating, run by the flow
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders go through the Kogge-Stone carry map. The platform's full-adder map
# builds ripple chains, which were the worst paths of the first placement.
# -nordff keeps address and data registers out of the read ports of small
# register arrays. Merged into a port, five registers of the vertical
# scaler's tables and the retile stage's pointers lost their RTL names, and
# the final netlist's comparison with the RTL could no longer pair them
# (route-11b).
set synth_args [list -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# A reset that overrides a load enable is moved under the enable (enable or
# reset), so that register banks with a synchronous clear are gated too.
dfflegalize \
  -cell \$_DFF_P_ 01 \
  -cell \$_DFF_PN0_ 01 \
  -cell \$_DFF_PN1_ 01 \
  -cell \$_DFFSR_PNN_ 01 \
  -cell \$_DFFE_PP_ 01 \
  -cell \$_DFFE_PN_ 01 \
  -cell \$_SDFF_PP0_ 01 \
  -cell \$_SDFF_PP1_ 01 \
  -cell \$_SDFF_PN0_ 01 \
  -cell \$_SDFF_PN1_ 01 \
  -cell \$_SDFFCE_PP0P_ 01 \
  -cell \$_SDFFCE_PP1P_ 01 \
  -cell \$_SDFFCE_PN0P_ 01 \
  -cell \$_SDFFCE_PN1P_ 01 \
  -cell \$_SDFFCE_PP0N_ 01 \
  -cell \$_SDFFCE_PP1N_ 01 \
  -cell \$_SDFFCE_PN0N_ 01 \
  -cell \$_SDFFCE_PN1N_ 01

# Registers on port paths keep their enables as logic and stay on the
# ungated tree, since port budgets count from the mean clock arrival. They
# are the flops next to the combinational cones of the functional ports,
# found by whole wires, so some flops off those paths are kept as well.
select -set port_inputs  i:rec_* i:ref_axi_* i:dsp_axi_* i:ring_i_*
select -set port_outputs o:rec_* o:ref_axi_* o:dsp_axi_* o:ring_o_* o:pic_done
select -set port_regs @port_inputs %coe* %co1 @port_outputs %cie* %ci1 %u t:\$_*DFF* %i
dffunmap -ce-only @port_regs

# Other banks of four or more flops with one enable get an ICG. The test
# enable is tied low here and joined to scan_en when the flops are swapped
# for scan.
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
