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
clocks rise 2 ns apart within one 10 ns period, so no two groups shift on
the same edge. The 0.5 ns margin over the specification's 1.5 ns covers the
difference in clock insertion delay between groups. Every register of the
engine is a scan flop on one of the chains, except the five scan enable
registers (one in the top and one in each partition) and the four stages of
the top's two reset synchronizers, whose asynchronous clear has no scan
flop in the kit. The spare flip-flops of release 2.1 (60 in each
partition and 69 in the top, specification, Section 7) are outside the
chains as well, with ``SI`` and ``SE`` tied low. A register that a fix
builds from a spare joins a chain in that fix, and one built from a spare
``DFFASRHQNx1`` stays outside the chains like the reset synchronizers.

The groups and their clocks are listed below. The scan flop counts are the
sums of the chain lengths of release 2.3 that Section 2.2 lists, traced in
its final netlists (run R129); the partition's netlist is release 2.1's.

===========  ================  =========  =========  ========  ==========
Group        Scan clock port   Rise (ns)  Fall (ns)  Chains    Scan flops
===========  ================  =========  =========  ========  ==========
top          ``scan_clk_top``  0          5          0 to 3    6,126
``u_head0``  ``scan_clk_h0``   2          7          4 to 7    6,311
``u_head1``  ``scan_clk_h1``   4          9          8 to 11   6,311
``u_head2``  ``scan_clk_h2``   6          11         12 to 15  6,311
``u_head3``  ``scan_clk_h3``   8          13         16 to 19  6,311
===========  ================  =========  =========  ========  ==========

Every scan clock has a period of 10 ns and a duty cycle of 50%. The edges
are given from the rising edge of ``scan_clk_top``, so ``scan_clk_h3``
rises 8 ns after it and 2 ns before its next edge. The chains hold
rising-edge scan flops only. The falling edges lie 1 ns from the nearest
rising edge of another group, and only the clock trees and the latches of
the clock gates switch on them.

While ``scan_mode`` is 1 the clock multiplexers of the top put each
partition's scan clock on that partition's clock pin, and ``scan_clk_top``
on the top's core and ring registers (Ionian-TAE specification, Section
3.1). The top's core and ring registers therefore form one group.

2 Chains
========

2.1 Order
---------

Each level stitches its own four chains after global placement. The scan
flops of the level are cut into four horizontal stripes of equal count,
with chain 0 in the northernmost stripe and chain 3 in the southernmost. A
chain runs east along the lower half of its stripe and back west along the
upper half, taking columns 5 um wide alternately upward and downward, so
that both of its ends lie at the western end of the stripe, on the side of
the scan pins. A chain never ends on the first stage of a synchronizer. In
the partition the western end is the pin edge, which faces the spine in
every copy because the western copies are mirrored.

Once the clock tree is built, and before timing repair, each chain is
reordered by clock leaf (``flow/common/scan_restitch.tcl``). It keeps its
flops, its length and its first and last stage. The stages between are
grouped by the leaf that clocks them, the leaves in the order of their
flops' mean position in the stitched chain, and the flops of one leaf in
their stitched order. Neighbouring stages then share a leaf in all but
265 of the partition's 6,307 links and 346 of the top's 6,085, so that
their links need no hold delay (``runs/hold-buffers.rst``).

Release 1.2 added the registers of the framing error clear
(``clear_pending``, ``clear_shadow``) to top chains 1 and 2 by ECO 1.
From release 2.0 they are part of the RTL and are stitched by location
with the other top registers.

Chain ``k`` of a partition runs from its ``scan_in[k]`` to its
``scan_out[k]``. The top connects chain ``k`` of partition ``h`` to the
top ports ``scan_in[4 + 4h + k]`` and ``scan_out[4 + 4h + k]`` through
buffers only, with no register between them.

2.2 Lengths
-----------

The chains of release 2.3, as ``make scan-shift`` traced them in the final
netlists (R129), are listed below. The four partitions are copies of one
netlist, so their chains repeat. Stages are counted from 1 at ``scan_in``.

