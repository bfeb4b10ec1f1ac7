# ============================================================================
# final.tcl  Final database, DEF, netlist and parasitics
# ============================================================================

source flow/setup.tcl

# The leakage recovery stage's database
read_db $::env(ROUTED)
# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      build/flow/6_final.odb
write_def     build/flow/6_final.def
write_verilog build/flow/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which the extractor refuses.
# The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
write_spef build/flow/6_final.spef
