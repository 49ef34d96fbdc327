.. ============================================================================
.. release-2.3.rst
.. Runs of release 2.3: the ROWS crossing and a new top layout
.. ============================================================================

==============================================
Release 2.3, ROWS crossing (R126 to R137)
==============================================

Release 2.3 holds ``ROWS`` in the ring domain until two successive Gray
samples agree, so that a read across a core reset returns a count that
the engine held (specification, Section 3.5). The RTL and testbench of
record are the locked sources with ECO 2 folded in, since the lock now
holds them so, and the top is laid out anew from that RTL. The partition
is release 2.1's. The runs are listed in ``runs/table.rst``.

1 Cause
=======

The register node carried ``ROWS`` in Gray code on one two-stage
synchronizer a bit. A core reset clears the core's Gray register on the
second ``clk`` edge after ``rst_n`` falls, so a count of 5 (Gray 0111)
changes three bits on one edge. When that edge falls within the setup
window of a ``ring_clk`` edge, the three first stages resolve apart, and
for one ``ring_clk`` cycle the read word is a mix of the two counts (1, 2,
3, 4, 6 or 7). Zero-delay simulation changes every bit at once, so no run
showed it, and the crossing table of the sign-off configuration declared
the crossing Gray-coded with no case for the reset.

2 Fix
=====

``rtl/top/reg_node.sv`` keeps the previous sample of the 16 synchronized
bits and the count it took last, and a read takes the sample only when it
equals the previous one. A mixed sample lasts one edge, so it is never
taken, and every change reaches a read one ``ring_clk`` edge later than
before: on the fourth edge after the change, or the fifth in a setup
window (interface specification, Section 5.2). The hold adds 32
ring-domain flip-flops and a 16-bit compare. ``STATUS`` bits 0 to 2 stay
on plain per-bit synchronizers: the locked status clear run reads the
cleared bits on ``E6``, which one more edge would miss, so both
specifications now state that each of these bits is read old or new on
its own.

3 Test
======

``tb/tae_rows_crossing.svh`` brings ``ROWS`` to 5, stretches one low
phase of ``ring_clk`` so that the reset's clearing edge lies a chosen time
before a ring edge R, and reads ``ROWS`` on every other edge across R, on
even and odd edges in two trials. Every read must return 5 or 0, reads up
to R + 2 must return 5, reads from R + 4 on 0, and the read on R + 3 0
unless the change fell inside the setup window. The core reset run takes
four trials (25 and 469 ps). The crossing run (``+test=rows_crossing``,
``make rows-crossing``) takes 32 trials, 1 to 49 ps and 75, 313 and 625
ps, on the RTL with ``tb/tae_sync_model.sv`` in place of the synchronizer
wrapper. The model takes a bit that changed less than 50 ps before an edge
as its old or new value, at random for each instance. The first model drew
from the simulator's per-process generator, which gave every bit of one
word the same choice, so no mix appeared; each instance now draws from a
state seeded by its path.

=============================  ======  ======  ============  =============
Crossing run, 32 trials        Seed    Checks  Failed        Mixed counts
=============================  ======  ======  ============  =============
RTL with the hold              1 to 3  288     0             0
RTL without the hold           1       288     14            9
(``tests/bad``)                2       288     15            10
                               3       288     14            10
=============================  ======  ======  ============  =============

Of the 13 trials inside the window with reads on odd edges, the read on R +
3 returned 5 in 11, 13 and 13 over the three seeds, and 0 in the others,
when every bit had resolved to its new value. Without
the hold, the failures are the mixed reads on R + 2 and the reads that
see 0 one edge early, which the timing checks expect.

The sign-off command's bench, coverage and mutant checks passed on the
new RTL (R126): 16 bench items, coverage 3 of 3, mutants 27 of 30 and 17
of 20, survivors 17, 21, 28, 91, 97 and 99. These are release 2.2's
survivors, with the busy term renumbered from 27 to 28 by the new draw.
No mutant was drawn in the hold.

4 Layout
========

