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
