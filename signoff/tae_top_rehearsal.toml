# ============================================================================
# tae_top_rehearsal.toml
# Sign-off of the metal-only rehearsal on the engine top
# ============================================================================

# Run with -D layout=rehearsal. The rehearsal connects one spare cluster
# by an edit list (tests/cases/rehearsal_tae_top.eco) on the release's
# final database, and may change wires and vias alone.
include = "signoff/tae_top.toml"
name    = "tae_top-rehearsal"

[frozen]
start  = "build/tae_top/final/tae_top.def"
keep   = ["base_layers", "placement", "pins", "outline", "clock_tree"]
reason = "a metal-only change: the same cells in the same places, fill included, and the same clock tree"
