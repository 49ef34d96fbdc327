.. ============================================================================
.. mutants.rst
.. Mutant check of the bench and the tests added for its survivors
.. ============================================================================

====================
R8: mutant check
====================

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic, and runs every bench run on each. The first run
with the committed bench (``signoff run signoff/tae_top.toml --only
mutants``) caught 25 of 30 over all modules, one short of the bar of 85%,
and 18 of 20 in control logic.

Two survivors showed gaps in the bench. With ``drain_query == 15`` stuck
at 0 in the bias ingress, an ending-node key group took one cycle more,
which no run measured. With the heads' busy term stuck at 0, ``STATUS``
busy saw only the result merge, and the bench read it only when results
were waiting. The ``ending`` run now times a 256-key ending-node tile
after a core reset against the interface specification's 2,048 cycles
(2,032 on the RTL, 2,095 with the mutant), and the ``ring`` run reads
``STATUS`` in mid-query with the merge idle.

=============  ===================  =====================
Draw           Before               After
=============  ===================  =====================
all modules    25 of 30 (83.3%)     26 of 30 (86.7%)
control logic  18 of 20 (90%)       18 of 20 (90%)
=============  ===================  =====================

The survivors that remain were worked through one by one.

========  ===============================================  ============================================================
Mutant    Change                                           Why no test catches it
========  ===============================================  ============================================================
0         bit 4 of the partition's predicted query         The next header waits inside the load ingress instead of at
          count stuck at 1                                 the partition, and key beats wait for the SRAMs anyway. The
                                                           port shows a shift of a few cycles that no stated rule bounds.
18        first stage of the core reset synchronizer       The core leaves reset one edge early. The settings fetch
          stuck at 1                                       through the ring clock absorbs it before ``tready`` rises.
21        ``copy_defer`` inverted as the load condition    Equivalent: no query starts while a result is deferred, so
          of the deferred slot                             the slot register holds the same value until it is used.
27        part of a partition's busy term stuck at 0       The other terms cover every cycle in which a gated register
                                                           changes; only that head's own ``head_busy`` pin differs.
92        ``start`` stuck at 1 as the load condition of    Equivalent: the register is reloaded from the same source on
          the running key count                            the start edge and read only while a query runs.
98        output state stuck at idle in the busy term      Equivalent: ``ob_full`` is set over the whole time that the
                                                           output unit is away from idle.
========  ===============================================  ============================================================

A weakness was found on the way. Built with random start values, the
assertion ``bias_byte_of_key`` fires on the first clock edge, before the
partition's registered reset has reached it, because its ``disable iff``
reads that reset. The sign-off bench starts from zeros and gate-level runs
carry no assertions, so no sign-off run sees it, but a random-start RTL
run needs the assertion gated until reset has been seen.

============================================
R18: mutant check after the gated load path
============================================

The RTL change that gates the load path by the stream's valid (commit
331cd09) moved the draw. The first run on it, with the bench of that
commit, caught 25 of 30 over all modules, again one short of the bar, and
18 of 20 in control logic, with mutant 100 proved equivalent and replaced.

::

    FAIL  mutants      1 of 2 items passed, 524 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are listed below with the answer to each.

======  ==================  ===========================================  ===========================================================
Mutant  Unit                Change                                       Answer
======  ==================  ===========================================  ===========================================================
0       ``head_load``,      bit 4 of the port tracker's query count      bench check of the row start wait, caught (``gates``)
        head 0              stuck at 1
17      ``clock_reset``     ``scan_mode`` stuck at 1 in the top's        proved equivalent while ``scan_en`` is 0 in function mode,
                            retimed scan enable                          stands
18      ``tae_reset_sync``  first stage of the core synchronizer stuck   bench check of the first beats after a core reset, caught
        (core)              at 1                                         (``core_reset``), and an assertion of the depth
21      ``head_ctrl``,      ``copy_defer`` inverted as the load          not proved, stands
        head 3              condition of ``def_slot``
27      ``head_ctrl``,      busy term cut to the deferred copy and       assertion of the busy term, which the mutant check does
        head 0              later terms                                  not run, stands
91      ``head_ctrl``,      ``start`` stuck at 1 as the load condition   proved equivalent, stands
        head 0              of ``cur_nkm1``
98      ``head_load``,      wake count no longer counts down             assertion of the wake rule, which the mutant check does
        head 3                                                           not run, stands
======  ==================  ===========================================  ===========================================================

