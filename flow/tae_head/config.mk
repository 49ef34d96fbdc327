# ============================================================================
# config.mk
# Layout settings of the attention head partition
# ============================================================================

export HEAD_FLOW   := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT       := $(abspath $(HEAD_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = tae_head
export DESIGN_NICKNAME = tae_head

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/tae_head/synth/tae_head.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/tae_head.sdc

# The stock flow unsets SDC_FILE after the tree, where post_cts.tcl reads
# the constraints again.
export HEAD_SDC_FILE       = $(SDC_FILE)
export HEAD_SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/tae_head_shift.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock gates are LVT
export ASAP7_USE_VT    = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform's default corner is the fast one. Repairs see both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Only the typical timing view of the partition reads these.
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core follow from the netlist's area (floorplan_size.tcl).
export HEAD_UTILIZATION    = 0.54
# Placed cell area over the scan netlist's, from the last placement
export HEAD_CELL_GROWTH    = 1.05
export HEAD_CORE_MARGIN    = 1.08
export HEAD_SRAM_HALO      = 2.16
export HEAD_PIN_CHANNEL    = 4.32

export PRE_FLOORPLAN_TCL   = $(HEAD_FLOW)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(HEAD_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HEAD_FLOW)/macro_place.tcl

# Rows stop at the SRAM halos. The channel between the SRAM columns and the
# gap between the SRAM rows are two halos wide, so they hold no row.
export MACRO_ROWS_HALO_X   = $(HEAD_SRAM_HALO)
export MACRO_ROWS_HALO_Y   = $(HEAD_SRAM_HALO)

export PDN_TCL             = $(HEAD_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62

# Four chains from scan_in[3:0] to scan_out[3:0]
export SCAN_CHAINS           = 4
export POST_GLOBAL_PLACE_TCL = $(HEAD_FLOW)/post_global_place.tcl

# Spare cells (specification, spare-cell section): clusters within 26 um
# of every row point, and one more at each control unit. Their flops take
# the partition's clock.
export SPARE_CLUSTER_FILE   = $(COMMON_FLOW)/spare_cluster.txt
export SPARE_RADIUS         = 26
export SPARE_SAMPLE         = 4
export SPARE_CLOCK_REGISTER = scan_en_q*
export SPARE_EXTRA          = u_ctrl.* scan_en_q* u_load.* scan_en_q* u_out.* scan_en_q* u_softmax.* scan_en_q*

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# ps. The speed grade's targets at both levels are 10 ps of setup at SS
# and 5 ps of hold at FF. Hold in the partition reads a few ps worse at the
# top than alone, so the hold margin is 12 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers take about a third off each level of the partition's tree,
# which the top's tree then matches at every register.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HEAD_FLOW)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
