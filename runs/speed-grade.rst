.. ============================================================================
.. speed-grade.rst
.. Closure runs of the 1,066.6 MHz speed grade
.. ============================================================================

==========================================
R61 to R104: closure of the speed grade
==========================================

The speed grade runs the core clock at 0.9375 ns (specification, Section
6). The runs below took release 1.2's RTL, with ECO 1 folded in, to
sign-off at the new period. Slacks are at SS for setup and FF for hold,
with 5% OCV and the specification's uncertainty. Where a run names "the
level session", the figures come from ``scripts/level_timing_load.tcl``
on the final database and the flow's extraction, with the constraints read
after the wires as sign-off reads them; "sign-off" names the sign-off
command's own run.

1 Release 1.2 at the new period (R61)
=====================================

Release 1.2's final databases (the clean build of R54) were timed flat
at 0.9375 ns with the constraints as handed off, the clock period and the
one-period crossing bounds changed to 937.5 ps, and the flow's final
extraction. ``scripts/path_classes.tcl`` listed every failing setup
endpoint and ``scripts/path_classes.py`` classed them.

=========  ==============  =============  ==================  ==================
Mode       Setup, SS (ps)  TNS, SS (ps)   Setup, FF (ps)      Hold, FF (ps)
=========  ==============  =============  ==================  ==================
function   -113.0          -137,158.7     +89.4               +8.7
shift      +1,174.5        0              +1,510.1            +8.7
=========  ==============  =============  ==================  ==================