Mutant 0 keeps the partition's port tracker in the query phase after a row
whose query count minus one has bit 4 at 0. The partition then takes the
next row header only when a query slot frees, up to a whole query later,
and the load ingress holds the key beats behind it. The interface
specification (Section 2.3) now bounds this: with the previous row taken
and fewer than four rows outstanding, the header and the four beats after
it each transfer by the third ``clk`` edge after they are offered. The
bench checks every header that follows a row of one or two queries, whose
query beats go straight into free slots. The longest wait on the RTL is 3
edges, and 2 in most runs. The mutant waits 40 edges in ``ending``, 113 in
``ring`` and 520 in ``mixed`` and ``gates``.

Mutant 18 lets the core leave reset one edge early, which the settings
fetch through the ring clock hid. Section 6.1 of the interface
specification now gives the exact edges: the request on the fourth ``clk``
edge after ``rst_n`` rises, and the first beats on the fifth ``clk`` edge
after the third ``ring_clk`` edge that follows it. The ``core_reset`` run
places the release so that a ``ring_clk`` edge falls in the middle of the
cycle before the request, where an early core is taken a ring cycle
sooner. Both streams then transfer first on edge 36 on the RTL and on
edge 27 with the mutant. The assertion ``release_on_second_edge`` in the
synchronizer states the depth for both resets. The ``ring_reset`` run also
offers both headers in the first ``clk`` cycle after ``ring_rst_n`` rises
and checks that they transfer on the second (load) and first (bias) edge
(Section 6.2).

Mutant 27 leaves the busy term with the deferred copy, the bias lines, the
result owners, the output buffer and the output unit. Those still open
every gate in time, and heads 1 to 3 keep ``STATUS`` busy, so only the
partition's ``head_busy`` pin differs. The assertion ``busy_of_work`` in
``head_ctrl`` requires ``head_busy`` on the edge after every row in
progress or result to send, and four ``*_gate_open`` assertions require
each branch's gate to be open for every key stage and copy that loads a
register on it. The sign-off command reads the RTL without assertions, so
it still counts the mutant.

Mutants 17 and 91 were proved with SymbiYosys (``abc pdr``). For 17,
``clock_reset`` and its mutant were compared at every output from a start
of zeros, under the rule of Section 1 of the interface specification that
``scan_en`` is 0 whenever ``scan_mode`` is 0. Without that rule the same
proof fails, since the retimed enable then follows ``scan_en``. For 91, a
copy of ``head_ctrl`` carries the mutant's ``cur_nkm1`` and bias done line
as shadow registers, and the proof shows that each equals the original
wherever it is read: while a query runs, at every key issue, and at the
stages that ``bl_en`` marks. The same proof with the shadow loaded also
while a query runs fails. Mutant 21 was argued and not proved. No query
starts between a deferred copy's decision and the copy itself while the
buffer stays full, so ``kp_slot[11]`` keeps the deferred query's slot.
The miter and a shadow copy both ran 10 minutes under ``abc pdr`` without
an answer, and induction to depth 24 failed for want of invariants on
``out_owners``.

Mutant 98 leaves the wake count of head 3 at 3, so that head's
``load_ready`` no longer rests low (interface specification, Section 8).
Head 2 shares the pair register and still wakes, so no port of the top
changes. The rule can only be checked at the partition's pins. The
assertion ``ready_rests_when_idle`` in ``head_load`` requires
``load_ready`` to be 0 on the edge after four cycles without
``load_valid``. It fails in every one of the 12 bench runs on a copy with the
mutant, and passes on the RTL. The sign-off command reads the RTL without
assertions, so it still counts the mutant.

Every new check was seen to fail once. The row start and core reset checks
failed on the sign-off command's mutated netlist with mutants 0 and 18.
The ring reset check failed on a copy of the RTL whose load or bias ingress
also waited for the ring reset (15 edges against 2 and 1).
``release_on_second_edge`` failed in every run on a copy with the first
stage stuck, ``busy_of_work`` in every run on a copy with mutant 27, and
each ``*_gate_open`` assertion on a copy that held its gate enable at 0.

The command's own runs after the change are given below.

::

    PASS  bench        16 of 16 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 116 s
            lines 99.724 %, 1445 of 1449; branches 99.669 %, 904 of 907
    PASS  mutants      2 of 2 items passed, 490 s
            all 90 % (at least 85), 27 of 30 caught
            control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The kill rates before and after are compared below.

