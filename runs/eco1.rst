.. ============================================================================
.. eco1.rst
.. Runs of ECO 1 on release 1.1's routed top
.. ============================================================================

==================================================
ECO 1: framing error clear on the routed top
==================================================

ECO 1 makes bits 1 and 2 of ``STATUS`` write-one-to-clear from the ring
(interface specification, Section 5.4). It is built on release 1.1's
final top database, which ``make`` rebuilds from release 1.1's RTL and
scripts. ``make eco1-final`` applies ``eco/eco1/rtl.patch`` to a copy of
the RTL, resynthesizes the copy as the netlist the ECO is judged against
(``files.synth``), and runs ``eco/eco1/eco1.tcl`` on the start database.
The script builds the change from the RTL's equations in the start
netlist's own terms: four scan registers and their gates in the ring
domain, and one gate in the next-state logic of each framing error
register, placed on free sites with every start cell fixed and routed
incrementally. The final stage and the GDS merge then run as for the top.
The partition is not rebuilt.

1 Start database (R44)
======================

The start is release 1.1's final top of run R43's clean checkout. The
layouts that this checkout's build holds were compared with R43's:

=============================================  ========================================
File                                           Against R43's build
=============================================  ========================================
top final DEF, netlist and SPEF                same content (tool stamp lines aside)
top final GDS                                  same content (KLayout layout comparison)
partition final DEF, netlist, GDS              same content
partition LEF and slow and fast Liberty views  same content
=============================================  ========================================

``build/eco1/start/tae_top.odb`` and ``tae_top.def`` are copies of that
final database, and the frozen table of ``signoff/tae_top_eco1.toml``
compares ECO 1's final layout with the DEF.

2 First route (R44, commit 8515419)
===================================

The first script added 27 cells. A partial sign-off run proved the
result equal to the resynthesized RTL and passed the frozen table and the
crossings:

::

    PASS  equiv        6 of 6 items passed, 54 s
    PASS  crossings    9 of 9 items passed, 61 s
    PASS  frozen       7 of 7 items passed, 62 s

``make eco1-paths``, which times every new or changed endpoint in both
modes at both corners, found two hold misses in shift at FF:

::

    u_load_ingress.framing_error$_DFFE_PP_/D         9676.7        -59.2
    u_bias_ingress.framing_error$_DFFE_PP_/D         9655.1        -55.7

In shift the ring registers and the core's share the top's scan clock,
and the ring leaves come about 300 ps before the core's, so the new path
from ``clear_shadow`` into each framing error register missed hold. In
function the two clocks are asynchronous and the path is the qualified
crossing. The placement estimate had also shown the ring data bits into
the new registers 32 ps short of hold, since they arrive with no delay
after the ring clock's edge. Two HB4 delay cells on each held clear into
the core, and HB4 and HB2 on each ring data bit, left every new path at
+16.1 ps or more (commit 72b6eab).

3 Whole run with the delay cells (R45, commit 72b6eab)
======================================================

``signoff run signoff/tae_top_eco1.toml -j 8`` failed on three points:

::

    FAIL  parasitics   0 of 3 items passed, 88 s
            fail SS: 13 of 25461 loaded nets have no or partial parasitics (unrouted or open?): _03202_, _06067_, clknet_leaf_2__13025_, eco1_net_clear_pending_n_0, eco1_net_clear_pending_n_1 and 8 more
    ERROR power        0 of 1 items passed, 548 s
            error run: the parasitics do not fit the layout (net u_reg_node.clear_shadow\[1\]$_DFFE_PP_ not found)
    FAIL  goals        9 of 10 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.010688 (at least 0.013)

The 13 nets were those of the new registers' pins. The script had named
the registers with bare brackets, while the database keeps a register's
brackets escaped, so the extraction and the netlist named them apart. The
names are now escaped. The setup miss was the settings capture, the
top's worst path, from ``request_core`` through the capture enable and
the hold delay of the ring-to-core links into ``score_scale[8]``: the two
gates of the clear on the request register's output had taken its slack
from +36.9 ps to +10.7 ps. The clear now reads the request and the
acknowledge through a buffer each, which adds one light load to each
register (commit a9bfa1a).

4 Whole run of the fixed ECO (R46, commit a9bfa1a)
==================================================

``signoff run signoff/tae_top_eco1.toml -j 8`` (28 minutes) passed every
check but the record, which needs a first run with ``--record``:

::

    SIGNOFF FAIL tae_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The ECO's own figures, from the frozen comparison and the run, are
listed below with its targets.

============================================  =================  ==========  ======
Figure                                        Target             R46         Status
============================================  =================  ==========  ======
logic cells added                             at most 100        35          met
start cells removed                           0                  0           met
start cells moved                             0                  0           met
start cells resized                           (none planned)     0           \-
nets rerouted                                 at most 250        71          met
top setup slack, SS, function                 at least +13.0 ps  +16.249 ps  met
top setup slack, SS, shift                    at least +13.0 ps  +1179.8 ps  met
top hold slack, FF, function                  at least +6.0 ps   +8.943 ps   met
top hold slack, FF, shift                     at least +6.0 ps   +8.943 ps   met
============================================  =================  ==========  ======

The command counts fill apart. The script removes the 33,436 fill and
decap cells and places fill again after routing, 33,428 of them, and the
frozen table's placement item, which compares start cells, passed. The 35
cells are the four registers, 19 gates, two buffers of the clear's long
nets, two buffers on the request and acknowledge outputs and eight delay
cells.

The figures against release 1.1's top (R40) are listed below.

