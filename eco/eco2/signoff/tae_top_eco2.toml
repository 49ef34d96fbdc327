# ============================================================================
# tae_top_eco2.toml
# Sign-off configuration of the engine top after ECO 2
# ============================================================================

include  = "signoff/tae_top_eco2.limits.toml"
name     = "tae_top_eco2"
design   = "build/eco2/design.json"
patience = 3

# The five scan clocks come from one tester at fixed phases
related_clocks = [["scan_clk_top", "scan_clk_h0"], ["scan_clk_top", "scan_clk_h1"],
                  ["scan_clk_top", "scan_clk_h2"], ["scan_clk_top", "scan_clk_h3"],
                  ["scan_clk_h0", "scan_clk_h1"], ["scan_clk_h1", "scan_clk_h2"],
                  ["scan_clk_h2", "scan_clk_h3"]]

# The ECO is judged against the patched RTL resynthesized
[files]
synth = "build/eco2/synth/tae_top.v"
def   = "build/eco2/final/tae_top.def"
gds   = "build/eco2/final/tae_top.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 2.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco2/start/tae_top.def"
keep   = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "a change in metal and vias alone: release 2.1's cells in their places, fill included, its pins and its clock tree"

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
# Scan ports in function mode
# ----------------------------------------------------------------------------

# The specification budgets the scan ports only in shift. In function mode
# the chains carry no data: their inputs are static with a bound of two
# core periods (set_max_delay 1875), and their outputs keep the load
# stream's budget.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.43]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "tae_head"
lef  = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head.lef"
gds  = "build/tae_head/final/tae_head.gds"
lib  = { slow = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head_slow.lib", typical = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head_typ.lib", fast = "build/tae_head/orfs/results/asap7/tae_head/base/tae_head_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The scan enable reaches the flops through its retiming flop, whose first
# state a comparison from scan_en alone would leave free, so the flops'
# own enable pins are held too.
[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asserted at any time and released through a two-stage synchronizer in its own domain"

# Top chain 2 ends on a ring-domain flop, and its port carries chain data
# only in shift
[[crossing]]
scheme = "static"
from   = ["u_reg_node.out_word"]
to     = ["scan_out"]
reason = "the last flop of a scan chain, whose port is unused in function mode"

# Scan inputs into the partitions, static in function mode (no scan flop
# selects its scan input while scan_mode is 0); timed in shift
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_head*.scan_in"]
reason = "scan inputs, static in function mode, where every scan flop takes D (assertion function_mode_no_shift)"

# Settings handshake and status between the ring and core clocks
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_node.request_core", "u_reg_node.acknowledge", "u_reg_node.changed"]
reason = "request, acknowledge and change toggles of the settings handshake, one two-stage synchronizer each"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_node.shadow", "u_reg_node.clear_shadow"]
reason = "settings and framing error clears held in the ring domain from the request until the request falls, taken in the core domain when the synchronized acknowledge arrives"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_node.status_core", "u_reg_node.rows_gray_core"]
reason = "status levels, and the row count in Gray code, one two-stage synchronizer a bit"

# ----------------------------------------------------------------------------
# Power window of the workload run
# ----------------------------------------------------------------------------

# Four fill buffers are written in every cycle of the peak window and the
# four read buffers are read in it, so every bias SRAM counts at the
# specification's 8.0 mW at the 1,066.6 MHz clock (speed grade), as the
# partition and the IR script count them
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw.fakeram_256x128 = 8.0