=============  ===================  =====================
Draw           Before               After
=============  ===================  =====================
all modules    25 of 30 (83.3%)     27 of 30 (90%)
control logic  18 of 20 (90%)       18 of 20 (90%)
=============  ===================  =====================

Not checked in R18: mutant 21 had no proof, and the proofs of 17 and 91
were run by hand on mutated copies of the RTL, which were not kept (R33
below keeps all three). The design's assertions run only in RTL bench
runs, not in the mutant check or on netlists.

=============================================
R33: mutant proofs kept in the repository
=============================================

The three survivors of the mutant check that stand as equivalent (17, 91
and 21) are now proved from committed files by ``make mutant-proofs``.
``make mutant-proofs-bad`` shows each proof failing on a bad input. Each
mutant is a patch in ``tests/proofs/`` that is applied to a copy of the RTL
in the build folder. A patch that no longer applies exactly stops its
proof. Mutant 91 is proved by the project's equivalence checker, which
compares the synthesized mutant with the unchanged RTL from a reset.
Mutants 17 and 21 are beyond that checker and are proved with
SymbiYosys, which compares the RTL with the mutated RTL at every output in
every cycle, with every input free and from a start of zeros, from which
the reset state and all that follows it are reached.

The project's equivalence checker was tried first (log excerpts in
``tools/logs/``). It takes no RTL as the candidate, so each mutant had to be
synthesized first. A job can hold inputs only at constants, so the rule of
Section 1 of the interface specification cannot be stated for mutant 17.
The checker proved the rule only as two static cases, and without the
first rounds after reset. It proved mutant 91 from a reset with the
registers unpaired, and left mutant 21 undecided after 2 minutes. The
kept proof of 91 is that one, and the model checker stands in for the
other two.

The three proofs are listed below.

======  =====================================  ==========================  =======  =====
Mutant  Statement                              Method                      Verdict  Time
======  =====================================  ==========================  =======  =====
17      ``clock_reset`` equals its mutant at   miter, all seven clocks     PASS     1 s
        every output, while ``scan_en`` is 0   free (``multiclock``),
        whenever ``scan_mode`` is 0            ``abc pdr``
91      ``head_ctrl`` equals its               equivalence checker, from   PASS     10 s
        synthesized mutant at every output     one reset cycle, registers
                                               unpaired
21      ``head_ctrl`` equals its mutant at     miter with invariants,      PASS     27 s
        every output                           k-induction of depth 24
                                               (``smtbmc yices``)
======  =====================================  ==========================  =======  =====

::

    mutant 17 proof: PASS in 1 s, expected PASS
    91_equivalence: exit 0 in 10 s, expected 0
      successful proof by k-induction.
    mutant 21 proof: PASS in 27 s, expected PASS

The miter of mutant 21 had run 20 minutes under ``abc pdr`` without an
answer, and an earlier induction had failed on ``out_owners``. The
invariants below close the induction. Each of them is an assertion of the
same job and is proved with the rest.

=========================  ================================================================
Assertion                  Invariant
=========================  ================================================================
``owners_of_queries``      ``out_owners`` equals the number of started queries whose result
                           is not yet copied: a running query whose last key has not issued,
                           each last key in key stages 0 to 11, a deferral in ``cpd``, and
                           ``def_pend``
``owners_at_most_two``     at most two queries own a result
``buffer_free_for_two``    the output buffer is empty while two queries own a result
``registers_agree``        every register other than ``def_slot`` is equal in both designs
``pending_slot_agrees``    while ``def_pend`` is set, ``def_slot`` is equal in both designs
``outputs_agree``          all 43 outputs are equal in both designs
=========================  ================================================================

The proof of 21 took 21 s to 31 s in three runs. Depth 20 is the least
at which the induction closes (16 fails on ``pending_slot_agrees``), so
the job runs at 24. Without the owner count,
the induction reached a state in which a new query's copy and a deferred
copy fell on the same edge. A bounded check of the plain miter, without the
invariants, found no difference up to depth 80 (15 minutes), which agrees.

Each bad input ends with a counterexample:

======  ==================================================  ===============
Mutant  Bad input                                           Counterexample
======  ==================================================  ===============
17      the same miter without the ``scan_en`` rule         step 1
91      ``cur_nkm1`` loaded also while a query runs         not equivalent
21      ``def_slot`` loaded from ``run_slot`` at deferral   step 20 to 34
======  ==================================================  ===============