=========================  ===============  ===============
Figure                     Top, R40         ECO 1, R46
=========================  ===============  ===============
setup slack, SS            +16.248 ps       +16.249 ps
hold slack, FF             +8.943 ps        +8.943 ps
cell area                  3,694.5 um2      3,699.2 um2
placed cells               23,109           23,144
registers                  6,094            6,098
cells after synthesis      14,924           14,945
wire length                484,258 um       484,680 um
IR share at peak           1.35%            1.35%
power at peak, with SRAMs  293.409 mW       293.410 mW
crossings                  52               54
mutants, all and control   27/30, 17/20     27/30, 17/20
=========================  ===============  ===============

The mutant draw of the patched RTL named the same six survivors as
release 1.1's top (``runs/mutants.rst``). The deck ran on 200 of the
die's 999 windows, as for release 1.1's top.

The slack of each new or changed endpoint, from ``make eco1-paths`` on
R46's final database with the final extraction, is listed below: setup at
SS and hold at FF, each the worse of the two modes, with the mode that
gave it. Setup into the new registers is a ring clock path (10 ns).

==================================================  ==========  ========  ==========  ========
Endpoint                                            Setup (ps)  Mode      Hold (ps)   Mode
==================================================  ==========  ========  ==========  ========
``u_reg_node.clear_pending[0]/D``                   +5718.4     function  +28.1       shift
``u_reg_node.clear_pending[1]/D``                   +5705.5     function  +33.3       shift
``u_reg_node.clear_pending[0]/SI``                  +9876.9     shift     +16.1       function
``u_reg_node.clear_pending[1]/SI``                  +9846.9     function  +28.2       function
``u_reg_node.clear_shadow[0]/D``                    +9626.9     function  +30.4       function
``u_reg_node.clear_shadow[1]/D``                    +9624.4     shift     +33.8       function
``u_reg_node.clear_shadow[0]/SI``                   +9864.4     shift     +19.9       function
``u_reg_node.clear_shadow[1]/SI``                   +9858.6     function  +22.3       function
``u_reg_node.changed/D``                            +5673.9     function  +39.7       shift
``u_load_ingress.framing_error/D``                  +341.5      function  +37.6       shift
``u_bias_ingress.framing_error/D``                  +380.9      function  +33.3       shift
``u_reg_node.shadow[2]/SI`` (after the new stages)  +9864.9     shift     +20.5       function
``g_rows_sync[1].u_rows_sync.stage1/SI`` (same)     +9844.1     shift     +27.8       function
==================================================  ==========  ========  ==========  ========

Not checked in R46: the testbench of the change and the tests of the
mutant survivors were not yet part of the patch, so the bench ran the
release 1.1 runs only; the record check had no row.

5 Own checks on ECO 1's final databases (R47, commit a9bfa1a)
=============================================================

``make own-checks NUM_CORES=4`` ran on the partition's final databases and
ECO 1's top in 43 minutes 49 seconds, beside the whole run R46. Every
check read ECO 1's top: its netlist, DEF, SPEF and database, and the
hand-off SDC written from it.

::

    --- scan-shift: passed in 325 s
    --- reset-xcheck: passed in 3 s
    --- flat-timing: passed in 41 s
    --- clock-levels: FAILED in 9 s
    --- vt-share: passed in 2 s
    --- hold-classes: passed in 14 s
    --- idle-power: passed in 2001 s
    --- ir-drop: passed in 205 s
    --- drop-maps: passed in 17 s
    --- floorplan: passed in 12 s

Clock levels fails on the pending item alone (``stream port registers
1439 489.4 510.3 547.1 FAIL``, min, mean and max in ps at SS), as in
release 1.1. The figures are listed below beside release 1.1's (R41).

==================================  ===========================  ===========================
Check                               Release 1.1 (R41)            ECO 1 (R47)
==================================  ===========================  ===========================
scan shift, 20 chains               20 pass                      20 pass, top chains 1,522,
                                                                 1,524, 1,524 and 1,523
flat timing, function, SS / FF      setup +16.1, hold +8.7 ps    setup +16.1, hold +8.7 ps
flat timing, function, TT           setup +151.5, hold +18.7 ps  setup +151.5, hold +18.7 ps
flat timing, shift, SS / FF         setup +1175.8, hold +8.7 ps  setup +1174.5, hold +8.7 ps
flat timing, shift, TT              setup +1393.6, hold +18.6    setup +1392.6, hold +18.6 ps
stream port register insertion, SS  489 to 547 ps                489 to 547 ps (pending)
SLVT share, engine                  6.3%                         6.3%
hold cells, partition / top         878 / 2,469                  878 / 2,469 (and 8 new delay
                                                                 cells of ECO 1, named
                                                                 ``eco1_clear_*``)
engine idle / peak power            5.285 / 61.466 mW            5.286 / 61.467 mW
idle share of peak                  8.6%                         8.6%
static IR, function, VDD / VSS      1.80% / 1.90%                1.80% / 1.90%
static IR, shift, VDD / VSS         0.66% / 0.36%                0.66% / 0.36%
chain balance                       3.55%                        3.5%
floorplan and chains                16 pass                      16 pass on ECO 1's final DEF
==================================  ===========================  ===========================

The typical corner is now part of ``make flat-timing`` (``FLAT_CORNERS``),
and its figures equal the hand run of release 1.1. The hold class check
names the flow's hold cells (``hold<N>``), so ECO 1's eight delay cells
are not in its count. The reset X check's RTL run reads the patched RTL.
Not rerun: the abstract comparison, whose partition views did not
change (R41 stands).
