.. ============================================================================
.. first-synthesis.rst
.. Cell counts of the first synthesis of both levels
.. ============================================================================

=========================
R1, R2: first synthesis
=========================

Both levels were synthesized at full size, with 16 lanes, at SS for the
1066.6 ps clock, with registers kept for the comparison with the RTL and
the partitions as black boxes at the top.

==========  ============  ============  ==========  ========
Level       Planned       Synthesized   Registers   SLVT
==========  ============  ============  ==========  ========
tae_head    26,000        33,359        6,310       9.8%
tae_top     12,000        19,121        6,088       \-
Engine      116,000       152,557
==========  ============  ============  ==========  ========

The partition is 28% above the plan. The value lanes (13,700 cells), the
output unit (7,400) and the two query slots (3,700) are most of it. About
3,300 registers have an enable, and with no enable flop in the kit each
becomes a flop and a multiplexer. The top is 59% above the plan, and
about 5,200 of its cells are inverters, since the kit's flops have only an
inverted output. Both stay within the specification's cell limits (52,000
and 24,000). No function was added or removed to move the count, and
``LANES`` stays at 16, the only value within 8 to 16 that holds the
throughput target. The planned sizes in the specification were corrected
to these counts.