The 3,249 failing endpoints (384 in the top, about 716 in each partition)
fall into the classes of Section 6.2 of the specification: port 377
(worst -113.0 ps, ``s_bias_tdata`` into the bias FIFO), wire and fanout 584
(-109.9 ps, ``u_out`` quotient with fanout 38), unit 700 (-111.0 ps,
score scale multiply; the top's settings capture at -109.8 ps), depth 1,588
(-108.1 ps, softmax weight into the value products), and none of
boundary, SRAM or clock. A report of the top's worst paths showed where
the port and settings misses came from::

    u_reg_node.request_core -> score_scale[8]/D   -109.8 ps
      OR2x2 fanout 13, BUFx3 fanout 15, BUFx3 fanout 25, OA222x2,
      HB1, HB4 x 5 (560 ps of hold cells for shift on the crossing)
    m_res_tready -> u_result_merge.out_data[62]/D  -97.6 ps
      HB4, HB3 (198 ps), BUFx12f fanout 28 and 64
    s_load_tvalid -> u_load_ingress.fifo_count[1]/D  -106.2 ps
      HB1, HB3, HB2 (180 ps), two full adders

Shift mode and hold do not depend on the period, and pass as in release
1.2.

2 Re-implementation of both levels (R62, R63)
=============================================

Both levels were synthesized and laid out at the new period from the
start (commit a6e2007 with ECO 1 folded in). The partition met setup after
the tree (+5.2 ps on the level session, placement wires) with 10.6% SLVT
cells against 6.9% in release 1.2, and routed at +16.3 ps setup and +9.1
ps hold. The top routed at -36.6 ps, with only port paths failing (33
endpoints: ``scan_in`` into the partitions, ``s_bias_tdata``). R63 added
the settings capture gate and the output word gate (commit 86d7285): the
top then routed at -64.4 ps with only port paths failing (49), the
settings and result paths gone from the list.

3 Partition sign-off at the new period (R64)
============================================

``signoff run signoff/tae_head.toml -j 6`` on R62's partition: every
check passed but ``record``, which compares the figures of release 1.2,
with setup +20.8 ps and hold +4.5 ps (shift, ``scan_en`` into its
retiming register), below the grade's 5 ps. Power 61.116 mW, cell area
5,590.5 um2, die 17,621 um2, 32,809 cells after synthesis.

4 The port budgets' reference register (R65 to R67, R69)
========================================================

A first timing ECO (R65) repaired setup on the routed top with both
modes loaded and the flow's SDC of global routing: setup +20.0 ps, but
hold -1.4 ps in function and -19.9 ps in shift on the level session. A
second one (R66) read the committed SDC; the repair then ran on placement
estimates (``EST-0328``, incremental global routing drops the
extraction) and left -121.0 ps. Sign-off's slack check on the top without
the ECO (R67) gave -96.9 ps (``scan_in[16]`` into ``u_head3``, 80
endpoints) and -1.0 ps of hold in shift.

The cause of the spread between sessions was the port budgets' reference
register, which the SDC takes as the register nearest the mean clock
arrival when it is read. Read before the wires (as the flow read it after
the tree and at global routing), the reference sat up to 60 ps away from
the one that sign-off takes with its wires in: on one database the level
session gave -3.1 ps with the reference ``_e74e`` and -64.4 ps with
``_12601``. Hold cells on port paths had been sized against the first.
From R69 on the flow estimates the wires before it reads the constraints,
after the tree and at global routing, and sign-off's figures and the
level session's agree within 2 ps.

The scan inputs were made static in function mode at the same time
(commit e2fed9a): the hold cells that shift needs on them (about 440 ps at
SS) and 300 ps of wire from the west edge to the eastern partitions left
no room for the 50 ps budget of release 1.2. R69: the top routed at -8.4
ps (level session) and -7.0 ps (sign-off, two ``s_bias`` endpoints), hold
+8.0 ps.

5 Timing ECO (R71, R72, R77)
============================

``flow/common/eco_timing.tcl`` runs on the routed database of each level,
with the function mode alone and the extraction written out and read back,
so that every scene carries it. R71 extracted without that round trip and
saw +53.5 ps where sign-off saw -7.0 ps; it changed nothing. R72, on the
top of R69: -8.9 to +15.0 ps with 54 cells resized or swapped to SLVT and
96 nets routed again; sign-off slack passed with setup +18.1 ps and hold
+8.0 ps. On the partition (R77, after R73 and R75 below) the ECO took setup
from +9.6 to +16.2 ps with 29 cells and hold from +4.3 to +7.1 ps with 3
delay cells on scan links.

6 Partition hold and setup margins (R68, R73, R75)
==================================================

R68 raised the partition's hold margin from 5 to 12 ps: function hold
+10.4 ps, but shift hold +4.3 ps on ``scan_en`` into its retiming
register, a path timed in shift alone. R73 read the partition's
constraints after the wires and repaired hold once more with the shift
mode in view: hold +7.0 ps in both modes, but setup fell to +2.8 ps on
``rst_n`` into ``u_load``, since the repair aimed at 0 ps. R75 set the
setup margin to the grade's 10 ps: setup +9.6 ps, hold +4.3 ps on a scan
link whose skew grew with the clock routes, which the ECO of R77 closed.

7 Port register skew (R78, R79, R81 to R84)
===========================================

Sign-off holds the registers on port paths within 5% of the period of
their mean clock arrival, 46.9 ps at the new period against 53.3 ps
before. R78 (the partition of R77, the top with the ECO): slack passed
(+11.1 ps, hold +5.8 ps) but 11 of 1,441 port registers stood too late,
``u_bias_ingress.write_pointer`` at +64.5 ps. R79 buffered early leaves
in up to four rounds: each buffer at the centroid of a spread leaf added
more delay than planned, and 139 registers stood over (the output word at
+78.8 ps). R81 fed the two late bias ingress leaves one level higher
instead: 6 over, ``u_load_ingress.fifo_count`` at +74.2 ps, whose leaf
shares that subtree's weak BUFx4 driver. R82 accepted a lift only where
no register got later: 10 over. R83 repeated the lifts in passes, as R81.
R84 also gave the late leaves' buffers and the ones above them the
strongest tree buffer (BUFx16f) where that left fewer registers outside
40 ps: every port register within the window, sign-off ``clocks`` passed,
setup +15.3 ps. R90 (below) missed again by 1 ps with four registers, as
the routed clock wires moved the late ones by up to 15 ps; R91 aims at 30
ps about the mean (late leaves from 25 ps) and passed with 17 ps to
spare.

8 ECO and shift hold (R84 to R91)
=================================

R84's function-only ECO left 3.9 ps of hold in shift at FF, on
``s_bias_tvalid`` into the bias FIFO count, whose cells it had swapped for
setup: shift mode's input reference stands about 6 ps later than function
mode's. Loading both modes in the ECO session (R85 on the partition, R87
on the top) gave the function scenes the shift mode's clocks (setup read
+5,722 ps and +1,288 ps), so the session keeps the function mode alone and
the top's hold margin is 16 ps (10 ps plus that offset). With that margin
R88 put 462 delay cells at the origins of the ends' instances, partition
pins among them, and setup fell to -183.1 ps; R89 left the blocks' ends
out and sign-off gave +15.1 ps and +4.0 ps of hold on an SRAM data pin;
R90 places each cell at its pin, and R91, the release candidate, gave
sign-off slack +14.3 ps setup and +11.2 ps hold with ``clocks`` passing.

