.. ============================================================================
.. integration.rst
.. Integration notes for the engine and its partition
.. ============================================================================

============================
Ionian-TAE integration notes
============================

1 Design
========

The engine is delivered as one hard block, ``tae_top``, of 267.840 x
362.880 um in ASAP7. It holds four placed copies of the partition
``tae_head`` (100.872 x 174.690 um, the western two mirrored), eight bias
SRAMs in the spine and four key and value SRAMs in each partition, all of
them ``fakeram_256x128``. The streams, ``clk`` and ``rst_n`` enter on the
north edge and the results leave on the south edge. The ring ports,
``ring_rst_n`` and the scan ports sit on the west edge. Signal pins are on
M4, M5 and M7, and the power pins on M9.

Release 2.3 holds the row count's crossing into the ring domain until two
samples agree, so that a read of ``ROWS`` across a core reset returns a
count that the engine held (Sections 4 and 9), and lays the top out anew
from its RTL, the address error bit of ``STATUS`` included. Its ports,
pin edges and order, outline, supplies, budgets and partition are release
2.1's, 140 pins stand up to 3.34 um from their former places, and
``clk`` runs at 0.9375 ns. Figures of the top's layout are release 2.3's
(runs R129 and R131), those of the partition release 2.1's, whose
partition release 2.3 keeps byte for byte (runs R112 to R117), and
release 2.0's otherwise, marked by their runs.
Figures are marked with the run that gave them, and Section 8 lists
those that are estimates. Figures of analyses that were not repeated are
marked as an earlier release's. The clock insertion at the stream port
registers misses the specification's limit (Section 3.2).

2 Hand-off views
================

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff``, together with ``SHA256SUMS``. Nothing
in that folder is committed. The views and the steps that write them are
listed below.

==========================  ===========================================  ============================================
File                        Written by                                   Content
==========================  ===========================================  ============================================
``tae_top.gds``             final stage of the top's layout flow         top layout with the four partition layouts
                                                                         merged in
``tae_top.lef``             ``write_abstract_lef`` in the top's view     outline, signal pins, M9 power pins and
                            session at SS                                blockages of every used layer
``tae_head.lef``            ``write_abstract_lef`` in the partition's    the same for the partition, power pins on M6
                            view session at SS
``tae_top_<c>.lib``         ``write_timing_model``, one session a        function-mode timing of the top, with the
                            corner                                       partitions as their function views inside
``tae_head_<c>.lib``        ``write_timing_model``, one session a        function-mode timing of the partition
                            corner
``tae_top_shift_<c>.lib``   ``write_timing_model``, one session a        shift-mode timing of the top, with the
                            corner                                       partitions as their shift views inside
``tae_head_shift_<c>.lib``  ``write_timing_model``, one session a        shift-mode timing of the partition
                            corner
``tae_top.v``               final stage of the top's layout flow         routed netlist, ``tae_head`` as a cell
``tae_head.v``              final stage of the partition's flow          routed netlist of the partition
``tae_top_<c>.spef``        extraction of the top's final layout         parasitics of the top's nets
``tae_head_<c>.spef``       extraction of the partition's final layout   parasitics of one partition copy
``<level>_func.sdc``        ``write_sdc`` in                             function-mode constraints, values resolved
                            ``scripts/handoff_sdc.tcl``
``<level>_shift.sdc``       ``write_sdc`` in                             shift-mode constraints, values resolved
                            ``scripts/handoff_sdc.tcl``
``<level>_spares.csv``      ``scripts/check_spares.py`` from the final   spare cells: instance, cell, place (lower
                            DEF, once the spare check passes             left, um), orientation and cluster
==========================  ===========================================  ============================================

The spare lists serve a later fix in the metal layers alone
(specification, Section 7). Each level carries clusters of 20 spare
cells, 20 in the partition and 23 in the top, with every cell of the
function within 30 um of one. A fix picks its cells from the list by
place and cluster, and its edit list is applied by the flow's metal-only
ECO step. The spares are outside the scan chains, their flip-flops are
sinks of the level's clock tree, and their inputs are tied and their
outputs open in the hand-off netlists. A change of the partition in
metal alone keeps its pins and outline, as the rehearsal's sign-off
compared them (runs R115 and R116), so the top takes its new views and
GDS without a change of its own floorplan.

