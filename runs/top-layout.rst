.. ============================================================================
.. top-layout.rst
.. Top level from placement to the routed GDS
.. ============================================================================

==================================
R7, R14, R15: top layout
==================================

The top is a spine of 64.7 um between two columns of partitions, with the
eight bias SRAMs in two columns against the channels between the north
and south partitions. The die is 263.1 x 362.9 um and the channels are
11.166 um wide. Placed before the scan swap (R7), the worst setup path
(-50.7 ps) lay in the bias ingress.

After the scan swap the placed setup read -92.9 ps, on paths from the
partitions' chain outputs to ``scan_out``. The first routed top (R14,
commit e370776) met function timing at SS, TT and FF, but missed shift
hold by 92 ps on the 16 paths from ``scan_in[19:4]`` into the partitions.
The partitions' flops are clocked about 480 ps after the scan clock port,
so these paths need about 230 ps of delay, and the function-mode budget of
the load stream, which the constraints had given the chain inputs, left
repair no room for it. The specification budgets the scan ports only in
shift, so the chain inputs are now timed against ``clk`` with no outside
delay in function mode, and the scan flops' own enable pins are held at 0
there, which keeps timing and the crossing search off the chain links.

=====  ===========================  =========  =========  =================  =====
Run    Stage                        WNS (ps)   Hold (ps)  Overflow           DRC
=====  ===========================  =========  =========  =================  =====
R7     placed, before scan          -50.7      +3.3       0.099              \-
R14    routed, sign-off layout      +17.7      -92        1 gcell edge       0
       groups, commit e370776       (func SS)  (shift)
R15    routed, flow report,         +21.5      +7.6       8 tracks on 6      0
       commit d78fe3c                                     gcell edges
=====  ===========================  =========  =========  =================  =====

The stock repair after global routing found 7,028 nets into or over the
partitions that needed sharper edges and added 9,400 buffers and then
6,000 hold buffers, so it is replaced by the top's own repair step, and
hold repair pads only the endpoints that miss (3,848 hold buffers
against about 14,200). The tree balances the top's registers (mean 466 ps
at SS) against the partitions' flops seen through their views (about
485 ps), and the stream port registers sit at 452 to 488 ps against the
specification's 250 ps. Clocking them early at 260 ps was tried once: they
came to 355 ps, the other registers moved to 612 ps, and repair added
7,000 cells and still failed (setup -92 ps, hold -255 ps), so the tree
stays balanced and the target is pending. The routed top has 67,170
instances with fill, 4,345 um2 of standard cells and 1.7% SLVT cells.
