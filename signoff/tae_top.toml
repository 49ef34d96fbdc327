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

# ----------------------------------------------------------------------------
# Power window of the workload run
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
