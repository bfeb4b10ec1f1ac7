# ============================================================================
# pdn.tcl  Power grid from M1 rails to M9 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M8 sits in the gaps of the M6 pattern: its pitch is four M6 pitches, so
# that no M8 strap lies over an M6 strap of the other net. On a pitch of 24
# um, 336 of the stacked vias from M5 to M8 were refused as obstructed
# (pdngen -failed_via_report), and four of the seven VDD straps on M8 had
# no via down to M5 at all.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 10.4  -pitch 24.0 -offset 6.0

# The M1 and M2 rails overlap along every row, and a full via array there
# put 4,350,815 V1 cuts in 2,899 grid vias on route-12, each one a shape
# that the detailed router holds in memory (peak 43.3 GB of the 48 GB
# machine). One cut per 0.54 um of rail, the rails' own pitch, still ties
# the two rails together at every cell width of a few sites.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so the M8 straps are reached from M5
# through stacked vias. Stock via arrays above M6 break the cut spacing
# rules of the deck, so the cuts are spread to pitches that pass. Under a
# 1.6 um M8 strap a full stack of 20 rows leaves an M6 pad 1.536 um tall,
# over the deck's largest M6 width of 0.64 um (M6.W.2 on 208 pads in
# route-5): eight rows at 0.078 um span 0.6 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width, reached by M5
# straps over each macro
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x34} -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
