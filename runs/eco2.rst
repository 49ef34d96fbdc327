.. ============================================================================
.. eco2.rst
.. Runs of release 2.2: ECO 2 in the metal layers
.. ============================================================================

=====================================
Release 2.2, ECO 2 (R121 to R124)
=====================================

Release 2.2 is release 2.1 with ECO 2, the address error bit of
``STATUS`` (interface specification, Section 5.5), made from the top's
spare cells by a change in metal and vias alone on release 2.1's routed
top (specification, Section 8). The partition is release 2.1's. The runs
are listed in ``runs/table.rst``.

1 Start (R121)
==============

The start is release 2.1's final top as ``make`` rebuilds it from this
checkout. ``make eco2-start-check`` compares it with the digests of run
R119's files (``eco/eco2/start_digests.txt``)::

    PASS  build/eco2/start/tae_top.def is release 2.1's (1b2fec55d478bbd6)
    PASS  build/eco2/start/tae_top.v is release 2.1's (ee0ffe64178f6a65)
    PASS  build/eco2/start/tae_top.gds is release 2.1's (82e4155a9508282e)

The DEF and netlist are equal byte for byte. The GDS files differ in the
dates of their library and structure records, which every write renews,
so the GDS is compared record by record with the dates left out
(``scripts/gds_compare.py``). The same comparison of ECO 2's final top
fails on all three files (``make eco2-start-check-bad``). The partition's
final DEF and netlist and its LEF and Liberty views are R119's byte for
byte, and its GDS is R119's in content.

2 Netlist change (R121)
=======================

The patched RTL, synthesized with the top's script, holds one register
that release 2.1's final netlist lacks, ``u_reg_node.address_error``, and
one register whose next state reads it, ``u_reg_node.out_word[3]``. The
derivation (``make eco2-edits``) gave::

    next state of u_reg_node.address_error$_DFF_P_: (_15036_ & ((_15023_ & _15024_ &
        (~_15030_ | _15178_ | (_15031_ & _15174_))) | (~eco2_address_error_n & (~_15988_ | ~net21))))
    u_reg_node.out_word[3]$_DFF_P_: D from (eco_hold_252_net12196 | (~eco2_address_error_n & ~_15190_))
    check: next state of ... equal to the patched netlist's on 311296 patterns, every
        pattern of the 14 control variables
    33 edits written to eco/eco2/tae_top.eco

The first derivation mapped the next state onto ten two-input gates from
six clusters, up to 100 um from the register node, because the mapping
took the cheapest cover regardless of where its cells were. The choice
now keeps the covers whose kinds the clusters within 30 um hold, and a
common term is factored out first. The committed list uses eight gates
of cluster 00 and one of cluster 22, and the spare scan flip-flop
``spare_c00_01`` on ``clknet_leaf_0__12770_``. The derivation's check
fails when one edit is left out (``make eco2-edits-bad``, the ring data
bit's input of the clear term)::

    FAIL  the edited start netlist differs from the patched one at u_reg_node.address_error$_DFF_P_

3 Metal-only step and layout (R121)
===================================

``make eco2-final`` applied the list to release 2.1's final database and
wrote the final stage and GDS in 21 seconds on 8 threads::

    ECO metal: antenna check 0
    ECO metal: 33 edits, 9 nets created, 24 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The sign-off command's back-end groups on that layout (``--only
logic,layout,decks,timing,goals,levels,lock``) passed 24 checks. Frozen
kept all seven items (ports, base layers, placement, pins, pin order,
outline, clock tree), and the goals gave 0 cells added, removed, resized
or moved and 24 nets rerouted. Only the row period goal was left without
its figure, since the bench did not run. Setup at SS is +15.3 ps and hold
at FF +11.0 ps, as release 2.1's, and DRC passed on its sample of 200
windows in 1,191 seconds.

The slack of every register input that the list touches, from ``make
eco2-paths`` (the timer on the final database and extraction), is given
below in ps. Both scan links hold at FF in shift without the cluster's
delay cell.

===================================  =======  =======  =======  =======  =======  =======  =======  =======
Endpoint                             func SS           func FF           shift SS          shift FF
-----------------------------------  ----------------  ----------------  ----------------  ----------------
\                                    setup    hold     setup    hold     setup    hold     setup    hold
===================================  =======  =======  =======  =======  =======  =======  =======  =======
``spare_c00_01/D``                   5744.1   109.0    5854.2   45.3     5521.6   120.5    5702.1   56.1
``spare_c00_01/SI``                  9860.2   53.8     9913.4   22.6     9860.2   53.8     9913.4   22.6
``out_word[3]/D``                    5749.4   96.2     5862.6   43.1     5526.9   96.2     5710.6   43.1
``out_word[3]/SI``                   9877.2   43.0     9921.0   16.6     9877.2   43.0     9921.0   16.6
``out_word[9]/D``                    5479.6   110.0    5734.9   43.4     5257.2   138.2    5582.9   63.9
``out_word[9]/SI``                   9865.9   49.9     9916.0   21.0     9865.9   49.9     9916.0   21.0
===================================  =======  =======  =======  =======  =======  =======  =======  =======

