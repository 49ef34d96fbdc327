.. ============================================================================
.. closure.rst
.. Closure round: gated load path, outline, grid and whole runs
.. ============================================================================

=============================================
R19, R22 to R28: closure of both levels
=============================================

This round changed the RTL for three recorded misses, each commit naming
its reason: the load path behind clock gates that follow the stream's
valid (R13, idle power), the retimed scan enables held by ``scan_mode``
(R17, flat timing) and the partition's assertions waiting for the
partition's own reset (R16, gate-level runs). The partition outline now
follows the placed area, and the partition tree and grid were changed as
given below. Every figure names its run, and the runs are in
``runs/table.rst``.

1 First rebuild (R19)
=====================

The partition's whole sign-off run on the first rebuild (commit 69393b8,
``signoff run signoff/tae_head.toml -j 4``, 41 minutes) passed 27 checks
and failed two. The recorded figures had moved with the new netlist
(31,373 cells against 33,355), which the next run records. The drop
missed the partition's share by 2.5%.

::

    FAIL  ir           1 of 2 items passed, 2230 s
            fail drop/VDD: 0.51229 % (at most 0.5), 3.59 mV at clkbuf_leaf_22_clk (57.942, 173.07)
    FAIL  record       15 of 19 items passed, 0 s
            fail synth_cells: 31373, recorded as 33355 (within 667)

The worst pin was again a clock leaf buffer in the top row, although the
new M6 pair below the core's top edge now covers that row. The drop is
local: the row rails are 18 nm wide, and a cell draws along them from
the nearest M5 strap of its net, up to 2.7 um away at the M5 pair pitch
of 5.4 um. The M5 pairs were halved to 2.7 um (commit c974cf9).

2 Drop after the grid change (R22)
==================================

``signoff run --only power,ir`` on both levels of the final build gave the
drops below, at the workload's peak window.

==========  ====  ============  ========  ==========================================
Level       Rail  Drop          Share     Worst pin
==========  ====  ============  ========  ==========================================
tae_head    VDD   0.165%        0.5%      ``clkbuf_leaf_37__06830_`` (38.61, 25.11)
tae_head    VSS   0.156%        0.5%      ``u_value_high.u_macro`` (90.06, 43.01)
tae_top     VDD   0.796%        1.9%      ``clkbuf_3_1__f__09262_`` (154.22, 85.05)
tae_top     VSS   1.198%        1.9%      ``clkbuf_leaf_0__09262_`` (103.46, 127.98)
==========  ====  ============  ========  ==========================================

The partition drew 53.6 mW and the top 81.2 mW, with each bias SRAM at
the specification's 7 mW (the top's configuration had 3.65 mW before).

3 Own checks on the final databases (R23)
=========================================

The project's own checks ran on the final netlists and layouts of the
partition of c974cf9 and the top of 574e000, with 2 threads each.

========================  =====================================================  =======
Check                     Result                                                 Verdict
========================  =====================================================  =======
flat timing, func SS      setup +12.2 ps, hold +20.9 ps                          pass
flat timing, func FF      setup +190.9 ps, hold -2.6 ps (6 endpoints)            fail
flat timing, shift SS     setup +978.4 ps, hold +20.9 ps                         pass
flat timing, shift FF     setup +1,439.8 ps, hold +7.7 ps                        pass
scan shift simulation     20 of 20 chains, 1,522 to 1,578 stages                 pass
reset X check             no control output unknown, RTL, partition and top      pass
SLVT share                7.4% of 177,015 cells (8.5% a partition, 1.5% top)     pass
partition utilization     53.9% after detailed placement (53 to 55%)             pass
channels                  11.166 um (at most 12 um)                              pass
chain balance             3.5% (at most 5%)                                      pass
clock levels              stream port registers 449.3 to 520.9 ps (250 ps)       fail
idle power                6.78 mW of 63.65 mW, 10.7% (15%)                       pass
IR, function, 1.25 x      2.10% VDD, 2.44% VSS (3%), partition 0.23% at peak     pass
IR, shift, 1.25 x         0.52% VDD, 0.42% VSS (3%)                              pass
========================  =====================================================  =======

Idle power fell from 24.3% of peak (R13) to 10.7%. While the engine waits
for a row each partition now draws 0.91 mW (from 3.19), and the top 3.16
mW (from 6.74). The top's remaining idle power is its free clock tree and
the registers of the register node, the bias ingress and the result
merge, which stay on ungated branches. The own IR script reads the
workload's peak window of this same top (R22 read the databases before
the port register change).