============  ================  ===============  ==============  ==================================
Run           Setup, SS (ps)    Hold, FF (ps)    Port skew (ps)  Change
============  ================  ===============  ==============  ==================================
R67 top       -96.9             -1.0             \-              no ECO, budgets read before wires
R69 top       -7.0              +8.0             \-              budgets after wires, static scan in
R72 top       +18.1             +8.0             \-              function-mode ECO
R78 top       +11.1             +5.8             64.5 of 46.9    partition of R77
R84 top       +15.3             +3.9 (shift)     within          late leaves strengthened
R89 top       +15.1             +4.0             within          hold margin 16, blocks left out
R90 top       +14.5             +9.5             47.9 of 46.9    delay cells at the pins
R91 top       +14.3             +11.2            within          skew aimed at 30 ps
============  ================  ===============  ==============  ==================================

The figures of this table are sign-off's slack and clock checks alone
(``signoff run signoff/tae_top.toml --only slack,clocks``), on the
partition of R77 for R78 and later.

9 Checks on bad inputs and the testbench at other periods (R70)
===============================================================

The STATUS clear run's edge count (``tb/tae_status_clear.svh``) was run
alone, from the sign-off command's bench build, at several periods with
``+test=ring``. It passed at 0.9375 and 1.0666 ns (96 of 96 clear checks)
and failed as it must at 0.952, 0.984, 1.016 and 1.032 ns, where ring and
clk edges meet in one time step, for example::

    ERROR: 41715.3 ns status_clear: edge arithmetic: ring edge at 41733.300 ns
    lies 0 ps from a clk edge (period 952 ps); the count needs them 1 ps apart

At 0.6, 0.968, 1.08 and 1.16 ns the ``ring`` run fails before that, in the
scoreboard ("bias header inside a row"). A probe of those runs with
copies of the bench traced it to the testbench: a row's first bias beat
is driven in the time step of a ring edge plus the ring master's 2 ns
skew, and where that step is also a clk edge (even picoseconds, possible
at those periods) the scoreboard takes the beat on that edge while the
design takes it on the next, and counts the header twice. With the beat
moved to the drive phase in a copy, ``ring`` passed at 0.968 ns. At 0.9375
and 1.0666 ns every clk edge falls on an odd picosecond and ring-timed
events on even ones, so the race cannot occur. The testbench is the
specification's locked copy and is unchanged; the weakness is listed in
the README.

The assertion ``function_mode_no_shift`` was run in a small bench of
``clock_reset`` with ``scan_mode`` 0 and ``scan_en`` 1: it passed on the
RTL and failed on a copy whose retimed enable ignores ``scan_mode``
(``Assertion failed in tb_scan.dut.function_mode_no_shift``).

10 Release runs (R92 to R100)
=============================

``make mutant-proofs`` (R92) proved all seven kept mutants again on the
new RTL, mutant 17's patch taking the context of the new assertion. A
local run of the continuous integration steps (R93) passed every step but
the top's placement check, which counted the partitions' scan input pins
as unconstrained once the scan inputs were static; the check now excuses
endpoints that only listed asynchronous or static inputs reach, and the
rerun of the remaining steps passed. The sign-off command's mutant check
on the top drew the same mutants as release 1.1 and 1.2: 27 of 30 caught
(90%) and 18 of 20 control mutants (90%), survivors 17, 21, 27, 91 and 97.

The first clean checkout (R94, commit dcaf127) rebuilt both levels, but
flat timing failed at -103.1 ps on the static scan inputs read flat
(Section 4); the bound became two periods (R95). The second clean
checkout (R96, commit 251472b, ``make -j3 -k signoff handoff
SIGNOFF_JOBS=8 NUM_CORES=6 SIGNOFF_FLAGS="--release --record"``) rebuilt
both levels to final DEFs and netlists equal, byte for byte, to the
working build's, ran the own checks and wrote every hand-off view. Its
sign-off runs stopped at once: the sign-off command takes ``--record``
only in a run of its own, never beside ``--release``. The whole runs with
``--record`` were then made on the working build (R98, R99), whose
layouts are those of R96.

R98's first attempt failed the gate-level bench: the assertion
``function_mode_no_shift`` sampled ``scan_mode`` in a register of its own,
which a netlist run started from random values could hold at 0 while the
retimed enable held 1. The property was restated without the register
(commit of R98); the synthesized netlist stayed the same, byte for byte.

