.. ============================================================================
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ============================================================================

==========================
Ionian-TAE design review
==========================

1 Method
========

The plan was reviewed twice before design work, each time against the
requirements and the plan alone, and its clock gating again when the top's
data registers were gated for release 1.1 (third review, against the
requirements and the changed Section 3.4 alone). Later reviews took one
change each, and the sixth took the spare-cell section of release 2.1
before the layout was signed off. The seventh took ECO 2 before its layout
was accepted, and the eighth the hold on the ``ROWS`` crossing of release
2.3. The reviews worked concrete cases through
the plan and kept only faults that they could show with a failing case.
The first review covered ordinary operation, limits and mode changes, and
budgets. The second covered the bias tile hand-over between heads, the
timing of ring settings and the port budgets. Every finding is listed
below with its severity, the fix now in the specification, and the test or
run that covers it. Testbench runs are named by their plusargs (for example
``test=workload``).

2 Findings
==========

The findings of the first review are listed below.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-01   Query q+2's gate beats overwrite the gate       serious    The output buffer takes the 32 gate values      ``test=gates``
       buffer while q is still being normalized, so                with the accumulators, sum and max
       every query but the last is gated wrongly
R-02   Tile 0 of each row filled after the key load    serious    The bias stream runs one tile ahead, also       ``test=workload`` (FIGURE row_cycles)
       pushes the row period to 133,174 (starting)                 across the row boundary
       and 134,198 cycles (ending)
R-03   A segment of 44 keys after one of 256 is        serious    Every row carries a header on both streams      ``test=mixed``
       counted with the old settings, so bias beats                with its mode, key count and query count
       land in the wrong head's buffer
R-04   A ring write of the key count during a row      serious    Row parameters travel in the header; ring       ``test=ring``
       wraps the key counter and the row never ends                settings are added to the header by the load
                                                                   ingress
R-05   An ending-node row of 1, 17 or 250 keys never   serious    The corner turn is written after each head's    ``test=ending``
       fills the corner-turn buffer, so every head                 last key, with zero bytes for missing keys
       stalls at query 0
R-06   A stream port completes a handshake on the      serious    ``s_load_tready``, ``s_bias_tready`` and         ``test=core_reset``
       edge after ``rst_n`` falls and the cleared                  ``m_res_tvalid`` fall with the reset
       logic drops the beat
R-07   The ring cannot refuse a word while its node    moderate   The interface specification states the edges    ``test=ring_reset``
       is in reset, so a word on the first edge                    that are dropped after ``ring_rst_n`` rises
       after release is lost silently
R-08   The kit's SRAM model ORs writes into the old    serious    The project's own model of the macro with       gate-level runs of every bench run;
       word and gives X after an idle cycle, so the                plain writes, and every read word taken into    ``test=workload`` over two rows
       second row's keys are corrupted in simulation               an enabled register
R-09   With the address issued six cycles ahead of a   moderate   The bias lead is defined once, in edges from    assertions ``bias_word_of_key`` and
       five-stage path, keys 15, 31 and so on take                 the address register to the byte-select         ``bias_byte_of_key``; random bias
       the next group's byte                                       register, and issued exactly that far ahead     in every run
R-10   ``s_load_tuser`` and ``m_res_tuser`` had no     minor      Widths of 4, 1 and 3 bits, with their fields    interface specification, Section 1
       width
R-11   Eight bias SRAMs in one column (336 um) did     serious    Tall partitions with each head's pair of bias   floorplan check (macro places,
       not fit a die of 255 um                                     SRAMs stacked beside them                       orientation, channels)
R-12   Four partition SRAMs in a row left the          serious    A 2 x 2 SRAM block in a tall partition, with    partition placement run and the
       datapath at 77 to 94% density                               utilization counted outside SRAMs, halos and    floorplan check's utilization
                                                                   the pin channel
R-13   The top's IR share could not be met with        serious    Shares of 0.5% in the partition and 1.9% in     sign-off ``ir`` at both levels and
       alternating bumps                                           the top, an M8 and M9 mesh, bumps modelled as   the project's IR script
                                                                   groups of source points
R-14   Sign-off IR at the run's average power reads    moderate   Power is taken over the workload's peak         sign-off ``power`` and ``ir`` with
       below the peak                                              window, marked by FIGURE lines                  that window
=====  ==============================================  =========  ==============================================  ====================================

