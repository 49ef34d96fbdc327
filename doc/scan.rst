.. ============================================================================
.. scan.rst
.. Scan chains, scan clocks and shift timing
.. ============================================================================

==================================
Ionian-TAE scan chains and stagger
==================================

1 Design
========

The engine is tested through 20 scan chains in five groups, the top and
the four partitions. Each group shifts on its own scan clock, and the five
clocks rise 2 ns apart within one 10 ns period, so that no more than one
group switches on any edge. The margin over the required 1.5 ns covers the
difference in clock insertion delay between groups. Every register of the
engine is a scan flop on one of the chains, except the five scan enable
registers (one in the top and one in each partition) and the top's four
reset synchronizer stages, whose asynchronous clear has no scan flop in
the kit.

The groups and their clocks are listed below. The clock multiplexers in the
top select the scan clocks while ``scan_mode`` is 1.

===========  ================  ================  ======  ==================================
Group        Scan clock port   Rising edge (ns)  Chains  Registers
===========  ================  ================  ======  ==================================
top          ``scan_clk_top``  0                 0-3     every top register, core and ring
``u_head0``  ``scan_clk_h0``   2                 4-7     partition 0
``u_head1``  ``scan_clk_h1``   4                 8-11    partition 1
``u_head2``  ``scan_clk_h2``   6                 12-15   partition 2
``u_head3``  ``scan_clk_h3``   8                 16-19   partition 3
===========  ================  ================  ======  ==================================

Every scan clock has a period of 10 ns and a duty cycle of 50%. The edges
are given within the period, so ``scan_clk_h3`` rises 8 ns after
``scan_clk_top`` and 2 ns before its next edge.

2 Chains
========

2.1 Stitching and lengths
-------------------------

Each level stitches its own four chains after global placement. The scan
flops are ordered by location in four horizontal stripes, so that both
ends of every chain lie near the scan pins on the west edge. Chain ``k``
of a partition runs from its ``scan_in[k]`` to its ``scan_out[k]``, and
the top connects partition ``h`` to the top ports ``scan_in[4 + 4h + k]``
and ``scan_out[4 + 4h + k]`` with no register between them.

The partition holds 6,309 scan flops. The layout run R6 stitched them into
chains of 1,577, 1,577, 1,577 and 1,578 stages, and the same lengths were
traced in its final netlist. The top's placement stitched its 6,088 scan
flops into four chains of 1,522 stages. The 20 chains are therefore 3.55%
apart, within the 5% balance limit. The chains are listed below.

======  =====================  ======================  ===========  ======  ==========  ============
Chain   Input                  Output                  Group        Stages  Inversions  At the port
======  =====================  ======================  ===========  ======  ==========  ============
0 to 3  ``scan_in[0]`` to 3    ``scan_out[0]`` to 3    top          1,522   1,522       true
4       ``scan_in[4]``         ``scan_out[4]``         ``u_head0``  1,577   1,577       inverted
5       ``scan_in[5]``         ``scan_out[5]``         ``u_head0``  1,577   1,577       inverted
6       ``scan_in[6]``         ``scan_out[6]``         ``u_head0``  1,577   1,577       inverted
7       ``scan_in[7]``         ``scan_out[7]``         ``u_head0``  1,578   1,578       true
8       ``scan_in[8]``         ``scan_out[8]``         ``u_head1``  1,577   1,577       inverted
9       ``scan_in[9]``         ``scan_out[9]``         ``u_head1``  1,577   1,577       inverted
10      ``scan_in[10]``        ``scan_out[10]``        ``u_head1``  1,577   1,577       inverted
11      ``scan_in[11]``        ``scan_out[11]``        ``u_head1``  1,578   1,578       true
12      ``scan_in[12]``        ``scan_out[12]``        ``u_head2``  1,577   1,577       inverted
13      ``scan_in[13]``        ``scan_out[13]``        ``u_head2``  1,577   1,577       inverted
14      ``scan_in[14]``        ``scan_out[14]``        ``u_head2``  1,577   1,577       inverted
15      ``scan_in[15]``        ``scan_out[15]``        ``u_head2``  1,578   1,578       true
16      ``scan_in[16]``        ``scan_out[16]``        ``u_head3``  1,577   1,577       inverted
17      ``scan_in[17]``        ``scan_out[17]``        ``u_head3``  1,577   1,577       inverted
18      ``scan_in[18]``        ``scan_out[18]``        ``u_head3``  1,577   1,577       inverted
19      ``scan_in[19]``        ``scan_out[19]``        ``u_head3``  1,578   1,578       true
======  =====================  ======================  ===========  ======  ==========  ============

Every figure in the table was traced in the final netlists of both
levels.

2.2 Group crossings
-------------------

