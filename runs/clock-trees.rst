.. ============================================================================
.. clock-trees.rst
.. Clock insertion by stage and the tree attempts
.. ============================================================================

=========================================
R20, R21: clock insertion and tree plans
=========================================

The specification (Section 5.1) limits the clock insertion of the stream
port registers to 250 ps at SS, counted from the ``clk`` port. R17 measured
494 to 545 ps. The breakdown below is ``make clock-breakdown`` (flat
function timing at SS with both levels' final netlists and SPEF), which
splits each register's clock arrival into its stages.

1 Baseline
==========

R20 is the breakdown of the R16 databases (commit d78fe3c). Every figure
is a mean in ps, with the number of cells in the stage.

=========================  ======================  ======================
Stage                      Stream port registers   Partition registers
=========================  ======================  ======================
port buffer                44.3                    44.3
buffers to multiplexer     187.8 (7 cells)         129.1 (4.5 cells)
clock multiplexer          31.1                    37.8
top tree                   237.6 (5.9 cells)       69.8 (half of them)
top clock gate             33.3 (128 registers)    \-
partition pin              \-                      2.2
partition root gate        \-                      40.0 (72% of them)
partition tree             \-                      177.2 (4.3 cells)
leaf                       39.1                    47.5
clock pin, mean            542.9 (498.5 to 556.1)  501.7 (492.0 to 511.6)
=========================  ======================  ======================

The tree builder balances every register of the top to the partitions'
registers, and the partition's own tree takes about 255 ps from its clock
pin, which stood at the south end of its spine edge. Most of the top's
188 + 238 ps is delay that only matches the partitions.

2 Attempts
==========

Attempts 1 to 3 ran on a copy of the R16 top placement with tree scripts
of their own (not committed), each with the post-tree repair. Attempt 4 is
a flow change of the partition and was routed at both levels on the gated
load path of commit 331cd09 (R21). The results are listed below, in ps.

=====  ==========================================  ======================  =============  ==========  ===================================
No.    Change                                      Port registers          Partitions     Hold bufs   Outcome
=====  ==========================================  ======================  =============  ==========  ===================================
0      project flow as committed (control)         506.9 / 523.3 / 537.6   504.0          4,083       setup +50.5, hold +8.6
1      multiplexers beside the partition pins,     495.9 / 525.3 / 539.0   pins 253-258   2,863       no gain, since the builder
       clk trunk on M6 and M7, stock tree                                                             balances to the partitions again;
                                                                                                      shift hold -275.6 after 3,100
                                                                                                      buffers (unbuffered scan clocks)
2      own trunks, stream port registers on        266.4 / 305.0 / 500.1   488 aimed      6,014       setup -42.7, hold -205.7 after
       early taps, the rest delayed to the                                                            repair; 285 ps of skew between the
       partitions                                                                                     port registers and their partners
3      own trunks, the whole top early, the        253.8 / 301.0 / 491.8   476.0          8,965       flow hold -1.25, shift hold -21.6,
       partitions not balanced to it                                                                  flat setup -44.1 on m_res_tready
4      partition clk pin at the middle of its      447.8 / 473.7 / 519.1   441.0          7,288       setup +17.5, hold +4.5 (flat),
       spine edge, SLVT tree buffers                                                                  kept
=====  ==========================================  ======================  =============  ==========  ===================================

Port register figures are minimum, mean and maximum. Attempt 4 is the
committed flow (commit 075bcae). Its partition tree takes 105.8 ps (3.1
cells) instead of 177.2, and the top, balanced to it, moves every register
about 85 ps earlier. The hold buffer count of attempt 4 is that of the
routed top of the gated load path, whose new clock gates at the ingress
FIFO entries and pair registers add 30 to 40 ps to those registers.

3 Cause of the miss
===================

With a balanced tree the stream port registers cannot come earlier than
the partitions' registers, which sit at the top's path to the partition
pin (about 190 ps) plus the partition's own tree (about 190 ps with root
gate and leaf). An unbalanced top (attempts 2 and 3) brings the load
ingress to 254 to 331 ps, but leaves 190 to 285 ps of skew on the paths
between the top and the partitions, which repair could not close. The
result merge's output registers stand at the south end of the spine, 363
um from the ``clk`` port on the north edge. At the 30 to 45 ps per 90 um
measured on the M6 and M7 trunk of attempt 3, with the port buffer, the
multiplexer and a leaf, they cannot come below about 270 ps with any
tree. The item stays pending with the best figure of attempt 4.

4 Not checked
=============

Attempts 1 and 2 were judged at the tree step from placement estimates and
not routed. Attempt 3 was routed but not signed off, and used the R16
partition views. A trunk of own buffers combined with attempt 4's
partition tree was not tried.

5 Release 1.1 (R41)
===================

Release 1.1 keeps attempt 4's tree plan. Its new gates in the top
(specification, Section 3.4) and the partition's SRAM clocks taken from
higher in its tree moved the balance point, and ``make clock-breakdown``
on the final netlists of commit 7ed6d10 gives the stream port registers
489.4 to 547.1 ps at SS (mean 510.3 ps), against 449 to 521 ps in release
1.0. The stages of their clock path are listed below, in ps, as the
breakdown reports them.

========================  ==========  =====  =====  =====  =====
Stage                     Registers   Cells  Mean   Min    Max
========================  ==========  =====  =====  =====  =====
port buffer               1,439       1.0    49.7   49.7   49.7
buffers to multiplexer    1,439       5.0    158.9  158.9  158.9
clock multiplexer         1,439       1.0    33.3   33.3   33.3
top tree                  1,439       5.0    187.4  182.9  256.7
top clock gate            1,422       1.0    36.0   29.6   37.9
leaf                      1,439       1.0    45.5   31.7   59.7
clock pin of register     1,439       \-     510.3  489.4  547.1
========================  ==========  =====  =====  =====  =====

The partitions' registers arrive at 424.9 to 502.6 ps (mean 467.8 ps),
their clock pins at 239 to 295 ps. The top's tree after the multiplexer
(five levels, 187 ps) is as deep as the path to the partition pins and
the partitions' trees, because the tree builder balances the top's
registers against the partitions' flops. No new attempt was made in this
release. A tree that clocked the port registers early would skew them
against the registers they feed and against the partitions' input
registers, by the 190 to 285 ps of Section 3, and the hold delay for that
is what release 1.1 set out to remove (``runs/hold-buffers.rst``). The
item stays pending.

