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
