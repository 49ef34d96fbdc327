.. ============================================================================
.. interface.rst
.. Ports, stream formats, register ring and resets
.. ============================================================================

===============================
Ionian-TAE interface
===============================

1 Top ports
===========

The ports of ``tae_top`` are listed below. Every stream follows AXI4-Stream
rules: a beat transfers on a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both 1, and a source holds a beat unchanged until it
transfers. ``s_load_tready`` is 0 while the load stream is idle and rises
on the first edge at which ``s_load_tvalid`` is 1, so the first beat after
an idle stream transfers one cycle after it is offered. It stays 1 for
four cycles after ``s_load_tvalid`` falls.

==================  =====  =====  =============  =======================================
Port                Dir    Bits   Clock          Function
==================  =====  =====  =============  =======================================
``clk``             in     1                     core clock, 1,066.6 MHz (0.9375 ns)
``rst_n``           in     1      async          core reset, active low
``s_load_tdata``    in     512    ``clk``        query, key, value, gate and header data
``s_load_tuser``    in     4      ``clk``        beat kind [2:0], head pair [3]
``s_load_tlast``    in     1      ``clk``        last beat of a row
``s_load_tvalid``   in     1      ``clk``
``s_load_tready``   out    1      ``clk``
``s_bias_tdata``    in     128    ``clk``        bias bytes and header
``s_bias_tuser``    in     1      ``clk``        1 on the header beat
``s_bias_tlast``    in     1      ``clk``        last beat of a row
``s_bias_tvalid``   in     1      ``clk``
``s_bias_tready``   out    1      ``clk``
``m_res_tdata``     out    128    ``clk``        results
``m_res_tuser``     out    3      ``clk``        head [1:0], statistics beat [2]
``m_res_tlast``     out    1      ``clk``        last beat of a head's result
``m_res_tvalid``    out    1      ``clk``
``m_res_tready``    in     1      ``clk``
``ring_clk``        in     1                     register ring clock, 100 MHz
``ring_rst_n``      in     1      async          ring reset, active low
``ring_in``         in     16     ``ring_clk``   ring words from the previous node
``ring_out``        out    16     ``ring_clk``   ring words to the next node
``scan_clk_top``    in     1                     shift clock of the top group
``scan_clk_h0..3``  in     1 x 4                 shift clocks of partitions 0 to 3
``scan_mode``       in     1      static         1 in scan test
``scan_en``         in     1      scan clocks    1 while shifting
``scan_in``         in     20     scan clocks    chain inputs
``scan_out``        out    20     scan clocks    chain outputs
==================  =====  =====  =============  =======================================

In function ``scan_mode`` and ``scan_en`` are 0 and ``scan_in`` is ignored.

2 Load stream
=============

2.1 Beats
---------

Each load beat has a kind in ``s_load_tuser[2:0]``. Key, value, query and
gate beats carry 32 INT8 channels for each of the two heads of the pair in
``s_load_tuser[3]``. Heads 0 and 1 form pair 0, heads 2 and 3 pair 1.
Channel ``c`` of the pair's even head is ``s_load_tdata[8c+7:8c]`` and of
its odd head ``s_load_tdata[256+8c+7:256+8c]``.

======  ==========  ============================================
Kind    Name        Content
======  ==========  ============================================
0       header      row parameters (Section 2.2), pair ignored
1       key         ``k[j][0..31]`` of the next key
2       value       ``v[j][0..31]`` of the next key
3       query       ``q[0..31]`` of the next query
4       gate        ``g[0..31]`` of the next query
5 to 7  reserved    dropped, and flagged as a framing error
======  ==========  ============================================

A row is sent in this order. ``s_load_tlast`` is 1 on its last beat and 0
on every other beat.

=======  ========================================================
Part     Beats
=======  ========================================================
header   1
keys     for each key: key pair 0, key pair 1, value pair 0, value pair 1
queries  for each query: query pair 0, query pair 1, gate pair 0, gate pair 1
=======  ========================================================

The engine counts beats from the header, and a beat of a reserved kind
counts as a beat of the row. The load framing error bit of ``STATUS`` is
set by a reserved kind, by an ``s_load_tlast`` at 1 on any beat but the
last counted one, or at 0 on that beat, by a header with ``s_load_tlast``
at 1, and by a beat other than a header between rows. A header inside a
row also sets it and starts a new count. The bit is set when the beat
leaves the ingress's input buffer (Section 2.3), within two ``clk`` edges,
not when it transfers on the port. A misplaced or missing tlast has no
other effect, and the engine keeps counting from the header; any other
break of the stated order gives undefined results.

