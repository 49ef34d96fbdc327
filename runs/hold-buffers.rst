.. ============================================================================
.. hold-buffers.rst
.. Hold buffers by class, their causes and their repair
.. ============================================================================

=======================================
R36 and R37: hold buffers by class
=======================================

Release 1.0 placed 3,133 hold buffers in each partition and 7,083 in the
top. ``make hold-classes`` (``scripts/hold_classes.tcl``) classes every
cell that hold repair inserted (``hold<N>``) by the worst hold path through
it, at FF, in function mode with ``scan_en`` free (as the flow repairs) and
in shift mode. The mode with the smaller slack is taken as the one that
made the buffer. For register paths the report gives the launch-to-capture
clock arrival difference that made the buffer: the capture clock's late
arrival, less the reconvergence pessimism that the check gives back, minus
the launch clock's early arrival, derates included. A port launches at its
budget and a partition pin at the partition's clock pin, so neither has a
register-to-register figure. The slacks are those of the script's own
session, which reads the committed SDC and not sign-off's.
``make hold-classes-bad`` gives the script constraints without a clock,
and it fails (every buffer is then without a timed path).

1 Release 1.0 (R36)
===================

R36 ran ``make hold-classes`` on the final databases of release 1.0
(commit 729f414 builds, the same as d2f90fc). The classes are listed below
for each level.

======================  =======  =======  =======  =========  ========
Partition class         Buffers  Ends     Shift    Mean skew  Max skew
======================  =======  =======  =======  =========  ========
scan links              2,242    2,182    0        13.2 ps    22.2 ps
top to partition, load  451      279      0        port       port
top to partition, bias  129      128      0        port       port
SRAM inputs             268      181      0        15.5 ps    20.9 ps
other registers         38       38       0        18.3 ps    19.2 ps
top to partition, scan  5        3        0        port       port
======================  =======  =======  =======  =========  ========

========================  =======  =====  =======  =========  =========
Top class                 Buffers  Ends   Shift    Mean skew  Max skew
========================  =======  =====  =======  =========  =========
chip inputs, load         2,597    752    2,597    port       port
scan links                2,523    1,578  1,161    35.3 ps    80.9 ps
ring and reset            977      81     928      199.6 ps   221.0 ps
chip inputs, bias         432      148    432      port       port
SRAM inputs               296      91     0        partition  partition
top to partition, scan    154      16     154      port       port
other registers           41       32     14       33.7 ps    57.9 ps
partition to top, result  38       38     0        partition  partition
chip inputs, result       16       6      16       port       port
partition to top, bias    5        2      0        partition  partition
partition to top, load    4        2      0        partition  partition
========================  =======  =====  =======  =========  =========

Typical lines of the reports::

    scan_link  hold3848: func u_value.prod[0]$_DFF_P_/QN -> u_out.ob_acc[721]$_DFFE_PP_/SI, 99.2 / 121.4 ps, slack 30.3 ps
    sram_input hold6017: func u_load.ld_data[137]$_DFF_P_/QN -> u_value_high.u_macro/wd_in[9], 98.1 / 119.0 ps, slack 38.0 ps
    scan_link  hold11812: func u_bias_ingress.turn_buffer[1719]$_DFF_P_/QN -> u_bias_ingress.d_data[109]$_DFF_P_/SI, 249.8 / 330.8 ps, slack 47.7 ps
    ring_reset hold13742: shift u_reg_node.control_bias_scale[5]$_DFFE_PP_/QN -> u_reg_node.rows_gray_core[15]$_DFF_P_/SI, 72.4 / 293.4 ps, slack 54.8 ps
    other.chip_input.load hold13547: shift s_load_tdata[218] -> u_load_ingress.fifo_data[218]$_DFF_P_/D, port / 250.8 ps, slack 51.3 ps

The counts do not support the plan's earlier statement that most buffers
stand at the SRAM inputs: scan links are 72% of the partition's buffers
and 36% of the top's, and the SRAM inputs 9% and 4%. The causes read from
the paths are these.

- Scan links. The chains are stitched by location before the tree exists,
  and 3,248 of the partition's 6,307 links (2,661 of the top's 6,086)
  join flops on different clock leaves, often behind different clock
  gates. A link has no logic, so 13 ps of skew at FF, with 8 ps of
  uncertainty and the flop's 7 ps of hold, leaves it within the flow's
  margin. In the top the bias ingress's turn buffer (behind its gate)
  and its decoded beat registers differ by 81 ps, which took seven buffers
  on one link.
- Ring and reset. In shift the ring node's registers are clocked about
  200 ps before the core registers that follow them on a chain, because
  the ring tree is short. Each such link took about 12 buffers.
- Chip inputs. In shift every port has a minimum delay of 0 against the
  top group's mean clock arrival, and the load and bias ingress entries
  are clocked 60 to 70 ps after the register that the budget refers to,
  partly by the tree and partly by the derates on the clock path that the
  reference does not share. The repair stacked four BUFx2 or BUFx4 cells
  on most of these inputs.