The findings of the second review are listed below.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-15   With a slow result sink, head 0 finishes a      serious    ``bias_tile_valid`` is kept per head. It drops  ``test=slow_sink``
       tile while head 3 is still on it, starts the                on the head's ``bias_tile_done`` and rises
       next tile before the swap and reads the old                 again only after the swap
       tile's words
R-16   Back-to-back rows need not leave all heads      serious    The load ingress writes the current settings    ``test=ring``
       idle together, so a setting that waits for                  into every header that it forwards, and the
       idle can be held off for as long as traffic                 idle condition is removed
       lasts
R-17   Output budgets counted from the ``clk`` port    serious    Port budgets count from the mean clock          ``make clock-levels``; open at 449
       leave about 96 ps after twelve stages of                    arrival at the port registers, and the port     to 521 ps against 250 ps (pending
       clock insertion                                             registers sit on an early branch of the         row ``port_clock_insertion``)
                                                                   top's tree with an insertion limit
=====  ==============================================  =========  ==============================================  ====================================

The findings of the third review, on the gating of the top's data
registers (specification, Section 3.4), are listed below. None of them
was a fault of the design as built. Each rested on a point that the
changed section left open, and each is now stated there.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-18   A bias beat accepted while the engine waits     moderate   The section states that the corner-turn and     ``test=workload``, ``test=ending``
       for a row is lost if the bias write branch is              write gates open a cycle ahead of each beat
       enabled only by a row in progress                          or drain that loads them, whatever the row
R-19   A tready of the form "not full or popping"      moderate   ``s_bias_tready`` is ``ready_q``, high only     every bench run, random streams
       accepts a beat into an entry whose gate is                 while the entry at the write pointer is free    (``test=random``)
       closed
R-20   The merge gate's enable from ``res_valid`` had  moderate   ``res_valid`` is a partition register, and the  top sign-off ``slack`` (gating
       no budget against the gate's early clock                   section derives the path within the 640 ps      checks), ``make flat-timing``
                                                                  outside the partition
R-21   If the merge registers lost their own load      minor      The gate's enable is a superset there, and      ``test=slow_sink``
       enables, a captured beat would be overwritten              each register keeps its own load enable
       under back-pressure
R-22   The decoded beat's control fields were not      minor      They loaded with ``pop_data`` before as they    ``test=ending``, ``test=mixed``
       shown to load as before                                    do now
R-23   The new gates' test enables were not given,     minor      Every gate takes the top group's retimed        ``make scan-shift`` (20 chains)
       and a gate open at random in shift drops bits              ``scan_en``
R-24   The load wake costs a cycle at each of two      minor      The section counts one cycle at each ready      ``test=workload`` (FIGURE
       ready stages, not one cycle                                stage                                           row_cycles)
R-25   Results held back by ``m_res_tready`` keep the  minor      The idle statement names its conditions         ``make idle-power`` (workload idle
       merge gate open, against the idle statement                                                                window)
=====  ==============================================  =========  ==============================================  ====================================


The findings of the fourth review, on the framing error clear of ECO 1
(interface specification, Sections 5 and 6, and specification, Sections
3.1, 3.2 and 3.5), are listed below. The reviewer was given the
requirements and those sections only. None of the findings was a fault
of the RTL change, which already gave the outcome that each fix states.
Each was a case that the text gave wrongly or left open, and each is now
stated there.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-26   A handshake requested but not yet loaded takes  moderate   Section 5.4 gives the read-back edges for each  ``test=ring`` (clear cases)
       the clear early, so a read on the fourth edge              state of the handshake at the write: none,
       can return the cleared bit against the text                requested, or loaded
R-27   The sixth-edge figure disagreed with Section    moderate   The figures hold at the nominal clocks, where   ``test=ring`` (clear cases)
       5.2 and with the statement that each of four               only the two crossings into the core can take
       crossings may add a cycle                                  a cycle more
R-28   No read-back figure when the write meets a      moderate   Section 5.4 gives ninth edge at the latest,     ``test=ring`` (clear cases)
       handshake past its load                                    and Section 3.5 the edges of the handshake
R-29   Which of set and clear wins on ``changed`` on   moderate   Section 3.5 states that a write on the load     ``test=ring`` (clear cases)
       the load edge was not stated; the other way                edge sets ``changed`` again, so the next
       round leaves a clear pending with no handshake             handshake takes the clear