::

    mutant 17 bad: FAIL in 1 s, expected FAIL
    91_bad_equivalence: exit 1 in 2 s, expected 1
        failed assertion head_ctrl_miter_21.outputs_agree at head_ctrl_miter_21.sv:103.5-132.72 step 20
    mutant 21 bad: FAIL in 5 s, expected FAIL

In the counterexample for 21, one query ends and is copied, and two
one-key queries follow. The first of them is copied at once. The second
finds the buffer full at edge 12 and is deferred, while ``run_slot``
already points at the other slot, so the deferred copy frees the wrong
slot. A deferral is thus reached from reset.

A weakness was found on the way. With the same invariants, ``cp_slot``
equals ``kp_slot[11]`` in every reachable cycle, so ``def_slot`` never
holds a value that ``kp_slot[11]`` does not already carry, and the
register could go. The design is left as it is.

Each model checker run is limited to 20 minutes by its job and to 25
minutes by make, and the equivalence checker to 10 and 15 minutes. A
time-out, an undecided induction, an error or a missing tool fails
the target. The targets run outside CI. The proofs cover the RTL of each
module alone. A mutant that changes a module's outputs only under inputs
that the top never gives would fail here although it is equivalent at the
top, which did not happen for these three.

===========================================
R39 and R40: mutant draws of release 1.1
===========================================

The partition's whole run of release 1.1 drew the same mutants as release
1.0's (R24), since the partition's RTL did not change, and the top's run
drew afresh on the changed RTL. The partition's survivors had not been
listed before. Both levels meet both bars. The testbench is now part of the
specification's locked files, so no survivor got a new test in this
release, and every survivor is listed below as a miss of the bench.

=========  ======================  ====================  ===================
Level      All modules             Control logic         Run
=========  ======================  ====================  ===================
partition  28 of 30 (93.3%)        16 of 20 (80%)        R24, R39
top        27 of 30 (90%)          17 of 20 (85%)        R40
=========  ======================  ====================  ===================

The survivors are listed below as the sign-off command names them. The
reading of each is the project's, and "not analysed" marks those that were
not worked through.

=========  ====  ====================================================  ===========================================================
Level      No.   Mutant                                                Reading
=========  ====  ====================================================  ===========================================================
partition  11    reset value of ``u_load.wake_count`` 2 in place of 0  not analysed; the wake count only holds ready up after a
                                                                       reset for two more cycles
partition  29    ``row_nqm1[14]`` stuck at 0 in the last-query         reached only by rows of 16,384 queries or more, which no
                 compare                                               bench run gives; not proved
partition  92    ``~scan_mode`` stuck at 1 in the SRAM chip enable     equivalent in function mode, where ``scan_mode`` is 0;
                                                                       not proved
partition  94    ``start`` inverted as the load condition of           not analysed
                 ``u_ctrl.cur_nkm1``
partition  98    reset value of ``u_ctrl.done_count`` changed          not analysed
partition  103   ``rst_n`` stuck at 1 as the reset of ``u_ctrl.cpd``   not analysed
top        17    ``scan_mode`` stuck at 1 in the top's scan enable     the mutant of R18 proved under the interface rule on
                 retiming                                              ``scan_en`` (R33)
top        21    ``copy_defer`` inverted as the load condition of      the mutant proved in R33
                 ``def_slot``
top        27    a partition's busy term cut to ``cpd``                caught by the design's assertion of the busy term, which
                                                                       the check does not run; as in R18
top        91    ``start`` stuck at 1 as the load condition of         the mutant proved in R33
                 ``u_ctrl.cur_nkm1``
top        97    the wake count's condition to count down inverted     not analysed; in R18 the wake rule's assertion caught a
                                                                       like mutant (98), which the check does not run
top        99    ``ostate != OS_IDLE`` stuck at 0 in ``out_active``    not analysed; R8 argued a like mutant of the busy term
                                                                       equivalent (mutant 98 there)
=========  ====  ====================================================  ===========================================================

=============================================
R48: survivors of release 1.1 answered
=============================================

The twelve survivors of R39 and R40 were worked through again, six at each
level. The RTL is locked, so each survivor got a bench check at the ports
of the top, a proof kept in ``tests/proofs/``, or a reading of why neither
was reached. The partition's bench is the top's bench with the partition
standing as ``dut.u_head0`` to ``dut.u_head3``, so it drives no
partition pin and sees none. The bench already has the twelve runs that
the sign-off command allows, so both new checks run at the end of the
``core_reset`` run, which grew from 5,774 to 23,542 cycles.

