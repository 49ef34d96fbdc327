.. ============================================================================
.. own-checks.rst
.. Scan, reset, flat timing, clock level and Vt checks on the final netlists
.. ============================================================================

==============================================
R11, R12: scan, reset and flat timing checks
==============================================

These are the project's own checks of the targets that the sign-off
command does not measure. They ran on the partition's final layout of R10
and on the top's first routed final (10:19 build of commit e53bbe0's flow
scripts). Each was seen to fail once on a bad input, as listed.

R11: scan and floorplan
=======================

``make scan-shift`` traces every chain in the final netlists and shifts a
pseudo-random pattern through it with the five scan clocks at 0, 2, 4, 6
and 8 ns. All 20 chains return their pattern after exactly their length.

=========  ==========  ==========================  ==============================
Chains     Group       Flops                       Data at the output
=========  ==========  ==========================  ==============================
0 to 3     top         1,522 each                  true
4 to 19    partitions  1,577, 1,577, 1,577, 1,578  inverted on the first three of
                                                   each partition, true on the
                                                   fourth
=========  ==========  ==========================  ==============================

The 20 lengths lie within 3.55% of each other. With the middle link of a
partition chain cut, that chain alone fails (``FAIL: 1 of 4 chains``).
``make reset-xcheck`` first failed on the RTL, with ``m_res_tlast`` and
``m_res_tuser`` unknown after reset, since their registers sat on the
merge's gated clock without a reset. After the fix of commit 207f7d3 no
control output is unknown in 400 cycles after both resets. With a FIFO
counter's reset removed in a scratch copy, ``s_load_tready`` reads
unknown and the check fails. The floorplan check passes all 15 of its
checks (56.7% partition utilization, 11.166 um channels) and fails 3 on
its bad input.

R12: flat timing, clock levels and Vt share
===========================================

The engine was timed flat, the top's final netlist with the four
partition netlists, each with its own parasitics, one session per mode
and corner.

======  ======  ===============  ==============  ===================
Mode    Corner  Setup WNS (ps)   Hold WNS (ps)   Across a boundary
======  ======  ===============  ==============  ===================
func    SS      +14.4            +25.0           +32.0 / +80.3
func    FF      +251.3           +1.3            +297.1 / +28.8
shift   SS      +1134.3          +25.0           +1134.3 / +244.3
shift   FF      +1506.4          +7.8            +1506.4 / +124.5
======  ======  ===============  ==============  ===================

TNS is 0 in every case. Earlier top finals of the same day failed this
check (FF hold -0.6 ps and shift hold -173.4 ps at 09:43, a -375.1 ps
setup path from ``scan_in[18]`` at 10:06), which the top's flow then
repaired.

The clock level check fails. At SS the top's registers are clocked 482 to
525 ps after the ``clk`` port and the partitions' 496 to 522 ps, and the
1,438 registers at the stream ports 488 to 525 ps, against the
specification's 250 ps. The top's tree balances the port registers to the
partitions instead of giving them an early branch. All 16 groups of
boundary paths meet setup (worst +99.8 ps) and hold (worst +80.3 ps).

The SLVT share is 4.5% of the partition's cells, 1.7% of the top's and
4.1% of the engine's 184,249 cells, against 32%.
