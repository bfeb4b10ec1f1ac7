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

# SYNTH_KEEP_FLOPS=1 keeps every RTL flip-flop. The preamble removes all
# init values, so every flip-flop starts undefined, and Yosys's synth then
# joins flip-flops that have the same next state (opt_merge) and replaces a
# flip-flop that only ever loads one value by that value (opt_dff). The
# comparison of the final netlist with the RTL cannot pair an RTL register
# so removed, since a register without reset starts from a value of its
# own in each design (route-16: 486 such registers). With the option the
# steps of Yosys's synth script (begin, coarse and fine, without abc) are
# written out, every optimisation takes -keepdc, which leaves flip-flops of
# undefined start alone, and no state machine is extracted, since its
# recoded state register was copied rather than renamed (rtl-17k). It costs
# about 700 um2 (synth-17), which takes the tree over the layout check's
# 58% of the core (cts-17k), so it is off by default.
set keep_flops [expr {[info exists ::env(SYNTH_KEEP_FLOPS)] && $::env(SYNTH_KEEP_FLOPS)}]
set keepdc [expr {$keep_flops ? [list -keepdc] : [list]}]

if {$keep_flops} {
  # begin, coarse
  hierarchy -check -top $::env(DESIGN_NAME)
  yosys proc
  check
  flatten
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap -nordff
  opt_clean
  json -o $::env(RESULTS_DIR)/mem.json
  # fine
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  opt -fast -keepdc
  # check
  hierarchy -check
  stat
  check
} else {
  synth -flatten -run :fine {*}$synth_args
  json -o $::env(RESULTS_DIR)/mem.json
  synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
}

chformal -remove
delete t:\$print
renames -wire
opt -purge {*}$keepdc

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
opt {*}$keepdc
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