=====  ===========  ===============  ======  ==========  =============
Chain  Group        Partition chain  Stages  Inversions  At the output
=====  ===========  ===============  ======  ==========  =============
0      top                           1,531   1,531       inverted
1      top                           1,532   1,532       true
2      top                           1,531   1,531       inverted
3      top                           1,532   1,532       true
4      ``u_head0``  0                1,577   1,583       inverted
5      ``u_head0``  1                1,578   1,586       true
6      ``u_head0``  2                1,578   1,616       true
7      ``u_head0``  3                1,578   1,584       true
8      ``u_head1``  0                1,577   1,583       inverted
9      ``u_head1``  1                1,578   1,586       true
10     ``u_head1``  2                1,578   1,616       true
11     ``u_head1``  3                1,578   1,584       true
12     ``u_head2``  0                1,577   1,583       inverted
13     ``u_head2``  1                1,578   1,586       true
14     ``u_head2``  2                1,578   1,616       true
15     ``u_head2``  3                1,578   1,584       true
16     ``u_head3``  0                1,577   1,583       inverted
17     ``u_head3``  1                1,578   1,586       true
18     ``u_head3``  2                1,578   1,616       true
19     ``u_head3``  3                1,578   1,584       true
=====  ===========  ===============  ======  ==========  =============

The chains are 1,531 to 1,578 stages long, 2.98% apart (R129), within the
specification's 5% balance limit. A full load or unload takes 1,578 shift
edges, set by the longest chain.

2.3 Inversion
-------------

The kit's scan flop has only the inverted output ``QN``, so every stage
inverts. Most links between stages hold buffers only. In 29 links of the
partition, timing repair rebuffered a flop's output with inverters, and the
next stage's scan input is taken from behind two of them. These links are
listed below. The table is generated by ``tclsh
scripts/scan_chain_links.tcl`` from the final netlists of release 2.3 (the
partition's is release 2.1's), and link ``i`` runs from stage ``i`` to
stage ``i + 1`` (link 0 from ``scan_in``, the last link to ``scan_out``).
The top's own chains have no inverter in any link.

===============  ===============  ==========================================  =========
Partition chain  Top chains       Links                                       Inverters
===============  ===============  ==========================================  =========
0                4, 8, 12, 16     692, 746, 1418                              2 each
1                5, 9, 13, 17     137, 168, 608, 609                          2 each
2                6, 10, 14, 18    278, 282, 296, 420, 422, 425, 438, 439,     2 each
                                  440, 441, 444, 462, 463, 469, 1266, 1310,
                                  1311, 1313, 1578
3                7, 11, 15, 19    1345, 1346, 1347                            2 each
===============  ===============  ==========================================  =========

No other link of either level holds an inverter, and the top adds none
between its ports and the partitions' pins. The inverters account for the
difference between inversions and stages in Section 2.2.

Because every link holds an even number of added inverters, the value
of a stage depends on its position alone. Stage ``i`` of a chain stores
(as its ``Q``, the complement of ``QN``) the bit applied to ``scan_in``
inverted ``i - 1`` times, and a bit leaves ``scan_out`` inverted when the
chain has an odd number of stages and unchanged when the number is even.
The tester and the pattern generator must apply this rule to every stage
of every chain. A layout change can put an odd number of inverters into a
link, which would flip every later stage of that chain, so the table must
be generated again whenever a final netlist changes.

2.4 Group crossings
-------------------

A chain may pass from one group to another only toward an earlier phase.
At a crossing from phase ``a`` to an earlier phase ``b``, the receiving
stage samples ``a - b`` (2 to 8 ns) before the sending stage shifts again,
so hold has that margin and setup has the rest of the period,
``10 - (a - b)`` ns. Both margins are far larger than the difference in
insertion delay between groups, so the crossing is timed as an ordinary
path with no lock-up latch and no exception. Every stage still takes one
bit per period in order, and the chain delays a bit by exactly its number
of stages. A crossing toward a later phase would swap the two margins, but
its receiving stage would take a bit in the same period as the sending
stage, one edge ahead of the stage count.