4 Sign-off (R123)
=================

The whole run of ``tae_top_eco2`` on the layout of R121, with the patched
RTL and testbench, recorded its figures in ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 67 s
    PASS  bench        16 of 16 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 740 s
    PASS  mutants      2 of 2 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1351 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tae_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals gave 0 cells added, removed, resized or moved, 24 nets rerouted
and a row period of 132,113 cycles (release 2.1: 132,110, with the bench
before its patch). Setup at SS is +15.3 ps and hold at FF +11.0 ps in both
modes, the drop 1.49% on VDD and 1.37% on VSS, the power 335.56 mW and
the cell area 3,794.4 um2, all as release 2.1's. Coverage is 99.7% of
lines and branches, and the mutants 27 of 30 and 17 of 20. The record
check had no earlier figures of this configuration to compare.

5 Equivalence
=============

``make eco2-equiv`` proves the final netlist, scan outputs dropped and
the spare flip-flop named as synthesis names the new register, equal to
the patched RTL, with every clock listed, scan and test mode held at 0
and both resets applied at the start::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0, scan_mode=0; the run starts from a reset

Release 2.1's final netlist is found different (``make eco2-equiv-bad``)::

    Found difference for PO: ring_out[3] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The sign-off command's own equiv (final netlist against the patched
synthesized one) and rtl checks passed in R121 and R123.

6 Own checks on release 2.2's top (R122)
========================================

``make own-checks`` on release 2.1's partition and ECO 2's top passed 10
of 12 steps and failed on the two pending items alone. The figures are
release 2.1's, since ECO 2 adds no cell:

=====================================  ===========================  ===========================
Check                                  Release 2.2 (R122)           Release 2.1 (R117)
=====================================  ===========================  ===========================
Scan shift, 20 chains                  pass, 1,523 to 1,578, 3.49%  pass, 1,523 to 1,578, 3.49%
Reset X check, RTL and netlists        pass                         pass
Flat timing, function, SS and FF       +15.3 / +10.1 ps             +15.3 / +10.1 ps
Flat timing, shift, SS and FF          +1,217.9 / +10.1 ps          +1,218.0 / +10.1 ps
Flat timing, TT                        +108.2 / +16.6 ps            +108.2 / +16.6 ps
Port register clock insertion, SS      419.7 to 465.0 ps (fail)     420 to 465 ps (fail)
SLVT share                             9.4%                         9.4%
Hold buffers, partition and top        490, 3,193                   490, 3,193
Idle power, engine                     6.848 mW, 10.8% of peak      6.847 mW, 10.8% of peak
Static IR, 1.25 x peak, function       2.34% VDD, 2.27% VSS         2.34% VDD, 2.27% VSS
Partition IR share, VSS (own)          0.515% (fail)                0.515% (fail)
Floorplan, spares                      pass                         pass
=====================================  ===========================  ===========================

In the shift simulation top chain 2 has 1,524 stages and its data at
``scan_out[2]`` is true, with the pattern found after 1,524 shift edges::

    chain  2  top  length 1524      true  1648 bits checked  delay found     1524 true  ok

