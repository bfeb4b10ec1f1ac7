# ----------------------------------------------------------------------------
# rcw.limits.toml  Sign-off limits of the reconstruction writer
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the estimate of 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 2.0      # estimate for each 256x128 SRAM
macro_mw.fakeram7_256x34 = 0.8      # estimate for the 256x34 SRAM

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["rec_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["ref_axi_*", "dsp_axi_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["ring_i_*", "ring_o_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_ctu_cycles"         # FIGURE ctu_cycles of the workload run
max    = 1536

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 303.264 x 189.540 um,
min    = 57480                      # 1.6:1 at 53% of the frozen netlist's cells and macros
max    = 57481