The answers are listed below.

=========  ====  ==============================================================  ================================
Level      No.   Answer                                                          Check
=========  ====  ==============================================================  ================================
partition  11    proved equivalent under the top's use of the load port          ``make mutant-proof-11``
partition  29    caught: a row of 16,385 queries releases tile 0 after its       ``core_reset`` run
                 first query
partition  92    proved equivalent with ``scan_mode`` at 0                       ``make mutant-proof-92``
partition  94    proved equivalent under the row order of the load stream        ``make mutant-proof-94``
partition  98    open                                                            none
partition  103   caught: a short core reset keeps a deferred copy alive          ``core_reset`` run
top        17    proof of R33 stands, same file, line, signal and change         ``make mutant-proof-17``
top        21    proof of R33 stands, same file, line, signal and change         ``make mutant-proof-21``
top        27    open                                                            none
top        91    proof of R33 stands, same file, line, signal and change         ``make mutant-proof-91``
top        97    open                                                            none
top        99    proved equivalent within the partition                          ``make mutant-proof-99``
=========  ====  ==============================================================  ================================

Mutant 29 leaves bit 14 out of the last-query compare, so in a row whose
query count minus one is 16,384 the first query is taken as the row's last
one and the partitions release tile 0 after it. The bench sends a row of
eight one-key queries and keeps its result beats, which the scoreboard
checks against the model. It then sends the same row with a query count of
16,385, tiles 0 and 1 of bias ahead of it and only its first eight queries,
and requires the same result beats, since tile 0 may not be released
before query 15 (interface specification, Section 3.2). The scoreboard
keeps no row of that length and is disarmed until a core reset ends it.

Mutant 103 removes the reset of the deferred-copy line ``cpd``. The bench
stalls the sink so that the third query of a one-key row is deferred, and
applies a core reset of half a ``clk`` cycle on each of 48 cycles after
the row's last beat. After each reset a row of one query must give its
own results (Section 6.1).

The sign-off command's mutant runs show both checks failing on their
mutants.

::

    29: ERROR: 24259.8 ns core_reset: row of 16385 queries, query 1 head 0 beat 4: got
        0000000000000000000001006ee40003, the same row of 8 queries gave 0000000000000000000001004086ffea
    103: ERROR: 9169.2 ns scoreboard: row 0 query 0 head 0 beat 0: got 19d80196f585ffdafa4affed1bd18eec
         user 0 last 0, expected d1980027000889f5f3680548c4db1454 user 0 last 0

The new proofs are listed below. Each runs under ``make mutant-proofs`` and
fails on its bad input under ``make mutant-proofs-bad``.

======  ============================================  ===========================  ===============================  =======
Mutant  Statement                                     Method                       Bad input, counterexample        Time
======  ============================================  ===========================  ===============================  =======
11      ``head_load`` equals its mutant at every      miter with invariants,       the same without the reset       9 s
        output, ``load_ready`` while ``load_valid``   k-induction (``smtbmc``),    rule, step 3
        is 1 and the write data with a write, while   clock gate cell modelled
        ``load_valid`` stays 0 for three edges after
        reset and ``scan_en`` is 0
92      the SRAM wrapper equals its mutant with       equivalence checker, the     ``scan_mode`` free, not          1 s
        ``scan_mode`` held at 0                       macro compared at its pins   equivalent
94      ``head_load`` with ``head_ctrl`` equals the   miter with invariants,       the same without the row         14 s
        same with the mutant at every controller      k-induction of depth 30      order, step 28
        output, under the row order of Section 2.1    (``smtbmc``)
        and ``scan_en`` at 0
99      ``head_ctrl`` with ``head_out`` equals the    miter, ``abc pdr``           ``out_active`` held at 0,        31 s
        same with the mutant at every controller                                   step 101
        output
======  ============================================  ===========================  ===============================  =======

Mutant 11 resets the wake count to 2, so ``load_ready`` rises for two
cycles after a reset with no beat on offer. That breaks the wake rule of
Section 8 at the partition pin. It shows at no port of the top, because
the load ingress reads ``load_ready`` only while it offers a beat and
offers none before the settings fetch ends (Section 6.1). The proof states
exactly that use. Mutant 94 changes ``cur_nkm1`` only in the cycle of a
start, where it holds the tag of the cycle before or the count of the query
that ended on that edge. Without the row order the proof fails on a gate
beat that arrives before its query beat. Mutant 99 is covered by
``ob_full``, which is set for as long as the output unit is away from
idle. The equivalence checker was tried first on 99 with the whole
partition and left it undecided after 12 minutes (log excerpts in
``tools/logs/``).