None of the 20 chains of the final netlists crosses groups (R41). Chains 0
to 3 hold top registers only, and each of chains 4 to 19 lies inside one
partition. The chain trace of Section 5 fails when a chain crosses toward
an equal or later phase.

The top's chains join core and ring registers, which share
``scan_clk_top`` in scan mode, so this is no group crossing. Chain 2 ends
on a ring register (``u_reg_node.out_word``), and the crossing list of the
top's sign-off configuration declares the path to its port static, since
the port carries chain data only in shift.

Two kinds of path do cross groups in shift mode. The retimed scan enable
runs from the top to each partition's retiming register (Section 3.1),
from phase 0 to a later phase, with 2 to 8 ns for setup and 8 to 2 ns for
hold. The registered ports between the top and the partitions carry data
in a capture period (Section 4.2). All of them are timed as ordinary paths,
because the five scan clocks are related in the shift constraints.

3 Scan enable and scan mode
===========================

3.1 Scan enable retiming
------------------------

``scan_en`` is retimed once in the top and once more in each partition,
each time on the group's own clock. Each retiming register takes
``scan_en`` AND ``scan_mode``, so its output is 0 from the first clock edge
of function mode. Both retiming registers are plain flops and sit on no
chain, because a scan flop there would shift chain data into its own
enable. The stages are listed below, with the scan flop counts of R41.

=====  =================================  ================  ======================  =====================================
Stage  Register                           Clock             Input                   Drives
=====  =================================  ================  ======================  =====================================
1      ``u_clock_reset.scan_en_retimed``  ``scan_clk_top``  ``scan_en`` AND         SE of the top's 6,089 scan flops, test
                                                            ``scan_mode``           enable of its 14 clock gates, and the
                                                                                    partitions' ``scan_en``
2      ``scan_en_q`` in each partition    the partition's   stage 1 AND             SE of the partition's 6,311 scan
                                          own scan clock    ``scan_mode``           flops and test enable of its 9 clock
                                                                                    gates
=====  =================================  ================  ======================  =====================================

The partitions' retiming registers sample the top's retimed enable 2 to 8
ns after the top has launched it, in the same period. A value of
``scan_en`` that the top samples at its edge ``n`` is therefore used by the
scan flops and clock gates of every group at that group's edge ``n + 1``,
where edge ``n`` of a partition follows edge ``n`` of the top by the
partition's phase. The tester sets ``scan_en`` one period ahead of the
edges that it controls.

Synthesis sees no scan flops, which are swapped in after the floorplan and
stitched after global placement. For the equivalence of the layout with
the synthesized netlist, the top's sign-off configuration holds
``scan_en`` and the SE pin of every scan flop at 0, because the first state
of a retiming register would otherwise be left free.

3.2 Clock gates
---------------

Every clock gate takes the retimed enable of its group on its test enable,
so every gated branch is clocked while shifting. The gate's latch is open
while the clock is low. It takes the retimed enable, which changed just
after the rising edge, so a gated branch changes between shift and capture
on the same edge as the ungated flops. The gates are listed below.

=========  ====================================================  ===========================
Level      Clock gates                                           Branch
=========  ====================================================  ===========================
partition  ``u_cg_score``, ``u_cg_softmax``, ``u_cg_value`` and  datapath units (Ionian-TAE
           ``u_cg_out``                                          specification, Section 3.4)
partition  ``u_load.u_cg_input``                                 load input register
partition  ``u_cg_query`` and ``u_cg_gate`` of both slots in     query and gate slots
           ``u_load.u_qslot``
