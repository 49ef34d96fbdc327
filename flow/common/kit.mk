# ============================================================================
# kit.mk
# ASAP7 libraries and cell lists of both levels
# ============================================================================

ifndef KIT_MK
KIT_MK := 1

ASAP7_DIR ?= /opt/orfs/flow/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty at the slow corner
# ----------------------------------------------------------------------------

# LVT comes first: it sets the units, the flops and the clock gates.
SYNTH_VTS := LVT RVT SLVT

asap7_ss_libs = $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

SRAM_LIB := $(ASAP7_LIB)/fakeram_256x128.lib
SS_LIBS  := $(foreach vt,$(SYNTH_VTS),$(call asap7_ss_libs,$(vt))) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# The platform's list and DFFHQx4, which has no scan twin. Flops stay in
# the first Vt, so that the scan swap finds its twin in the same library.
# Synthesis maps no scan flop itself.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                   DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
SYNTH_DONT_USE  := $(LAYOUT_DONT_USE) SDF*

endif
