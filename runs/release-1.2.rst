.. ============================================================================
.. release-1.2.rst
.. Whole sign-off runs, release runs and checkout runs of release 1.2
.. ============================================================================

==========================================
R49 to R60: release 1.2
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
target must fail), ran on commit 536c885 in 1 min 20 s (R55): with the
RTL patch applied the design and bench checks both passed, so the target
found no failed bench and stopped, as it must::

    SIGNOFF PARTIAL tae_top_eco1 (not signed off): 2 passed; not run: lock, ...
    eco1-bench-released fails on the patched RTL, as it must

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

5 Clean checkout of commit 536c885, release 1.2 (R54)
=====================================================

A clone of commit 536c885 at another path, with an empty build folder (a
link to an empty folder under ``/var/cache``) and an empty environment
beside ``PATH`` and ``HOME``, ran::

    env -i PATH=$PATH HOME=<empty folder> make -j3 -k signoff handoff SIGNOFF_JOBS=8

from 15:46:26 to 16:28:56 UTC on 2026-12-22, 42 min 30 s, and ended with
exit 2 on the clock level check alone. The run rebuilt release 1.1's
partition and top from the locked RTL, applied ECO 1 to the rebuilt top,
ran both whole sign-off runs, the own checks on ECO 1's final databases
and ``make handoff``::

    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tae_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    --- scan-shift: passed in 295 s
    --- reset-xcheck: passed in 1 s
    --- flat-timing: passed in 13 s
    --- clock-levels: FAILED in 5 s, last lines of build/ci/clock-levels.log:
    --- vt-share: passed in 2 s
    --- hold-classes: passed in 8 s
    --- idle-power: passed in 1672 s
    --- ir-drop: passed in 146 s
    --- drop-maps: passed in 7 s
    --- floorplan: passed in 7 s
    failed steps: clock-levels

Every figure of the two sign-off reports that ``runs/signoff.csv`` holds
is the recorded one (R49): partition setup +25.543 ps and hold +11.979
ps, 31,373 synthesized cells, 5,405.48 um2; ECO 1's top 35 cells added,
0 removed, resized and moved, 71 nets rerouted, setup +16.249 ps at SS
and hold +8.943 ps at FF, 14,945 synthesized cells, 3,699.21 um2, wire
length 484,680 um. The own checks gave R47's figures: scan shift through
all 20 chains on ECO 1's final netlist, no unknown control output after
either reset, flat timing setup +16.1 / hold +8.7 ps in function mode
and +1174.5 / +8.7 ps in shift (SS and FF), +151.5 / +18.7 and +1392.6 /
+18.6 ps at TT, SLVT 6.3% of the engine's cells, 878 and 2,469 hold
buffers, idle power 5.286 mW (8.6% of 61.467 mW), IR 1.80% VDD and 1.90%
VSS in function and 0.66% and 0.36% in shift at 1.25 times peak, chains
of 1,522 to 1,578 flops (3.5%). The drop maps that it drew are the
committed files. The clock level check fails on the pending item
``port_clock_insertion`` alone (489.4 to 547.1 ps at SS). ``make
handoff`` wrote every view of Section 4 of the README, and its SDC checks
passed on both levels in both modes.

6 Release bars (R56, the checkout of R54)
=========================================

In the same checkout, on the layouts of R54, ``signoff run
signoff/tae_head.toml -j 8 --release`` and then ``signoff run
signoff/tae_top_eco1.toml -j 8 --release``, with the partition's release
run as the level below:

::

    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tae_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 15 min 52 s and ECO 1's 21 min 54 s. Every
figure of both release reports equals that of R54's whole runs, the
simulator's run time aside.

7 Release 1.1's layouts from release 1.1's own commit (R57)
===========================================================

A clone of commit 50e6e70, release 1.1, with its own empty build folder,
ran ``make -j2 top-final head-final NUM_CORES=4`` in 3 min 8 s. Compared
with the build of R54:

==============================================  ================================================
File                                            Against R54's build
==============================================  ================================================
top final DEF against ECO 1's start DEF         byte for byte the same
top final netlist and DEF (``6_final``)         byte for byte the same
top final GDS (``6_final.gds``)                 same content by KLayout's layout comparison
partition final DEF and netlist                 byte for byte the same
partition final GDS                             same content by KLayout's layout comparison
partition LEF and SS, TT, FF Liberty views      byte for byte the same
==============================================  ================================================

The GDS files differ only in the time stamps of their headers. The
comparison script (``LayoutDiff.compare`` of KLayout's Python module) was
seen to report a difference between the partition's GDS and the top's.
So ECO 1's start, which make rebuilds from the locked RTL, is release
1.1's final top as release 1.1's commit builds it, and release 1.1 stays
buildable from its commit. Release 1.0 (d2f90fc) was not rebuilt in this
release; its last clean-checkout run is R35.

8 Abstract comparison on release 1.2 (R58, the checkout of R54)
===============================================================

``make abstract-compare`` timed ECO 1's top in both modes at SS and FF
with the partitions once as their views and once as netlist and SPEF, in
17 s::

    Largest difference: -5.1 ps, setup at u_head2/res_ready, shift slow
    Pins that only the flat partition times: 0
    Pins that only the abstract times: 0
    ABSTRACT COMPARE PASS

``make abstract-compare-bad`` failed on all three of its bad inputs, as it
must. The largest difference is release 1.1's (R41, 5.1 ps).

9 Release 1.0's layouts from release 1.0's own commit (R60)
===========================================================

A clone of commit d2f90fc, release 1.0, with its own empty build folder,
ran ``make -j2 top-final head-final NUM_CORES=4`` in 3 min 38 s, exit 0.
Its final DEFs hold 3,133 hold buffers in the partition and 7,083 in the
top (instances named ``hold`` and a number), release 1.0's figures; the
same count on R57's build of release 1.1 gives 878 and 2,469, release
1.1's. Release 1.0's build was not compared file by file with R35's,
whose files are gone, and its sign-off was not rerun.

10 Not checked
==============

No run is numbered R50. The reports of R49 were lost with the machine
that ran them, so R54's reports were compared with the figures that
``runs/signoff.csv`` keeps, not with R49's reports. Release 1.0 was
rebuilt to its layouts only (R60). The points of Section 0 of the README that are not checked or
checked only in part hold for release 1.2 as well.
