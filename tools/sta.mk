# ============================================================================
# sta.mk
# Timer command of the flat engine checks
# ============================================================================

# laypnr times the flat engine in seconds, where sta takes minutes a
# corner. It takes OpenROAD's command line and Tcl.
FLAT_TIMER := $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# laypnr times inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not. That read up to 15 ps more
# on single adder cells of a partition. It is turned off to keep the flat
# figures comparable with sign-off.
FLAT_TIMER_TCL := set_joint_inputs 0