2.2 Row header
--------------

The header has the same layout on both input streams. Every encoding is
valid.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[0]        mode: 0 starting node, 1 ending node (transposed bias)
[7:1]      ignored
[15:8]     key count minus 1 (1 to 256 keys)
[31:16]    query count minus 1 (1 to 65,536 queries)
others     ignored
=========  ==========================================================

2.3 Flow control
----------------

Key and value beats of a row are accepted only after the previous row's
last query has made its last read of the key and value SRAMs of every head
of the pair. A row header is accepted while the previous row's queries are
still running or waiting in their slots, and it waits for no query slot.
These rules describe acceptance by the partitions. The load ingress holds
up to four beats ahead of them (two in its skid buffer and one in each
pair's fan-out register), so ``s_load`` may take that many beats before a
partition can. Query and gate beats are accepted while a query slot of both
heads of the pair is free (two slots per head). Within these limits the
load ingress accepts one beat a cycle.

A row header therefore never waits for a query of the previous row. Once
the partitions have taken every beat of the previous row, and fewer than
three rows are outstanding, ``s_load`` takes the header and each of the four
beats after it on the third ``clk`` edge after it is offered at the latest.

3 Bias stream
=============

3.1 Beats
---------

A row starts with a header beat (``s_bias_tuser`` 1, layout of Section
2.2), whose mode, key count and query count must equal those of the load
header of the same row. The tiles of the row follow. Tile ``t`` holds
queries ``16t`` to ``16t + nqt - 1``, with ``nqt = min(16, nq - 16t)``.
With ``ng = ceil(nk / 16)`` key groups, the beats of a tile are:

==============  ======================================================  ================
Mode            Beats, outer loop first                                 Byte i of a beat
==============  ======================================================  ================
starting node   head 0 to 3, query 0 to nqt - 1, key group 0 to ng - 1  key 16 kg + i
ending node     head 0 to 3, key 0 to nk - 1                            query 16t + i
==============  ======================================================  ================

Byte ``i`` is ``s_bias_tdata[8i+7:8i]``. Bytes for keys at or above the
key count, or queries at or above the query count, are stored or dropped
and never used. ``s_bias_tlast`` is 1 on the last beat of a row. An
``s_bias_tlast`` at 1 on any beat but the last counted one, or at 0 on that
beat, sets the bias framing error bit of ``STATUS``. A tile beat between
rows and a header inside a row also set it, and the header starts a new
count. A bias header that differs from the load header is not detected.
The bit is set when the beat leaves the ingress's input buffer (Section
3.2), within two ``clk`` edges, not when it transfers on the port. A
misplaced or missing tlast has no other effect, and the engine keeps
counting from the header; any other break of the stated order gives
undefined results.

In ending-node mode the corner-turn buffer writes 16 words after every 16
keys of a head, and after the head's last key, with zero bytes for missing
keys. While it writes, ``s_bias_tready`` is 0, so the stream runs at half
rate. A tile of 256 keys is then accepted in at most 2,048 cycles, counted
from the transfer of its first beat, or of its third when the first two
were taken before the swap (Section 3.2), to that of its last, both
included, when the source offers a beat in every cycle and the fill
buffers are free.

3.2 Tile buffers
----------------

Every head has two tile buffers, one being filled and one being read. All
heads swap together, on the edge after both of these hold: the fill
buffers hold a complete tile of all four heads, and every head has
released the tile that it reads (or none was being read). The bias ingress
holds up to two beats ahead of the fill buffers, so ``s_bias`` may take the
first two beats of the next tile before the swap, and the rest only after
it. A header beat is accepted at any point between tiles. After a core reset both buffers are
empty.

4 Result stream
===============

Each query gives one result packet per head, sent in head order (0 to 3)
for each query, in query order. A packet has five beats. ``m_res_tuser``
holds the head in bits [1:0] and is 1 in bit [2] on the statistics beat,
which is the last beat of the packet (``m_res_tlast``).

=====  =============================================================
Beat   Content
=====  =============================================================
0..3   ``y[8b + i]`` in ``m_res_tdata[16i+15:16i]``, i = 0 to 7, beat b
4      statistics: [15:0] max ``m`` (sign-extended), [39:16] sum ``l``,
       [55:40] query index in the row, [56] row mode, others 0
