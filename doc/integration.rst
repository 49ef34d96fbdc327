.. ============================================================================
.. integration.rst
.. Integration notes for the engine and its partition
.. ============================================================================

================================
Ionian-TAE integration notes
================================

1 Hand-off views
================

``make handoff`` builds the views below from a clean checkout into
``build/handoff``. The timing views of the partition are written one
corner per session from an SDC without driving cells, so each corner's
view carries its own clock-to-output delays.

====================  ==========================================================
View                  Files
====================  ==========================================================
Top GDS               ``tae_top.gds``, with the four partition instances merged
Top netlist           ``tae_top.v`` (instantiates ``tae_head``)
Top parasitics        ``tae_top.spef``
Top constraints       ``tae_top.sdc`` (function), ``tae_top_shift.sdc`` (shift)
Partition abstract    ``tae_head.lef``
Partition timing      ``tae_head_slow.lib``, ``tae_head_typ.lib``, ``tae_head_fast.lib``
Partition layout      ``tae_head.gds``, ``tae_head.v``, ``tae_head.spef``
====================  ==========================================================

2 Clocks
========

The port budgets of the interface count from the mean clock arrival at the
top's port registers. The measured insertion delay from the ``clk`` port
to those registers is 488 to 525 ps at SS (run R12), so the accelerator's
tree must deliver ``clk`` to the engine's port that much ahead of the
neighbours' registers. The specification's limit for this delay is
250 ps, which the present tree misses. The three clock groups
(``clk``, ``ring_clk`` and the scan clocks) are asynchronous to each other.

3 Power
=======

The engine is fed at alternating VDD and VSS bumps on a 50 um grid over
the die, on an M8 and M9 mesh. The peak power of the workload is about
248 mW in function and 24 mW in shift (run R13). The static drop at 1.25
times that power is at most 2.57% in function and 0.43% in shift, both
estimates that rest on the specification's SRAM power.

4 Test
======

The scan chains, their phases and the tester timing are given in the scan
description. The register ring needs three idle ``ring_clk`` cycles after
``ring_rst_n`` rises, as the interface specification states.
