.. ============================================================================
.. release-1.1.rst
.. Whole sign-off runs, own checks and release runs of release 1.1
.. ============================================================================

==========================================
R39 to R42: release 1.1 signed off
==========================================

Release 1.1 rebuilt both levels with the chains reordered by clock leaf,
the partition's SRAMs clocked higher in its tree, the kit's delay cells
allowed to hold repair (``runs/hold-buffers.rst``) and the top's data
registers gated (``runs/idle-power.rst``). The layouts of commit 7ed6d10
were signed off as below. Later commits change records and documents
only, and the layouts built from them are the same.

1 Whole runs (R39, R40)
=======================

``signoff run signoff/tae_head.toml -j 8 --record`` took 21 minutes 52
seconds and ``signoff run signoff/tae_top.toml -j 8 --record`` 20 minutes
17 seconds, one after the other. Both recorded their figures in
``runs/signoff.csv``, since the layouts had moved them beyond the record
check's 2%.

::

    SIGNOFF PASS tae_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===============  ===============  ===============  ===============
Figure                     Partition, 1.0   Partition, R39   Top, 1.0         Top, R40
=========================  ===============  ===============  ===============  ===============
setup slack, SS            +23.6 ps         +25.5 ps         +20.9 ps         +16.2 ps
hold slack, FF             +7.8 ps          +12.0 ps         +8.5 ps          +8.9 ps
cell area                  5,615.8 um2      5,405.5 um2      4,205.4 um2      3,694.5 um2
cells after synthesis      31,373           31,373           16,213           14,924
wire length                234,751 um       236,639 um       474,079 um       484,258 um
IR share at peak, VDD      0.17%            0.16%            1.35%            1.35%
IR share at peak, VSS      0.16%            0.18%            1.20%            0.85%
port skew, SS              \-               6.2 ps           50.1 ps          41.6 ps
mutants, all and control   28/30, 16/20     28/30, 16/20     27/30, 18/20     27/30, 17/20
=========================  ===============  ===============  ===============  ===============

The partition's mutant draw is release 1.0's (R24), since its RTL did not
change, and the top's changed with its RTL. The survivors of both are
listed in ``runs/mutants.rst``. The top's deck ran on 200 of the die's 999 windows,
as in release 1.0.

2 Own checks (R41)
==================

The own checks ran on the same layouts, each target as it was ready, and
``make own-checks`` then ran them together as a summary (5 minutes 30
seconds with every result up to date but the scan shift simulation):

::

    --- scan-shift: passed in 302 s
    --- reset-xcheck: passed in 2 s
    --- flat-timing: passed in 0 s
    --- clock-levels: FAILED in 6 s, last lines of build/ci/clock-levels.log:
    --- vt-share: passed in 1 s
    --- hold-classes: passed in 0 s
    --- idle-power: passed in 0 s
    --- ir-drop: passed in 1 s
    --- drop-maps: passed in 0 s
    --- floorplan: passed in 0 s
    9 passed, 1 failed

``make -j3 idle-power`` took 32 minutes 42 seconds with the peak and idle
simulations side by side. The clock level check fails on the pending
item alone (stream port registers at 489.4 to 547.1 ps against 250 ps,
``runs/clock-trees.rst``, Section 5). The main figures are listed below.

=======================================  =============================================
Check                                    Result
=======================================  =============================================
flat timing, function, SS and FF         setup +16.1 ps, hold +8.7 ps
flat timing, shift, SS and FF            setup +1,175.8 ps, hold +8.7 ps
abstract against flat                    pass, within 5.1 ps on every group
scan shift simulation                    20 of 20 chains, 1,522 to 1,578 stages
hold buffers                             878 in the partition, 2,469 in the top
idle and peak power                      5.285 mW and 61.466 mW (8.6%)
IR at 1.25 x peak, function              1.80% VDD, 1.90% VSS
IR at 1.25 x peak, shift                 0.66% VDD, 0.36% VSS
SLVT share                               6.3% of the engine's cells
reset X check                            pass at both levels
floorplan and chains                     pass, utilization 53.9%, balance 3.55%
=======================================  =============================================

The sign-off command times every mode at SS and FF only. The flat engine
was also timed at the typical corner, with the same scripts and the kit's
TT libraries given on the command line (``make build/flat/func_typ.rpt
build/flat/shift_typ.rpt FLAT_LIBS_typ="..."``, the SS list with ``_SS_``
read as ``_TT_``). That corner is not part of ``make flat-timing``.

::

    Mode   Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  Boundary setup   Boundary hold  Verdict
    func   typ         151.5          0.0       18.7          0.0           260.4            58.4  PASS
    shift  typ        1393.6          0.0       18.6          0.0          1393.6            71.6  PASS

3 Release bars (R42)
====================

``signoff run signoff/tae_head.toml -j 8 --release`` took 15 minutes 56
seconds and ``signoff run signoff/tae_top.toml -j 8 --release`` 19 minutes
57 seconds on the same layouts, the top with the partition's release run
as its level below. Both records matched ``runs/signoff.csv``.

::

    SIGNOFF PASS tae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Not checked
=============

The top's sign-off times shift mode with the partition's function view,
because its configuration takes one view per corner. The partition's
shift views, now in the hand-off, are read by the abstract comparison,
and flat timing times the shift paths into the partitions. Current
density and an IR figure at SS were not analysed.