=====  =============================================================

``y``, ``m`` and ``l`` are defined in Section 2.3 of the specification. A
head whose result is not ready holds back the heads after it.
``m_res_tvalid`` may fall between the beats of a packet, since the merge
takes a beat from a head at most every second cycle. The merge keeps the
query counts of up to three rows, and the load ingress holds back a row
header while three rows are outstanding.

5 Register ring
===============

5.1 Words
---------

The ring is a daisy chain of the accelerator's engines on 16-bit words at
``ring_clk``. Each node registers ``ring_in`` and drives ``ring_out`` one
cycle later. A command word is followed on the next cycle by its data
word. Every other word is passed on unchanged and ignored.

=========  ====================================================
Bits       Command word
=========  ====================================================
[15]       1 (command)
[14]       1 write, 0 read
[13]       done: set by the node that executed the command
[12:8]     hop count
[7:0]      register address
=========  ====================================================

A node that receives a command with done at 0 and hop count 0 executes it
and passes it on with done at 1. For a write it takes the data word and
passes it on unchanged, and for a read it replaces the data word with the
register's value. A command with done at 1 is passed on unchanged,
whatever its hop count, and a command with done at 0 and a hop count above
0 is passed on with the hop count less one. A word with bit 15 at 0 that
follows no command is an idle word (``0x0000`` by convention).

5.2 Registers
-------------

The registers of the node are listed below. The used addresses are 0x00
to 0x05, and 0x06 to 0xFF are unused. A write to a read-only or unused
address changes no other register, and a read of an unused address
returns 0.
From ECO 2 on, a read or a write that the node executes at an unused
address sets the address error bit of ``STATUS`` (Section 5.5).

=======  ===============  ====  ========  ===============================================
Address  Name             Mode  Reset     Function
=======  ===============  ====  ========  ===============================================
0x00     ``ID``           RO    0x7AE1    engine identifier
0x01     ``CONTROL``      RW    0x0001    [0] gate enable
0x02     ``SCORE_SCALE``  RW    0x1000    score scale ``S``
0x03     ``BIAS_SCALE``   RW    0x0040    [7:0] bias scale ``B``
0x04     ``STATUS``       RW1C  0x0000    [0] busy, [1] load framing error, [2] bias framing
                                          error, [3] address error (ECO 2)
0x05     ``ROWS``         RO    0x0000    rows completed, modulo 2^16
=======  ===============  ====  ========  ===============================================

Bits that the table does not name read 0, and writes to them are ignored.

``busy`` is 1 while any head has a row in progress or a result to send,
and until the last result beat has left the result stream. The
framing error bits stay set until a core reset or until they are cleared
by a write to ``STATUS`` (Section 5.4). Writing ``STATUS`` changes no other
bit, and ``busy`` is read-only. ``ROWS`` counts rows whose last result beat
has left the result stream. Bits 0 to 2 of ``STATUS`` and ``ROWS`` are
taken from the core clock domain, while bit 3 is held in the ring domain
(Section 5.5). A change of bits 0 to 2 in the core reaches a read whose
data word arrives at the node on the third ``ring_clk`` edge after the
change, or on the fourth when the change falls within a synchronizer's
setup window of a ``ring_clk`` edge. Each of these bits crosses on its
own. When several of them change on one ``clk`` edge, whatever the cause,
a read on the third edge after the change returns each bit's old or new
value on its own if the change fell within the setup window of the first
edge, and every read from the fourth edge on returns every bit new.

A change of ``ROWS`` reaches a read on the fourth ``ring_clk`` edge after
the change, or on the fifth when the change falls within a setup window,
provided that the count stays unchanged until the second ``ring_clk`` edge
after its change. A read of ``ROWS`` returns a count that the engine held,
the count before a change or after it, never a mix of the two, also across
a core reset, which changes several bits of the count on one edge. A row
completed less than two ``ring_clk`` periods before a core reset can be
skipped, so that reads go from the count before that row to 0.

5.3 Settings and rows
---------------------

The core domain holds a copy of ``CONTROL``, ``SCORE_SCALE`` and
``BIAS_SCALE``, renewed after each write to one of these registers, after
each write to ``STATUS`` with bit 1 or 2 at 1, and after each core reset.
The load ingress writes that copy into every header that it forwards to the
partitions. A row therefore uses the settings that the core domain held
when its header beat passed the load ingress. A write whose data word
reaches the node at least 100 ns before a row's header transfers on
``s_load`` applies to that row. A write whose data word arrives after the
header has transferred applies only to later rows. Between the two either
can happen. No setting changes inside a row.

