.. ============================================================================
.. power-ir.rst
.. Idle power and static IR drop of both modes
.. ============================================================================

===================================
R13: idle power and static IR drop
===================================

The workload ran on the top's final netlist with the four partition
finals inside it, and passed with the same windows as on the RTL (peak
169,364.7 to 178,096.4 ns, idle 284,454.4 to 287,652.4 ns). Each window's
activity was recorded in a run of its own and read onto the pins, and
power was computed at the typical corner with each level's parasitics.
The simulation has no cell delays, so glitch power is left out.

Idle power
==========

==============  ========  ========  ==========
Level           Peak mW   Idle mW   Idle share
==============  ========  ========  ==========
each partition  18.2      3.19      17.5%
top cells       7.22      6.74      93.4%
engine          80.2      19.5      24.3%
==============  ========  ========  ==========

The engine misses the 15% target. While idle, 1,769 of 6,310 flops in
each partition and 3,907 of 6,093 in the top stay clocked, because the
load interfaces, the load ingress and its fan-out registers are on free
clocks as the plan places them. Their clock pins and the free clock trees
are almost all of the idle power. The fix is clock gates on those
registers, enabled by the stream's valid, which is an RTL change for the
next round.

Static IR drop
==============

Instance power of the peak window, scaled by 1.25, was applied with
SRAMs at 7 mW while enabled in the window and 0.3 mW otherwise (all idle
in shift). The partition is fed at the top's M6-to-M7 vias over each copy
(288 a rail), and the top at its bumps on the 50 um grid (18 VDD and 17
VSS, each a pad of source points on its M9 straps). The shift case ran
the engine with the staggered scan clocks and random chain data. Drops
are the worst pin of each rail at 0.70 V, and the two levels are added.

======  ====  ==================  ==================  ============  ======
Mode    Rail  Partition           Top                 Sum, 1.25 x   Limit
======  ====  ==================  ==================  ============  ======
func    VDD   4.97 mV, 0.710%     13.00 mV, 1.857%    2.567%        3%
func    VSS   4.14 mV, 0.592%     12.81 mV, 1.830%    2.421%        3%
shift   VDD   0.53 mV, 0.076%     2.50 mV, 0.358%     0.434%        3%
shift   VSS   0.47 mV, 0.067%     1.97 mV, 0.282%     0.349%        3%
======  ====  ==================  ==================  ============  ======

Both modes meet 3% per rail at 1.25 times peak. At the peak power itself
the partition's VDD drop is 0.568%, over its 0.5% share, at 11 of 80,955
pins, all clock leaf buffers near x = 57 um, seven of them in the top row
above the last M6 pair. The top's share (1.486% VDD, 1.464% VSS) is met.
The engine draws 248 mW at peak in function and 24.2 mW in shift. The
SRAM figures are the specification's assumption, so every IR figure is
an estimate. The simulated top netlist was the 10:05 final and the
analysis read the 10:19 final, which differs by about 220 buffers, so the
figures need a rerun on the top's next final. Current density and an SS
IR figure were not analysed.

==========================================
R23: idle power and IR on the final design
==========================================

The same scripts ran on the final netlists and layouts (partition of
c974cf9, top of 574e000), with the workload's windows of the final bench
(peak 169,366.9 to 178,098.5 ns, idle 284,456.5 to 287,654.5 ns). The
simulated top netlist is the one that the analysis read.

==============  ========  ========  ==========
Level           Peak mW   Idle mW   Idle share
==============  ========  ========  ==========
each partition  14.93     0.91      6.1%
top cells       3.89      3.16      81.2%
engine          63.65     6.78      10.7%
==============  ========  ========  ==========

The engine meets 15%. The drops at 1.25 times the peak power are listed
below, with the worst pin of each rail and level.

======  ====  ===================  ===================  ============  ======
Mode    Rail  Partition            Top                  Sum, 1.25 x   Limit
======  ====  ===================  ===================  ============  ======
func    VDD   2.00 mV, 0.286%      12.70 mV, 1.814%     2.100%        3%
func    VSS   1.75 mV, 0.250%      15.30 mV, 2.186%     2.436%        3%
shift   VDD   0.37 mV, 0.052%      3.26 mV, 0.466%      0.519%        3%
shift   VSS   0.29 mV, 0.042%      2.64 mV, 0.378%      0.419%        3%
======  ====  ===================  ===================  ============  ======

At the peak power itself the partition's drop is 0.229% VDD and 0.200%
VSS against its 0.5% share, and the top's 1.451% VDD and 1.748% VSS
against 1.9%. The power of each case was 231.7 mW in function (top cells
3.9 mW, SRAMs 56 mW, partitions 171.8 mW) and 24.2 mW in shift (top cells
3.3 mW, SRAMs 2.4 mW idle, partitions 18.5 mW), before the scaling. The
SRAM figures are the specification's assumption, so every figure here is
an estimate. Current density and an SS IR figure were not analysed.

The workload run on these final netlists read ``FIGURE row_cycles
132113`` with ``BENCH PASS``, the same row period as the RTL (target
133,000).

Drop maps
=========

``make drop-maps`` draws one picture per level and mode from the pin
voltages of the analyses above (``scripts/drop_map.py``; the pictures are
generated files). VDD is on the left and VSS on the right, each binned
into pixels of 0.97 um (partition) or 2.02 um (top) that show the largest
drop of any cell supply pin inside them, over the four copies for the
partition. Blue is no drop and red the largest drop of the picture, given
below; the bar under the panels runs from 0 to that drop. Dark grey has
no cell pin: the SRAMs on the partition's east side, and at the top the
partitions and bias SRAMs, whose own pins show as single points.

================================  ===========  ============================================
Picture                           Scale, 0 to  Worst pins
================================  ===========  ============================================
``runs/drop_tae_head_func.png``   2.00 mV      VDD (23.1, 62.4) um, VSS (24.4, 81.5) um
``runs/drop_tae_head_shift.png``  0.37 mV      VDD (35.2, 139.1) um, VSS (35.9, 142.6) um
``runs/drop_tae_top_func.png``    15.30 mV     VDD (154.2, 85.0) um, VSS (103.5, 128.0) um
``runs/drop_tae_top_shift.png``   3.26 mV      VDD (155.1, 358.8) um, VSS (110.7, 275.4) um
================================  ===========  ============================================

The table gives the pictures as R23 drew them. Release 1.1's layouts
were analysed again in R41 (``runs/release-1.1.rst``), and the committed
pictures are now drawn from those analyses, whose worst drops are 1.94 mV
(VDD) and 1.87 mV (VSS) in the partition and 10.65 and 11.46 mV at the top
in function mode, and 0.36 and 0.28 mV in the partition and 4.25 and
2.21 mV at the top in shift mode.

In the partition the drop spreads over the logic rows on its west side;
at the top it lies on the spine and the horizontal channel, the only
places with top cells. ``make drop-map-bad`` shows the script refusing a
voltage file cut short inside a line.
