.. ============================================================================
.. plan.rst
.. Ionian-TAE specification and implementation plan
.. ============================================================================

=============================
Ionian-TAE specification
=============================

1 Design
========

A change of the RTL needs a reason from a report, a review or a failing
test. The changes of the 1,066.6 MHz speed grade are listed in Section 6.

Ionian-TAE is the triangle attention engine of a protein-structure
accelerator. It computes gated triangle attention over one row of a pair
map at a time, for four heads of 32 channels, around the starting node or,
on the transposed map, around the ending node. The keys and values of up to
256 residues are held on chip. Longer rows are processed as key segments,
and every result carries its running max and running sum, so that the
vector unit can merge the segments.

The engine is one top level, ``tae_top``, with four instances
(``u_head0`` to ``u_head3``) of one hardened partition, ``tae_head``. Each
partition computes one head. The top holds the bias tile buffers, fans the
load stream out to the partitions, merges the head outputs and hosts the
register ring node. The engine is built in ASAP7 for 1,066.6 MHz at the
slow corner (SS, 0.63 V, 100 C), the speed grade of Section 6. Release 1.2
and earlier were built for 937.5 MHz.

The sizes are listed below. The first estimate was corrected to the
first synthesis at full size, in which the enabled registers (a flop and
a multiplexer each, since the kit has no enable flop) and the inverters
behind the kit's inverting flops take more cells than planned. The clock
gates of the load path (Section 3.4) then took the place of the gated
registers' hold multiplexers, about 2,000 cells in each partition and
3,000 in the top, and the gates of the top's bias and result registers
(Section 3.4) removed 1,300 more in the top, which gives the planned size
of the current netlist. The placed design adds the scan flops' growth,
the clock trees, repair and the hold buffers, 878 in each partition and
2,469 in the top (run R37). Release 1.0 had 3,133 and 7,083, of which the
scan links took 72% in the partition and 36% in the top, and the SRAM
inputs 9% and 4% (run R36). The chains are now reordered by clock leaf
after the tree (Section 3.3), and hold repair may use the kit's delay
cells.

=================  =========  ===============  ================  ===============  ==================  =========================
Item               Instances  First estimate   First synthesis   Synthesis, now   Placed, now         SRAMs
=================  =========  ===============  ================  ===============  ==================  =========================
``tae_head``       4          26,000 each      33,400 each       31,400 each      34,800 each         4 x ``fakeram_256x128``
``tae_top`` logic  1          12,000           19,100            14,900           23,100              8 x ``fakeram_256x128``
Engine                        116,000          152,500           140,400          162,400             24
=================  =========  ===============  ================  ===============  ==================  =========================

Placed counts are logic cells of the final layouts (run R37), without the
tap cells (1,919 in each partition and 5,426 in the top) and without fill
and decap cells.

The lane count ``LANES`` is 16. Only 8 and 16 divide the 32 channels, and
the throughput target of Section 2.2 holds only at 16.

Every SRAM is the kit's ``fakeram_256x128``: 256 words of 128 bits, one
read-write port, registered read, 16.72 x 84.0 um, pins on the left edge on
M4. It is placed unrotated or mirrored about the vertical axis, never
turned, since its M4 pins must be reached along M4. It has a typical timing
view only, so every timing figure that rests on it is an estimate and
carries the 10% derate of sign-off. The project simulates the macro with
its own model (plain writes, read data unknown on the cycle after a cycle
without a read), and every read word is taken into an enabled register.

2 Function
==========

2.1 Row sequence
----------------

A row is processed in three phases. The keys and values of the row are
written into the partitions' SRAMs. The queries are then streamed one at a
time with their gates, while the bias tiles for 16 queries at a time fill
the top's bias buffers. The last query then drains, and the next row's keys
are accepted as soon as the last query has made its last read of the key
and value SRAMs.

Every row starts with a header beat on the load stream and on the bias
stream. The header gives the row's mode, key count and query count
(Section 3 of the interface specification). The load ingress adds the
current register settings to the header that it forwards to the
partitions, so every row carries its own parameters and settings. A ring
write therefore takes effect for exactly the rows whose header passes the
load ingress after the new value has reached the core clock domain, and
never inside a row.

2.2 Throughput
--------------

With 16 lanes a partition consumes one key every two cycles (channels 0 to
15, then 16 to 31). The budget of a 256-residue row is derived below.

=====================================  ==============  =========================
Part of the row period                 Cycles          Note
=====================================  ==============  =========================
Queries, 256 x 256 keys x 2 cycles     131,072
Key and value load, 256 keys x 4       1,024           one load beat a cycle
First query's four beats               4
Pipeline fill, issue to result copy    about 20        Section 2.5
Row period, planned                    about 132,120
Target                                 133,000         ``bench_row_cycles``
=====================================  ==============  =========================

Rows of few keys are set by the result path instead. Each head's result
packet takes 34 cycles at the merge with the sink always ready, and the
heads send in turn, so a query takes at least 136 cycles whatever its key
count. Up to 64 keys this floor sets the rate, and from 80 keys on the key
loop of 2 nk cycles does: rows of 48 keys or fewer run at 136 cycles a
query, 64 keys at 137, 80 keys at 161, and 128 and 256 keys at 2 nk.

The margin of about 880 cycles allows no idle cycle between queries. The
query and gate registers are therefore double-buffered, and the next
query's beats are loaded while the current query runs. The bias stream
runs one tile ahead of the queries, also across a row boundary, so the
bias fill is never part of the row period.

2.3 Arithmetic
--------------

