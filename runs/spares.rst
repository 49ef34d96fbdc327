.. ============================================================================
.. spares.rst
.. Runs of release 2.1: spare cells and the metal-only rehearsal
.. ============================================================================

=======================================
Release 2.1, spare cells (R105 to R119)
=======================================

Release 2.1 re-implements both levels from release 2.0's RTL and
synthesized netlists with spare-cell clusters (specification, Section 7),
signs them off at 0.9375 ns and rehearses one metal-only change at each
level. The runs are listed in ``runs/table.rst``.

1 Cover of the rows (R105)
==========================

The first cluster plans were tried in scratch sessions on release 2.0's
databases after global placement, which have the same rows. A greedy
cover of row points (the point that covers most of the uncovered ones,
again and again) took 18 clusters in the partition and 27 in the top
within 26 um, and with clusters of 24 cells the top's spares came to
3.5% of its cells. The top's rows are two logic strips 8.75 um wide and
a channel across them, and the greedy choice put its first clusters on
the crossings, which left the strips covered unevenly. A sweep from the
lowest uncovered point did no better (23 to 40 clusters in the top). An
even grid over each rectangular region of rows, narrowest region first,
needs 16 clusters in the partition and 22 in the top, which is what the
strips' width allows (eight clusters a strip at 26 um). The partition
needs at least 1% and the top at most 2% of their cells, so the cluster
was cut to 20 cells and the partition was given four extra clusters at
its control units.

2 First layouts and the timing ECO (R106, R107)
===============================================

With the spares in, the partition's timing ECO ended at +6.4 ps of setup
and +0.7 ps of hold at FF (R106), where release 2.0's had ended at +16.2
and +7.1 ps. The paths showed two causes::

    rst_n -> ... _61910_/Y (AO32x1) -> hold4958/Y (HB1xp67) -> u_load.port_nkm1[7]/D   setup 6.4 ps
    hold at that D through load_data[15] with hold4958 in: 20.8 ps (hold4958 adds 9.3 ps)
    scan_in[1] -> scan_in_buffer_1 -> u_out.beat[122]/SI   hold 0.7 ps, setup 143.4 ps

The four worst setup paths each carried a hold cell that another hold
cell on the other branch already covered, and the ECO could only step
hold cells down to HB1. The hold miss had less setup slack than the
ECO's 200 ps bound for a delay cell. The ECO now takes out a smallest
hold cell on a path under the setup margin where every pin it fed keeps
the hold margin (four cells, setup 25.3 to 27.6 ps), and gives a delay
cell to an end with more than 100 ps of setup slack, kept only where the
end then meets the setup margin and gains hold (R107). The partition's
whole sign-off run on R107's layout gave SIGNOFF PASS, 29 checks, with
+21.1 ps of setup and +8.6 ps of hold.

3 Review and the second layouts (R108 to R111)
==============================================

The review of the specification's spare-cell section (design review,
findings R-51 to R-56) worked three cases through R107's layouts. It
found that the top's only spare flip-flops on ``ring_clk`` were the
register node's extra cluster, up to 70 um from some of the node's ring
registers, and that a spliced spare needed a hold delay cell. The flow
then put the second scan flip-flop of every regular top cluster within
the radius of a ``ring_clk`` register on that clock, and a ``HB4xp67``
replaced the ``AO22x1`` in every cluster. The placement check also
showed 920 supply pins on no net at the top, the new cells', and the
spare step now connects them.

The second layouts (R108) passed the partition's whole run (R109,
SIGNOFF PASS, +18.5 and +9.1 ps) and the top's (R110, SIGNOFF PASS, 29
checks, +19.9 and +13.5 ps), and both rehearsals (R111). R110 showed the
top's synthesized netlist at 14,830 cells against release 2.0's 14,791:
the top's synthesis read the partition's current slow view, which the
spares had changed. It now reads release 2.0's slow view of the
partition (``constraints/tae_head_synth_view.lib.gz``), and both
synthesized netlists are release 2.0's byte for byte::

    cd9dc37544708661...  build/tae_head/synth/tae_head.v   (release 2.0 and 2.1)
    e9d6130179cdf96c...  build/tae_top/synth/tae_top.v     (release 2.0 and 2.1)

