.. ============================================================================
.. release-1.2.rst
.. Whole sign-off runs, release runs and checkout runs of release 1.2
.. ============================================================================

==========================================
R49 to R52: release 1.2
==========================================

Release 1.2 is release 1.1's partition with ECO 1's top
(``runs/eco1.rst``). The runs below signed it off, with the testbench of
the mutant survivors (R48) and, for ECO 1, the patched testbench of the
framing error clear.

1 A second checkout at another path (R51)
=========================================

Content stamps name the files inside the checkout from its root (commit
79291dd), so that a build made in one checkout serves a checkout at
another path as it is. The stamp functions moved from the kit's lists to
``flow/common/stamps.mk``, so that a change to them redoes no stage, and
the power simulations' file lists name files from the root. A build made
before the change needs its stamps rewritten once; the command that did
so here replaced the checkout's path in each stamp and the old hash of
``flow/common/kit.mk``, keeping the files' dates.

A copy of the built results (``cp -a`` of the folders that make reads,
3.3 GB) was taken by a clone at another path, whose stamps were rewritten
so, and ``make -j3 head-final head-views top-final NUM_CORES=4 --trace``
ran in it in 0.12 s. Only the ten stamp recipes ran, none printed
"inputs changed", and every one of the 692 files of the copy kept its date
and size. A third checkout at a third path took the same copy in 0.13 s
with the same result. The partition's placement-check stamp changes in
any checkout, because its script changed after release 1.1's last check,
and fresh clones rerun once the rules that go by dates (hand-off views,
flat timing, hold and power reports) since git gives the sources the
clone's date. Those reruns gave byte-identical files.

2 Whole runs with the testbench of release 1.2 (R49, commit b238a8a)
====================================================================

Each configuration ran whole with ``-j 8 --record``. The reports of these
runs were kept on the machine that ran them, which was replaced; the
recorded figures are in ``runs/signoff.csv``.

==========================  ===============================================  ============
Configuration               Result                                           Duration
==========================  ===============================================  ============
``tae_head``                SIGNOFF PASS, 28 passed; setup +25.5, hold       19 min
                            +12.0 ps; mutants 29/30 and 17/20; DRC on 36
                            of the die's 180 windows
``tae_top`` (release 1.1)   SIGNOFF PASS, 29 passed                          20 min 55 s
``tae_top_eco1``            SIGNOFF PASS, 30 passed; 35 cells added, none    21 min 6 s
                            removed, moved or resized, 71 nets rerouted,
                            setup +16.249 ps (SS, function), hold +8.943 ps
                            (FF), mutants 27/30 and 17/20, DRC on 200 of
                            999 windows
==========================  ===============================================  ============

The bench check and the gate-level check of ``tae_top_eco1`` ran the
patched testbench, the clear's checks in the ``ring`` run included, on
the patched RTL and on ECO 1's synthesized and final netlists.

3 The patched testbench on release 1.1's RTL (R53, commit 9be05f5)
==================================================================

``make eco1-bench-released SIGNOFF_JOBS=4`` applied the bench patch alone
to a copy of release 1.1's RTL and ran the design and bench checks on it
(2 min 7 s)::

    SIGNOFF FAIL tae_top_eco1 (not signed off): 1 passed; failed: bench; not run: ...
    status_clear checks failed: 228

The design check passed and the bench check failed on the clear's own
checks, so the testbench tells the released RTL from ECO 1's. Its bad
input, ``make eco1-bench-released-bad`` (every patch applied, where the
target must fail), was not run in this session.

4 Clean checkout of commit 031319c (R52, first attempt)
=======================================================

A clone of commit 031319c at another path, with an empty build folder and
an empty environment beside PATH and HOME, ran::

    make -j3 -k signoff handoff SIGNOFF_JOBS=8

for 37 min 31 s and ended with exit 2. The partition was rebuilt and its
whole sign-off run gave ``SIGNOFF PASS tae_head: 29 passed`` (recorded
figures held). Every step of ECO 1 stopped at once: the rule of ECO 1's
start DEF named the top's ``6_final.def``, which no rule makes in a clean
build (the working builds had it from earlier runs). Commit 9be05f5 makes
it wait for the top's final stage instead. The ECO, its sign-off, the own
checks and the hand-off were therefore not run from a clean checkout, and
``signoff run --release`` was not run on release 1.2: both are open.