Three survivors stay open. Mutant 98 holds the next tile's first query two
cycles longer after a tile's last query. A simulation with the load source
paused before query 15 showed head 0 starting query 16 two cycles later,
but its copy waited behind the output buffer as on the RTL, and that case
gave the same port traffic. Its only reach to the top's ports is the later
release of the tile, which the interface specification does not bound.
Mutants 27 and 97 change one head's ``head_busy`` and one head's
``load_ready`` wake. The other head of the pair covers ``STATUS`` busy and
holds the pair's dispatch, and the result merge takes the head in order, so
no port of the top differs that the bench could see. A proof would need the
top's load ingress, two heads and the result merge, and was not attempted.
Each of the three mutants was also simulated on a copy of the RTL, 27 and
97 in their own head only. In all twelve runs the clock edge of every
transfer on the three streams, the result data and the ring words matched
the RTL. A partition bench that drives the partition's own pins would catch
11 and 98, and 97 where it falls in the partition's draw.

The command's runs after the change are given below.

::

    signoff run signoff/tae_head.toml --only bench    PASS  bench    15 of 15 items passed, 56 s
    signoff run signoff/tae_top.toml --only bench     PASS  bench    16 of 16 items passed, 59 s
    signoff run signoff/tae_head.toml --only mutants  all 96.667 % (at least 85), 29 of 30 caught
                                                      control 85 % (at least 70), 17 of 20 caught
    signoff run signoff/tae_top.toml --only mutants   all 90 % (at least 85), 27 of 30 caught
                                                      control 85 % (at least 70), 17 of 20 caught

The kill rates before and after are compared below.

=========  ======================  =====================  ======================  =====================
Level      All modules, before     All modules, after     Control, before         Control, after
=========  ======================  =====================  ======================  =====================
partition  28 of 30 (93.3%)        29 of 30 (96.7%)       16 of 20 (80%)          17 of 20 (85%)
top        27 of 30 (90%)          27 of 30 (90%)         17 of 20 (85%)          17 of 20 (85%)
=========  ======================  =====================  ======================  =====================

The sign-off command counts none of the kept proofs. With them, one of the
partition's six survivors and two of the top's six stay unanswered, and
they are listed in ``signoff/pending`` as misses of the bench. Coverage,
gate-level simulation and the lock check were not run with these
partial runs; the whole runs of R49 ran them with this testbench.

=============================================
R59: a bench check at the partitions' pins
=============================================

Mutants 27 and 97 each break a rule of the partition's own pins
(interface specification, Section 8): 27 lets ``head_busy`` fall while a
row's keys load, and 97 keeps ``load_ready`` from resting low when idle.
A fourth attempt gave the bench, in a working copy of commit f41c64c, a
monitor of both rules at the pins of
each partition, read through the hierarchy (``dut.u_head0`` to
``dut.u_head3``): ``load_ready`` at 0 after four edges without
``load_valid``, and ``head_busy`` at 1 from the second edge after a row's
header transfers at the partition's load port until its last statistics
beat transfers, with the check of a head left off after a break of the
row order. On the RTL all twelve runs passed with the monitor
(``signoff run signoff/tae_top.toml --only bench``, 16 of 16 items, 34 s;
each head's busy rule checked on 3,295 to 266,481 edges and its rest rule
on 731 to 18,388 edges a run).

The sign-off command's mutant check then failed to build the bench:

::

    ERROR mutants      0 of 1 items passed, 30 s
        error run: the bench does not build: %Error: tb/tae_tb.sv:340:33: Can't find
        definition of 'u_head0' in dotted scope/variable: 'dut.u_head0'

That check runs the bench on a synthesized, flattened netlist of the
mutated design, one module ``tae_top`` in which only cell instances (clock
gates and SRAM macros) keep their hierarchical names, so no partition pin
can be named from the bench. A check that reads the partitions' pins can
therefore never count as a kill there, and the monitor was taken out
again; the testbench of release 1.2 is unchanged. The three survivors stay
in ``signoff/pending`` with this attempt added.