- SRAM inputs. The partition's tree clocked each SRAM about 20 ps after the
  gated registers that drive its address, data and enables, whose inputs
  need 50 ps of hold.

The top's own registers spread over 83 ps at SS on the final layouts of
release 1.1 (477.6 to 560.3 ps after the ``clk`` port, mean 502.4 ps,
``make clock-levels``, R41); R16's 227 ps had not been recorded since.
``make clock-breakdown`` puts most of the spread in the tree between the
top's clock multiplexer and its gates (155 to 257 ps over five levels),
whose longest branches run to the south end of the spine, and the rest in
the gates (23 to 55 ps) and leaves (28 to 62 ps). Registers that only
talk to each other take few hold buffers (the other-register class), and
their scan links are cured by the chain order (Section 2), so the tree was
not changed for them.

2 Repair at the causes (R37)
============================

Three changes were made and judged at global route by the class counts
(``HOLD_STAGE_tae_head=5_1_grt``), then taken to the final layouts.

- ``flow/common/scan_restitch.tcl`` reorders every chain after the tree,
  before the repair. A chain keeps its flops, its length, its first and
  last stage and its ports. Its stages are grouped by clock leaf, the
  leaves taken in the order of their flops' mean position in the old
  chain, and the flops of a leaf keep their old order. Links that change
  leaf fell from 3,248 to 265 in the partition and from 2,661 to 259 in
  the top.
- The partition's SRAMs are clocked from the net three levels above their
  leaf through a buffer each (``flow/tae_head/post_cts.tcl``), as the
  top's SRAMs already were. Their input paths went from 15.5 ps of
  skew against them to -12.5 ps.
- The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are allowed to hold
  repair at both levels. The platform's don't-use list bars them with the
  fractional-drive cells (``*xp*``); only the repair steps free them
  again. HB4xp67 gives about 34 ps at FF in the area of a BUFx4, where the
  repair had stacked BUFx2 cells of 13 ps. The router reached their pins
  with no violation (0 DRC errors at both levels).

The partition at global route, before and after:

=========================  =============  ===============  ==============
Partition class            R36 (release)  Order and SRAMs  And delay cells
=========================  =============  ===============  ==============
scan links                 2,242          125              141
top to partition, load     451            651              529
top to partition, bias     129            250              171
SRAM inputs                268            2                3
other registers            38             58               61
top to partition, scan     5              4                2
Total                      3,133          1,090            907
=========================  =============  ===============  ==============

The port classes grew in the second column. Their budgets refer to the
register nearest the partition's mean clock arrival, and that register
changed with the new tree (``u_value.vword[45]`` before,
``u_out.ob_g[29]`` after), so the reconvergence pessimism shared with the
input registers changed too. The delay cells took most of it back.

The first final layouts (commit df9e00f) had 907 hold buffers in the
partition and 1,966 in the top, and ``signoff run --only
slack,clocks,electrical,placement,parasitics`` passed at both levels (the
partition with setup +23.4 ps, hold +10.5 ps and a cell area of
5,426.7 um2). The restitch then kept each chain's first and last stage
(commit 8d0c27f), and the top's data registers were gated for idle power
(commit 7ed6d10, ``runs/idle-power.rst``). The classes of that final build
are listed below. Its top's tree is a new one, and the chip input classes
grew with it (826 to 1,600 load inputs), as the port classes of the
partition did at global route above. The repair used delay cells in
2,467 of the top's 2,469 hold cells and in 347 of the partition's 878.

=========================  ============  ============  ============  ============
Class                      Partition,    Partition,    Top, R36      Top, R37
                           R36           R37
=========================  ============  ============  ============  ============
scan links                 2,242         133           2,523         94
ring and reset             \-            1             977           264
chip inputs (all streams)  \-            \-            3,045         1,816
top to partition           585           701           154           54
partition to top           \-            \-            47            41
SRAM inputs                268           4             296           43
other registers            38            39            41            157
Total                      3,133         878           7,083         2,469
=========================  ============  ============  ============  ============

Both levels meet the targets of at most half of the 1.0 count (partition
at most 1,550, top at most 3,550), which ``make hold-classes`` now checks.
The placed logic cells (every component but fill, taps, row ends and
macros) fell from 37,171 to 34,814 in the partition and from 28,331 to
23,109 in the top. The partition's placed utilization, read after
detailed placement, where the hold buffers do not yet exist, stays 53.9%
(``make floorplan-check``). The scan shift simulation passed through all
20 chains. The top's other-register class grew from 41: most of these
buffers serve the load ingress's paths from its FIFO entries to its pair
registers (``fifo_data`` to ``pair_data``), whose gates differ by about
21 ps. In R36 none of these endpoints was the worst path of a buffer.

Not checked here: the whole sign-off runs, which are recorded in
``runs/table.rst`` with their own runs, and the sign-off's own hold
figures per class, which the sign-off does not give.