The first layout of the new RTL (R127, commit 9bb1089) gave SIGNOFF FAIL
on two checks. ``levels`` failed because no partition run had judged the
rebuilt partition's GDS in that build. ``clocks`` failed on one port
register::

    FAIL  clocks       12 of 13 items passed, 340 s
            fail port_skew/func/SS/clk: 0.052513 ns (at most 0.046875),
            u_bias_ingress.ready_q$_DFF_P_/CLK at 0.4765, mean 0.424;
            1 of 1442 port registers over

The tree's leaf passes had left the bias ingress's ready register and the
core reset synchronizer's first stage on a late leaf of the ungated
``clk`` tree, 49.8 ps after the port registers' mean at the tree step.
Three trials on a copy of the build (R128) led to the fix:

=======================================  ==========  ============  ==========
Trial after the leaf passes              Late (ps)   Setup (ps)    Kept
=======================================  ==========  ============  ==========
move late registers to a near leaf of    +29.0       flow -7.6     no: leaves
any clock net                                                      of gated
                                                                   clocks
the same, own clock net only, reset      +31.0       flow -7.6     no
synchronizer included
feed late registers from the net above   +66.3       flow +14.4    no
their leaf buffer
own clock net only, 40 ps and later,     +47.9       flow +9.3,    yes
reset synchronizer left out                          sign-off
                                                     +14.7
=======================================  ==========  ============  ==========

The first trial moved result registers between gated clocks, which
changes their function; the names of clock leaves now bind a move to its
own clock net. Moving the reset synchronizer's first stage moved the
budget reference of the bias inputs by about 20 ps; ``rst_n`` is bounded
by a maximum delay, not by a budget, so that register stays. Feeding
registers from the net above their leaf slowed that net's other leaves.
The kept version moves the ready register 14.2 um to
``clknet_leaf_19__09307_``. Sign-off's clock and slack checks on that
layout (R128) passed, with the worst port register 28.8 ps from the mean
(``u_load_ingress.wake_count[1]``) and setup +14.7, hold +12.3 ps. The
layout of commit ae2d8fc is that layout byte for byte (DEF and netlist
digests 388e3703b3809553 and a96af60dd7eaf7ae).

5 Sign-off (R130, R131)
=======================

Both levels were signed off in whole runs with ``--record`` on the build
of commit 1edf8db, whose layouts are those of ae2d8fc. The partition
(R130) gave SIGNOFF PASS on 28 checks with release 2.1's figures, setup
+18.5 ps and hold +9.1 ps, and wrote no changed figure to
``runs/signoff.csv``. The top (R131) gave::

    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=3947.1 ... power_mw=335.59 period_ns=0.9375
             setup_slack_ns=0.014717 hold_slack_ns=0.012269 timed_endpoints=36409
    SIGNOFF PASS tae_top: 29 passed; not applicable: frozen, antenna, rebuilt,
             faults, record

==========================  ==============  ==============  ==============
Figure                      Release 2.2     First layout    Release 2.3
                            (R123)          (R127)          (R131)
==========================  ==============  ==============  ==============
Setup, SS                   +15.3 ps        +14.5 ps        +14.7 ps
Hold, FF                    +11.0 ps        +12.1 ps        +12.3 ps
Port register skew, SS clk  within          52.5 ps, fail   28.8 ps
Cell area                   3,794.4 um2     3,819.3 um2     3,947.1 um2
Synthesized cells           14,828          14,924          14,924
Timed endpoints             36,244          36,409          36,409
IR drop, VDD and VSS        1.49%, 1.37%    \-              1.49%, 1.37%
==========================  ==============  ==============  ==============

The 96 cells more than release 2.2's patched synthesis are the hold's 32
flip-flops and its compare and select. The cell area of R127 was read
without the partition's own run in that build (``levels`` failed), and
the routed top's 4% over release 2.2's was not broken down by cell group.

6 Own checks (R129)
===================

``make own-checks`` on the final layouts of commit 1edf8db passed 13 of
16 steps. Clock levels and IR drop fail on the two pending items, and the
top's proof step failed because its first bad input gave no answer:

======================  ======================================================
Step                    Result
======================  ======================================================
scan shift              20 of 20 chains, top chains 1,531 and 1,532 stages
reset X check           no control output unknown, RTL and final netlists
flat timing             function +15.3 / +10.1 ps, shift +1269.4 / +10.1 ps,
                        TT +105.1 / +17.5 ps
clock levels            stream port registers 437.5 to 478.8 ps (pending)
SLVT share              9.4%
hold buffers            490 and 3,102
idle power              6.854 of 63.275 mW, 10.8%
IR drop                 function 2.27% VDD, 2.27% VSS; partition VSS 0.515%
                        at peak against 0.5% (pending)
spares                  400 (1.10%) and 460 (1.79%), reach 25.6 and 26.4 um
synchronizers           24, at most 21.7 um apart
rows crossing           pass, and the bad input reads mixed counts
top proof               equivalent; the bad input without the ROWS hold gave
                        no answer (exit 2), see below
gate bench              ring run (96 status clear and 235 address error checks)
                        and core reset run (4 ROWS trials, 36 checks) pass
======================  ======================================================

The proof's bad input was the RTL without the hold. It differs from the
netlist only once a row has completed and ``ROWS`` is read on the edge of
its change, which no trace of the checker reached
(``tools/logs/top_equivalence.txt``). The bad input is now the RTL with
bit 0 of the identifier inverted, which the checker finds different (exit
1, commit ca9673d); the hold stays covered by the crossing run.

7 Documents
===========

The interface specification and the specification state the read lag of
``ROWS`` and the rule for ``STATUS`` bits 0 to 2, and take fourteen
corrections of passages that were wrong or left cases open (load ready
for four cycles after the last beat, bias beats ahead of the swap, the
fetch after a core reset that cut a handshake, the nominal clock and its
reset edges, three rows outstanding, the scan inputs' bound in function
mode, when a framing error is set, unnamed register bits, missing tlast,
bias framing errors, ring words, busy, the ring reset against a
handshake, and the rate of short rows). None of these corrections was
simulated or traced in the RTL for this release. The eighth
design review (R-61 to R-65) took the crossing text and RTL. The pins of
the new top keep their edges and order, and 140 of 870 stand up to 3.34
um from their places in release 2.1's top, which was rebuilt from commit
f2d2b14 for the comparison, byte for byte as R119's DEF.

8 Release run (R132)
====================

Release 2.3 is commit 50861fa. A clean clone of it beside the
specification's lock, with ``build`` linked to an empty folder and an
empty ``HOME``, ran::

    env -i PATH=... HOME=... make -j3 -k signoff handoff SIGNOFF_JOBS=8 NUM_CORES=6 SIGNOFF_FLAGS=--release

in 48 minutes 3 seconds. Its results:

======================================  ===================================================
Item                                    Result
======================================  ===================================================
partition, release bars                 SIGNOFF PASS, 29 checks, lock 3 of 3, record 19
                                        of 19
top, release bars                       SIGNOFF PASS, 30 checks, lock 3 of 3, levels,
                                        record 20 of 20
final DEF and netlist of both levels,   byte for byte those of the build behind R129 to
top's synthesized netlist               R131 (388e3703b3809553, a96af60dd7eaf7ae,
                                        ae83ff8f3ea4e9bd, 795c19be1fe5a02a,
                                        14cfca7247368a61)
own checks                              14 of 16 steps, failing on clock levels and IR
                                        drop, the two pending items; the top's proof and
                                        its new bad input pass, and the gate-level ring
                                        and core reset runs pass
hand-off                                29 views, ``SHA256SUMS`` 2faaa5ba628f5cc7; ``make
                                        handoff-partition-check`` finds all 14 partition
                                        views equal to R119's, and its bad input fails
======================================  ===================================================

9 Continuous integration (R133, R135, R137)
===========================================

