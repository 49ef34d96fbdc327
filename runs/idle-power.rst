.. ============================================================================
.. idle-power.rst
.. Idle power of the top by cell group, and the gates that recovered it
.. ============================================================================

======================================
R38 and R41: idle power of the top
======================================

Release 1.0 met the idle limit (10.7% of peak, R23), but the top's own
cells drew 3.163 mW while the engine waited for a row, 81% of their
3.894 mW at peak. ``make power-breakdown`` (``scripts/power_breakdown.tcl``)
splits each level's standard-cell power in the workload's peak and idle
windows into the clock path to the partition pins, the rest of the clock
network, the registers, the hold buffers and the other cells, and the top's
registers by module. It fails when its groups miss the idle check's totals
by more than 1%, and ``make power-breakdown-bad`` gives it a dump whose
scope does not match and totals raised by 5%, on both of which it fails.

1 Release 1.0 (R38)
===================

R38 ran the breakdown on the final databases of release 1.0 and the
activity of its windows (build of commit 729f414). The top's idle power
was almost all clock. The figures are in mW at the typical corner.

======================================  ======  =====  =====  ======
Group of the top                        Cells   Peak   Idle   Share
======================================  ======  =====  =====  ======
clock path to the partition pins        21      0.165  0.165  5.2%
tree above the clock gates              120     1.048  1.048  33.1%
clock gates and tree below them         232     0.154  0.121  3.8%
registers on the free clock             1,405   1.540  1.557  49.2%
registers behind a clock gate           4,690   0.330  0.248  7.8%
hold buffers                            7,083   0.055  0.001  0.0%
other cells                             14,780  0.600  0.023  0.7%
Total                                   28,331  3.894  3.163  100%
======================================  ======  =====  =====  ======

The free-clock registers that took most of it were the bias read data
registers of ``u_bias_store`` (512, 0.615 mW), the bias FIFO entries
(256, 0.307 mW) and the decoded beat (``d_data``, 128, 0.154 mW) of
``u_bias_ingress``. Each loads only on a known cycle (a read issued the
cycle before, a free entry while ready is high, a data beat leaving the
FIFO), but sat on the free clock with an enable in its data path, so it
was clocked on every edge. The tree above the gates drove them too. The
result merge's gate was open in 50% of the idle cycles: its registered
enable opened on every ready pulse, which repeats every other cycle while
no head has a result (0.34 mW with its branch and registers).

A gate on each partition's clock branch in the top would have saved
0.07 mW at the top, since the partitions' own trees are inside them, and
a stopped partition clock would need an enable a cycle ahead of the load
interface, which the architecture does not give. That was not pursued.

2 Gated data registers (R41)
============================

The RTL change of commit 7ed6d10 puts each of those groups behind a gate
whose enable is its load condition: one gate a head on the bias read
data, one a FIFO entry, one on the decoded beat, and the merge gate's
enable formed in the cycle from a transfer, a captured beat or a beat in
the next slot (specification, Section 3.4). Ports and cycles are
unchanged: the bench passed 16 of 16 runs on the RTL and every run on the
netlists in the whole sign-off runs (R39, R40). The change had the third
design review (``doc/design_review.rst``, R-18 to R-25).

``make -j3 idle-power`` on the final netlists of commit 7ed6d10 (33
minutes, the peak and idle simulations side by side) gave these figures.

========================  ===============  ===============
Figure                    Release 1.0      Release 1.1
                          (R23)            (R41)
========================  ===============  ===============
Top, peak                 3.894 mW         2.155 mW
Top, idle                 3.163 mW         1.596 mW
Each partition, peak      14.93 mW         14.82 mW
Each partition, idle      0.905 mW         0.922 mW
Engine, peak              63.651 mW        61.466 mW
Engine, idle              6.783 mW         5.285 mW
Idle share                10.7%            8.6%
========================  ===============  ===============

The engine's idle power meets the target of at most 5.4 mW and its peak
stays below R23's. The top's registers fell from 1.805 to 0.620 mW of
idle power, and the tree above the gates from 1.048 to 0.669 mW. The
partitions drew 0.017 mW more each in idle, in their tree above the
gates, after their SRAMs were clocked from higher in the tree with a
buffer each (``runs/hold-buffers.rst``).

======================================  ======  =====  =====  ======
Group of the top, R41                   Cells   Peak   Idle   Share
======================================  ======  =====  =====  ======
clock path to the partition pins        23      0.164  0.164  10.3%
tree above the clock gates              75      0.669  0.669  41.9%
clock gates and tree below them         324     0.097  0.122  7.6%
registers on the free clock             481     0.442  0.447  28.0%
registers behind a clock gate           5,613   0.256  0.172  10.8%
hold buffers                            2,469   0.011  0.000  0.0%
other cells                             14,124  0.516  0.022  1.4%
Total                                   23,109  2.155  1.596  100%
======================================  ======  =====  =====  ======

What remains in idle is the tree above the gates, which runs to every
gate and to the free registers of the ring node (170), the result merge's
control (117), the bias ingress's control (100) and the load ingress's
control (76), and the one bias FIFO entry whose gate is open while bias
ready is high (0.256 mW with its branch and registers). The figures rest on gate-level activity without cell delays, so
glitch power is left out, and the SRAMs are left out of all of them.
