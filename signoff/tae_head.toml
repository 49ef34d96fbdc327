# ============================================================================
# tae_head.toml
# Sign-off configuration of the attention head partition
# ============================================================================

include = "signoff/tae_head.limits.toml"
design  = "designs/tae_head.json"

[files]
synth = "build/tae_head/synth/tae_head.v"
def   = "build/tae_head/final/tae_head.def"
gds   = "build/tae_head/final/tae_head.gds"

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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Power window of the workload run
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