A clean clone of commit db7ea75 ran ``.ci/run`` with ``PATH`` and an empty
``HOME`` alone. It passed 12 of 12 steps in 12 minutes 22 seconds, the
crossing run of ``ROWS`` and its bad input among them.
After the document corrections of R134, a clean clone of commit 970e8ab
ran it the same way (R135) and passed 12 of 12 steps in 12 minutes 1
second. After the corrections of R136, a clean clone of commit 1fc5ad8
ran it the same way (R137) and passed 12 of 12 steps in 12 minutes 45
seconds.

10 Reads for the documents (R134, R136)
=======================================

After the release, the documents still gave release 2.1's clock
insertion at the stream port registers (R117), release 2.1's static drop
and the top's peak power of R114, and described the top proof's bad input
as the RTL without the ``ROWS`` hold. The figures of release 2.3 were read
again from the build behind R129 to R131, whose layouts equal release
2.3's byte for byte (R132), and written into the README, the integration
notes (Sections 3.2, 5, 8 and 9) and ``signoff/pending``. No layout,
sign-off or simulation ran for this.

=========================================  ==========================================
Read                                       Result
=========================================  ==========================================
clock levels, function at SS (R129)        stream port registers 437.5 / 451.8 /
                                           478.8 ps, 14 to 18 ps later than R117's
                                           419.7 / 433.8 / 465.0 ps
reference register of the written SDC,     ``u_load_ingress.pair_data[960]`` at
flat session at SS                         449.0 ps late, 2.8 ps before the port
                                           registers' mean
IR drop at 1.25 times peak (R129)          function 2.27% VDD, 2.27% VSS; shift
                                           0.53% VDD, 0.29% VSS
top peak power, sign-off report (R131)     335.59 mW
drop maps redrawn from R129's analyses     all four equal the committed pictures
                                           byte for byte
=========================================  ==========================================

The later insertion is listed as a larger miss. Bringing the port
registers back to release 2.1's figures needs a new clock tree and so a
new top layout, sign-off and hand-off, which were not attempted.

After these, two passages still gave release 2.0's figures (R96): the
scan flops of the top group in the scan chains and stagger description,
Section 1, and the results of the hand-off checks in the integration
notes, Section 2, whose GDS merge was counted on release 2.0's
partition, not release 2.1's that release 2.3 places. Both were read
again from release 2.3's builds (R136) and written in place. No layout,
sign-off or simulation ran for this.

=========================================  ==========================================
Read                                       Result
=========================================  ==========================================
top chains, ``make scan-shift`` on the     1,531, 1,532, 1,531 and 1,532 stages,
final netlists (R129)                      6,126 scan flops, 33 more than release
                                           2.0's 6,093
the 33 in release 2.3's final top netlist  the hold's 32 flip-flops
                                           (``rows_gray_previous``,
                                           ``rows_gray_kept``) and ECO 2's
                                           ``u_reg_node.address_error``, all 33
                                           ``SDFHx1`` scan flops
GDS merge of the release run (R132)        pass, 381,770 shapes and 499,608
                                           references in each partition element,
                                           where release 2.0's had 380,328 and
                                           499,237; no placed structure undefined
                                           but the SRAM, none empty
written SDC files of the release run       pass, all four files; their 100 figures
(R132)                                     equal the committed constraints' within
                                           0.001 ps
=========================================  ==========================================

11 Not checked
==============

- The skipped-row case of the interface specification, Section 5.2 (a
  row completed less than two ``ring_clk`` periods before a core reset),
  is stated from the review's reasoning and not simulated.
- The synchronizer model resolves late bits only in the crossing run,
  and only for ``ROWS`` reset from 5. ``STATUS`` and the settings
  handshake ran under it in that run, but no trial of that run is aimed at
  them.
- The fourteen document corrections were not simulated or traced in the
  RTL for this release.
- The growth of the top's cell area by 4% over release 2.2's was not
  broken down.
- The 33 top scan flops more than release 2.0's were matched to the
  hold and the address error register by name in release 2.3's netlist;
  release 2.0's chains were not compared with release 2.3's flop by
  flop.