R-30   A handshake cut by a ring reset gives the core  moderate   Sections 5.4 and 6.2 state that the core takes  ``test=ring_reset``,
       the ring's reset values, against "keeps the                the reset values then, and that a clear also    ``test=ring`` (clear cases)
       settings until the next ring write"                        renews the core's settings
R-31   A ring reset on the edge of the shadow load     minor      The ring reset acts on the first ``ring_clk``   ``test=ring`` (clear cases)
       was left open                                              edge after ``ring_rst_n`` falls; a clear
                                                                  loaded before it is applied, one loaded on it
                                                                  is dropped, and ``shadow`` and
                                                                  ``clear_shadow`` take no reset
R-32   A short core reset in mid-handshake left the    minor      Section 6.1 states that the fetch waits until   ``test=core_reset``
       fetch's timing open                                        the acknowledge of the cut handshake has
                                                                  fallen
R-33   An error detected between the write and the     moderate   A table row states that such an error is        ``test=ring`` (clear cases)
       capture is cleared, and "taken" had three                  cleared, with the window, and the text uses
       meanings                                                   "loaded" (ring edge) and "applied" (``clk``
                                                                  edge) throughout
R-34   Section 5.3 renewed the settings after "each    minor      Section 5.3 names the writes that renew the     ``test=ring`` (clear cases)
       ring write", against a STATUS write of zeros               settings
       that has no effect
R-35   Wording: "stays set" for a bit that was 0,      minor      Reworded in Sections 5.4 and 3.5                none needed
       "returns 0" after a new error, the count of
       crossing signals, the request in "held until
       it falls"
R-36   ``ring_out`` idle words from the synchronous    minor      No change: ``ring_out`` is gated by the ring    ``test=ring_reset``
       reset's first edge only                                    reset directly, as Section 6.2 states
=====  ==============================================  =========  ==============================================  ====================================

The findings of the fifth review, on the 1,066.6 MHz speed grade
(specification, Sections 3.3 to 3.5, 5 and 6, and the edge count of the
testbench's STATUS clear run), are listed below. The reviewer was given
the requirements and those sections only, and worked a port path at the
new period, the boundary latencies, the idle and IR budgets, the two new
clock gates and the static scan inputs through them. None was a fault of
the RTL; several were statements that the text gave wrongly or left open.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-37   Section 5.1 counted the port budgets from the   major      Section 5.1 states that sign-off counts from    sign-off ``clocks`` (port skew),
       mean register arrival and, in the next lines,              the mean arrival, what the chip's tree must     ``make clock-levels``
       from the ``clk`` pin                                       then balance, and the 250 ps insertion as the
                                                                  requirements' pending item
R-38   The edge count took the nominal period, where   moderate   The comment states that ``clk_period_ns`` is    ``test=ring`` at 0.9375 and 1.0666
       the clock runs at 1.066 ns                                 measured between the last two edges, which it   ns (bench); bad input 0.952 ns
                                                                  is in the testbench
R-39   One time step apart suffices only without       moderate   Stated in the check's comment and in Section    bench netlist runs (sign-off
       cell delays                                                6.7; the bench's netlist runs are zero-delay    ``gatesim``), zero-delay
R-40   The ECO rechecked hold in function mode only    moderate   Both modes in one session gave the function     sign-off ``slack`` in shift at FF
                                                                  scenes the shift clocks (R85, R87); the top's
                                                                  hold margin covers the shift reference's 6 ps
                                                                  (Section 6.5), and sign-off times both modes
R-41   Partition closure cited a post-tree figure and  moderate   Section 6.2 cites the routed run (R62) and the  release run (README), sign-off
       one run number for two runs                                release run's figures; SRAM paths named as
                                                                  estimates
R-42   The idle share was assumed, not measured        moderate   Section 6.3 states that ``make idle-power``     ``make idle-power`` at 0.9375 ns
                                                                  measures it at TT from the workload run at
                                                                  0.9375 ns; SS leakage is outside that figure
R-43   Reset and four-state behaviour of the two new   moderate   Section 3.4 states that neither register        ``make reset-xcheck`` (RTL and
       gates were not stated                                      group has a reset, as before, and names the     both netlists)
                                                                  four-state reset check
R-44   The output word's old and new enables were not  moderate   Section 3.4 gives both enables and every        bench, all runs (``m_res`` beats
       compared, nor what ``m_res_tready`` reaches                register that ``m_res_tready`` reaches          checked by the scoreboard)