The function-mode flat path of R17 (the top's retimed scan enable into the
partitions' scan enable flops) is now constant in every view. The clock
level miss is the pending item ``port_clock_insertion``
(``runs/clock-trees.rst``). The scan chains and the inverter pairs of
``scripts/scan_chain_links.tcl`` are those of the scan description.

The flat hold miss lies on six ``s_bias_tdata`` inputs into the bias
ingress FIFO, a port path, and no register-to-register path misses::

    Worst hold path
           -2.6  s_bias_tdata[52]  -> u_bias_ingress.fifo_data[52]$_DFFE_PP_/D (clk to clk)

The constraints count the port budgets from the register nearest the mean
clock arrival of all registers of ``clk``. With the partitions flat, their
25,248 registers count too, and the mean falls from 470.3 ps (the top's
own registers, as the top's view and sign-off see them) to 445.6 ps. The
inputs then launch 25 ps earlier than in sign-off, where the same paths
pass (R27). The item stays pending as ``flat_timing``.

4 Abstract against flat timing (R28)
====================================

``make abstract-compare`` timed the partition's boundary with the
partition as its timing views and as its flat netlist with SPEF, by port
group, setup and hold, at SS and FF in both modes, on the final databases.
It passed. The data groups agree within 7.1 ps, the largest at
``u_head1/res_ready`` in shift at FF.

::

    Largest pin difference by group
      load        -2.0 ps  func   slow   setup  u_head0/load_data[223]
      bias        -2.4 ps  func   slow   setup  u_head2/bias_tile_valid
      result      -7.1 ps  shift  fast   setup  u_head1/res_ready
      status      -1.6 ps  func   fast   setup  u_head3/head_busy
      scan       385.0 ps  shift  slow   setup  u_head1/scan_in[1]

The scan group's 385.0 ps is not an error of the arcs. The constraints
count the scan port budgets from the mean arrival at the registers of the
port's clock. With the partitions as views, no top register is clocked by
``scan_clk_h0`` to ``scan_clk_h3``, so those budgets count from the ideal
edge, while flat timing counts them from the partition's registers. The
views are written in function mode, where ``scan_en`` is held, so
``scan_en`` into a partition is timed only flat in shift mode (978.4 ps
and more of slack). Both are listed in the integration notes. R17's case,
a path that the view read as met and flat timing missed, no longer
occurs.

5 Partition whole run (R24)
===========================

The partition's whole run (R24, commit a50b7fd, ``signoff run
signoff/tae_head.toml -j 8 --record``, 28 minutes) gave SIGNOFF PASS and
recorded its figures in ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 192 s
    PASS  clocks       10 of 10 items passed, 614 s
    PASS  gatesim      24 of 24 items passed, 1241 s
    PASS  ir           2 of 2 items passed, 1668 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tae_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path is ``u_softmax.p[3]`` to ``u_value.prod[275]``
(+23.6 ps, function, SS) and its worst hold path is a scan link into
``u_load.u_qslot.slot_g[186]`` (+7.8 ps, FF). The die is 17,385 um2
against the goal of 17,800 um2.

6 Top whole runs (R25 to R27)
=============================

The first whole run of the top (R25, commit 0d8654b) was stopped after
its slack check had failed, the rest being still to run::

    FAIL  slack        44 of 45 items passed, 338 s
            fail setup/func/SS: -0.002024 ns (at least 0), s_bias_tdata[79] to u_bias_ingress.fifo_data[207]$_DFFE_PP_/D; 4 of 14880 endpoints miss, by 0.005268 ns in all

Those paths carried three hold buffers from the shift-mode hold repair,
which kept setup at 0 ps by its global-route estimates. That repair and
the others now keep 10 ps of setup (commit c923403). The second run (R26,
``-j 8 --record``, 33 minutes) then passed 28 checks, setup +3.9 ps and
hold +7.5 ps, and failed one::

    FAIL  clocks       12 of 13 items passed, 629 s
            fail port_skew/func/SS/clk: 0.054374 ns (at most 0.05333), u_reg_node.status_core[0]$_DFF_P_/CLK at 0.4905, mean 0.4361; 14 of 1445 port registers over

The tree clocked the bias ingress's input registers, in the middle of the
spine, and the status registers about 54 ps after the mean of the port
registers, while the load ingress's registers behind their gates sat well
before it. A first fix moved the late registers to earlier leaves and
hung the rest on new buffers higher in the tree. It brought the spread to
-30.2 to +37.5 ps at the tree, but it loaded the upper nets (one stage
took 105 ps) and left a hold miss of -1.05 ps on a scan link in the
flow's final report, and was not kept. The committed fix (574e000) gives
each leaf's port registers that arrive more than 15 ps before the mean a
buffer of their own, which raises the mean by 9 ps: -36.1 to +44.7 ps at
the tree, against -30.2 to +54.1 before.

The third run (R27, commit 574e000, ``-j 8 --record``, 31 minutes) gave
SIGNOFF PASS and recorded its figures, with the partition's R24 run as
its level below.

::

    PASS  slack        45 of 45 items passed, 347 s
    PASS  clocks       13 of 13 items passed, 725 s
            port_skew/func/SS/clk: 0.050055 ns (at most 0.05333), u_bias_ingress.fifo_data[196]$_DFFE_PP_/CLK at 0.4891, mean 0.4391
    PASS  ir           2 of 2 items passed, 859 s
            drop/VDD: 1.3507 % (at most 1.9), 9.45 mV at u_head0 (50.841, 275.324)
            drop/VSS: 1.1953 % (at most 1.9), 8.37 mV at clkbuf_leaf_0__09262_ (103.464, 127.98)
    PASS  levels       tae_head build/signoff/tae_head/report.json says PASS
    SIGNOFF PASS tae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +20.9 ps and hold +8.5 ps over SS, TT and FF in both modes, and
the die is 96,253 um2 against the goal of 98,500 um2. The figures before
and after the round are compared below.

=======================  ==================  ==================
Figure                   R16 (before)        R27 (after)
=======================  ==================  ==================
verdict                  26 passed, 3 fail   SIGNOFF PASS
setup, ps                +24.8               +20.9
hold, ps                 +8.3                +8.5
port skew at SS, ps      passed              50.1 (53.3)
top IR, VDD              1.47%               1.35%
synthesized cells        19,090              16,213
=======================  ==================  ==================

7 Flat timing on the delivered constraints (R31)
================================================

``make flat-timing`` and ``make abstract-compare`` now read the top's
constraints as ``make handoff`` writes them for integration (commit
c8c7201), on the final databases of R23 and R27. In that plain SDC every
port budget names the top register nearest the mean clock arrival over
the top's own registers, with the partitions as their views, which is the
reading of the top's sign-off and the one integration receives. Read
flat, the committed SDC takes the mean over the partitions' registers too
(Section 3), which moves every port budget of the engine 25 ps earlier at
SS. Flat timing then passed in both modes at SS and FF::

    Mode   Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  Boundary setup   Boundary hold  Verdict
    func   slow         12.2          0.0       20.9          0.0            64.1            99.2  PASS
    func   fast        225.4          0.0        7.7          0.0           359.3            24.1  PASS
    shift  slow        978.4          0.0       20.9          0.0           978.4           162.9  PASS
    shift  fast       1439.8          0.0        7.7          0.0          1439.8            39.6  PASS
    FLAT TIMING PASS

The six ``s_bias_tdata`` inputs that missed hold by 2.6 ps in R23 now
have their sign-off budget, and the worst hold path of the engine is a
scan link inside ``u_head0`` (+7.7 ps at FF), the same as in the
partition's own run. The register-to-register figures are the same as in
R23. ``flat_timing`` left the pending list.

With both sides anchored alike, the abstract comparison's scan group
agrees with the flat partition too, and the largest pin difference of
every group is 7.1 ps or less::

    Largest pin difference by group
      load        -2.0 ps  func   slow   setup  u_head0/load_data[223]
      bias        -2.4 ps  func   slow   setup  u_head2/bias_tile_valid
      result      -7.1 ps  shift  fast   setup  u_head1/res_ready
      status      -1.6 ps  func   fast   setup  u_head3/head_busy
      scan        -1.4 ps  shift  slow   setup  u_head0/scan_out[2]

The scan group's worst slack in shift still differs (5,191.4 ps on the
abstract, 978.4 ps flat), because the flat figure is the path into
``scan_en``, which the function-mode view does not time (Section 4).

A chip session that reads the committed SDC with the engine flat would
re-anchor the budgets in the same way and read the -2.6 ps of R23 on
those inputs; the integration notes say to read the plain SDC.