4 Final layouts (R112)
======================

With release 2.0's top netlist the top's ECO ended at 6.9 ps of hold on
``u_head1/bias_rd_data[51]``, a partition pin with one delay cell and
642 ps of setup to spare. The ECO now gives such an end up to three
delay cells (454, 400 and 147 in the three rounds), and ends at +15.3 ps
of setup and +14.8 ps of hold. The partition's layout is R108's byte for
byte. The hold buffer count now takes in the ECO's delay cells, which it
had left out: release 2.0's layouts hold 502 and 2,359 (not 499 and
1,930 as recorded for release 2.0), and release 2.1's 490 and 3,193,
against 1,550 and 3,550.

5 Sign-off (R113, R114)
=======================

Both levels were signed off in whole runs with ``--record`` on R112's
layouts. The partition (R113, 19 minutes 44 seconds) gave::

    SIGNOFF PASS tae_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.018493 hold_slack_ns=0.009134 cell_area_um2=5560.7 power_mw=61.191

and the top (R114, 21 minutes 35 seconds), with ``levels`` on the
partition's run::

    SIGNOFF PASS tae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    synth_cells=14791 setup_slack_ns=0.015348 hold_slack_ns=0.011017 cell_area_um2=3794.4 power_mw=335.56

Both runs wrote their figures to ``runs/signoff.csv``.

The equivalence, structure and crossing checks pass with the spares in,
so no ``tool:`` row was needed.

6 Rehearsal (R111, R115, R116)
==============================

The edit lists in ``tests/cases/`` (``make rehearsal-edits``) take the
cluster at the partition's controller and the register node's cluster
on ``ring_clk``. In each, a spare ``NAND2x1`` takes the output of the
nearest register of the unit on the spare's clock and the nearest net of
the domain's reset tree that carries the reset low, and a spare
``SDFHx1`` takes the NAND's output, with its ``QN`` on a new net that
nothing reads. The metal-only step moved five pins, created two nets and
routed five nets again at each level, and the final stage of the layout
variant wrote the DEF, netlist and GDS; the two steps took 54 seconds
for both levels. The sign-off command's ``frozen`` check, with
``base_layers``, ``placement``, ``pins``, ``outline`` and
``clock_tree`` kept against the release's final DEF, and its layout,
decks and timing groups gave:

=========  ====  =======  ==========  ====  ============  =========  ========  ==========
Level      Run   Checks   Cells       Nets  Cells moved   Setup      Hold      Sign-off
                          added                                                time
=========  ====  =======  ==========  ====  ============  =========  ========  ==========
Partition  R115  17 PASS  0           4     0             +18.5 ps   +9.1 ps   17 min 8 s
Top        R116  17 PASS  0           4     0             +17.0 ps   +11.0 ps  28 min 21 s
=========  ====  =======  ==========  ====  ============  =========  ========  ==========

Cells removed and resized were 0 at both levels. The router rerouted
four nets, the ones that the edits touched, less the new output net
that has no load. The spare check, given the edit list, passes at both
levels with the used pins left out (``make rehearsal-spares``). The
rehearsal joins no scan chain: a splice (specification, Section 7.6)
was not rehearsed, and the fixed netlists were not simulated.

7 Own checks and bad inputs (R117)
==================================