5.4 Clearing the framing errors
-------------------------------

From ECO 1 on, a write to ``STATUS`` clears each framing error bit whose
data bit is 1 (bit 1 the load framing error, bit 2 the bias framing error).
A data bit at 0 leaves its error bit as it is, and bits 0 and 4 to 15 of
the data word are ignored. Bit 3 clears the address error (Section 5.5)
and has no part in the handshake. A write with bits 1 and 2 both at 0
starts no handshake and leaves the framing error bits as they are.

The clear crosses to the core domain with the settings (Section 5.3). The
write leaves the clear pending in the ring domain and starts a settings
handshake. The clear is loaded into the ring domain's settings copy,
together with the current ``CONTROL``, ``SCORE_SCALE`` and ``BIAS_SCALE``,
on the next ``ring_clk`` edge on which a copy is loaded after the write's
own edge, and it is applied by the core on the single ``clk`` edge on
which the core captures that copy. A clear is applied exactly once,
unless a reset drops it (see the table below). A later settings write, a
later handshake and the fetch after a core reset load no clear that was
already loaded, so they never clear an error detected after the clear was
applied. The handshake also renews the core's copy of the settings with
the ring domain's values, which after a ring reset are the reset values.

The figures below hold at the nominal clocks, with ``E0`` the ``ring_clk``
edge on which the write's data word arrives and ``En`` the n-th edge
after it. A ``clk`` edge then never falls within a synchronizer's setup
window of a ``ring_clk`` edge, so only the two crossings into the core
domain can each take one ``clk`` cycle more.

==================================  ======================================================
Settings handshake at ``E0``        Clear applied in the core, and ``STATUS`` read back
==================================  ======================================================
none in progress                    the copy is loaded on ``E3``, and the clear is applied
                                    on the third or fourth ``clk`` edge after ``E3``. A read
                                    whose data word arrives on ``E5`` or earlier returns the
                                    bit without the clear, and one on ``E6`` or later
                                    returns it cleared
requested, copy not yet loaded      the clear joins that copy. A read on ``E3`` or earlier
                                    returns the bit without the clear
copy loaded on ``E0`` or earlier    the clear waits for the next handshake, which the write
                                    starts. A read on ``E9`` or later returns it cleared
==================================  ======================================================

A read on ``E9`` or later therefore always returns the bit cleared. A bit
read back as cleared is 0 unless an error has been detected since the
clear was applied.

The cases in which a clear meets another event are listed below.

===================================================  ===========================================================
Case                                                 Outcome
===================================================  ===========================================================
A framing error is detected on the ``clk`` edge on   The error bit is 1 after that edge (the new error wins),
which the core applies the clear                     and a later write must clear it
A framing error is detected on a ``clk`` edge        The clear applies to the bit as it is on the edge of the
between the write and the edge of the clear          clear, so that error is cleared too. The window lasts
                                                     from the write to the edge of the clear (about 32 ns with
                                                     no handshake in progress)
The bit is 0 when the clear is applied               Nothing changes, and an error detected on any later edge
                                                     sets the bit as usual
A write to ``STATUS`` is followed by a write to      Both are taken. The clear is applied once, with the first
``CONTROL``, ``SCORE_SCALE`` or ``BIAS_SCALE``       copy loaded after the ``STATUS`` write's edge, and the
before the clear has been applied                    settings apply as stated in Section 5.3
Two writes to ``STATUS`` before the first clear has  Clears loaded in the same copy merge and are applied once.
been loaded                                          A clear written after the load goes with the next copy
A write to ``STATUS`` on the ``ring_clk`` edge on    The clear waits for the next handshake, which the write
which the ring domain loads a settings copy          starts
``rst_n`` falls after the write and before the       The core reset clears both bits. The clear is either
clear has been applied                               dropped or applied on the capture of the fetch after the
                                                     reset, on bits that are 0, since no beat can transfer
                                                     before that capture
``ring_rst_n`` falls after the write                 The ring reset acts on the first ``ring_clk`` edge after
                                                     ``ring_rst_n`` falls. A clear loaded on an earlier edge
                                                     is applied, since the core captures the copy within four
                                                     ``clk`` cycles of the load. A clear not yet loaded,
                                                     or one whose load falls on that edge, is dropped, and the
                                                     bit stays as it is
