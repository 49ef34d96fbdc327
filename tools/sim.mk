# ============================================================================
# sim.mk
# Simulator commands of the scan and reset checks
# ============================================================================

# $(call simulate_gates,FILE_LIST,TOP,LOG)
# Four states, netlists with the kit's cell models. Timing checks are off,
# and the module path delays of the cell models are kept.
simulate_gates = poppy sim -f $(1) --top $(2) -notimingchecks --threads $(NUM_CORES) > $(3) 2>&1

# $(call simulate_rtl,FILE_LIST,TOP,LOG)
# Four states, every register starting unknown
simulate_rtl = poppy sim -f $(1) --top $(2) --threads $(NUM_CORES) > $(3) 2>&1

# $(call simulate_rtl_seed,FILE_LIST,TOP,LOG,SEED)
# As simulate_rtl, with the seed of $urandom given
simulate_rtl_seed = poppy sim -f $(1) --top $(2) --seed $(4) --threads $(NUM_CORES) > $(3) 2>&1