The spare check with ECO 2's edit list passes eight of eight items on the
final DEF and netlist (``make spare-check-eco2``), with the nine used
spares left out of the tie and open-output items (967 inputs on their
ties, 405 outputs open). The hand-off's spare list marks them. The
synchronizers of the ECO'd top stand as in release 2.1, with slacks within
0.4 ps (``make synchronizers``). The bench's ring run with ECO 2's cases
passed on the final netlists of both levels in 6 minutes (``make
eco2-gate-bench``, at the bench's default period of 1.0666 ns; the target
now gives it sign-off's 0.9375 ns)::

    status_clear: 96 checks, 0 failed
    address_error: 235 checks, 0 failed
    SUMMARY test=ring seed=1: rows 60, queries 215, result beats 4303 checked; ...; errors 0
    BENCH PASS

7 Hold-class reference and synchronizers
========================================

The hold-class session had read both SDCs before the parasitics, so the
mean-arrival procedure that the top's shift SDC calls chose the reference
register of the ``scan_out`` budgets on a clock tree without wires
(``u_load_ingress.fifo_data[293]``). With the wires in, that register's
late arrival is 255.4 ps, 6 ps past the top group's mean. The session
also left the timer's joint-input timing on, which flat timing turns off
to match sign-off, and which put the late arrivals about 9 ps later, most
of it in the scan clock multiplexer. The script now reads the parasitics
before the constraints and applies the timer settings of the tools'
include. Its reference is ``u_reg_node.bias_scale[0]``, nearest the wired
mean of 218.4 ps at FF (sign-off: 215.4 ps)::

    before  ring_reset   368  130  331  146.3  181.7  -2.2   (253.0 ps reference)
    after   ring_reset   368  130  335  136.8  172.5  13.7   (237.2 ps reference)

The buffer counts are unchanged (490 and 3,193). Sign-off reads the same
path at +55.9 ps, because its timer checks an output's hold against the
reference register's early arrival (193.8 ps) where ours takes the late
one. The script keeps the stricter reading.

``make synchronizers`` lists the 24 synchronizers of the top (the
partition has none) with their stage distance and resolution slack in the
integration notes, Section 10. The largest distance is the core reset
synchronizer's, 54.6 um, with 742.6 ps of slack at SS. ``STATUS`` bit 0's
stages stand 1.2 um apart, not 57 um as release 2.1's review had noted.
Both outliers (54.6 um and ``STATUS`` bit 1 at 20.4 um) stay open for the
next base-layer release. ``make synchronizers-bad`` fails as it must.

8 Testbench patch
=================

The patch (``eco/eco2/bench.patch``) adds 235 checks of the address error
to the ring run, after ECO 1's clear cases, and bit 3 to every run's
expected ``STATUS``. The ring run's existing read of ``STATUS`` after the
writes at 0x06 and 0xFF now expects 0x0008. On the patched RTL the
sign-off command's bench, coverage and mutant checks pass (lines 99.7%,
branches 99.7%, mutants 27 of 30 and 17 of 20). No drawn mutant of the
register node survives, and of the four extra draws (seeds 1 to 4) only
seed 1 drew one in ECO 2's logic (``address_error`` stuck at 1), which
the basic run catches. Seeds 1 and 4 leave survivors outside ECO 2 (23 of
30). On release 2.1's RTL the ring run fails with 61 failed address
error checks and no other error line (``make eco2-bench-released``).

9 Review
========

The seventh design review worked every case of the interface
specification's Section 5.5 through the patch and the edit list, by hand
and by a gate-level simulation of the ring domain of both netlists, and
found no fault. Its four findings were faults of the documents (design
review, R-57 to R-60), fixed before sign-off: the handshake rule of
Section 6.2, the exception of Section 5.2, two nets of the specification's
Section 8.2 table and the scan specification's inverter links. The review
ran after the first layout (R121), since the metal-only step takes a
minute.

10 Release run (R124)
=====================

Release 2.2 is commit 3b1cfd2. A clean checkout of it beside the
specification's lock, with an empty build folder and an environment of
``PATH`` and an empty ``HOME`` alone, ran::

    make -j3 -k signoff handoff SIGNOFF_JOBS=8 NUM_CORES=6 SIGNOFF_FLAGS=--release

in 65 minutes 39 seconds. It rebuilt release 2.1's top as ECO 2's start,
equal to R119's files (``eco2-start``), derived the same edit list, and
built ECO 2's final top with the same DEF, netlist and SPEF, byte for
byte, and the same GDS content as the working build of R121. Under the
release bars, one run after another::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 57 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tae_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The own checks passed 17 of 19 steps, ECO 2's start, edit list, proof,
endpoint, gate-level ring run (at 0.9375 ns, 235 checks, 0 failed) and
released-RTL steps among them, and failed on the two pending items alone
(clock insertion, the partitions' IR share), which left make's exit
status at 2 under ``-k``. The hand-off wrote its 29 views with ECO 2's
top (``SHA256SUMS`` checksum 0e608d1fcae07745), the top's spare list with
nine cells marked as used. ``make handoff-partition-check``, run after it
in the same checkout, found all 14 partition views equal to R119's. Its
bad input, run then too, passed a list in which the changed digest was
the same as before, because the first digest began with 0; the target
was corrected after the release commit, and the corrected bad input
fails as it must.

11 Continuous integration (R125)
================================

A clean clone of commit c7c36a0 ran ``.ci/run`` with ``PATH`` and an
empty ``HOME`` alone: 12 of 12 steps passed in 18 minutes 33 seconds.
The new step runs the sign-off command's lock, design, bench, coverage
and mutant checks on ECO 2's patched copy (``eco2-function``, 490 s), the
longest step beside the top's own (363 s).

12 Not checked
==============

- The sign-off command's bench and gatesim checks run on the patched RTL
  and on the netlists with its own macro handling. The bench's ring run on
  the final netlists of both levels is the project's own run
  (``make eco2-gate-bench``).
- The drop figures of the partition are release 2.1's, since the
  partition did not change; its IR share stays pending without an attempt
  in this release, which may not touch the partition.
- Synchronizer MTBF is not computed.