R-45   The gates' own enable and clock timing was not  moderate   Sign-off times the enables as gating checks     sign-off ``slack`` (gating) and
       budgeted                                                   and the output word's clock within the port     ``clocks`` (port skew)
                                                                  skew window; hold cells counted by class
R-46   "Scan inputs" could mean every scan input pin,  moderate   Section 3.3 names the 20 ports, the exact       ``exceptions`` of sign-off,
       and only the top's enable was asserted                     constraint, and the partitions' own retiming    assertion ``function_mode_no_shift``
                                                                  with ``scan_mode``                              (bad input R70)
R-47   Crossing bounds and MTBF at the new period      minor      Section 6.7: the bounds are one core period;    sign-off ``crossings``
                                                                  MTBF not computed
R-48   IR figures named no level or rail               minor      Section 6.4 names engine VDD and VSS; the       ``make ir-drop``, sign-off ``ir``
                                                                  README gives both levels and modes
R-49   The row period's clock was not stated           minor      Section 6.5: 132,110 cycles at 0.9375 ns        sign-off ``bench`` (workload)
R-50   Release or ECO was not stated                   minor      Section 6.5: release 2.0, built from the RTL    README, release section
=====  ==============================================  =========  ==============================================  ====================================

The findings of the sixth review, on the spare cells of release 2.1
(specification, Section 7), are listed below. The reviewer was given the
requirements, that section and the sections it refers to, read the cluster
content and the flow's settings, and worked three cases through it with
the nets and places of the layouts of run R107: a fix in the register
node, a fix of an enable compare in the partition's controller and a new
register with a synchronous reset. No timing was run for the cases.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-51   A fix that needs registers on ``ring_clk``      serious    A regular cluster within the radius of a        spare check, flop reach by clock
       found only the register node's extra cluster,              ``ring_clk`` register puts its second scan      (ring registers at most 15.1 um from
       three flip-flops about 70 um from some of the              flip-flop on ``ring_clk``: six spare            a ring spare, R112 layouts)
       node's ring registers                                      flip-flops on that clock (Section 7.3)
R-52   An edit on a spare is refused by the kept       moderate   Section 7.7 states that the step lifts and      rehearsal at both levels (sign-off
       dont_touch, and nothing said how the result                restores dont_touch, how the result is          ``frozen``), ``make
       is compared; the spare check would fail any                compared, that no spare gate goes on a clock    rehearsal-spares``
       fix                                                        net, and that the check takes the edit list
R-53   A ``ring_clk`` register built with the core     moderate   Section 7.5 names the reset of each domain and  top rehearsal (ring reset); no bench
       reset keeps running in a ring reset alone                  takes the nearest net of its tree with the      run of a fixed netlist
                                                                  needed polarity
R-54   ``AND2`` of the next value and the reset gives  minor      Section 7.5 gives the recipes in terms of       rehearsal edit lists (spare NAND
       ``QN`` = 1 in reset                                        ``QN``: a spare ``NAND2x1``, or ``SETN`` for    into a spare scan flip-flop)
                                                                  the asynchronous flip-flop
R-55   A spare spliced into a chain on another leaf    moderate   Section 7.6: splice on the spare's own leaf or  not rehearsed: the rehearsal joins
       or tree misses hold in shift, with no delay                tree, an ``HB4xp67`` in every cluster, hold at  no chain
       cell to hand                                               FF in both modes signed off after the change
R-56   The section gave no cost against release 2.0    minor      Section 7.7 gives cells, area, utilization,     own checks and sign-off runs of
                                                                  power, drop, tree and hold cells and slack      both levels (runs record)
=====  ==============================================  =========  ==============================================  ====================================

The review also noted, outside the section, that the first synchronizer
stage of STATUS bit 0 in the register node stands 57 um from its second
stage. Synchronizer MTBF is not computed (Section 6.7), so this stays an
open observation.

