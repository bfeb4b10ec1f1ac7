# ============================================================================
# keep_flops_by_unit.tcl  What keeping every RTL flip-flop costs in each unit
# ============================================================================
#
# Synthesizes one unit of the canonicalized RTL on its own to generic gates,
# either as the flow's synthesis does (KEEP=0: Yosys's synth script, whose
# opt_merge and opt_dff join equal flip-flops and tie constant ones) or as
# SYNTH_KEEP_FLOPS=1 does (KEEP=1: every optimisation with -keepdc and no
# state-machine pass), and writes the statistics. Comparing the two counts
# of a unit shows where the kept flip-flops and their logic lie. Merges
# across units (one unit's register equal to another's) are not seen here.
#
#   TAG=vscale TOP='rcw_vscale$rcw.u_vscale' KEEP=1 \
#     RTLIL=build/flow/orfs/results/asap7/rcw/base/1_1_yosys_canonicalize.rtlil \
#     OUT=build/keep yosys -q -c scripts/keep_flops_by_unit.tcl
#
# writes $OUT/stat_$TAG_$KEEP.txt.

yosys -import
foreach name {TAG TOP KEEP RTLIL OUT} {
  if {![info exists ::env($name)]} { error "keep_flops_by_unit: $name is not set" }
}
set top $::env(TOP)
file mkdir $::env(OUT)
read_rtlil $::env(RTLIL)
hierarchy -check -top $top
if {$::env(KEEP)} {
  yosys proc
  flatten
  opt_expr -keepdc
  opt_clean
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
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  techmap
  opt -fast -keepdc
} else {
  synth -flatten -run :fine -noabc -nordff
  synth -top $top -run fine: -noabc -nordff
}
abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
opt_clean
tee -o $::env(OUT)/stat_$::env(TAG)_$::env(KEEP).txt stat