``make own-checks`` ran on R112's layouts in 34 minutes 29 seconds. Ten
of its twelve steps passed: scan shift (20 chains, 1,523 to 1,578
stages, 3.49% apart, every chain's bits found), reset X check, flat
timing, SLVT share, hold buffers, idle power, drop maps, floorplan, the
spare check and its bad inputs. Two failed::

    stream port registers     1439     419.7     433.8     465.0  FAIL
    func   VSS  tae_head  u_head2         4.51    0.644%    0.515%  0.5% at peak     FAIL

The first is the pending clock insertion at the port registers, now 420
to 465 ps against 250 ps (456 to 502 ps in release 2.0). The second is
the partitions' share of the drop. The worst point is the north-east
corner of the partition's core, where the two key SRAM clock buffers
(``BUFx8``) and three tree buffers stand in four rows beside the SRAMs'
clock pins; release 2.0's own check found the same place worst, at
0.479% on VDD. The engine's drop meets the 3% limit and sign-off's
partition drop meets its 0.5%, so the miss is the specification's split
alone. It stands in ``signoff/pending``; no fix was tried in this
release. The flat figures were::

    func   slow         15.3          0.0       28.1          0.0            49.7            77.5  PASS
    func   fast        149.4          0.0       10.1          0.0           211.2            17.6  PASS
    shift  fast       1511.7          0.0       10.1          0.0          1511.7            13.7  PASS

The hold counts of release 2.0 (502 and 2,359) were taken in this run
with the corrected count on release 2.0's final layouts.

The spare check fails on both of its bad inputs, and the top's placement
check on the shift SDC without scan input delays::

    removed-cluster: FAIL  tae_head cluster content     19 clusters, 380 spare cells: spare_c10 missing
    open-input: FAIL  tae_head spare ties          spare_c10_00 D on no net, expected spare_c10_lo
    FAIL shift: check_setup gives 20 warnings (.../bad/shift.txt.setup)
    FAIL shift: inputs without input delay: {scan_in[0]} {scan_in[10]} ... {scan_in[9]}

8 Cost against release 2.0
==========================

The cost at each level is the specification's table (Section 7.7). In
short, the partition has 109 more placed cells and 24.1 um2 more cell
area (the spares take 53.4 um2, and the tree has 37 buffers fewer), the
top 298 more cells and 7.8 um2 more area with 95 more tree buffers and
834 more hold and ECO cells, and the engine's idle power rose from 6.077
to 6.847 mW (10.8% of peak, limit 15%). Timing, utilization (54.7%,
limit 53 to 55%) and the engine's drop stay within their targets.

9 Continuous integration (R118)
===============================

A clean clone of commit 73e3b00 ran ``.ci/run`` with an environment of
``PATH`` and an empty ``HOME`` alone, in 10 minutes 22 seconds: 11 of 11
steps passed, among them the top's placement check on the good shift SDC
and its failure on the one without scan input delays.

10 Release run (R119)
=====================

Release 2.1 is commit f2d2b14. A clean checkout of it beside the
specification's lock, with an empty build folder and an environment of
``PATH`` and an empty ``HOME`` alone, ran::

    make -j3 -k signoff handoff SIGNOFF_JOBS=8 NUM_CORES=6 SIGNOFF_FLAGS=--release

in 41 minutes 58 seconds. Its synthesized netlists, final DEFs and final
netlists of both levels are those of the working build behind the
figures (R112) byte for byte. Under the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS tae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition passed lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals and record (19 of 19
figures), and the top the same with levels (record 20 of 20). The lock
check compared the specification's files in both runs. The own checks
passed 10 of 12 steps, and failed on the two pending items alone (clock
insertion, the partitions' IR share), which left make's exit status at
2 under ``-k``. The hand-off wrote all 29 views, the two spare lists
among them; its ``SHA256SUMS`` has the checksum 499153be80a47904.

11 Not checked
==============

- A scan splice of a spare flip-flop and the hold of such a link were
  not rehearsed.
- The fixed netlists of the rehearsals were not simulated, and no
  equivalence was run against a changed RTL, since the rehearsal changes
  no function that anything reads.
- The spare check does not read dont_touch, which the DEF and netlist do
  not carry; the flow sets it and the rehearsal's step lifts it.
- The hold classes' session reads the shift hold from
  ``u_reg_node.out_word[0]`` to ``scan_out[2]`` as -2.2 ps (release 2.0:
  +16.9 ps), against a capture reference of 253.0 ps, where sign-off
  takes the top group's mean arrival at FF as 215.4 ps and reads no shift
  hold under +11.0 ps (R114), and flat timing none under +10.1 ps
  (R117). The session's reference was not traced further; its figure is
  no check item.