The findings of the seventh review, on ECO 2 (interface specification,
Sections 5 and 6, specification, Sections 7 and 8, and scan specification,
Section 2), are listed below. The reviewer worked the RTL patch by hand
and the edit list both by hand and with a script of the reviewer's own
that simulates the ring domain of release 2.1's final netlist and of ECO
2's final netlist, gate by gate and edge by edge, against a model of the
patched RTL. The script found every edit of the list, and no other change,
between the two netlists. It traced every existing net that the edits use,
and traced the four top chains from ``scan_in`` to ``scan_out``. The
sign-off run of ``tae_top_eco2``, the routing of the changed nets, the
derivation script and the testbench were not reviewed. Timing was taken
from the figures of ``make eco2-paths`` and not run again.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-57   Interface specification, Section 6.2, lists "a  minor      Section 6.2 names a write to ``STATUS`` with    ECO 2's cases of the ring run (a
       clear written to ``STATUS``" among the writes              bit 1 or 2 at 1, as Sections 5.3 to 5.5 do      write of 0x0008 starts no handshake)
       that start a settings handshake, but a write
       of 0x0008 clears bit 3 and starts none
       (``changed`` stays 0 in the RTL and in the
       final netlist)
R-58   Section 5.2 says that a write to an unused      minor      Section 5.2 reads "changes no other register",  ECO 2's cases of the ring run
       address changes no register, while from ECO 2              and its next sentence gives the address error   (writes at 0x06 and 0xFF)
       on it sets bit 3 of ``STATUS``
R-59   The table of specification Section 8.2 calls    minor      The table names both terms. The netlist needs   ``make eco2-equiv``
       ``_15190_`` the inverted read of ``STATUS``                no change, and every other entry of the table
       and ``_15036_`` the ring reset. ``_15190_``                is true as traced
       also holds the ring reset, and ``out_word[3]``
       reads 0 in reset only through that term.
       ``_15036_`` is the ring reset synchronizer's
       output, active low