The corners ``<c>`` are ``slow`` (SS, 0.63 V, 100 C), ``typ`` (TT, 0.70 V,
25 C) and ``fast`` (FF, 0.77 V, 0 C). Each timing view is written in a
session with its own corner alone, because with several corners loaded
every view gets the slow corner's clock-to-output delays. Each view is
written from the constraints of its mode without ``set_driving_cell``,
since the timing model would count the driver's delay into every arc. The
model contains the partition's or the top's own clock tree, and the
clock's source latency is left to the next level.

The Liberty view to read for each mode and corner is given below. Both
views of a level hold the same library and cell (``tae_top`` or
``tae_head``), so a session reads one of them for each level.

======  ==========  ============================  ============================  ============================
Mode    Level       SS                            TT                            FF
======  ==========  ============================  ============================  ============================
func    top         ``tae_top_slow.lib``          ``tae_top_typ.lib``           ``tae_top_fast.lib``
func    partition   ``tae_head_slow.lib``         ``tae_head_typ.lib``          ``tae_head_fast.lib``
shift   top         ``tae_top_shift_slow.lib``    ``tae_top_shift_typ.lib``     ``tae_top_shift_fast.lib``
shift   partition   ``tae_head_shift_slow.lib``   ``tae_head_shift_typ.lib``    ``tae_head_shift_fast.lib``
======  ==========  ============================  ============================  ============================

The function views are written with ``scan_mode`` and ``scan_en`` at 0.
They have no arc on ``scan_en`` and time the chain ports against ``clk``.
The shift views are written with ``scan_mode`` at 1 and ``scan_en`` free.
They hold the setup and hold arcs of ``scan_in`` and ``scan_en`` and the
clock-to-output arcs of ``scan_out`` on the scan clocks. In the top's
view the bits of chain k refer to the clock of its group
(``scan_clk_top`` for chains 0 to 3, ``scan_clk_h0`` to ``scan_clk_h3``
for chains 4 to 19), and ``scan_en`` and every other port refer to
``scan_clk_top``. Capture is timed as well, so the stream, ring and reset
ports have their arcs on ``scan_clk_top`` too. ``clk`` and ``ring_clk``
have no arc in the top's shift view, because they stand still in shift.
The partition's shift view refers every port to its ``clk`` pin, which
carries the group's scan clock in shift.

The shift views were added after release 1.0 (Section 9). When ``make
handoff`` first wrote them on release 1.0's databases, it wrote the top's
function views, LEF and SDC files again, and every file of that release
came out byte for byte the same. In release 1.1 the views of both modes
are written together from the final databases of commit 7ed6d10.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are the same extraction of its final layout, named by corner. A partition
SPEF is read once for each of the four instances (``read_spef -path
u_headN``).

The SDC files hold the committed constraints as the timer reads them on
the routed design. Every port budget of the committed constraints counts
from the mean clock arrival, which they find with a procedure of the
sign-off command's SDC library (``/opt/signoff/sdc.tcl``). The written
files name the register that this gives (the one nearest the mean at SS
and FF) as ``-reference_pin`` and need no such library. The driving cell
is named without its library, so a file reads at any corner. The top's
sessions hold the partitions as their views of the same mode.

The checks that ``make handoff`` runs are listed below, with their results
on release 2.3's final databases in its release run (run R132), whose
partition is release 2.1's.

=======================  ==============================================  ===================================
Check                    Condition                                       Result
=======================  ==============================================  ===================================
GDS merge                ``tae_top`` places ``tae_head`` four times,     pass, 381,770 shapes and 499,608
                         and that cell equals the partition's own GDS    references in each
                         element for element
Placed structures        every placed structure is defined and holds     pass, with the SRAM as noted below
                         something
Written SDC              reads alone in a fresh session, and the worst   pass, all four files, their 100
                         setup and hold slack of the level, its inputs,  figures equal to the committed
                         its outputs and each clock at SS and FF are     constraints' within 0.001 ps
                         within 1 ps of the committed constraints
