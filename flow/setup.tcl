# ============================================================================
# setup.tcl  Libraries and technology
# ============================================================================

set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. From the clock tree on,
# the fast corner is loaded beside it so that hold is repaired where it is
# tightest. The SRAM macros have one view, read at both corners.
if {![info exists corners]} {
  set corners {SS}
}

# Standard cells first, so that the session's units are ps and fF. The
# platform's Liberty files warn on every arc from an output pin.
suppress_message STA 1212
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$corner_args $lib_dir/fakeram_256x128.lib
  read_liberty {*}$corner_args $lib_dir/fakeram7_256x34.lib
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x34.lef