===================================================  ===========================================================

5.5 Address error
-----------------

From ECO 2 on, bit 3 of ``STATUS`` records a command executed at an unused
address, so that a mis-addressed command in a ring of engines can be seen.
It is a ring-domain register, 0 after a ring reset and kept through a core
reset. With ``E0`` the ``ring_clk`` edge on which the command's data word
arrives at the node (the edge on which a write takes effect), the bit
behaves as follows.

- It is set on ``E0`` when the node executes a read or a write (done at 0
  and hop count 0) at an address from 0x06 to 0xFF.
- It is not set by a command at a used address, by a write to the
  read-only ``ID`` or ``ROWS``, or by a command that the node passes on
  (hop count above 0, or done at 1).
- It is cleared on ``E0`` by a write to ``STATUS`` whose data bit 3 is 1.
  A data bit 3 at 0 leaves it as it is.
- Once set, it stays set through any number of later commands until it is
  cleared or a ring reset acts.

The read that sets the bit returns 0, as every read of an unused address
does. A read of ``STATUS`` whose data word arrives on ``E1`` or later
returns the bit as it stands after ``E0``. Since a command takes two
words, the earliest such read is one whose command word arrives on
``E1`` and whose data word arrives on ``E2``, so the command directly after
the one that set or cleared the bit already sees the change.

The clear of bit 3 is taken in the ring domain on the write's own edge.
It starts no settings handshake, so a write of ``0x0008`` to ``STATUS``
leaves the framing error bits and the core's settings untouched, while a
write with bit 1 or 2 at 1 clears those bits and starts the handshake of
Section 5.4 as before, whatever its bit 3. The cases in which the address
error meets another event are listed below.

===================================================  ===========================================================
Case                                                 Outcome
===================================================  ===========================================================
A set and a clear on one edge                        Not possible, since the set comes from a command at an
                                                     unused address and the clear from a write to ``STATUS``,
                                                     and each edge takes the data word of one command only
A set and a read of ``STATUS`` on one edge           Not possible, for the same reason
A clear on ``E0`` and a command at an unused         The bit is 1 after ``E2``, and a read whose data word
address whose data word arrives on ``E2``            arrives on ``E4`` or later returns it
A set on ``E0`` and a clear whose data word          The bit is 0 after ``E2``
arrives on ``E2``
A set on ``E0`` and a read of ``STATUS`` whose       The read returns bit 3 at 1
data word arrives on ``E2``
A write to ``STATUS`` with bits 1 to 3 at 1          Bit 3 is 0 after the write's edge. The framing error bits
                                                     are cleared through the handshake of Section 5.4, so a
                                                     read can return bit 3 cleared and bits 1 and 2 still set
A read of an unused address                          The bit is set, and the read returns 0
A command at an unused address on the ``ring_clk``   The ring reset acts first, and the bit is 0 after that
edge on which a ring reset acts                      edge
``ring_rst_n`` falls with the bit set                The bit is 0 from the first ``ring_clk`` edge after
                                                     ``ring_rst_n`` falls
``rst_n`` falls with the bit set                     The bit stays set, while bits 0 to 2 return to 0
===================================================  ===========================================================

6 Resets
========

6.1 Core reset alone
--------------------

``rst_n`` may fall at any time. ``s_load_tready``, ``s_bias_tready`` and
``m_res_tvalid`` fall with it, with no clock edge, so no transfer completes
on the edge after ``rst_n`` falls. A result packet in progress is ended
without its remaining beats. Every row in progress, the query slots, the
tile buffers and the corner-turn buffer are cleared. The ring-domain
registers keep their values, the address error bit of ``STATUS`` among
them. Bits 0 to 2 of ``STATUS`` and ``ROWS`` return to 0 in the core on the
second ``clk`` edge after ``rst_n`` falls, and reads see them as Section 5.2
states.

