# ============================================================================
# config.mk
# Layout settings of the engine top
# ============================================================================

export TOP_FLOW    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT       := $(abspath $(TOP_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = tae_top
export DESIGN_NICKNAME = tae_top

# ----------------------------------------------------------------------------
# Netlist, constraints and macros
# ----------------------------------------------------------------------------

# The netlist and the partition's views and GDS are passed in by make
# (flow/top.mk).
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/tae_top.sdc

# The stock flow unsets SDC_FILE after the tree, where post_cts.tcl reads
# the constraints again. shift_hold.tcl times both modes for hold repair
# after global routing.
export TOP_SDC_FILE        = $(SDC_FILE)
export TOP_SHIFT_SDC_FILE  = $(PROJECT_ROOT)/constraints/tae_top_shift.sdc

# LVT first, so that flops, clock gates and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

export TOP_PARTITION_MASTER = tae_head
export TOP_SRAM_MASTER      = fakeram_256x128

SRAM_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(HEAD_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB_FILE) $(HEAD_LIB_SLOW)
export ADDITIONAL_GDS  = $(HEAD_GDS)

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

# Every top flop but the scan enable register becomes a scan flop.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl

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

# Chains 0 to 3 of the top group, from scan_in[3:0] to scan_out[3:0]. The
# partitions own chains 4 to 19.
export SCAN_CHAINS           = 4
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl

# Spare cells (specification, spare-cell section): clusters within 26 um
# of every row point, with their flops on the core clock, and one more at
# the register node with its flops on the ring clock. A cluster near a
# ring-clock register puts its second scan flop on the ring clock.
export SPARE_CLUSTER_FILE   = $(COMMON_FLOW)/spare_cluster.txt
export SPARE_RADIUS         = 26
export SPARE_SAMPLE         = 4
export SPARE_CLOCK_REGISTER = u_clock_reset.scan_en_retimed*
export SPARE_EXTRA          = u_reg_node.* u_clock_reset.u_ring_reset_sync.stage1*
export SPARE_SECOND_CLOCK_REGISTER = u_clock_reset.u_ring_reset_sync.stage1*

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# ps. Hold at FF read up to 7 ps worse once routed and extracted at each
# corner than on the global routes, and function setup 3 ps worse, so the
# top keeps 10 of each where the partition keeps 5 of hold.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# Further options of hold repair come from the tool include (tools/flow.mk)
# as HOLD_REPAIR_ARGS.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree balances the top's registers against the partitions' flops, so
# its trunk runs the length of the spine to the southern partitions' clock
# pins. SLVT buffers take about 40 ps off that trunk.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The stock design repair after global routing gave every net into or over
# a partition sharper edges, which no limit asks for: 9,400 buffers and
# then 6,000 hold buffers on the first run. It is left out, and
# post_global_route.tcl repairs setup and hold alone. shift_hold.tcl then
# repairs hold with both modes timed.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/post_global_route.tcl