All query, key, value, gate and bias elements are INT8 (two's complement).
The settings are the score scale ``S`` (16-bit unsigned), the bias scale
``B`` (8-bit unsigned) and the gate enable. The softmax works in base 2,
with the running max kept as an integer exponent. ``>>>`` is an arithmetic
right shift (rounding toward minus infinity) and ``>>`` a logical one. For
query ``q`` and key ``j`` of a row the engine computes, exactly:

============  =====================================================  ==========
Quantity      Definition                                             Format
============  =====================================================  ==========
score         s = sum over c of q[c] * k[j][c], c = 0 to 31           21-bit signed
scaled score  x = ((s * S) >>> 16) + b[q][j] * B                     21-bit signed, 8 fraction bits
integer part  xi = x >>> 8                                           13-bit signed
fraction      xf = x & 255                                           8-bit unsigned
exponent      E(f) = round(2^(14 + f / 256)), f = 0 to 255             15-bit unsigned
============  =====================================================  ==========

The running state of a query is the max ``m`` (13-bit signed), the sum
``l`` (24-bit unsigned) and 32 accumulators ``acc[c]`` (32-bit signed). For
each key ``j`` in order, with ``sat(n) = min(n, 31)``:

============  =========================================================
Step          Key 0 / every later key
============  =========================================================
new max       m' = xi / m' = max(m, xi)
rise          r = 0 / r = m' - m
distance      d = m' - xi
weight        p = E(xf) >> sat(d)
sum           l = p / l = (l >> sat(r)) + p
accumulators  acc[c] = p * v[j][c] / acc[c] = (acc[c] >>> sat(r)) + p * v[j][c]
max           m = m'
============  =========================================================

``E(f)`` is rounded half up. ``E(0)`` is 16384 and ``E(255)`` is 32679.
The key that sets the final max has ``d = 0``, and no rise follows it, so
at the end of a query ``l`` is at least 16384 and below 2^23. ``p * v``
fits 23 bits, and 256 of them fit the 32-bit accumulators with no
overflow. No result is saturated inside the loop.

At the end of a query the output unit computes, for every channel:

=================  ===================================================  ===============
Quantity           Definition                                           Format
=================  ===================================================  ===============
reciprocal         R = floor(2^40 / l)                                  27-bit unsigned
normalized         o[c] = sat16((acc[c] * R) >>> 32)                    16-bit signed, 8 fraction bits
gate               G(g) = min(round(32768 / (1 + e^(-g / 16))), 32767)  15-bit unsigned
gated output       y[c] = (o[c] * G(g[c])) >>> 15, gate enabled         16-bit signed, 8 fraction bits
                   y[c] = o[c], gate disabled
=================  ===================================================  ===============

``sat16`` clamps to -32768 to 32767. ``G`` is rounded half up. A result
carries ``y[0..31]``, the final ``m`` and the final ``l``. The real weight
of a segment is ``l * 2^(m - 14)``, relative to the scale of ``x``, so the
vector unit merges two segments of the same query by weighting each
segment's ``y`` with its weight.

The reference model ``model/tae_model.py`` implements this section and the
stream formats of the interface specification bit for bit. It was written
from this section before the RTL.

2.4 Bias path
-------------

Each head has two bias buffers in the top. A buffer holds a tile of 16
queries by 256 keys (4,096 bytes, one SRAM). A word holds the bias of 16
keys of one query, at address ``qi * 16 + kg`` for query ``qi`` of the tile
and key group ``kg``. Byte ``i`` of the word belongs to key ``16 * kg + i``.
A partition reads one word every 32 cycles and selects one byte per key.

In starting-node mode a bias beat of 16 bytes is one word, and it is written
as it arrives. In ending-node mode a beat holds the 16 queries of one key,
and a 16 x 16 byte corner-turn buffer in the top collects 16 beats and
writes 16 words. After the last key of each head's tile the buffer is
written even when it holds fewer than 16 keys, with the unused key bytes
set to zero. The bias stream then runs at half rate, which takes 2,048
cycles for a tile of four heads against 8,192 cycles of use.

The bias read path has fixed stages, counted in clock edges from the edge
that loads the partition's bias address register:

=====  =================================================================
Edge   Register loaded
=====  =================================================================
0      partition bias address register (``bias_rd_addr``, ``bias_rd_en``)
1      SRAM address and read (registered read)
2      top read-data register, after the buffer select
3      partition bias word register
4      partition byte-select register (byte times ``B``)
5      scaled score ``x`` (the score adder)
=====  =================================================================

The bias lead is therefore 4 edges from the address register to the
byte-select register, which is the adder's bias input, and the adder takes
the byte on edge 5. The partition issues the address of a key group's word
so that the byte-select register holds the byte of each key exactly when
that key's scaled score is formed. This meets the requirement that a word
reaches the adder at most six cycles after its address issues. A testbench
assertion checks that the byte at the adder belongs to the key at the
adder.

Both buffers of all heads swap together. The swap happens when the fill
buffers hold a complete tile and every head has released the tile that it
was reading. A head that finishes a tile raises ``bias_tile_done`` for one
cycle. Its ``bias_tile_valid`` then stays low until the swap, so a head
that reaches the next tile early waits for the swap and never reads the old
tile again. The read-data select of each head is registered with the read,
so a swap on the edge after a head's last read never changes that read's
data.

2.5 Partition pipeline
----------------------

The partition runs one query against all keys of the row, one key every
two cycles, with channels 0 to 15 in the first cycle (half A) and 16 to 31
in the second (half B). The stages are counted in edges from the edge that
loads the key's half-A SRAM address.

=====  =====================  ==============================================
Edge   Unit                   Register loaded
=====  =====================  ==============================================
0      ``head_ctrl``          key address; K low read on edge 1, K high on 2
1      SRAM                   K-low read
2      ``score_unit``         key word register (enabled)
3      ``score_unit``         16 INT8 products
4      ``score_unit``         four sums of four products
5      ``score_unit``         half sum (half A; half B on edge 6)
7      ``score_unit``         score ``s``, sum of both halves
8      ``score_unit``         partial products of ``s * S``
9      ``score_unit``         ``(s * S) >>> 16``
10     ``score_unit``         scaled score ``x`` (bias added)
11     ``softmax_unit``       new max ``m'``, ``d``, ``r`` (one-cycle loop)
12     ``softmax_unit``       ``E(xf)``
13     ``softmax_unit``       weight ``p``; running sum ``l``
14     ``value_acc``          16 products ``p * v`` (half A; half B on 15)
15     ``value_acc``          accumulators of half A (half B on 16)
=====  =====================  ==============================================

The value address registers are loaded on edges 11 (V low) and 12 (V
high), the SRAMs read on edges 12 and 13, and the value words are
registered on edges 13 and 14. The bias address of a key group is loaded
on edge 5 of the group's first key, which puts each key's byte into the
byte-select register on that key's edge 9. The running-max compare and
select is a loop of one cycle: ``m'`` is formed from the registered ``m``
and the incoming ``xi`` in one clock cycle.

At the end of a query, ``m``, ``l``, the accumulators and the query's 32
gate values are copied toward the output buffer, each on the edge after
its own last update for that query, while the first key of the next query
follows with no gap. The copies are made on edge 12 of the last key (``m``, the gates and the
query's tags), edge 14 (``l``) and edges 16 and 17 (the two halves of the
accumulators). The output unit computes the reciprocal by restoring
division (27 quotient bits, one a cycle), then normalizes and gates the 32
channels in four groups of eight through a six-stage pipeline, and sends
the five result beats. It releases the output buffer about 85 cycles after
``l`` is copied, well inside the 512 cycles of a 256-key query.

A query starts only when its query and gate beats are loaded, its bias tile
is valid (first query of a tile), and the output buffer can take the
result of the query that ends before it. Once started, a query runs to its
end with no stall, which keeps the bias lead and the key stream aligned.
With short rows or a slow result sink a query can end while the buffer is
still full and no later query has started. Its result then waits in the
unit registers with its slot held, and is copied as a whole when the
buffer is released. No query starts before that copy.

A head that starts the last query of a tile holds off the next tile's
first query. ``bias_tile_done`` pulses on the edge after that query's last
bias address, and the hold ends on the fourth edge after the pulse, when
the top has already dropped ``bias_tile_valid`` for this head. The next
tile's first query then starts once ``bias_tile_valid`` is seen at 1.

2.6 Top units
-------------

==================  =========================================================
Unit                Function
==================  =========================================================
``load_ingress``    Register slice and skid buffer at the north edge, beat
                    decode, settings added to the header, registered fan-out
                    down the spine with a handshake per head
``bias_ingress``    Register slice, corner-turn buffer, write addressing,
                    tile state and swap
``bias_store``      Eight SRAM wrappers, two per head, read-data register
                    after the buffer select
``result_merge``    Takes each query's results from the four heads in head
                    order and sends them on the result stream
``reg_node``        Register ring node in the ring clock domain, settings
                    and status crossing to the core clock
``clock_reset``     Reset synchronizers, scan clock multiplexers and scan
                    enable retiming
==================  =========================================================

3 Clocks, resets and test
=========================

3.1 Clocks
----------

The engine has three asynchronous clock groups. The core clock is one
eighth of the 8,533 MT/s LPDDR5X rate (Section 6.1).

==================  ============  ==========  ========  ======================
Clock               Port          Period      Mode      Registers
==================  ============  ==========  ========  ======================
``clk``             ``clk``       0.9375 ns   func      datapath, top and heads
``ring_clk``        ``ring_clk``  10 ns       func      register ring node
``scan_clk_top``    own port      10 ns, 0    shift     every top register
``scan_clk_h0..3``  own ports     10 ns, 2,   shift     partitions 0 to 3
                                  4, 6, 8 ns
==================  ============  ==========  ========  ======================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. Each
partition has one clock pin, fed by a clock multiplexer in the top that
selects ``clk`` in function and the partition's scan clock while
``scan_mode`` is 1. The top's core and ring registers have their own
multiplexers to ``scan_clk_top``.

3.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously and released through a two-stage synchronizer in
its domain. All other registers have synchronous resets, because the kit's
scan flip-flops have no asynchronous reset. The partitions take the core
reset as a registered synchronous input. The behaviour of each reset alone
is specified in the interface specification.

3.3 Scan
--------

The scan groups are the top and the four partitions. In shift mode each
group is clocked by its own scan clock, with rising edges 2 ns apart. The
margin over the required 1.5 ns covers the difference in insertion delay
between groups. There are 20 chains, four per group, with all lengths
within 5% of each other. Each chain is stitched by location after global
placement and reordered by clock leaf once the tree is built, keeping its
ends, so that neighbouring stages share a leaf. A chain that crosses
groups runs from a later phase to an earlier one, so the receiving group
samples before the sending group shifts, and such a crossing is timed as
an ordinary path. Scan enable
is retimed once in the top group and once in each partition, on that
group's own clock, and each retiming register takes ``scan_en`` AND
``scan_mode``, so the retimed enable is 0 in function mode and no path
from it is timed there. The SRAM chip enables are forced low while ``scan_mode``
is 1, and every clock gate takes the group's retimed ``scan_en`` on its
test enable.

In function mode no scan flop selects its scan input, so the 20 scan
input ports are static there. The function mode's constraints bound the
paths from these ports to two core periods (``set_max_delay 1875
-ignore_clock_latency``) with no hold check. Read flat, the path from
``scan_in[18]`` into ``u_head3`` takes 1,040 ps at SS, which one period
did not hold (R94). Every other scan link, those
that cross groups included, keeps its checks in both modes. The assertion
``function_mode_no_shift`` checks in every bench run that the top's
retimed enable is 0 once ``scan_mode`` has been 0 for one edge. Each
partition retimes that enable again with ``scan_mode`` in the same form,
so its own enable is 0 one edge later. The hold delay that shift needs on
the scan inputs then costs no slack in function mode (Section 6.2).

3.4 Clock gating
----------------

Each partition gates the clock of its datapath (score, softmax, value and
output units) with one gate near the root of each branch. A branch is
enabled while the head has a row in progress or a result to send. The
top's corner-turn buffer and bias write registers are each behind a gate
whose enable is registered one cycle ahead from the beat or the drain
that loads them (a shifted key, a written beat, a padded or drained
column), so they load on exactly the edges that need them, whether or not
a row has started.

The load path is gated by the stream's valid. The load ingress of the top
and the load interface of each partition hold ``tready`` (``load_ready``)
low while their stream is idle, and raise it on the edge after ``tvalid``
(``load_valid``) is seen, keeping it up for four cycles after the last
valid cycle. The input registers (the ingress FIFO entries and the
partition's input register) are behind a gate that opens with ready, so no
port input reaches a gate enable. The ingress's two pair registers and each
partition's query and gate slots are behind gates that open only for the
beat that writes them. Control registers stay on the ungated branch. The
wake costs one cycle at each of the two ready stages, the ingress and the
partition's load interface, at the first beat after an idle stream.

The top's other data registers load only on the cycles given below, and
each group is behind a gate whose enable, formed in the same cycle, is the
group's load condition. Where the enable covers more cycles than the
loads (the result merge), each register keeps its own load enable behind
the gate. Every such register therefore changes on exactly the edges on
which it changed as an enabled register, and the ports see the same
cycles as before. No port input reaches these enables, and every gate
takes the top group's retimed ``scan_en`` on its test enable
(Section 3.3).

=====================================  =====================================  ==========================================
Gate                                   Registers                              Enable
=====================================  =====================================  ==========================================
``u_bias_store.g_read[h]``             ``bias_rd_data[h]``, 128 each          ``read_issued[h]``, the registered read
(``u_read_clock_gate``, one a head)                                           enable of head ``h``
``u_bias_ingress.g_entry[e]``          ``fifo_data[e]``, ``fifo_header[e]``,  ``ready_q`` and the write pointer at ``e``
(``u_entry_clock_gate``, two)          ``fifo_last[e]``                       (both registers)
``u_bias_ingress.u_beat_clock_gate``   ``d_data`` and the decoded beat        ``pop_data``, a data beat leaving the FIFO
                                       (``d_write`` to ``d_tile_last``)
``u_result_merge.u_merge_clock_gate``  ``capture_*``, ``next_*``,             a transfer from a head (``res_valid`` and
                                       ``out_data``                           ``res_ready``), a captured beat, or a beat
                                                                              in the next slot
=====================================  =====================================  ==========================================

The bias FIFO's ``s_bias_tready`` is ``ready_q`` (with the core reset),
a register that is high only while the entry at the write pointer is free,
so a beat is accepted only on a cycle in which that entry's gate is open.
The decoded beat (``d_write`` to ``d_tile_last``) loaded with ``pop_data``
before, as it does now. ``d_data`` was copied on every edge before and now
loads only with a data beat. It is read only in the cycle after a data
beat (``d_valid``), by the corner-turn column and by the write data
register, whose gate opens on that cycle for a written beat and otherwise
takes the drained row, so no output changes.

The result merge's gate used to take a registered enable that also opened
on every ready pulse, which repeats every other cycle while no head has a
result. Its enable is now formed in the cycle itself, from the partitions'
``res_valid`` pins, the merge's ``res_ready`` registers and its two valid
flags. ``res_valid`` comes straight from a partition register, and the
partition's budgets (Section 5.1) keep 640 ps of the period outside the
partition, in which the top's wire, three gates and the gate's setup of
about 70 ps at SS must fit, less the time by which the gate's clock pin
arrives ahead of the registers (about one tree level). The top's sign-off
times this as a gating check, and flat timing times it across the
boundary.

While the engine waits for a row with its results drained and no bias
beat arriving, only the bias FIFO entry at the write pointer of these
gates opens, on every cycle that bias ready is high. Results held back by
``m_res_tready`` keep the merge's gate open until they leave.

Two gates came with the speed grade (Section 6.2). The result stream's
output word used to load on the merge's gate under the enables ``out_free
& next_valid`` (from the next slot) and ``out_free & capture_valid`` (from
the capture register). It now loads on a gate of its own enabled by
``out_free & (next_valid | capture_valid)``, and takes the next slot's beat
when ``next_valid`` is 1, so it loads the same value on the same edges.
``m_res_tready`` now reaches that gate's enable, the free-running valid,
``tlast`` and ``tuser`` registers, and the row counter one cycle behind the
port, and none of the 128 data selects. The settings registers of the
register node load on a gate enabled by the capture of Section 3.5, on the
edges on which their enable used to select the shadow. Neither group of
registers has a reset, before or now. Each gate's test enable is the top's
retimed scan enable, as for the other gates, and the four-state reset
check (``make reset-xcheck``) covers both gates from reset.

3.5 Settings and status crossing
--------------------------------

The register node crosses between ``ring_clk`` and ``clk`` by the signals
listed below. Every synchronizer has two stages.

==================  =========================  =====================================================
Signal              Direction                  Scheme
==================  =========================  =====================================================
``changed``         ring to core               level, set by a settings write or a clear, cleared by
                                               the shadow load
``request_core``    core to ring               level, held until the acknowledge is seen
``acknowledge``     ring to core               level, follows the synchronized request
``shadow``,         ring to core               held data, loaded when the request is seen and held
``clear_shadow``                               until the request falls, captured on the acknowledge
``status_core``     core to ring               levels, one synchronizer a bit
``rows_gray_core``  core to ring               row count in Gray code, one synchronizer a bit, taken
                                               only when two successive samples agree
==================  =========================  =====================================================

A handshake runs as follows. The core raises ``request_core`` when a fetch
is needed (after a core reset) or ``changed`` is seen, and the previous
acknowledge has fallen. The ring domain loads the shadow and raises
``acknowledge`` on the edge after it sees the request. The core captures
the shadow on the edge on which it sees the acknowledge and drops the
request on the same edge. The settings registers load on a clock gated by
that capture, so that their data pins carry the crossing alone. The ring domain drops ``acknowledge`` on the
edge after it sees the request fall, and the core may request again once
it sees the acknowledge low. At the nominal clocks, with the write on ring
edge ``E0``, the load falls on ``E3``, the capture on the third or fourth
``clk`` edge after ``E3``, the acknowledge falls on ``E6``, and a new
request is loaded on ``E9`` at the earliest.

From ECO 1 on, a write to ``STATUS`` with bit 1 or 2 set clears the framing
errors (interface specification, Section 5.4). The clear adds no crossing
of its own: ``clear_shadow`` is two more bits of the held data. The write
sets ``clear_pending`` in the ring domain and sets ``changed``. The shadow
load copies ``clear_pending`` into ``clear_shadow`` and empties it on the
same edge, so that each clear enters exactly one copy. A write on the edge
of a load sets ``clear_pending`` and ``changed`` again, so its clear waits
for the next request, which ``changed`` starts. The core forms the clear
as the capture condition and'ed with ``clear_shadow``, so it lasts one
``clk`` cycle, and each ingress computes its error bit as the old bit
without the clear, or'ed with the error found on that edge.
``clear_pending`` takes the ring reset, and ``shadow`` and
``clear_shadow`` take no reset.

The change adds four flip-flops (``clear_pending`` and ``clear_shadow``,
two bits each) in the ring domain and no port. They are scan flip-flops
on two of the top group's chains, as the other ring registers are.

``ROWS`` crosses in Gray code, so that a completed row changes one bit of
the synchronized word. A core reset returns the count to 0 on one ``clk``
edge (the second after ``rst_n`` falls), which changes every set bit of
the Gray word at once. If that edge falls within the synchronizers' setup
window of a ``ring_clk`` edge, each first stage resolves to its bit's old
or new value on its own, and the sample of that edge is a mix, such as 1,
2, 3, 4, 6 or 7 for a change from 5 to 0. The ring domain therefore keeps
the previous sample (``rows_gray_previous``) and the count that it took
last (``rows_gray_kept``), and a read takes the sample only when it equals
the previous one, else the kept count.

A mixed sample is never taken, because it would need a second change of
several bits in the window of the next ``ring_clk`` edge, that is a second
core reset 10 ns after the first with at least two rows completed between
them. Every other change between two samples is a single-bit step, so of
two equal successive samples at least one is a count that the engine held.
The crossing paths are bounded to one ``clk`` period
(``set_max_delay 937.5``), so the skew between the bits stays far below a
``ring_clk`` period. The registers take no reset: after power-up or scan
they hold the synchronized count three ``ring_clk`` edges after it is
defined, before the first read that a ring reset allows.

A sample that differs from the one before it is taken one edge later, so
a change reaches a read one ``ring_clk`` edge later than a plain two-stage
crossing would give: on the fourth edge after the change, or on the fifth
when the change falls within the setup window (interface specification,
Section 5.2). This holds for a count that stays unchanged until the second
``ring_clk`` edge after its change. Rows complete at least 136 ``clk``
cycles apart (Section 2.2), so only a core reset can follow a change that
closely. A row completed less than two ``ring_clk`` periods before a core
reset can therefore be skipped, and reads then go from the count before
that row to 0. The hold adds 32 ring-domain flip-flops, which are scan
flip-flops of the top group like the other ring registers.

The three ``STATUS`` bits from the core (``busy`` and the two framing
errors) are three one-bit values, each on its own synchronizer. When
several of them change on one ``clk`` edge, for any cause (a core reset, a
clear of both framing errors, errors detected together, ``busy`` rising
with an error), each read returns each bit's old or new value: reads whose
data words arrive on the second ``ring_clk`` edge after the change or
earlier return every bit old, a read on the third edge returns every bit
new unless the change fell within the setup window of the first edge, in
which case each bit is old or new on its own, and reads from the fourth
edge on return every bit new. No hold of the ``ROWS`` kind is applied to
them, since it would move the first read that returns a clear from
``E6`` to ``E7`` (interface specification, Section 5.4), which the status
clear run checks.

4 Floorplan
===========

4.1 Top
-------

The top is a north-south spine with two partitions on each side: head 0
north-west, head 1 north-east, head 2 south-west and head 3 south-east.
The western copies are mirrored about the vertical axis, so that the pin
edge of every partition faces the spine. The channel between the two
partitions on one side is at most 12 um.

The eight bias SRAMs stand in the spine in two columns of four, each
head's pair stacked beside that head's partition. The macro's pins lie on
its west edge when unrotated, so the west column is placed unrotated with
its pins facing heads 0 and 2, and the east column is mirrored to face
heads 1 and 3. A logic strip between each column and its partitions holds
the bias read registers and the load fan-out registers. The load ingress sits at the north end of
the spine under the stream pins, and the result merge at the south end.
The ring and scan pins enter on the west edge. The top routes on M1 to M7
and crosses the partitions on M7 only. M8 and M9 carry power.

4.2 Partition
-------------

The four SRAMs form a 2 x 2 block at the edge opposite the pins, with their
pins facing the datapath. K low and K high are placed nearest the score
lanes, V low and V high nearest the value lanes. The load and bias input
registers lie along the pin edge. The partition routes on M1 to M6, with a
standard-cell utilization of 54%, counted over the core outside the SRAMs,
their halos and the pin channel.

4.3 Power grid
--------------

Supply enters at alternating VDD and VSS bumps on a 50 um grid over the
whole block, so each rail has half the bumps. The top carries a mesh on M8
and M9 from those bumps, and M7 straps down to the partitions' power pins
on M6. Each partition has M1 rails, M2 and M5 straps, and M6 straps that
are its power pins. The SRAMs' M4 supply pins are reached by M5 straps.

5 Budgets
=========

5.1 Timing
----------

All targets apply at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
The top's port budgets are given below. They count from the mean clock
arrival at the port registers.

==================  ===========  ============  =====================
Ports               Input delay  Output delay  Clock
==================  ===========  ============  =====================
``s_load_*``        430 ps       430 ps        ``clk``
``s_bias_*``        580 ps       580 ps        ``clk``
``m_res_*``         480 ps       480 ps        ``clk``
``ring_*``          4.0 ns       4.0 ns        ``ring_clk``
every port, shift   4.0 ns       4.0 ns        the group's scan clock
==================  ===========  ============  =====================

Sign-off times the budgets from the port registers' mean clock arrival,
so the insertion delay of the top's tree does not enter them there. The
chip's tree must then deliver ``clk`` to the engine's port registers at
the same time as to the logic on the other side of each stream. Counted
from the ``clk`` pin instead, the budgets are met only if the clock
reaches the port registers early. For ``s_bias_tready``, 937.5 - 580 - 30
= 327 ps remain for the clock insertion delay, the register, the reset
gate and the port buffer. The requirements therefore ask for an insertion
delay of at most 250 ps at SS at the stream port registers, which leaves
77 ps for the register and the port logic. The engine does not meet that
insertion delay (``signoff/pending``), and the integration notes give the
measured figure.

Every partition port is registered on the partition's side. The partition
budgets give 640 ps of the period to the top's wires on the load and bias
paths, as in release 1.2, so that the top's side of the boundary keeps
its length. A partition input or output may use 937.5 - 640 - 30 = 267 ps
inside the partition.

5.2 IR drop
-----------

The static drop limit is 3% per rail at 1.25 times peak power, in function
and in shift. Sign-off measures each level at the power of the workload
window in which four heads compute while the next bias tile fills. The
limit at that power is 3% / 1.25 = 2.4%, shared as 0.5% inside a partition
and 1.9% in the top's grid, because the two drops add. SRAMs count 8.0 mW
while read or written and 0.3 mW while idle, and are idle in shift.

6 Speed grade
=============

6.1 Period
----------

The accelerator's next product runs its LPDDR5X at 8,533 MT/s, and the
core clock stays one eighth of that rate, 1,066.6 MHz. Its period of
0.93756 ns is rounded down to 0.9375 ns, which the limits of both levels
hold in function mode. The grade keeps every other target of the
requirements: ring and scan shift at 100 MHz, the three clocks
asynchronous, 30 ps of setup and 8 ps of hold uncertainty, 5% OCV, the
port delays in ns as they stand, the 24 SRAMs, ports, pin sides, outline
goals and floorplan arrangement of release 1.2. The requirements' 937.5
MHz is met with the faster period. The grade adds targets of its own:
10 ps of setup slack at SS and 5 ps of hold slack at FF at each level and
flat, in both modes, and at most 1,550 hold buffers in a partition and
3,550 in the top.

The period is 129 ps shorter, and each port budget keeps its length, so
the internal share of every port path shrinks by 129 ps. For
``s_load_*`` 937.5 - 430 - 30 = 477 ps remain, for ``s_bias_*`` 327 ps,
and for ``m_res_*`` 427 ps, before the setup time and the clock's offset
from the port budgets' reference register.

6.2 Path classes and fixes
--------------------------

Release 1.2's final layouts, timed flat at 0.9375 ns at SS with the final
extraction (run R61), miss setup on 3,249 endpoints, by 113 ps at worst.
At FF and in shift every check passes, with the same hold slack as at
1.0666 ns. The table below classes each failing endpoint by its worst
path, in the order given, and names the fix of each class.

=========  =========  ========  ==============================================  ==========================================
Class      Endpoints  Worst     Paths                                           Fix
=========  =========  ========  ==============================================  ==========================================
port       377        -113 ps   ``s_bias_tdata`` (229), ``m_res_tready``        constraints read after the wire estimates;
                                (132), ``s_load_tvalid``, ``scan_in`` into      output word gate; scan inputs static in
                                the partitions; two to five hold cells each     function mode; timing ECO
boundary   0          -         -                                               -
SRAM       0          -         -                                               -
clock      0          -         -                                               port register skew, Section 6.6
wire       584        -110 ps   partition ``u_out`` quotient (fanout 38),       cell choice and repair at the new period
                                ``u_ctrl`` key-valid enables into ``u_value``
unit       700        -111 ps   partition score scale multiply (``s_r`` to      cell choice at the new period; settings
                                ``pp_hi``), ``u_out`` products, softmax;        capture gate
                                top settings capture (11, -110 ps)
depth      1588       -108 ps   partition softmax weight into the value         cell choice at the new period
                                products, ``u_ctrl`` into ``u_value``
=========  =========  ========  ==============================================  ==========================================

A path is a port path if it starts or ends at a top port, a boundary
path if it crosses a partition pin, an SRAM path if an SRAM starts or ends
it, and a clock path if the capture clock arrives more than 100 ps before
the launch clock. A wire path has at least 20% of its delay in wires or a
net of fanout 32 or more on it. A unit path starts and ends in one module
instance, and a depth path joins two. Each bias data bit enters both
entries of the bias ingress's input buffer, which is why ``s_bias_tdata``
has 229 failing endpoints for 128 bits. SRAM paths rest on the macro's
typical-only view with its 10% derate, so their slack is an estimate.

The partition's classes are logic that release 1.2 had mapped for 1.0666
ns with 6.9% SLVT cells. Synthesized and repaired at the new period, with
the same RTL, the partition routes with setup met (run R62) and uses
10.6% SLVT cells, so its fix lies in cell choice. No pipeline stage was
added, since none of these paths missed by more than the faster cells give
back. The final figures of both levels are those of the release run
(README).

The top's misses were of two kinds. The settings capture and the result
ready input drove wide enables (25 and 128 registers) whose multiplexers
also carried the hold cells that shift mode needs on the same data pins.
Both now load on clock gates of their own (Section 3.4). The other port
paths carried hold cells sized while the flow read the port budgets'
reference register from a tree without wires, which sign-off, reading the
SDC with its wires in, placed up to 60 ps later (R67). The flow now
estimates the wires before it reads the constraints after the tree and at
global routing. The scan inputs carry about 440 ps of hold cells at SS for
shift into the partitions, behind 300 ps of wire from the west edge to the
eastern partitions. They are static in function mode (Section 3.3), and
keep their shift budgets and hold checks. The last misses, on a few bias
inputs, are closed by the timing ECO of Section 6.5.

6.3 Threshold voltage
---------------------

SLVT cells may make up at most 32% of the cells. Synthesis and repair
choose among LVT, RVT and SLVT by slack, and the clock trees use SLVT
buffers as before. The grade expects about 11% SLVT cells in each
partition and less in the top. The idle limit of 15% of full-load
standard-cell power includes the SLVT leakage. The power check measures it
at TT, the sign-off command's power corner, from the workload run at
0.9375 ns. Leakage at SS and 100 C is several times higher and is not part
of that figure.

6.4 Power and IR drop
---------------------

Dynamic power scales with the clock, 1.138 times release 1.2's. An SRAM
read costs the same energy, so a bias or key and value SRAM counts 8.0 mW
while read (7 mW times 1,066.6 / 937.5, rounded up). Its idle power is
taken as leakage and stays at 0.3 mW. These figures serve the sign-off
configurations and the own IR and power checks. Release 1.2's engine drops
of 1.80% (VDD) and 1.90% (VSS) in function mode at 1.25 times peak scale
to about 2.1% and 2.2% against the limit of 3%. Shift mode runs at 100 MHz
as before. The measured drops of both levels and modes are in the README.

6.5 Latency, cycles and the timing ECO
--------------------------------------

No RTL change of the grade moves a register's value on any edge, so the
running-max compare and select stays in one cycle, a bias word reaches the
score adder five edges after its address (Section 2.4), and the interface
specification is unchanged. A 256-residue row takes 132,110 cycles in the
workload run at 0.9375 ns, against 133,000. The grade is a release of its
own (release 2.0), built from the RTL, not an ECO.

The routed database of each level passes through a timing ECO before the
final stage. It extracts the routes, reads the function mode's constraints
with the wires in, and on each path under 15 ps of setup slack at SS steps
a hold cell down one size or moves another cell to SLVT, where hold at FF
keeps its margin (10 ps in the partition, 16 ps in the top). A hold cell
of the smallest size that is still on such a path is taken out where
every pin it fed keeps the hold margin without it. An endpoint under the
hold margin with more than 100 ps of setup slack gets a delay cell at its
pin, which stays only where the endpoint keeps the setup margin and gains
hold. The changed cells are legalised in place and their nets routed
again. The session holds the function mode alone, so the top's
margin covers the 6 ps by which the shift mode's input reference stood
later than the function mode's (R84). Sign-off times both modes.

6.6 Port register skew
----------------------

Sign-off holds the registers on port paths within 5% of the period of
their mean clock arrival, 46.9 ps at the new period. After the top's tree
the port registers of leaves more than 15 ps early get a buffer of their
own after the leaf, and the leaf buffers of registers more than 30 ps late
and the buffers above them take the strongest tree buffer, or the leaf is
fed one level higher, wherever that leaves fewer port registers more than
40 ps from the mean (R84).

6.7 Not analysed
----------------

The crossing bounds between ``clk`` and ``ring_clk`` are one core period
(0.9375 ns), and the settings and clear words settle within them at
sign-off. Synchronizer MTBF at the new period was not computed. The
bench's netlist runs are zero-delay, so the STATUS clear run's edge count
was not checked with cell delays.

7 Spare cells
=============

7.1 Purpose
-----------

Both levels carry spare cells, so that a late fix of the logic can be
made in the metal layers alone. The spares are not part of the RTL or of
the synthesized netlist, which stay those of release 2.0. The layout flow
creates them after global placement and before the clock tree, in
clusters of fixed content, and every later stage keeps them. A fix
reconnects spares to existing nets and routes the changed nets again,
which leaves every cell, its place and the fill unchanged.

7.2 Cluster content
-------------------

The content of a cluster follows from the cells that release 2.0's final
netlists use in control logic. The count takes the fan-in cones of the
registers of at most 16 bits outside the score, softmax and value units
and the output unit's divide and merge pipeline, back to the nearest
register, clock gate, SRAM or port: 338 registers and 1,548 cells in the
partition, 380 registers and 2,134 cells in the top
(``scripts/spare_mix.py``). The largest shares are the scan flip-flop
``SDFHx1`` (18% and 16%), ``INVx1`` (18% and 16%), ``AO32x1`` (10% and
9%) and ``AND2x2`` (7% and 4%). Hold delay cells make up 5% of the
partition's cones and 10% of the top's. A cluster holds the 20 cells
listed below, all of them LVT like the registers.

===================  =====  ==============================================================
Cell                 Count  Reason
===================  =====  ==============================================================
``SDFHx1``           2      the registers' flip-flop; a synchronous reset is a gate before D
``DFFASRHQNx1``      1      the reset synchronizers' flip-flop, with asynchronous set and reset
``INVx1``            2      the most common control cell; polarity fixes
``AND2x2``           2      enables and reset terms
``AO32x1``           1      the mapped form of an enabled two-input select
``AO21x1``           1      set or hold terms
``NAND2x1``          1      a synchronous reset in front of a flip-flop (Section 7.5)
``NOR2x1``           1      inverting OR; any function with inverters
``OR2x2``            1      wake and request terms
``AOI21x1``          1      inverting AND-OR in one stage
``OAI21x1``          1      inverting OR-AND in one stage
``OAI22x1``          1      inverting select in one stage (3% of the top's control cells)
``XOR2x2``           1      compares, parity and count terms
``BUFx4``            1      drive for a long or heavy net
``HB4xp67``          1      hold delay on a new scan link or a new short path
``TIELOx1``          1      ties every spare input low
``TIEHIx1``          1      ties the asynchronous flip-flop's set and reset inactive
===================  =====  ==============================================================

A two-input select with both selects given uses ``AO32x1`` with one input
moved to the cluster's ``TIEHIx1`` net. No clock gate is kept spare. A
spare flip-flop gets its clock from the tree it already sits on (Section
7.5), and a fix that needs a gated register uses an enable in front of D
instead.

7.3 Amount and spread
---------------------

The clusters are placed from the floorplan. The rows form rectangular
regions: the partition's core, the top's two logic strips beside the bias
SRAM columns and the channel across the top between the northern and
southern partitions. Each region, narrowest first, is covered by an even
grid of clusters, so that every row point lies within 26 um (Manhattan)
of a cluster's centre. The remaining 4 um of the 30 um reach cover the
legalization of the cluster's cells and their own extent. The partition's
core, 58.75 um wide, takes two columns of eight clusters. The top's
channel takes six clusters and its strips eight each.

Fixes are likeliest in the units that hold the control state, so each of
them gets one more cluster at its cells' centre after global placement.
In the partition these are ``head_ctrl`` (the key and tile sequencer),
``head_load`` (slots, headers and the input handshake), ``head_out``
(issue, divide control and the result handshake) and ``softmax_unit``
(the one-cycle running-max loop). In the top the register node gets one
more cluster, whose flip-flops are all on ``ring_clk``. The counts of
each level are given below.

=========  ========  ===========  ============  ==========================
Level      Regular   Extra        Spare cells   Share of the level's cells
=========  ========  ===========  ============  ==========================
Partition  16        4            400           1.1%
Top        22        1            460           1.9%
=========  ========  ===========  ============  ==========================

The shares are counted over the placed standard cells of the final
layout, fill, taps and macros excluded. The ring-clock registers of the
register node lie along the channel, so a regular cluster within the
radius of a ring-clock register puts its second ``SDFHx1`` on
``ring_clk``. Three channel clusters do so, which gives the top six spare
flip-flops on ``ring_clk`` (five with scan) and 63 on ``clk``, and every
register has a spare flip-flop of its own clock within 30 um.

7.4 Connection
--------------

Every input of a spare gate or flip-flop is tied to its cluster's
``TIELOx1``, except the asynchronous flip-flop's ``SETN`` and ``RESETN``,
which are tied to its ``TIEHIx1``. Every output is left open. The gates,
the tie cells and the two tie nets of each cluster are marked dont_touch,
so that the tree, repair, scan restitching and timing ECO stages keep
them. The flip-flops are left free, because the tree builder refuses a
dont_touch sink. Nothing reads a spare flip-flop, so no repair changes it.
Cells are named ``spare_cKK_NN`` (cluster KK, cell NN in the order of
``flow/common/spare_cluster.txt``), and the tie nets ``spare_cKK_lo`` and
``spare_cKK_hi``.

7.5 Clock and reset of a spare flip-flop
----------------------------------------

The clock pin of every spare flip-flop is connected before the tree is
built: in the partition to the clock pin's net, ahead of the clock gates,
and in the top to the core clock or to ``ring_clk`` after their scan clock
multiplexers (Section 7.3). Each spare flip-flop is therefore a sink of
the tree from the start, and a fix that uses it changes no clock net,
adds no cell or sink to the tree and moves no tree buffer. No spare gate
may be placed on a clock net, because that adds a cell to the tree. The
price is the clock pin power of the spare flip-flops, which toggle in
idle as well, and the tree buffers that serve them (Section 7.7).

The registers of both levels have synchronous resets, built in logic
ahead of D, and each clock domain has its own reset: ``rst_n`` inside the
partition, the synchronized core reset for ``clk`` in the top and the
synchronized ring reset for ``ring_clk``. The kit's flip-flops have
``QN`` only, so a register that must read 0 in reset takes D from a spare
``NAND2x1`` of the inverse of its next value and the domain's reset, or
from an ``AND2x2`` followed by a spare ``INVx1``. The reset is taken from
the nearest net of that reset's buffer tree that carries it active low.
A register that needs an asynchronous reset uses the spare
``DFFASRHQNx1`` in the top: ``RESETN`` low forces ``QN`` to 1, so a
register that must read 0 takes the reset on ``SETN`` and its D inverted.
Its reset comes from the domain's reset port net, as the synchronizers'
does. The partition has no asynchronous reset net, so there this
flip-flop serves as a non-scan register with set and reset tied inactive.

7.6 Scan
--------

The spare flip-flops are not in the scan chains: ``SI`` and ``SE`` are
tied low like every other input. The chains, their lengths and balance,
their inversion and the shift simulation are those of a layout without
spares. A register that a fix builds from a spare ``SDFHx1`` is joined to
a chain in the same metal change, between two stages on the spare's own
clock leaf where there are such stages, and otherwise on its own tree
(a ``ring_clk`` spare ahead of a ``ring_clk`` stage). The link from the
previous stage's ``QN`` moves to the spare's ``SI``, the spare's ``QN``
drives the next stage's ``SI``, and ``SE`` moves to the group's retimed
scan enable. The cluster's ``HB4xp67`` serves where the new link needs
hold delay, and hold at FF in both modes is signed off after the change.
The chain grows by one stage and inverts once more. The shift simulation
traces the chains from the netlist, so only the chain table of the scan
specification (Section 2) changes with the fix. A register made from
``DFFASRHQNx1`` is not scanned, like the reset synchronizers, and is added
to the scan specification's list of registers outside the chains.

7.7 Metal-only change, checks and cost
--------------------------------------

A fix is a list of edits, one per pin: the instance, the pin and the net
that it joins, where a new net is created by its name. The flow's
metal-only ECO step (``flow/common/eco_metal.tcl``) takes the list and the
routed database, lifts dont_touch from the edited spares and tie nets for
the edit and sets it again, disconnects and connects the pins, removes
the wires of every changed net and routes those nets again. It refuses to
add, move, resize or remove a cell and keeps the fill. The change is
signed off against the release's final layout with the sign-off command's
``frozen`` check, which keeps the base layers (the same cells in the same
places, fill included), the placement, the pins, the outline and the
clock tree's cells, places and sinks, together with its layout, decks and
timing groups.

The project's spare check reads the final DEF and netlist of each level
and reports the number of clusters and their content, the share of
spares, the reach (the farthest cell of the function from its nearest
cluster, and the farthest register from a spare flip-flop of its own
clock), the ties, the spare flip-flops' clock nets and the open outputs.
A spare that a fix has used no longer has tied inputs and an open output,
so after a real fix the check is given the edit list and the list of
spares shrinks by the cells that the fix used.

The cost of the spares at each level is given below, against release
2.0, from the final layouts (runs R113, R114 and R117). The spares
themselves take 53.4 um2 in the partition and 61.4 um2 in the top; the
other differences come from the tree, repair and ECO stages, which ran
again around them.

============================  =====================  =====================  =====================  =====================
Figure                        Partition, 2.1         Partition, 2.0         Top, 2.1               Top, 2.0
============================  =====================  =====================  =====================  =====================
Placed standard cells         36,450                 36,341                 24,367                 24,069
Cell area                     5,560.7 um2            5,536.7 um2            3,794.4 um2            3,786.6 um2
Placed utilization            54.7%                  54.1%                  \-                     \-
Clock tree buffers            210                    247                    472                    377
Hold buffers and ECO cells    490                    502                    3,193                  2,359
Leakage at TT                 0.583 mW               0.583 mW               1.085 mW               1.098 mW
Clock power at TT             3.055 mW               3.250 mW               1.292 mW               1.071 mW
Setup at SS                   +18.5 ps               +22.0 ps               +15.3 ps               +13.4 ps
Hold at FF                    +9.1 ps                +7.5 ps                +11.0 ps               +11.7 ps
IR at peak, sign-off          0.27% VDD, 0.42% VSS   0.38% VDD, 0.36% VSS   1.49% VDD, 1.37% VSS   1.49% VDD, 1.37% VSS
============================  =====================  =====================  =====================  =====================

For the engine, standard-cell power in idle rose from 6.077 to 6.847 mW,
10.8% of the peak against 9.5% (limit 15%). The spare flip-flops' clock
pins and their tree buffers account for it: each partition's idle power
rose from 1.108 to 1.240 mW, and the top's, with 95 more tree buffers,
from 1.643 to 1.888 mW. The engine's static
drop at 1.25 times peak is 2.34% on VDD and 2.27% on VSS in function
mode, against 2.39% and 2.16%.

8 Address error
===============

The address error bit, bit 3 of ``STATUS``, records a command executed at
an unused address. Its function is given in Section 5.5 of the interface
specification. It is one ring-domain register of the register node, set
and cleared by the terms below, and bit 3 of the ``STATUS`` read word.

=======================  ==================================================================
Signal                   Definition
=======================  ==================================================================
``address_unused``       ``command_address`` above 0x05
``address_error_set``    ``data_expected & execute & address_unused``
``address_error_clear``  ``status_write & ring_in[3]``, a write to ``STATUS`` with data bit 3
``address_error``        0 in ring reset, else set, or held unless cleared
=======================  ==================================================================

The set and the clear cannot meet on one edge, because the set needs an
unused address and the clear the address of ``STATUS``. The clear of bit
3 does not enter ``clear_write``, so it starts no settings handshake.

Release 2.2 added the bit to release 2.1's routed top as ECO 2, in metal
and vias alone, from nine spare gates and a spare scan flip-flop (run
records of ECO 2). From release 2.3 on it is part of the RTL, and the top
is laid out with it like every other register.