R98 (partition, ``signoff run signoff/tae_head.toml -j 14 --record``):
SIGNOFF PASS, 28 checks passed, setup +22.0 ps, hold +7.5 ps, power
61.374 mW, IR 0.38% VDD and 0.36% VSS, mutants 29 of 30 and 17 of 20.
R99 (top, the same with ``signoff/tae_top.toml``): every check passed but
``crossings``, which found the 16 static scan input paths into the
partitions without a ``[[crossing]]`` entry; setup +13.4 ps, hold +11.7
ps, power 336.03 mW, IR 1.49% VDD and 1.37% VSS, die 97,194 um2. The top's
configuration now lists them as static. R102 is the whole top run again
with that entry: SIGNOFF PASS tae_top, 29 checks passed, every figure
equal to R99's (setup +13.4 ps, hold +11.7 ps), with 16 exceptions
covering 168 endpoints (the static scan inputs among them).

The own checks of R96 on the same layouts: scan shift 20 of 20 chains,
reset X check, flat timing in both modes at SS, TT and FF (function +16.2
ps setup, +10.0 ps hold at FF), SLVT 9.7% of the engine's cells, hold
buffers 499 in each partition and 1,930 in the top, idle 6.077 mW of
63.682 mW peak (9.5%), IR 2.39% and 2.16% in function and 0.56% and 0.29%
in shift at 1.25 times peak, floorplan (partition 54.1%, channels 11.17
um, chains within 3.5%), and the clock levels, which fail on the pending
clock insertion alone (stream port registers 456.2 to 501.7 ps against 250
ps). The abstract comparison (R97, ``make abstract-compare`` on the working
build) passed, every group's worst slack within 2.0 ps.

11 Checks of each verdict
=========================

R98's verdict on the partition counts 28 passed checks: lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. Not applicable: frozen, antenna, rebuilt, levels,
faults and record. A run with ``--record`` writes the figures and leaves
the record check not applicable, while a run that compares them counts it
as a passed check, which is why release 1.2's runs counted 29 and 31
where R49 (with ``--record``) counted 28 and 30.

R102's verdict on the top counts 29 passed checks: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
levels and goals. Not applicable: frozen, antenna, rebuilt, faults and
record.

12 Release 2.0 (R103, R104)
===========================

Both runs took a clean checkout of commit 1ac4715 with an empty build
folder and an environment of ``PATH`` and an empty ``HOME`` alone, and
ran ``make -j3 -k signoff handoff SIGNOFF_JOBS=8 NUM_CORES=6
SIGNOFF_FLAGS=--release``.

R103 ran in a checkout at a path where the sign-off command finds no copy
of the specification's lock: both levels gave SIGNOFF PASS under
``--release`` (28 and 29 checks passed), but the lock check was not
applicable, so nothing was compared with the lock. It does not count as
the release run; it served as a second rebuild (44 minutes 9 seconds).

R104 ran in a checkout where the sign-off command compares the lock, and
took 43 minutes 3 seconds from the empty build folder to the last
hand-off view. Its results:

- Final DEFs and netlists of both levels equal, byte for byte, to those
  of the working build behind R98 and R102 and to R103's. Every hand-off
  view has R103's checksum, but for the top GDS, whose time stamps differ;
  KLayout's layout comparison finds the two GDS files the same.
- ``signoff run signoff/tae_head.toml -j 8 --release``: SIGNOFF PASS
  tae_head, 29 checks passed: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros,
  grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
  electrical, sdc, constrained, exceptions, goals and record (19 of 19
  figures against ``runs/signoff.csv``). Not applicable: frozen,
  antenna, rebuilt, levels and faults. Figures as R98's: setup +22.0 ps,
  hold +7.5 ps, power 61.374 mW, cell area 5,536.7 um2, die 17,621 um2,
  32,809 cells from synthesis, row period 132,110 cycles.
- ``signoff run signoff/tae_top.toml -j 8 --release``: SIGNOFF PASS
  tae_top, 30 checks passed: the partition's 29 and levels (record 20 of
  20). Not applicable: frozen, antenna, rebuilt and faults. Figures as
  R102's: setup +13.4 ps, hold +11.7 ps, power 336.03 mW, cell area
  3,786.6 um2, die 97,194 um2, 14,791 cells from synthesis, 16 exceptions
  over 168 endpoints.
- Own checks: nine of ten steps passed (scan shift through all 20 chains,
  reset X check, flat timing, SLVT share, hold buffers, idle power, IR
  drop, drop maps, floorplan); the clock levels failed on the pending
  clock insertion alone, stream port registers at 456.2 to 501.7 ps
  against 250 ps, as in R96. ``make`` therefore ended with an error in the
  own-checks target, as ``-k`` lets it, after both sign-off runs and the
  hand-off had finished.
- The checkout's tracked files were unchanged after the run (``git
  status`` clean), so the drop maps were drawn again equal to the
  committed ones.

Release 2.0 is commit 1ac4715. The commits after it change records and
documents only.