top        ``u_bias_ingress.u_turn_clock_gate``                  corner-turn buffer
top        ``u_bias_ingress.u_write_clock_gate``                 bias write logic
top        ``u_cg_entry`` of both entries in ``u_load_ingress``  ingress FIFO entries
top        ``u_cg_pair`` of both pairs in ``u_load_ingress``     pair registers
top        ``u_result_merge.u_merge_clock_gate``                 result merge
top        ``u_read_clock_gate`` of each head in                 bias read data registers
           ``u_bias_store``
top        ``u_entry_clock_gate`` of both entries in             bias FIFO entries
           ``u_bias_ingress``
top        ``u_bias_ingress.u_beat_clock_gate``                  decoded bias beat
=========  ====================================================  ===========================

3.3 Scan mode
-------------

``scan_mode`` is static and stays 1 for the whole test. It reaches every
partition straight from its port (Ionian-TAE interface, Section 8). It
selects the scan clocks in the top's clock multiplexers, lets ``scan_en``
through to the retiming registers, and forces the chip enable of every
SRAM low in the SRAM wrapper, so the 24 SRAMs stay idle through shift and
capture. The macro's read data is unknown on the cycle after a cycle
without chip enable. The registers that take SRAM read data
(``u_score.kword`` and ``u_value.vword`` in each partition and
``u_bias_store.bias_rd_data`` in the top) therefore capture an unknown word,
and the pattern generator must mask them.

4 Tester timing
===============

4.1 Shift mode
--------------

The tester drives the five scan clocks of Section 1 at a period of 10 ns.
Every chain port is timed against the clock of its chain's group, and
every other port against ``scan_clk_top``. The times below are those of
the shift constraints of both levels. They are measured from the clock
edge as it arrives at the group's registers, since each constraint takes
as reference the register whose clock arrival is nearest the group's mean.
A tester that refers to the clock ports adds the insertion delay.

=====================  ================  =====================  ============================================
Port                   Reference clock   Input / output delay   Tester
=====================  ================  =====================  ============================================
``scan_in[k]``         group of chain k  4.0 ns max, 0 min      applies a new bit 0 to 4.0 ns after the edge
``scan_out[k]``        group of chain k  4.0 ns max, 0 min      strobes from 6.0 ns after the edge up to the
                                                                next edge
``scan_en``            ``scan_clk_top``  4.0 ns max, 0 min      changes it 0 to 4.0 ns after the edge
other inputs           ``scan_clk_top``  4.0 ns max, 0 min      changes them 0 to 4.0 ns after the edge, and
                                                                holds ``rst_n`` and ``ring_rst_n`` at 1
other outputs          ``scan_clk_top``  4.0 ns max, 0 min      may strobe from 6.0 ns after the edge
``scan_mode``                                                   1 for the whole test
``clk``, ``ring_clk``                                           held at 0
=====================  ================  =====================  ============================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every scan clock,
with the 5% on-chip variation of function mode. The partition is hardened
against its own shift constraints, which put one 10 ns clock on its
``clk`` pin and the same 4.0 ns on every port. A bit applied to
``scan_in[k]`` after edge ``n`` of its group's clock is taken by the first
stage at edge ``n + 1`` and appears at ``scan_out[k]`` after edge
``n + L``, where ``L`` is the chain's number of stages.

4.2 Entry, capture and exit
---------------------------

The clock multiplexers are combinational, so ``scan_mode`` may change
only while ``clk``, ``ring_clk`` and the five scan clocks are all low.
Edges are counted per group from the first rising edge of each scan clock,
and the sequence is given below.

=====  =========================================  ===================================================
Step   Tester                                     Effect
=====  =========================================  ===================================================
1      stops ``clk`` and ``ring_clk`` low         the engine holds its state
2      sets ``scan_mode`` and ``scan_en`` to 1,   the SRAMs are disabled and the multiplexers select
       holds ``rst_n`` and ``ring_rst_n`` at 1    the scan clocks
3      starts the scan clocks, applies the first  edge 1 loads both retiming registers with 1, and
       bit after edge 1                           the reset synchronizers are released by edge 2
