# ============================================================================
# tae_head.toml
# Sign-off configuration of the attention head partition
# ============================================================================

include = "signoff/tae_head.limits.toml"
design  = "designs/tae_head.json"

# The metal-only rehearsal reads its own layout (-D layout=rehearsal).
[vars]
layout = "final"

[files]
synth = "build/tae_head/synth/tae_head.v"
def   = "build/tae_head/$layout/tae_head.def"
gds   = "build/tae_head/$layout/tae_head.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tae_head.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tae_head_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered inside, and the top keeps 60% of the period
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]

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
# Scan
# ----------------------------------------------------------------------------

# The scan enable reaches the flops through its retiming flop, whose first
# state a comparison from scan_en alone would leave free, so the flops'
# own enable pins are held too.
[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Power window of the workload run
# ----------------------------------------------------------------------------

# Every key and value SRAM is read in the peak window, at 8.0 mW each, the
# read energy of the specification at the 1,066.6 MHz clock (speed grade)
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw.fakeram_256x128 = 8.0
