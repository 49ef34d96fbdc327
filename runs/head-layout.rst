.. ============================================================================
.. head-layout.rst
.. Partition layout from floorplan to the first whole sign-off run
.. ============================================================================

===========================================
R5, R6, R9: partition layout and sign-off
===========================================

The partition's floorplan is sized from the synthesized cell area. The
core is 172.53 um tall, two SRAMs and their halos rounded up to whole
rows, and the SRAM block (halo, two SRAM columns and a 4.32 um pin
channel) is 39.92 um wide. The logic needs 5,262 um2 after the scan swap,
so at 54% it takes 5,262 / 0.54 / 172.53 = 56.52 um. The die is 98.60 x
174.69 um.

The stock floorplan step repaired timing before the project's cell bars
applied, which moved most flops to RVT, so the bars are now set in the
floorplan's first hook. The first shift-mode timing showed a 12 ps hold
miss on the scan enable input and two scan ports without a buffer. The
flow now leaves the scan enable free during repair, so that its shift
paths are repaired, and the stitch script buffers each scan port.

=====  ====================  ==========  ==========  ==========  ==========
Run    Stage                 WNS (ps)    Hold (ps)   Cells       Other
=====  ====================  ==========  ==========  ==========  ==========
R5     detailed placement    +2.1        -0.8        35,848      56.1% used
R6     routed, flow report   +14.2       +5.8        39,118      0 DRC
R9     sign-off, SS and FF   +21.3       +5.2        \-          IR 0.41%
=====  ====================  ==========  ==========  ==========  ==========

Scan: 6,309 flops in four chains of 1,577 to 1,578. Vt mix after
placement: 36.6% LVT, 58.5% RVT, 4.9% SLVT.

The first whole sign-off run (R9) passed 26 checks and failed two. The
``rtl`` check found 6,246 of 6,247 registers different from the RTL. The
scan enable reaches the flops through its retiming flop, and a comparison
that holds only the ``scan_en`` port leaves that flop's first state free,
so every scan flop could start in shift. The configuration now also holds
the scan flops' own enable pins at 0, with the reason written beside it,
and ``--only rtl`` then passed (7 of 7, with 795 of 19,628 points resting
on 20,000 random cycles). The ``record`` check failed because no figures
had been recorded yet. Sign-off's IR figure (0.41% at 56.7 mW, with every
SRAM counted at 7 mW) rests on the SRAM's typical-only view and is an
estimate.
