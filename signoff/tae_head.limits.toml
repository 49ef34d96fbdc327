# ----------------------------------------------------------------------------
# tae_head.limits.toml
# Sign-off limits of the attention head partition
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000                          # ceiling, twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.5                      # partition share of 2.4% at the peak window

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# 1,066.6 MHz speed grade, one-eighth of 8,533 MT/s, period rounded down
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.030]

# Scan shift on the partition clock pin
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 54% placed utilization outside the SRAMs, their halos and the pin channel,
# for the netlist frozen at 33,400 cells
[[goal]]
figure = "die_area_um2"
max    = 17800
