# ============================================================================
# setup.tcl  Libraries and technology at the slow corner
# ============================================================================

set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty at the slow corner
# ----------------------------------------------------------------------------

# Standard cells first, so that the session's units are ps and fF. The
# platform's Liberty files warn on every arc from an output pin.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x34.lib

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x34.lef

