.. ============================================================================
.. head-signoff.rst
.. Whole sign-off run of the partition with recorded figures
.. ============================================================================

==================================
R10: partition sign-off, recorded
==================================

The whole sign-off run of ``tae_head`` at commit 207f7d3 (``signoff run signoff/tae_head.toml -j 4 --record``, 35
minutes on 4 cores) passed every check. Its figures were written to
``runs/signoff.csv``. The check's verdict lines are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  lvs          7 of 7 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  crossings    4 of 4 items passed, 420 s
    PASS  parasitics   3 of 3 items passed, 483 s
    PASS  electrical   13 of 13 items passed, 484 s
    PASS  slack        36 of 36 items passed, 484 s
    PASS  corners      11 of 11 items passed, 484 s
    PASS  routing      6 of 6 items passed, 772 s
    PASS  macros       7 of 7 items passed, 775 s
    PASS  rtl          7 of 7 items passed, 845 s
    PASS  bench        15 of 15 items passed, 1128 s
    PASS  exceptions   3 of 3 items passed, 1141 s
    PASS  clocks       10 of 10 items passed, 1141 s
    PASS  constrained  19 of 19 items passed, 1141 s
    PASS  sdc          20 of 20 items passed, 1141 s
    PASS  coverage     3 of 3 items passed, 1149 s
    PASS  power        3 of 3 items passed, 1709 s
    PASS  ir           2 of 2 items passed, 1853 s
    PASS  drc          3 of 3 items passed, 1895 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  mutants      2 of 2 items passed, 2074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_row_cycles=1.3211e+05 bench_peak_start_ns=1.6936e+05 bench_peak_end_ns=1.781e+05 bench_idle_start_ns=2.8445e+05 bench_idle_end_ns=2.8765e+05 synth_cells=33355 die_area_um2=17225 core_area_um2=9745.2 cell_area_um2=5783.1 wire_length_um=2.4026e+05 power_mw=56.743 period_ns=1.0666 setup_slack_ns=0.021282 hold_slack_ns=0.005201 timed_endpoints=39261 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS tae_head: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The timing figures rest on the SRAM's typical-only view with the 10%
derate of sign-off, and the power and IR figures on the 7 mW per SRAM of
the specification, so all of them are estimates.