R-60   Scan specification, Section 2.3, gives the      minor      The table is generated again from the final     ``make scan-shift`` (release 2.2's
       partition's inverter links from R41, with 10,              netlists of release 2.2: 29 links, 6, 8, 38     top, 20 chains), which finds each
       2, 30 and 6 inverters on chains 0 to 3, while              and 6 inverters                                 chain's length and polarity from the
       Section 2.2 (R122) gives 6, 8, 38 and 6 more                                                               netlist
       inversions than stages
=====  ==============================================  =========  ==============================================  ====================================

No fault of the RTL patch or of the edit list was found. The nets that the
edits use mean what the table of specification Section 8.2 states:
``_15030_`` is ``command_address[7:4]`` at 0, ``_15031_``, ``_15174_`` and
``_15178_`` are ``command_address`` bits 1 to 3, ``_15023_`` is
``execute``, ``_15024_`` is ``data_expected``, ``_15988_`` is the executed
write of ``STATUS``, ``net21`` is ``ring_in[3]`` and
``eco_hold_252_net12196`` is the former ``D`` of ``out_word[3]``, which is
0 whenever a read of ``STATUS`` executes. The cases below were worked on
the RTL patch and on the final netlist, and each gave the outcome that the
interface specification states.

=================================================  ==============================================================
Case                                               Outcome in the RTL patch and the final netlist
=================================================  ==============================================================
Read and write at 0x06 and at 0xFF                 Bit 3 is 1 after ``E0``, and the read returns 0
Reads and writes at 0x00 to 0x05, writes to        Bit 3 stays 0
``ID`` and ``ROWS``
Commands at 0x06, 0x80 and 0xFF with hop count     Bit 3 stays 0, and the words are passed on
1 or 31, or with done at 1
Set on ``E0``, read of ``STATUS`` on ``E2``        The read returns bit 3 at 1
Clear on ``E0``, set on ``E2``, read on ``E4``     0 after ``E0``, 1 after ``E2``, and the read returns 1
Set on ``E0``, clear on ``E2``, read on ``E4``     0 after ``E2``, and the read returns 0
Write of 0x0008 to ``STATUS``                      Bit 3 is 0 after ``E0``. Bits 1 and 2 are kept, and no
                                                   handshake starts
Writes of 0x0006 and 0xFFF7 to ``STATUS``          Bit 3 is kept, and the handshake starts
Write of 0x000E to ``STATUS``                      Bit 3 is 0 after ``E0``, and the handshake starts
Ring reset with the bit set, and a ring reset on   0 from the first ``ring_clk`` edge after ``ring_rst_n`` falls
``E0`` of a command at 0x07                        (``D`` is the AND with the synchronizer's output)
Core reset                                         Bit 3 is kept. No net of the core domain is in the support of
                                                   the new register, which has the 14 variables of Section 8.2
Reset polarity                                     ``D`` is 0 in ring reset, so ``QN`` is 1 and the bit reads 0
Read word of every address, 0x00 to 0xFF           Only the word of ``STATUS`` differs from release 2.1's, and
                                                   only in bit 3. Twenty runs of 600 random words showed no
                                                   difference from the patched RTL
Scan splice                                        ``command_address[1]`` (stage 1,501), the spare (1,502),
                                                   ``out_word[9]`` (1,503). ``SE`` is ``net3920``, the top
                                                   group's retimed enable, shared with both neighbours on
                                                   ``clknet_leaf_0__12770_``. Chain 2 has 1,524 stages and
                                                   1,524 inversions, so its output is true
Hold of the two new links                          +22.6 ps and +21.0 ps at FF in shift, between cells about
                                                   3 um apart on one leaf, so no delay cell is needed
=================================================  ==============================================================

The review ran after the first layout of ECO 2 had been routed (run
R121), because the metal-only step takes under a minute. Its findings
changed the documents alone. The sixth review's note on ``STATUS`` bit 0
was checked when the synchronizers were listed for the integration notes
(integration notes, Section 10): in release 2.1 the two stages of that
synchronizer stand 1.2 um apart, and the synchronizer with stages 54.6 um
apart is the core reset synchronizer.

The eighth review took the hold on the ``ROWS`` crossing (specification,
Section 3.5, and interface specification, Sections 5.2, 5.4, 6.1 and 7)
with the register node's RTL, against the requirements alone. It worked
resets close to a row's completion, resets in a row, ring resets, power-up
and every read edge through the RTL by hand, ran no simulation and read
no layout. Its findings and their fixes are listed below.

=====  ==============================================  =========  ==============================================  ====================================
Row    Failing case                                    Severity   Fix                                             Cover
=====  ==============================================  =========  ==============================================  ====================================
R-61   A row completes 15 ns before a core reset       major      The interface specification (Section 5.2)       Not simulated: the trials of
       (count n to n + 1 at 0.5 ns, to 0 at 15.5 ns,              states that the lag holds for a count that      ``test=rows_crossing`` reset from a
       ring edges every 10 ns). The sample of n + 1               stays unchanged until the second ``ring_clk``   count that has stood for 300 ns
       never equals the one before it, so reads go                edge after its change, and that a row
       from n to 0 and n + 1 is never read, while the             completed less than two ``ring_clk`` periods
       draft said every read returns the count before             before a core reset can be skipped, reads
       the reset or after it                                      going from the count before it to 0. The RTL
                                                                  is unchanged: every value read is a count the
                                                                  engine held
R-62   The specification bounded the skipped           document   "less than two ``ring_clk`` periods"            Section 3.5
       increment to a row completed "less than one
       ``ring_clk`` period" before the reset
R-63   The list of mixed samples for a change from 5   document   The list reads 1, 2, 3, 4, 6 or 7               Section 3.5
       to 0 left out 3 (Gray 010)
R-64   The rule for ``STATUS`` bits 0 to 2 named two   minor      Both specifications give the rule for any       ``test=ring`` (status clear run) for
       causes only, and gave no read edge, so a                   number of changed bits and any cause, edge by   the edges outside the window;
       verifier could not test it                                 edge: reads on the second edge or earlier old,  no run resolves a bit late there
       (a core reset with ``busy`` and both errors at             the third new unless the change fell in the
       1 changes three bits)                                      first edge's setup window, each bit then old
                                                                  or new, the fourth and later new
R-65   The argument that a mixed sample is never       document   Section 3.5 gives the reason that holds: a      ``test=rows_crossing`` with the
       taken rested on the count staying 0 for                    second change of several bits in the next       synchronizer model (``make
       "hundreds of ``clk`` cycles"; it holds without             edge's window would need a second core reset    rows-crossing``)
       it, and needs instead the bits' skew to stay               10 ns later with two rows between, and the
       below a ``ring_clk`` period                                crossing's paths are bounded to one ``clk``
                                                                  period (``set_max_delay 937.5``)
=====  ==============================================  =========  ==============================================  ====================================

Two further notes were left as they stand. The lag of Section 5.2 counts
from the change of the synchronized register in the core, which a port
does not show, as it did before this change. Section 5.4's figures assume
that no ``clk`` edge falls within a setup window at the nominal clocks,
which holds only for the testbench's phases, since the clocks are
asynchronous.
