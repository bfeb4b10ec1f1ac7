# ============================================================================
# extract.tcl  Parasitics of a routed database, in a session of their own
# ============================================================================
#
# Run as: DATABASE=X.odb SPEF=X.spef openroad flow/extract.tcl
# The ECO and leakage stages read the routed wires' parasitics from this
# file, since extract_parasitics drops the router's patches from the
# database of its session, and those stages write their databases. The
# record scripts (scripts/path_compare.tcl, scripts/rc_correlate.tcl) can
# read the same file.

source flow/setup.tcl
read_db $::env(DATABASE)

# The platform gives M8 and M9 no resistance, which the extractor refuses.
# The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