After ``rst_n`` rises, the core domain leaves reset on the second rising
edge of ``clk``, fetches the settings from the ring domain, and only then
raises ``s_load_tready`` and ``s_bias_tready``. The fetch request is issued
on the fourth ``clk`` edge after ``rst_n`` rises and is taken by the next
rising edge of ``ring_clk``. Both ready signals rise on the fourth ``clk``
edge after the second ``ring_clk`` edge that follows that one, so a beat on
offer transfers on the fifth. At 1,066.6 MHz and 100 MHz this is the 30th
to 41st ``clk`` edge after ``rst_n`` rises, and at 937.5 MHz the 27th to
37th. A ``ring_clk`` edge that falls
within the synchronizer's setup window of the request can take it one
``ring_clk`` cycle later. If the reset cut a settings handshake short, the
fetch request waits until that handshake's acknowledge has fallen. When
that acknowledge reaches the core only after the fetch request is issued,
the fetch captures that handshake's copy, which the ring domain loads after
``rst_n`` rises, and both readies rise on the fourth ``clk`` edge after that
load, as early as the sixth ``clk`` edge after ``rst_n`` rises. Both streams must restart with a row header. A
beat offered in the first cycle after ``rst_n`` rises is held by the source
and transfers when ``tready`` rises.

6.2 Ring reset alone
--------------------

While ``ring_rst_n`` is 0, ``ring_out`` carries idle words and the
ring-domain registers return to their reset values on the first
``ring_clk`` edge after ``ring_rst_n`` falls. The core domain keeps the
settings that it holds until the next settings handshake, which a write to
``CONTROL``, ``SCORE_SCALE`` or ``BIAS_SCALE``, a write to ``STATUS``
with bit 1 or 2 at 1 or a core reset starts. A handshake whose copy is not
loaded before the ``ring_clk`` edge on which the ring reset acts completes
with the reset values, and one whose copy was loaded earlier completes with
that copy. After ``ring_rst_n``
rises, words on the first two rising edges of ``ring_clk`` are dropped, a
word on the third may be dropped, and every word from the fourth edge on is
processed. The ring master therefore sends only idle words in the first
three cycles.

A ring reset holds neither input stream. A row header offered in the first
``clk`` cycle after ``ring_rst_n`` rises, on idle streams, transfers on the
second ``clk`` edge on ``s_load`` (the wake of Section 1) and on the first
on ``s_bias``.

7 Shared resources
==================

The outcome wherever requests meet on one resource is given below.

==========================  =================================================================
Resource                    Outcome
==========================  =================================================================
key and value SRAMs         written only between rows, after the last read (Section 2.3)
bias SRAMs                  the writer uses the fill buffers and the heads the read buffers,
                            so a read and a write never meet; a swap never changes a read
                            already issued
bias buffer swap            waits for the last head to release its tile; a head that is
                            early waits for the swap
result stream               head order for each query; no head overtakes another
ring write during a row     applies from the next header (Section 5.3)
ring read during a change   returns the old or the new value; for bits 0 to 2 of ``STATUS``,
                            each bit's old or new value (Section 5.2)
==========================  =================================================================

8 Partition ports
=================

Every port of ``tae_head`` is registered on the partition's side. The
top drives the partition's inputs from registers as well, except ``clk``
and the static ``scan_mode``, which comes straight from its port. A handshake transfers on an edge at which valid and ready are both
1, and each side must take a transfer in any cycle in which its own
registered ready is 1. ``load_ready`` stays 1 for four cycles after ``load_valid`` falls, and
rises on the edge after ``load_valid`` rises, as on the top's load stream.

=====================  =====  =====  ==============================================
Port                   Dir    Bits   Function
=====================  =====  =====  ==============================================
``clk``                in     1      core clock, or the partition's scan clock
``rst_n``              in     1      synchronous reset, active low
``load_valid``         in     1      beat for this head
``load_kind``          in     3      kind as on the load stream (0 to 4)
``load_data``          in     256    this head's channels, or the partition header
``load_ready``         out    1
``bias_rd_en``         out    1      bias word read
``bias_rd_addr``       out    8      query in tile [7:4], key group [3:0]
``bias_rd_data``       in     128    bias word, four edges after the address
``bias_tile_valid``    in     1      the read buffer holds a tile for this head
``bias_tile_done``     out    1      one-cycle pulse after the tile's last read
``res_valid``          out    1      result beat
``res_data``           out    128    result beat (Section 4)
``res_last``           out    1      statistics beat
``res_ready``          in     1
``head_busy``          out    1      a row in progress or a result to send
``scan_mode``          in     1
``scan_en``            in     1
``scan_in``            in     4
``scan_out``           out    4
=====================  =====  =====  ==============================================

The partition header is the row header with the settings added by the load
ingress.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[0]        mode
[15:8]     key count minus 1
[31:16]    query count minus 1
[47:32]    score scale ``S``
[55:48]    bias scale ``B``
[56]       gate enable
others     0
=========  ==========================================================