=======================  ==============================================  ===================================

The kit's SRAM has a LEF and a Liberty view but no layout, so
``fakeram_256x128`` is placed in the GDS (eight times in the top and four
times in each partition) and not defined. The chip's SRAM layout must be
merged in its place.

3 Clocks and port timing
========================

3.1 Clocks
----------

The clocks at the engine's ports are listed below. The three groups
(``clk``, ``ring_clk`` and the five scan clocks) are asynchronous to each
other. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every
clock.

==================  =========  ==========  ======  ===============================================
Clock               Port edge  Period      Mode    Phase
==================  =========  ==========  ======  ===============================================
``clk``             north      0.9375 ns   func
``ring_clk``        west       10 ns       func
``scan_clk_top``    west       10 ns       shift   rises at 0 ns
``scan_clk_h0..3``  west       10 ns       shift   rise at 2, 4, 6 and 8 ns after ``scan_clk_top``
==================  =========  ==========  ======  ===============================================

3.2 Clock insertion at the port registers
-----------------------------------------

The port budgets count from the mean clock arrival at the top's port
registers, so the chip's tree must deliver ``clk`` to the engine's ``clk``
pin early by that insertion delay relative to the registers at the other
end of each stream. The insertion delays at SS in function mode are given
below (run R129, late arrival after the ``clk`` port, on release 2.3's
final layout). The partitions' counts include their 60 spare flip-flops.

=========================  =====  ========  =========  ========
Registers                  Count  Min (ps)  Mean (ps)  Max (ps)
=========================  =====  ========  =========  ========
stream port registers      1439   437.5     451.8      478.8
every top register         6037   433.0     448.6      504.2
``u_head0`` registers      6372   431.4     441.4      453.5
``u_head1`` registers      6372   466.0     476.0      488.1
``u_head2`` registers      6372   430.2     440.2      452.3
``u_head3`` registers      6372   430.5     440.6      452.6
=========================  =====  ========  =========  ========

The chip's tree must therefore match an insertion of 452 ps at SS at the
engine's stream port registers. The specification's limit of 250 ps there
is missed, because the top's tree balances the port registers to the
partitions. The written function-mode SDC names as the reference of the
budgets the top register nearest the mean arrival of all the top's
registers. That register (``u_load_ingress.pair_data[960]``) is clocked at
449.0 ps, about 3 ps before the port registers' mean.

3.3 Port budgets
----------------

The budgets by mode are given below, as the maximum and the minimum
external delay at the port. In function mode they refer to the reference
register of Section 3.2. Every input is driven by a ``BUFx2_ASAP7_75t_R``
and every output drives 10 fF.

===============================  =====  ==================  ============  =============
Ports                            Mode   Clock               Input (ps)    Output (ps)
===============================  =====  ==================  ============  =============
``s_load_*``                     func   ``clk``             430 / 0       430 / 0
``s_bias_*``                     func   ``clk``             580 / 0       580 / 0
``m_res_*``                      func   ``clk``             480 / 0       480 / 0
``ring_in``, ``ring_out``        func   ``ring_clk``        4,000 / 0     4,000 / 0
``scan_out``                     func   ``clk``             \-            430 / 0
``scan_in``                      func   static              1,875 bound   \-
``scan_in[k]``, ``scan_out[k]``  shift  group of chain k    4,000 / 0     4,000 / 0
every other port                 shift  ``scan_clk_top``    4,000 / 0     4,000 / 0
===============================  =====  ==================  ============  =============

The chains carry no data in function mode. Their outputs keep the load
stream's budget there, and their inputs are static, with the path from
each ``scan_in`` port bounded to two core periods and no hold check (Ionian-TAE
specification, Section 3.3). ``scan_mode`` and ``scan_en`` are 0 and the scan
clocks stand still in function mode, and ``clk`` and ``ring_clk`` stand
still in shift. In shift the partitions' scan clocks reach no register of
the top, so the budgets of chains 4 to 19 count from the edge at the scan
clock port and not from a register. ``rst_n`` and ``ring_rst_n`` have no
budget (Section 4).

