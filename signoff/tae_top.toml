# ============================================================================
# tae_top.toml
# Sign-off configuration of the engine top
# ============================================================================

include = "signoff/tae_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/tae_top/synth/tae_top.v"
def   = "build/tae_top/final/tae_top.def"
gds   = "build/tae_top/final/tae_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tae_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tae_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "tae_head"
lef  = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head.lef"
gds  = "build/tae_head/final/tae_head.gds"
lib  = { slow = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head_slow.lib", typical = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head_typ.lib", fast = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head_fast.lib" }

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
# Power window of the workload run
# ----------------------------------------------------------------------------

# Four fill buffers are written in every cycle of the peak window, and
# the four read buffers are read once every 32 cycles
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw.fakeram_256x128 = 3.65
