.. ============================================================================
.. clean-run.rst
.. Sign-off and hand-off from a clean checkout
.. ============================================================================

==========================================
R29: sign-off from a clean checkout
==========================================

A fresh clone of commit 0d5dca6, with an empty build folder, ran::

    make -j3 -k signoff handoff SIGNOFF_JOBS=8

It rebuilt both levels from the committed files to GDS, ran the sign-off
command on each level and the own checks, and built the hand-off views,
in 62 minutes and 54 seconds. The final netlists and DEFs of both levels
and both synthesized netlists are the same as those of the working build
that R23, R24 and R27 read (compared without their tool stamp lines).

============================  ==============================================  ==========
Step                          Result                                          Verdict
============================  ==============================================  ==========
sign-off, ``tae_head``        29 passed, figures recorded by R24 held         PASS
sign-off, ``tae_top``         30 passed, figures recorded by R27 held         PASS
scan shift simulation         20 of 20 chains                                 pass
reset X check                 RTL, partition and top                          pass
flat timing                   function hold -2.6 ps at FF on six bias inputs  fail
clock levels                  stream port registers 449.3 to 520.9 ps         fail
SLVT share                    7.4%                                            pass
idle power                    10.7% of peak                                   pass
IR drop                       2.10% VDD, 2.44% VSS function, 0.52% and 0.42%  pass
                              shift, at 1.25 x peak
floorplan                     22 checks                                       pass
hand-off views                every view and its checks                       pass
============================  ==============================================  ==========

The verdict lines of the two sign-off runs are given below::

    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two failed own checks are the items of ``signoff/pending``, with the
figures of R23, and the make run ends with their failure (exit 2). Every
figure agrees with the README.

A first clean run, at commit e1cbf2b, stopped after two minutes. Under
``make -j3`` the top's final stage named the partition's GDS by an
absolute path that no rule made, the hand-off and power checks waited on
the final extraction, which no rule named, and the layout flow ran its
finish and GDS stages side by side and read a DEF not yet written.
Commit 0d5dca6 fixed these. In R29 the top's synthesis stamp was taken
before the partition's view existed, so the flat timing step synthesized
the top again, to the same netlist, while the top's sign-off ran. The
commit after 0d5dca6 makes the stamp wait for the view. Neither changes a
result.

R30 ran ``signoff run signoff/tae_head.toml --release -j 8`` on the
partition of the working build (the same layout) in 27 minutes::

    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R32 ran ``signoff run signoff/tae_top.toml --release -j 8`` on the top
of the working build (the layout of R27, commit c8c7201) in 28 minutes,
with the partition's R24 run as its level below::

    PASS  clocks       13 of 13 items passed, 703 s
    PASS  ir           2 of 2 items passed, 774 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1701 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those that R27 recorded (setup +20.9 ps, hold +8.5 ps,
die 96,253 um2).

==========================================
R34: second clean checkout
==========================================

A fresh clone of commit 964eef5, with flat timing on the plain SDC and the
drop maps among the own checks, ran ``make -j3 -k signoff handoff
SIGNOFF_JOBS=8`` with an empty build folder and an empty environment
beside ``PATH`` and ``HOME``, in 52 minutes and 11 seconds. The final
netlists and DEFs of both levels are the same as those of the working
build (compared without their tool stamp lines), and the drop maps that
it drew are the same files as the committed ones.

============================  ==============================================  ==========
Step                          Result                                          Verdict
============================  ==============================================  ==========
sign-off, ``tae_head``        29 passed                                       PASS
sign-off, ``tae_top``         30 passed                                       PASS
scan shift simulation         20 of 20 chains                                 pass
reset X check                 RTL, partition and top                          pass
flat timing                   setup +12.2 ps, hold +7.7 ps, both modes        pass
clock levels                  stream port registers 449.3 to 520.9 ps         fail
SLVT share                    7.4%                                            pass
idle power                    10.7% of peak (6.78 of 63.65 mW)                pass
IR drop                       2.10% VDD, 2.44% VSS function, 0.52% and 0.42%  pass
                              shift, at 1.25 x peak
drop maps                     four pictures, same as committed                pass
floorplan                     22 checks                                       pass
hand-off views                every view and its checks                       pass
============================  ==============================================  ==========

The clock level check fails on the pending item ``port_clock_insertion``
alone, and the make run ends with that failure (exit 2).

==========================================
R35: release 1.0 from a clean checkout
==========================================

A fresh clone of commit d2f90fc, release 1.0, ran ``make
-j3 -k signoff handoff SIGNOFF_JOBS=8`` with an empty build folder and an
empty environment beside ``PATH`` and ``HOME``, in 41 minutes and 38
seconds. The final netlists and DEFs of both levels are the same as those
of the working build (compared without their tool stamp lines), the top's
GDS has the same content (KLayout's layout comparison, the files differing
only in their time stamps), every other hand-off view has the same
checksum, and the drop maps that it drew are the committed files. A tag
``v1.0`` was made in the working checkout of that session, but it was
never part of the repository, which holds no tag, so the release is named
by its commit alone.

::

    --- scan-shift: passed in 17 s
    --- reset-xcheck: passed in 3 s
    --- flat-timing: passed in 23 s
    --- clock-levels: FAILED in 7 s, last lines of build/ci/clock-levels.log:
    --- vt-share: passed in 2 s
    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- idle-power: passed in 2001 s
    --- ir-drop: passed in 142 s
    --- drop-maps: passed in 7 s
    --- floorplan: passed in 2 s
    SIGNOFF PASS tae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure is that of R34 and agrees with the README: flat timing setup
+12.2 ps and hold +7.7 ps in both modes, idle power 10.7% of peak, IR
2.10% VDD and 2.44% VSS in function and 0.52% and 0.42% in shift at 1.25
times peak, scan shift through all 20 chains and the reset X check on
the release's final netlists. The clock level check fails on the pending
item ``port_clock_insertion`` alone (449.3 to 520.9 ps), and the make run
ends with that failure (exit 2).

==========================================
R43: release 1.1 from a clean checkout
==========================================

A fresh clone of commit 50e6e70, release 1.1, ran ``make -j3 -k signoff
handoff SIGNOFF_JOBS=8`` with an empty build folder and an empty
environment beside ``PATH`` and ``HOME``, in 38 minutes and 20 seconds.
Both synthesized netlists and the final netlists and DEFs of both levels
are the same as those of the working build behind R39 to R42 (compared
without their tool stamp lines), the top's GDS has the same content
(KLayout's layout comparison, the files differing only in their time
stamps), every other hand-off view has the same checksum, and the drop
maps that it drew are the committed files.

::

    --- scan-shift: passed in 322 s
    --- reset-xcheck: passed in 1 s
    --- flat-timing: passed in 7 s
    --- clock-levels: FAILED in 5 s, last lines of build/ci/clock-levels.log:
    --- vt-share: passed in 1 s
    --- hold-classes: passed in 6 s
    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- idle-power: passed in 1560 s
    SIGNOFF PASS tae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --- ir-drop: passed in 164 s
    --- drop-maps: passed in 6 s
    --- floorplan: passed in 3 s

Every figure is that of R39 to R41 and agrees with the README: flat
timing setup +16.1 ps and hold +8.7 ps in function mode, 878 and 2,469
hold buffers, idle power 5.285 mW (8.6% of 61.466 mW), IR 1.80% VDD and
1.90% VSS in function and 0.66% and 0.36% in shift at 1.25 times peak,
and scan shift through all 20 chains. The clock level check fails on the
pending item ``port_clock_insertion`` alone (489.4 to 547.1 ps), and the
make run ends with that failure (exit 2).

