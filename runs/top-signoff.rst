.. ============================================================================
.. top-signoff.rst
.. Whole sign-off run of the top with recorded figures
.. ============================================================================

==============================
R16, R17: top sign-off
==============================

The whole sign-off run of ``tae_top`` (R16, ``signoff run
signoff/tae_top.toml -j 6 --record``, 40 minutes on 6 cores) ran on the
routed top of commit d78fe3c, with the partition's views and GDS of R10,
and recorded its figures in ``runs/signoff.csv``. It passed 26 checks and
failed three. Its verdict lines are given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 167 s
    FAIL  crossings    7 of 8 items passed, 183 s
    PASS  parasitics   3 of 3 items passed, 355 s
    PASS  electrical   13 of 13 items passed, 372 s
    PASS  slack        45 of 45 items passed, 374 s
    PASS  corners      11 of 11 items passed, 377 s
    PASS  macros       11 of 11 items passed, 384 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  rtl          6 of 6 items passed, 385 s
    PASS  bench        16 of 16 items passed, 513 s
    PASS  lvs          7 of 7 items passed, 583 s
    PASS  power        4 of 4 items passed, 828 s
    PASS  clocks       13 of 13 items passed, 857 s
    PASS  exceptions   3 of 3 items passed, 857 s
    PASS  constrained  19 of 19 items passed, 857 s
    FAIL  sdc          19 of 21 items passed, 858 s
    PASS  coverage     3 of 3 items passed, 888 s
    PASS  ir           2 of 2 items passed, 967 s
    FAIL  gatesim      0 of 24 items passed, 1049 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 2413 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tae_top (not signed off): 26 passed; failed: gatesim, crossings, sdc; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are listed below.

=================================  ==========================
Figure                             Value
=================================  ==========================
setup slack, func, SS / TT / FF    +24.8 / +195.7 / +243.2 ps
hold slack, func, SS / TT / FF     +23.3 / +15.1 / +8.3 ps
setup slack, shift, SS / FF        +1,149 / +1,517 ps
hold slack, shift, SS / FF         +23.3 / +8.3 ps
clock latency, skew                470 ps, 227 ps
port skew                          191 ps
power, peak window                 284.6 mW (277.4 in macros)
IR drop at that power              1.47% (10.3 mV)
cells, all levels                  152,479
=================================  ==========================

Two of the failures were in the configuration and were mended after the
run. The ``sdc`` check wanted a budget for the scan ports in function
mode, which the specification sets only in shift, and the configuration
now states the ones the constraints use. The ``crossings`` check found
the last flop of top chain 2 in the ring domain driving ``scan_out[2]``,
which carries chain data only in shift, and the configuration now lists
it. ``--only crossings`` then passed 9 of 9, and ``--early`` passed the
``sdc`` check 21 of 21 on the placed top. On the routed top, ``--only
sdc`` still failed one item, since the check refuses a zero input delay
on a timed port. The chain inputs now get 50 ps outside in function mode
(commit 935ef72), the top was rebuilt with it (flow report: setup
+23.3 ps, hold +6.2 ps), and its early check passed 21 of 21. On that routed top ``--only
sdc,slack`` then passed both checks (21 of 21 and 45 of 45). The whole
run was not repeated on the rebuild.

The third failure stays open. In every gate-level run of the top's
synthesized netlist, where the partitions run as RTL, the partition's
assertion ``bias_byte_of_key`` fires at the first clock edge from the
random and all-ones starts, before the partition's registered reset has
acted. The same runs on the partition's own netlists carry no assertions
and pass (R10). The assertions need a reset that the bench drives
directly, which is an RTL change for the next round.

R17 reran the flat timing, clock level and Vt checks on this top. Flat
timing now misses function setup at SS by 199.6 ps on the path from the
top's retimed scan enable into the scan enable flops of ``u_head0`` and
``u_head3``. The path carries a constant 0 in function mode and the
partition's timing view reads it met, so sign-off's slack passes while
the flat figure fails. Holding the retimed flop's output at 0 in function
mode would remove it. The stream port registers now sit at 494 to 545 ps
against 250 ps, and the SLVT share is 4.1%. The other modes and corners
of flat timing pass (func FF +241.6 / +0.4 ps, shift SS +755.9 / +25.2
ps, shift FF +1,352.5 / +7.8 ps, setup / hold).

The scan shift simulation and the reset check were run again on this top
with the partitions' final netlists: all 20 chains return their pattern
after exactly their length (``PASS: 20 chains``), and no control output is
unknown after reset on the RTL, the partition's netlist or the top's
netlist.