4      shifts from edge 2 on                      the longest chain is loaded after 1,578 edges
5      sets ``scan_en`` to 0 after top edge       edge ``m + 1`` still shifts
       ``m``
6      sets ``scan_en`` to 1 after top edge       every group captures once, at its own edge
       ``m + 1``                                  ``m + 2``
7      shifts from edge ``m + 3`` on              the captured values unload while the next
                                                  pattern loads
=====  =========================================  ===================================================

A pattern with its capture therefore takes 1,579 periods. Within a capture
period the groups capture in phase order, top first and ``u_head3`` last. A
path into a group from one with an earlier phase carries the value that its
source register has just captured, and a path from one with a later phase
carries the value from before the capture. The pattern generator must order
the five capture edges in the same way.

To leave scan test, the tester sets ``scan_en`` to 0 and gives one more
edge of every scan clock, which sets both retiming registers to 0. It then
stops the scan clocks low after the falling edge of ``scan_clk_h3``, sets
``scan_mode`` to 0, starts ``clk`` and ``ring_clk``, and resets both
domains, because the chains leave every register in an arbitrary state.

4.3 Function mode
-----------------

In function mode ``scan_mode`` and ``scan_en`` are 0 and the scan clocks
stand still at 0. The function constraints hold the SE pin of every scan
flop at 0, because the timer does not carry the retiming register's
constant 0 through the register. The chains then carry no data, and the
chain ports are timed against ``clk`` as listed below.

===============  =================  =============  ===================================
Port             Input bound        Output delay   Reason
===============  =================  =============  ===================================
``scan_in[k]``   1,875 ps max       \-             static in function mode, where every
                 (``set_max_delay                  scan flop takes D (assertion
                 -ignore_clock_                    ``function_mode_no_shift``), so the
                 latency``), no                    hold delay that shift needs on these
                 hold check                        inputs costs no function slack
``scan_out[k]``  \-                 430 ps max,    the load stream's budget
                                    0 min
===============  =================  =============  ===================================

5 Shift simulation
==================

``make scan-shift`` simulates the final netlists in shift mode with the
kit's cell models and the project's SRAM model. The chains are first
traced through the netlists, which gives the stages, inversions and groups
of Section 2. The testbench then drives the five scan clocks at their
phases, holds ``scan_mode`` and ``scan_en`` at 1, waits four edges for the
scan enable registers and clock gate latches, and shifts 3,172 bits (twice
the longest chain and 16) of a pseudo-random pattern into every chain,
with the tester timing of Section 4.1. A chain passes when every bit
leaves after exactly its number of stages, inverted as its count of
inversions says, and with no unknown value. The stream valids are 0 and
every data input is unknown during the run.

The clock trees carry no delay in this simulation, and every flop has a
clock-to-output delay of 10 ps, so that a flop on a short clock branch
never races a flop on a deeper branch of the same clock. Hold and setup
across groups are left to the shift-mode timing of sign-off, which this
document does not report. The capture, entry and exit sequences of Section
4.2 are not simulated.

The runs are listed below. R23 ran on the final netlists of the partition
of commit c974cf9 and the top of commit 8da3064, and R41 on those of
commit 7ed6d10, with the chains reordered by clock leaf.

==========================================  ====  ========  =================================================
Netlists                                    Run   Result    Note
==========================================  ====  ========  =================================================
partition alone, final                      R23   pass      4 chains, 1,594 or 1,595 bits checked in each
top with four partitions, final             R23   pass      20 chains, 1,594 to 1,650 bits checked in each
partition alone, final                      R41   pass      4 chains, 1,594 or 1,595 bits checked in each
top with four partitions, final             R41   pass      20 chains, 1,594 to 1,650 bits checked in each
partition of R10, chain 2 cut at its        R11   fail      chain 2 unknown from the cut on, the other three
middle stage                                                pass, as intended
==========================================  ====  ========  =================================================

``make scan-shift-bad`` repeats the cut run and passes only if chain 2
alone fails. It was not repeated on the final partition netlist.
