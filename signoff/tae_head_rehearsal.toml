# ============================================================================
# tae_head_rehearsal.toml
# Sign-off of the metal-only rehearsal on the attention head partition
# ============================================================================

# Run with -D layout=rehearsal. The rehearsal connects one spare cluster
# by an edit list (tests/cases/rehearsal_tae_head.eco) on the release's
# final database, and may change wires and vias alone.
include = "signoff/tae_head.toml"
name    = "tae_head-rehearsal"

[frozen]
start  = "build/tae_head/final/tae_head.def"
keep   = ["base_layers", "placement", "pins", "outline", "clock_tree"]
reason = "a metal-only change: the same cells in the same places, fill included, and the same clock tree"