A chain that crosses groups must run from a later phase to an earlier one.
The receiving group then samples before the sending group shifts again,
and the crossing is timed as an ordinary path with no lock-up latch. The
implemented chains do not cross groups. Chains 0 to 3 hold top registers
only, and each of chains 4 to 19 lies inside one partition, with only
buffers at the top between the ports and the partition's pins.

2.3 Inversion
-------------

The kit's scan flop ``SDFH`` has only the inverted output ``QN``, so every
stage inverts. The links between stages hold buffers only (port buffers
and hold repair), so a chain inverts exactly as often as it has stages. A
bit applied to ``scan_in`` leaves ``scan_out`` inverted when the chain has
an odd number of stages, and unchanged when the number is even. Stage
``i`` of a chain, counted from 1 at ``scan_in``, stores (as its ``Q``, the
complement of ``QN``) the bit applied to ``scan_in`` inverted ``i - 1``
times. The tester and the pattern generator must apply this rule to every
stage of every chain.

3 Scan enable and scan mode
===========================

3.1 Scan enable retiming
------------------------

``scan_en`` is retimed once in the top and once more in each partition,
each time on the group's own clock. Both retiming registers are plain
flops and sit on no chain, because a scan flop there would shift chain
data into its own enable. The stages are listed below.

=====  ==================================  ===================  =========================================
Stage  Register                            Clock                Drives
=====  ==================================  ===================  =========================================
1      ``u_clock_reset.scan_en_retimed``   ``scan_clk_top``     SE of every top scan flop, test enable
                                                                of the top's clock gates, and the
                                                                partitions' ``scan_en``
2      ``scan_en_q`` in each partition     the partition's own  SE of every partition scan flop and test
                                           scan clock           enable of its four clock gates
=====  ==================================  ===================  =========================================

The partitions' retiming registers sample the top's retimed enable 2 to 8
ns after the top has launched it, in the same period. A change of
``scan_en`` that the top samples at its edge ``n`` is therefore used by the
scan flops of every group at that group's edge ``n + 1``, where a
partition's edge follows the top's by the partition's phase offset. The
clock gates' latches take the retimed enable while the clock is low, so
the gated branches change mode on the same edge as the ungated ones.

3.2 Scan mode
-------------

``scan_mode`` is static and stays 1 for the whole test. It selects the
scan clocks in the top's clock multiplexers and forces the chip enable of
every SRAM low, so the 24 SRAMs stay idle while the chains shift. Note
that the registers that take SRAM read data then capture an unknown word
in a capture cycle, and the pattern generator must mask them.

4 Tester timing
===============

Every scan port is timed against the clock of the group that its chain
belongs to, and every other port against ``scan_clk_top``. The tester
timing is given below.

=================  ================  ===========  ============  ==================================
Port               Reference clock   Input delay  Output delay  Condition
=================  ================  ===========  ============  ==================================
``scan_in[k]``     group of chain k  4.0 ns                     a new bit every period
``scan_out[k]``    group of chain k               4.0 ns        sampled 6.0 ns after the edge
``scan_en``        ``scan_clk_top``  4.0 ns                     changed 0 to 4.0 ns after the edge
``scan_mode``                                                   1 for the whole test
every other input  ``scan_clk_top``  4.0 ns
=================  ================  ===========  ============  ==================================

A bit applied to ``scan_in[k]`` after edge ``n`` of its group's clock is
taken by the first stage at edge ``n + 1`` and appears at ``scan_out[k]``
after edge ``n + L``, where ``L`` is the chain's number of stages.

5 Shift simulation
==================

``make scan-shift`` simulates the final netlists in shift mode with the
kit's cell models and the project's SRAM model. The chains are first
traced through the netlists, which gives the stages, inversions and groups
of section 2. The testbench then drives the five scan clocks at their
phases, holds ``scan_mode`` and ``scan_en`` at 1, waits four edges for
the scan enable registers and clock gate latches, and shifts 3,172 bits
(twice the longest chain and 16) of a pseudo-random pattern into every
chain, with the tester timing of section 4. A chain passes when every bit
leaves after exactly its number of stages, inverted as its count of
inversions says, and with no unknown value. The stream valids are 0 and
every data input is unknown during the run.

The clock trees carry no delay in this simulation, and every flop has a
clock-to-output delay of 10 ps, so that a flop on a short clock branch
never races a flop on a deeper branch of the same clock. Hold and setup
across groups are left to the shift-mode timing of sign-off.

The runs are listed below.

=========================================  ========  ==============================================
Netlists                                   Result    Note
=========================================  ========  ==============================================
partition, final netlist of R6             pass      4 chains, 1,594 or 1,595 bits checked in each
partition, chain 2 cut at stage 789        fail      chain 2 unknown from the cut on, as intended
top after placement, partitions of R6      pass      20 chains, at least 1,594 bits checked in each
top, first routed run, partitions of R6    pass      20 chains, at least 1,594 bits checked in each
=========================================  ========  ==============================================

``make scan-shift-bad`` repeats the cut run and passes only if chain 2
alone fails.
