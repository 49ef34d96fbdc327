# ============================================================================
# config.mk
# Layout settings of the engine top
# ============================================================================

export TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT    := $(abspath $(TOP_FLOW)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = tae_top
export DESIGN_NICKNAME = tae_top

# ----------------------------------------------------------------------------
# Netlist, constraints and macros
# ----------------------------------------------------------------------------

# The netlist and the partition's views are passed in by make (flow/top.mk).
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/tae_top.sdc

# LVT first, so that flops, clock gates and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

export TOP_PARTITION_MASTER = tae_head
export TOP_SRAM_MASTER      = fakeram_256x128

SRAM_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(HEAD_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB_FILE) $(HEAD_LIB_SLOW)

# Repair at the slow and the fast corner, each with its partition view
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_FILE) $(HEAD_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_FILE) $(HEAD_LIB_FAST)

export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core come from the partition's LEF (outline.tcl).
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export TOP_STRIP_WIDTH   = 8.64
export TOP_CHANNEL_MIN   = 9.72
export TOP_CHANNEL_MAX   = 12.0
export TOP_UTILIZATION   = 0.45
export TOP_CORE_MARGIN   = 1.08
export TOP_CELL_GROWTH   = 1.25

# Rows stop one keep-out short of every macro, and macro_place.tcl puts a
# hard blockage over each keep-out. The macro placer gets no halo, because
# with one it also blocks the channels and half of each logic strip.
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export MACRO_PLACE_HALO    = 0 0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Each net has an M8 and an M9 strap every 5 um. At 1.4 um they leave 1.1 um
# between neighbours, where wide M8 and M9 need 1.0 um.
export PDN_TCL        = $(TOP_FLOW)/pdn.tcl
export TOP_BUMP_PITCH = 50.0
export TOP_BUMP_PAD   = 16.0
export TOP_MESH_PITCH = 5.0
export TOP_MESH_WIDTH = 1.4

# ----------------------------------------------------------------------------
# Pins and placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export TOP_PIN_MARGIN       = 1.08
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# The 653 north pins share the spine's width, so pins may take every track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

export PLACE_DENSITY = 0.50