4 Resets and register ring
==========================

The hookup of the reset and ring ports is given below.

================  ================  ====================================================
Port              Connect to        Rule
================  ================  ====================================================
``rst_n``         core reset        asserted at any time, released through a two-stage
                                    synchronizer on ``clk``; the path is bounded to one
                                    ``clk`` period and has no hold check
``ring_rst_n``    ring reset        the same on ``ring_clk``, bounded to 10 ns
``ring_in``       previous node's   registered on ``ring_clk``; 4.0 ns budget
                  ``ring_out``
``ring_out``      next node's       driven one ``ring_clk`` cycle after ``ring_in``
                  ``ring_in``
================  ================  ====================================================

From release 1.2 the two framing error bits of ``STATUS`` are cleared by
a ring write to address 0x04 with a 1 in bit 1 (load) or bit 2 (bias),
without a core reset, so that the rows in flight and the tile buffers are
kept. The clear travels with the settings handshake and also renews the
core's copy of ``CONTROL``, ``SCORE_SCALE`` and ``BIAS_SCALE``. A read on
the ninth ``ring_clk`` edge after the write's data word returns the bit
cleared in every case, and on the sixth when no settings handshake was in
progress. The rules, and the outcome when a clear meets a new error, a
settings write or a reset, are given in the Ionian-TAE interface, Section
5.4. No port, pin, clock, timing budget or supply changed.

From release 2.2 bit 3 of ``STATUS`` is the address error. It is
set by a read or a write that the node executes at an unused address
(0x06 to 0xFF), stays set through later commands and a core reset, and is
cleared by a ring reset or by a ring write to ``STATUS`` with a 1 in bit
3. The clear acts on the write's own edge and starts no settings
handshake, so a write of ``0x0008`` leaves the framing error bits and the
core's settings as they are. A read of ``STATUS`` in the command after the
one that set or cleared the bit already returns the change. Software that
clears the framing errors by writing ``0xFFFF`` now clears bit 3 too, and
software that expects bit 3 at 0 must clear it after a probe of unused
addresses. The rules and every case are given in the Ionian-TAE
interface, Section 5.5.

