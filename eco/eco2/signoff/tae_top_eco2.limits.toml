# ----------------------------------------------------------------------------
# tae_top_eco2.limits.toml
# Sign-off limits of the engine top after ECO 2, a change in metal alone
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 24000                          # ceiling, twice the 12,000-cell estimate

[limits]
ir_drop_pct = 1.9                      # top grid share of 2.4% at the peak window

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# 1,066.6 MHz speed grade, one-eighth of 8,533 MT/s, period rounded down
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Staggered scan shift clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["s_load_*"]
modes     = ["func"]
input_ns  = [0.0, 0.43]
output_ns = [0.0, 0.43]

# Bias source sits across the array
[[timing.port]]
name      = ["s_bias_*"]
modes     = ["func"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name      = ["m_res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Tester timing on every port in shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# 256-residue row, row change included
[[goal]]
figure = "bench_row_cycles"
max    = 133000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four partitions at 54% utilization, the bias spine and channels of at
# most 12 um
[[goal]]
figure = "die_area_um2"
max    = 98500

# ----------------------------------------------------------------------------
# ECO 2: spare cells connected in the metal layers alone
# ----------------------------------------------------------------------------

# No cell of release 2.1's top is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# A local change: the nets of the fix, the scan link and their neighbours
[[goal]]
figure = "nets_rerouted"
max    = 150
