# ============================================================================
# power.mk
# Simulator and layout commands of the power checks
# ============================================================================

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# Netlists run from X with the kit's cell models and without their specify
# blocks. Two threads a run, so that both windows can run side by side.
GATE_SIMULATE := poppy sim -nospecify --threads 2

# $(call activity_window,SAIF,SCOPE,FROM_PS,TO_PS) records the switching
# activity of SCOPE (dotted path) from FROM_PS up to TO_PS as SAIF.
# The run then ends at TO_PS, which the simulator reports as a timeout.
activity_window = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)

# $(call run_status,FILE) writes how the run ended: the status on the first
# line, then "timeout T" or "finish T".
run_status = --status $(1) --status-ended

# ----------------------------------------------------------------------------
# Power and grid analysis
# ----------------------------------------------------------------------------

# OpenROAD commands on the level's own database, which only this binary reads
POWER_SHELL := $(OPENROAD_EXE) -exit