From release 2.3 a read of ``ROWS`` returns the count one ``ring_clk``
edge later than before (the fourth edge after the change, or the fifth
within a synchronizer's setup window), and never a mix of the counts
before and after a core reset. A row completed less than two ``ring_clk``
periods before a core reset can be skipped, so that reads go from the
count before it to 0. ``STATUS`` bits 0 to 2 keep their timing, and a read
across a change of several of them returns each bit old or new on its
own. The rules are given in the Ionian-TAE interface, Sections 5.2 and 7.

Releases 2.1 to 2.3 return the same ``ID`` (0x7AE1). To tell release 2.1
apart at the ring, write ``0x0000`` to the unused address 0x06, read
``STATUS`` and write ``0x0008`` to ``STATUS``: bit 3 of the read is 1 from
release 2.2 on and 0 on release 2.1, and the last write leaves either
engine as it was. No register read tells release 2.3 from release 2.2.

Both streams must restart with a row header after ``rst_n`` rises, and
the ring master must send idle words for three ``ring_clk`` cycles after
``ring_rst_n`` rises. The behaviour of each reset alone is given in the
Ionian-TAE interface, Section 6. The scan hookup and tester timing are
given in the Ionian-TAE scan chains and stagger description, Sections 1
and 4.

5 Power
=======

The engine has one supply pair, ``VDD`` and ``VSS``, on M9 straps 1.4 um
wide. Each net has a strap every 5 um, and the two nets interleave. Supply must enter at bumps
over the whole block, and the grid was analysed with the bump pattern
below.

=============  ============================================================
Item           Value
=============  ============================================================
grid           50 um pitch, 6 columns by 7 rows, centred on the die
first bump     VDD at (10.17, 31.44) um from the lower left die corner
pattern        checkerboard, VDD where column plus row is even
bumps          21 VDD and 21 VSS, 16 um pads
=============  ============================================================

The wider outline of release 2.0 takes a sixth column of bumps (release
1.2 had 5 columns, 18 VDD and 17 VSS). The static drop is given below
(run R129, typical corner, at 0.70 V), as the sum of both levels at 1.25
times the peak power of the workload run at 0.9375 ns, against 3% per
rail. The partitions' share of the VSS drop, 0.515% at peak, is over the
specification's split of 0.5% (``signoff/pending``).

==========================  ===========  ===========
Figure                      Function     Shift
==========================  ===========  ===========
static drop, VDD            2.27%        0.53%
static drop, VSS            2.27%        0.29%
==========================  ===========  ===========

Sign-off measures 61.19 mW in each partition (run R113) and 335.59 mW in
the top with its partitions (run R131) at the peak window. These figures
assume 8.0 mW for each SRAM while it is read or written (7 mW at 937.5
MHz, scaled by the clock) and 0.3 mW while it is idle, with every SRAM
idle in shift. A drop map of each level and mode, drawn from the analyses
of R129, is given in the IR record (Idle power and static IR drop, Drop
maps).

6 Timing of the partition abstract
==================================

``make abstract-compare`` times the top in both modes at SS and FF, once
with the partitions as their Liberty views of that mode and once as their
netlist and SPEF, and compares the setup and hold slack of every
partition pin by port group. Function mode reads ``tae_head_slow.lib``
and ``tae_head_fast.lib``, and shift reads ``tae_head_shift_slow.lib`` and
``tae_head_shift_fast.lib``. Both sides read the top's plain SDC of
Section 2, so that the port budgets refer to the same register on both.
It writes ``build/flat/abstract_compare.rpt``. It fails on a pin that the
abstract reads as met while the flat partition misses it, on a pin that
the flat partition times and the abstract does not, on a group without
pins or timed on neither side, and on a figure file that is missing or
cannot be read. The largest pin differences on release 2.0's final
databases (run R97) are given below, as the abstract's slack less the
flat one.

======  =========================================  ===============  ==================================
Group   Pins                                       Largest (ps)     Where
======  =========================================  ===============  ==================================
load    ``load_*``                                 -5.4             setup, SS, ``u_head3/load_valid``
bias    ``bias_*``                                 -3.8             setup, SS, ``u_head3/bias_tile_valid``
result  ``res_*``                                  -1.6             setup, SS
status  ``rst_n``, ``head_busy``                   -2.0             setup, SS, ``u_head2/head_busy``
scan    ``scan_*``                                 +174.9           setup, function mode, SS
======  =========================================  ===============  ==================================

Every group's worst slack agrees within 2.0 ps. The scan group's largest
pin difference is on the partitions' ``scan_in`` pins in function mode,
where the scan inputs are static and bounded by ``set_max_delay
-ignore_clock_latency``: the abstract offsets the partition's internal
clock latency inside its arc, while flat timing, with the latency
ignored, counts the partition's internal scan input delay in full. Both
meet the bound (flat +65.4 ps at SS).

A session that reads the committed SDC instead of the plain one places
the reference of the port budgets afresh, nearest the mean over the
registers that it loads. With the partitions as netlists that mean
includes their registers and lies 28 ps earlier at SS than the top's own
(Section 3.2, run R41), so every budget of the engine moves. Read so on
release 1.0's databases, the flat engine missed hold at FF on six
``s_bias_tdata`` inputs by 2.6 ps (run R23), and that case was not run
on release 1.1. With the plain SDC flat timing passes in both modes at
SS and FF (run R41). A chip-level session should read the plain SDC.

The function view has no arc on ``scan_en``, which is held at 0 in
function mode. The partition's retiming register takes ``scan_en`` AND
``scan_mode``, so in function mode the path from the top's retimed scan
enable is constant in the flat engine too. Until the shift views were
added, the comparison read the function view in shift as well, and left
``scan_en`` untimed on all four partitions where the flat engine timed it
with 978.4 ps of setup slack or more (R31, release 1.0). With the shift
views the abstract times ``scan_en`` within 0.01 ps of the flat engine at
SS and FF (run R41). On release 1.0's databases every other pin gave the
same slack with the shift view as with the function view, which was not
compared again on release 1.1.

The abstract's slack on ``scan_en`` of each partition in shift is given
below, in ps (run R41).

=========  ============  ============  ============  ============
Instance   Setup SS      Hold SS       Setup FF      Hold FF
=========  ============  ============  ============  ============
u_head0    1,412.4       8,299.8       1,678.7       8,154.2
u_head1    3,238.0       6,426.2       3,569.3       6,232.9
u_head2    5,011.5       4,612.1       5,466.7       4,332.2
u_head3    7,200.7       2,467.2       7,548.0       2,254.1
=========  ============  ============  ============  ============

7 Checks of the views
=====================

The bad-input runs that show each check failing are listed below.

==============================  ==================================================
Target                          Bad input
==============================  ==================================================
``make handoff-gds-bad``        the partition's GDS given as the top's, and a
                                partition GDS cut short
``make handoff-sdc-bad``        the committed SDC, which sources the sign-off SDC
                                library, and a written SDC with 2 ps more setup
                                uncertainty
``make abstract-compare-bad``   figure files without the scan group, with a line
                                that cannot be read, and of shift at SS with
                                ``scan_en`` untimed by the abstract
==============================  ==================================================

The sign-off command's DRC runs the kit's deck on a sample of windows of
a die larger than 36 windows, so neither level's GDS is checked whole by
it: the partition's on 36 of its 180 windows (run R39) and the top's on
200 of its 999 (runs R40 and R49). The windows not drawn are not checked
by any deck.

8 Estimates
===========

The figures below rest on assumptions and are estimates.

======================================  =======================================================
Figure                                  Basis
======================================  =======================================================
every slack and timing view             the SRAM has a typical Liberty view only, derated by
                                        10% at every corner
power and static drop (Section 5)       the specification's SRAM power, not a measured one
clock insertion (Section 3.2)           run R129, the SRAM's typical view
abstract differences (Section 6)        run R97, the SRAM's typical view
======================================  =======================================================

9 Releases
==========

Release 2.3 repairs the crossing of ``ROWS`` (specification, Section 3.5)
and lays the top out anew from an RTL that holds the address error bit.
For chip integration the change is the later read of ``ROWS`` (Section
4), the top's netlist, DEF, GDS, SPEF and Liberty, which change in every
figure that the layout sets, and the scan description, whose top chains
hold 1,531 and 1,532 stages (Ionian-TAE scan chains and stagger
description, Section 2). The new tree clocks the stream port registers
later, at 437.5 to 478.8 ps at SS against 420 to 465 ps in releases 2.1
and 2.2, so the insertion that the chip's tree must match there is 452
ps instead of 434 ps (Section 3.2). The ports, pin edges, pin order,
outline, supplies, bump grid, budgets and the partition's views are release
2.1's, the partition's byte for byte (``make handoff-partition-check``).
The pin placer places each run of eight pins within its own stretch of
edge, and in the new layout 140 of the 870 pins stand up to 3.34 um from
their places in release 2.1's top, so the chip's routes to the top must
be taken from the new LEF. Release 2.3 is commit 50861fa. Its views are
built by ``make signoff`` and ``make handoff`` in a clean checkout of that
commit, which ran in run R132 (48 minutes 3 seconds), rebuilt the layouts
whose figures this document gives byte for byte, and gave SIGNOFF PASS
under the release bars on the partition and on the top.

Release 2.2 is release 2.1 with ECO 2 on the top (specification, Section
8). For chip integration the change is bit 3 of ``STATUS`` (Section 4),
the top's netlist, DEF, GDS, SPEF and Liberty, which change by 24 nets
routed again and no cell added, removed, resized or moved, and the scan
description, whose top chain 2 holds one more stage (1,524) and now
shifts out true (Ionian-TAE scan chains and stagger description, Section
2). The ports, pins, pin order, outline, clock tree, supplies, bump grid,
budgets and the partition's views are release 2.1's, the partition's
byte for byte (``make handoff-partition-check``). Release 2.2 is commit
3b1cfd2. Its views are built by ``make signoff`` and ``make handoff`` in a
clean checkout of that commit, which rebuilds release 2.1's top as ECO 2's
start and applies the edit list to it. That checkout ran in run R124
(65 minutes 39 seconds), rebuilt the layouts whose figures this document
gives byte for byte, and gave SIGNOFF PASS under the release bars on the
partition, on release 2.1's top and on ECO 2's top.

Release 2.1 adds spare cells: 20 clusters of 20 cells in the partition
and 23 in the top, outside the scan chains, with their flip-flops on the
clock trees, listed in the hand-off (Section 2). For chip integration the
views change in every figure that the layouts set, and the ports, pin
edges, pin order, outline, supplies, bump grid and budgets are release
2.0's. The clock insertion at the stream port registers is 420 to 465 ps
at SS (run R117; 456 to 502 ps in release 2.0), still over the
specification's 250 ps. The synthesized netlists of both levels are
release 2.0's byte for byte. Release 2.1 is commit f2d2b14. Its views are
built by ``make signoff`` and ``make handoff`` in a clean checkout of
that commit, which ran in run R119 (41 minutes 58 seconds), rebuilt the
layouts whose figures this document gives byte for byte, and gave
SIGNOFF PASS on both levels under the release bars.

Release 2.0 is the 1,066.6 MHz speed grade. For chip integration the
changes are the clock, ``clk`` at 0.9375 ns, with every port budget in ns
as before, so the internal share of each port path is 129 ps shorter;
the scan inputs, static in function mode (Section 3.3); the SRAM power,
8.0 mW while read; the clock insertion at the port registers (Section
3.2); the outline, 2.592 um wider than release 1.2's (265.248 um), since
the partition, sized from its placed cells at 54%, grew from 99.522 to
100.872 um; and every figure that the layouts set. Ports, pin edges, pin
order, supplies and the bump grid are release 1.2's, and ECO 1's clear of
``STATUS`` is now part of the RTL. Its views are built by ``make
signoff`` and ``make handoff`` in a clean checkout of commit 1ac4715, which
is release 2.0. That checkout ran in run R104 (43 minutes 3 seconds) and
rebuilt the layouts whose figures this document gives, byte for byte, as
run R96 had from an earlier commit. Both levels give SIGNOFF PASS at
0.9375 ns in whole runs (runs R98 and R102) and under the release bars
(run R104). The abstract comparison is within 2.0 ps on every group (run
R97).

Release 1.2 is release 1.1 with ECO 1 on the routed top. For chip
integration the only change is the write-one-to-clear of ``STATUS`` bits
[1] and [2] from the register ring (Section 4). The ports, pins, pin
order, outline, clock tree, budgets, supplies and the partition's views
are release 1.1's; the top's netlist, DEF, GDS, SPEF and Liberty change by
ECO 1's 35 cells and 71 rerouted nets. Release 1.2 is commit 536c885. Its
views are built by ``make signoff`` and ``make handoff`` from that commit
in a clean checkout, which ran in run R54 (42 minutes 30 seconds) and
rebuilt the layouts whose figures this document gives, with ECO 1's start
the same, byte for byte, as release 1.1's final top built from release
1.1's commit (run R57). Both levels give SIGNOFF PASS, also under the
release bars (run R56). The abstract comparison on ECO 1's top is within
5.1 ps on every group (run R58).

Release 1.1 is commit 50e6e70 of the engine's repository. Its views are
built by ``make signoff`` and ``make handoff`` from that commit in a clean
checkout, which ran in run R43 and rebuilt the layouts whose figures this
document gives (runs R39 to R41). Both levels give SIGNOFF PASS, also
under the release bars (runs R42), and the clock insertion at the stream
port registers (Section 3.2) is the one item that misses the
specification. Against release 1.0 the views differ in every figure that
the layouts set, the hand-off adds the shift-mode Liberty of both levels,
and the ports, pins, outlines, budgets and supplies are unchanged.

Release 1.0 is commit d2f90fc. Its views are built from that commit in a
clean checkout, which ran in run R35. The repository holds no tags, so
releases are named by their commits.

10 Synchronizers
================

The ``STATUS`` bits, the ``ROWS`` count in Gray code and the settings
handshake cross between ``clk`` and ``ring_clk`` through two-stage
synchronizers in the register node, and each reset is released through
one in the clock and reset block (Section 4). The settings words
themselves cross held steady under the handshake. The partition holds no
synchronizer. The top's 24 synchronizers are listed below, with the
clock of their stages, the distance between the centres of the two stage
cells in the final layout (Manhattan), and the setup slack from the
first stage's clock pin through its output to the second stage's data
pin at SS in function mode with the final parasitics, which is the time
left for resolution (``make synchronizers`` on release 2.3's final
layouts, R129).

=============================================  ============  =============  ==========
Instance                                       Clock         Distance (um)  Slack (ps)
=============================================  ============  =============  ==========
``u_clock_reset.u_core_reset_sync``            ``clk``       3.0            739.6
``u_clock_reset.u_ring_reset_sync``            ``ring_clk``  0.7            9,842.0
``u_reg_node.g_rows_sync[0].u_rows_sync``      ``ring_clk``  4.3            9,856.2
``u_reg_node.g_rows_sync[1].u_rows_sync``      ``ring_clk``  5.9            9,832.0
``u_reg_node.g_rows_sync[2].u_rows_sync``      ``ring_clk``  4.3            9,849.6
``u_reg_node.g_rows_sync[3].u_rows_sync``      ``ring_clk``  4.1            9,859.9
``u_reg_node.g_rows_sync[4].u_rows_sync``      ``ring_clk``  6.3            9,850.8
``u_reg_node.g_rows_sync[5].u_rows_sync``      ``ring_clk``  6.5            9,853.4
``u_reg_node.g_rows_sync[6].u_rows_sync``      ``ring_clk``  12.3           9,837.6
``u_reg_node.g_rows_sync[7].u_rows_sync``      ``ring_clk``  3.9            9,862.5
``u_reg_node.g_rows_sync[8].u_rows_sync``      ``ring_clk``  4.9            9,855.5
``u_reg_node.g_rows_sync[9].u_rows_sync``      ``ring_clk``  4.0            9,851.7
``u_reg_node.g_rows_sync[10].u_rows_sync``     ``ring_clk``  4.7            9,848.5
``u_reg_node.g_rows_sync[11].u_rows_sync``     ``ring_clk``  3.1            9,861.3
``u_reg_node.g_rows_sync[12].u_rows_sync``     ``ring_clk``  5.3            9,852.8
``u_reg_node.g_rows_sync[13].u_rows_sync``     ``ring_clk``  7.6            9,846.2
``u_reg_node.g_rows_sync[14].u_rows_sync``     ``ring_clk``  7.5            9,841.8
``u_reg_node.g_rows_sync[15].u_rows_sync``     ``ring_clk``  6.7            9,848.7
``u_reg_node.g_status_sync[0].u_status_sync``  ``ring_clk``  21.7           9,822.8
``u_reg_node.g_status_sync[1].u_status_sync``  ``ring_clk``  15.0           9,839.1
``u_reg_node.g_status_sync[2].u_status_sync``  ``ring_clk``  4.6            9,854.0
``u_reg_node.u_acknowledge_sync``              ``clk``       1.8            796.2
``u_reg_node.u_changed_sync``                  ``clk``       1.5            785.1
``u_reg_node.u_request_sync``                  ``ring_clk``  2.2            9,860.0
=============================================  ============  =============  ==========

The stages of every synchronizer stand at most 21.7 um apart (``STATUS``
bit 0, on the 10 ns ring clock, with 9,822.8 ps of slack). The core reset
synchronizer, whose stages stood 54.6 um apart in release 2.1's layout,
now has them 3.0 um apart. The placer put them so; no constraint holds
the two stages of a synchronizer side by side, and a later layout should
add one.

``make synchronizers`` writes the table to ``build/sync/synchronizers.csv``
and ``build/sync/synchronizers.txt``. It fails on a missing input, a
count of synchronizers other than the level's own (24 in the top), a
first stage without its second, a pair without a timed path, a placement
line of the DEF that it cannot read, and a DEF whose placement differs
from the timed database. ``make synchronizers-bad`` runs it on the top
with a second-stage name that no register has, and it must fail.
