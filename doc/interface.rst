Waitara-RME interface
=====================

Waitara-RME (``waitara_rme``) sits between the receive pipeline of one NIC port and its transmit scheduler.
You feed it RTS headers, posted receives and get completions on the west edge, and it answers with get
requests and triggers on the east edge. You configure it and read its logs over a 32-bit AXI4-Lite port on the
north edge. This page gives everything that can be seen at the ports: signals, header formats, registers,
timing of the handshakes, and the outcome wherever two requests meet on one key, counter or entry.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.25 ns (800 MHz). Every stream is sampled on its rising edge.
   * - ``cfg_clk``
     - in
     - AXI4-Lite clock, 2.5 ns, from the same source as ``core_clk`` at half rate. Each rising edge of
       ``cfg_clk`` coincides with a rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer.
   * - ``cfg_rst_n``
     - in
     - AXI4-Lite reset, active low, asserted asynchronously, released through a two-stage synchronizer.

Hold each reset low for at least 3 cycles of its own clock. Both resets may be asserted together or alone,
in any cycle.

A core reset clears every table, queue, pipeline stage, count and log, and clears the session. After the
release the block sweeps both counter memories to zero, which takes 128 core cycles. Until the sweep has
ended every stream holds its ``tready`` low and the AXI4-Lite slave holds ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` low. These readies go low as soon as ``core_rst_n`` falls, without waiting for a clock edge.
An access that you present during a core reset or the sweep is taken after the sweep and carried out
normally. An AXI4-Lite access that was accepted before the core reset and is still unanswered
(neither ``cfg_bvalid`` nor ``cfg_rvalid`` high yet) is answered with SLVERR, and whatever it changed is cleared
by the reset. A write counts as accepted once its address or its data has been taken, and the slave takes the
other half after the sweep and answers the write with SLVERR.
The streams ``rts``, ``rcv`` and ``cpl`` then stay closed until you
write ``SESSION`` (below). ``get_tvalid`` and ``trg_tvalid`` are low from the first core edge of the reset
until new work leaves.

The release is timed in rising ``core_clk`` edges, counted from the first edge after ``core_rst_n`` rises (edge
1), with ``cfg_rst_n`` high and ``core_rst_n`` released away from a ``core_clk`` edge. The synchronizer releases
the core after edge 2, and the 128 sweep cycles end with edge 130. The core registers its ready flag, which
``STATUS`` bit 0 shows, on edge 131. The AXI4-Lite slave samples that flag on ``cfg_clk``, so its three readies
rise on the first ``cfg_clk`` edge after edge 131, which depends on the phase of ``cfg_clk`` at the release.

.. list-table::
   :header-rows: 1

   * - Edge 1
     - AXI4-Lite readies high from
     - First access taken on
   * - not a ``cfg_clk`` edge
     - edge 132
     - edge 134
   * - a ``cfg_clk`` edge
     - edge 133
     - edge 135

Each ready is high from the edge named on, and an access whose valid is high then is taken on the next ``cfg_clk``
edge. The input streams open six core edges after the ``cfg_clk`` edge on which the slave takes the later of the
``SESSION`` write's address and data. With both presented early, the ``tready`` outputs of ``rts``, ``rcv`` and
``cpl`` are therefore high from edge 140 or edge 141.

A cfg reset alone returns the AXI4-Lite slave to idle and leaves the core running. A request that the slave
had passed to the core before the reset is carried out by the core, but its answer is dropped. After a cfg
reset alone the slave accepts a new access in the first cfg cycle after the synchronized release.

Streams
-------

Every stream is AXI4-Stream with ``tdata``, ``tvalid`` and ``tready``. A beat moves on a rising
``core_clk`` edge when ``tvalid`` and ``tready`` are both high. One beat is one header. Once you raise
``tvalid`` keep it and ``tdata`` until the beat moves. The block never makes its own ``tvalid`` depend on
your ``tready`` in the same cycle, and its input ``tready`` outputs come from flops.

.. list-table::
   :header-rows: 1

   * - Stream
     - Edge
     - Width
     - Direction
     - Content
   * - ``rts_*``
     - west
     - 256
     - in
     - RTS headers from the receive pipeline
   * - ``rcv_*``
     - west
     - 128
     - in
     - posted receives from the host command queue
   * - ``cpl_*``
     - west
     - 64
     - in
     - get completions
   * - ``get_*``
     - east
     - 256
     - out
     - get requests, accepts and rejects
   * - ``trg_*``
     - east
     - 64
     - out
     - triggers

RTS header
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``tag``
     - match tag
   * - 51:32
     - ``source``
     - initiator's rank
   * - 63:52
     - ``context``
     - communicator context
   * - 79:64
     - ``rts_handle``
     - initiator's handle of this message
   * - 99:80
     - ``initiator``
     - initiator's NIC address
   * - 163:100
     - ``address``
     - source buffer address
   * - 195:164
     - ``length``
     - message length in bytes
   * - 224:196
     - ``user``
     - user header bits, passed to the get
   * - 225
     - ``retry``
     - this RTS was rejected before and is resent
   * - 226
     - ``first``
     - every earlier RTS of this key has been answered by GET or ACCEPT
   * - 255:227
     - reserved
     - ignored

Bits 63:0 form the key. Since the source is the initiator's rank, a key belongs to one initiator.

Receive header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``tag``
     - match tag
   * - 51:32
     - ``source``
     - expected source rank
   * - 63:52
     - ``context``
     - communicator context
   * - 79:64
     - ``rcv_handle``
     - host's handle of this receive
   * - 87:80
     - ``counter``
     - completion counter that the matched get counts on
   * - 88
     - ``any_source``
     - match any source
   * - 89
     - ``any_tag``
     - match any tag
   * - 127:90
     - reserved
     - ignored

A receive with ``any_source`` or ``any_tag`` set is a wildcard receive. The context is always compared.

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``index``
     - pending-get index from the get request
   * - 9:8
     - ``generation``
     - generation from the get request
   * - 17:10
     - ``session``
     - session from the get request
   * - 19:18
     - ``status``
     - 0 for success, any other value for an error
   * - 20
     - ``last``
     - last completion of this get
   * - 63:21
     - reserved
     - ignored

A get can return several completions, one for each response segment, and exactly one of them has ``last``
set, as the last one sent.

Get request
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - GET
     - ACCEPT and REJECT
   * - 1:0
     - ``type``
     - 0
     - 2 for ACCEPT, 1 for REJECT
   * - 9:2
     - ``index``
     - pending-get index
     - 0
   * - 11:10
     - ``generation``
     - generation of the entry
     - 0
   * - 19:12
     - ``session``
     - current session
     - current session
   * - 35:20
     - ``rts_handle``
     - from the RTS
     - from the RTS
   * - 51:36
     - ``rcv_handle``
     - from the receive
     - 0
   * - 71:52
     - ``initiator``
     - from the RTS
     - from the RTS (0 on a REJECT after a UD error)
   * - 135:72
     - ``address``
     - from the RTS
     - the RTS key
   * - 167:136
     - ``length``
     - from the RTS
     - 0
   * - 196:168
     - ``user``
     - from the RTS
     - 0
   * - 197
     - ``reissue``
     - 1 when sent again after an error completion
     - 0
   * - 255:198
     - reserved
     - 0
     - 0

Every RTS gets exactly one immediate answer: a GET when it matched a posted receive, an ACCEPT when it was
stored as unexpected, or a REJECT. A stored RTS gets its GET later, when a receive matches it.

Trigger
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``descriptor``
     - the trigger's programmed ``TRIGGER[n]`` value
   * - 39:32
     - ``counter``
     - counter that crossed its threshold
   * - 43:40
     - ``trigger``
     - trigger number n
   * - 63:44
     - reserved
     - 0

Matching
--------

The block admits one operation a cycle, an RTS lookup or a receive post, and alternates between the two
streams when both wait. Its results are those of carrying the operations out one at a time in admission
order. Within each stream the admission order is the stream's order. Between the streams the order of two
operations whose handshakes are within 8 cycles of each other is free, and the outcome is that of one of the
two orders.
The order is also free between operations of the two streams that wait in the block together while it holds its
input (all pending-get entries armed, ``get_tready`` low, a search, or a re-admitted receive), since the block
then admits whichever stream can go and alternates when both can.

Receives are ranked by posting order and unexpected RTS by arrival order. Each receive and each RTS gets a
40-bit number when it is admitted. When a number counter wraps to zero, every live entry and operation of that
kind is marked old, and an old entry ranks ahead of every entry that is not old. Among entries of equal mark
the lower number ranks first. Order is therefore exact for entries younger than 2^40 operations (about 23
minutes at full rate). An entry that is still live at its second wrap is logged in ``STATUS.order_window`` and
raises the interrupt, and from then on its rank is not kept.

RTS lookup
~~~~~~~~~~

An RTS of key K is handled as follows, where ``rej`` is the blocked count of K's bucket (64 buckets, hashed
on the key).

1. If ``rej`` is not zero and ``first`` is 0, the RTS is rejected. If ``retry`` is 0, ``rej`` is incremented.
2. Otherwise the oldest posted receive that matches K is taken, and a GET is sent. A receive matches when its
   context equals K's and each of source and tag is equal or masked.
3. With no matching receive, the RTS is stored as unexpected if one of its two hashed ways is free, and an
   ACCEPT is sent.
4. Otherwise it is rejected, and if ``retry`` is 0, ``rej`` is incremented.

When an RTS with ``retry`` set is accepted (GET or ACCEPT), ``rej`` is decremented unless it is zero. The count
holds at 1023, and an increment lost there is logged in ``STATUS.blocked_overflow``.

The initiator must keep to these rules, which keep each initiator's messages of one key in send order:

* Resend every rejected RTS, with ``retry`` set, until it is accepted, in the original order.
* Set ``first`` only when every earlier RTS of the same key has been answered by GET or ACCEPT.
* A core reset ends every earlier REJECT: send an RTS rejected before it again as new, with ``retry`` clear.

A rejected key therefore blocks only the later RTS of that key and of the keys that share its bucket, and an
RTS whose key has no earlier unanswered RTS is always looked up.

Receive post
~~~~~~~~~~~~

A receive of key K without wildcards takes the oldest unexpected RTS of key K and sends a GET. With none, it is
posted in the first of its four hashed ways that is free (bank 0 first), and if all four are taken, in the
wildcard table as an exact entry.

A wildcard receive takes the oldest unexpected RTS that it matches. To find it the block reads every stored
RTS, one a cycle, unless no unexpected RTS is stored whose context agrees with the receive's in bits 5:0. The search holds the receive
stream for at most N + 13 cycles, where N is the number of RTS that it reads (at most 512), those stored when it
starts and those of other keys stored during it. RTS stored during the search and receives admitted again after
an uncorrectable descriptor can add to it, as *Waitara-RME specification* ("Wildcard receive") details. RTS
lookups go on meanwhile, and an RTS that the searching receive would match waits until the search has ended, and
the RTS behind it wait with it. With no match the receive is posted in the wildcard table. A searching receive is
decided when its search ends, after every RTS admitted during the search, so an RTS that frees a wildcard-table
entry in that time can keep the searching receive from being returned.

When the wildcard table is full, the receive is returned. The block enters return mode, logs the receive's
handle in ``RETURN``, raises the interrupt, and returns every receive admitted after it as well, counting them
in ``RETURN``. You repost them in order after writing ``RETURN_ACK`` (the receive named in ``RETURN``, then the
last count - 1 receives presented before the write), which ends return mode. Return mode ends,
and the write response comes, only once every receive accepted on ``rcv`` before the write has been admitted
and returned, so a receive that was waiting in the block can't overtake the returned ones. Present no receive
between the ``RETURN_ACK`` write and its write response. A returned receive that you repost while its table
is still full is returned again.

An entry can wait indefinitely when the posted-receive table, the wildcard table and the unexpected store are
full of entries that nothing matches. Clearing them is the host's and the initiators' job.

Table indices
~~~~~~~~~~~~~

Which entries an operation can use follows from its key K. Let byte i be K[8i+7:8i] and rot(v, s) the byte v
rotated left by s mod 8 bits.

.. list-table::
   :header-rows: 1

   * - Table
     - Index
   * - posted receives, bank b = 0 to 3
     - byte 0 XOR the XOR over i = 1 to 7 of rot(byte i, i * s), with s = 1, 2, 3, 4 for banks 0 to 3
   * - unexpected RTS, bank u = 0, 1
     - the XOR over i = 0 to 7 of rot(byte i, i * s), with s = 1, 2 for banks 0 and 1
   * - blocked-count bucket
     - bits 5:0 of the unexpected-RTS index of bank 0

An exact receive can be posted only at its four posted-receive indices, and an RTS stored only at its two
unexpected-RTS indices. A wildcard receive is looked up by its context, source and tag as given, so the masked
fields take part in no index.

Same key in both pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~

An RTS and a receive of the same key that are in the block at the same time see each other, so exactly one of
them finds the other: either the receive is posted and the RTS takes it, or the RTS is stored and the receive
takes it. In both cases a single GET pairs the two, and in the second case the RTS's ACCEPT comes first.

Same bank from a lookup and a queued insert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A posted or stored entry is visible to every operation admitted after the one that stored it, whether or
not it has reached the memory yet.

Uncorrectable words
~~~~~~~~~~~~~~~~~~~

An uncorrectable word in a posted-receive or unexpected-key lookup counts as an empty entry, and the lookup frees
the entry. An RTS frees a posted-receive entry whose word it reads as uncorrectable, and an exact receive frees
such an unexpected-RTS entry, whatever the outcome of the operation (a returned receive included). Every operation
admitted after it can use the entry again. The receive or RTS that the entry held is lost, and no GET is ever sent
for it. The word is counted once in ``ECC_COUNT[m]`` (bits 31:16), logged in ``ECC_ERROR[m]`` with the entry's
index as address, and sets ``IRQ_STATUS[0]``. A lookup that reads the same word after the entry has been freed, in
the next cycle for example, finds the entry empty and logs nothing. A wildcard search that reads an uncorrectable
unexpected-RTS word skips it and logs it but leaves the entry taken, until an exact receive with a key of that
bank and index frees it. Each search that reads it counts it again.

If the descriptor of an unexpected RTS is uncorrectable when a receive takes it, the block sends a REJECT for that
RTS (with its key and handle, initiator 0) instead of the GET, logs the word in ``ECC_ERROR``, and frees the
entry. The order of that RTS against later RTS of its key is then not kept. The receive is neither lost nor
returned for this. It is admitted again with its own number, ahead of every receive that the block has not yet
admitted when it finds the error (up to five receives admitted after it are already past that point and go first,
apart from a wildcard receive that is still searching).
It is then handled as if it were new, so it can take another unexpected RTS, be posted, or start a search, and it
is returned only when it finds the wildcard table full itself. An exact receive admitted again while a wildcard
receive searches can take an RTS that both match, and the search then starts again and takes the next oldest.
While return mode is on, or while a receive admitted before it may still start return mode, such a receive waits,
and it is admitted again once ``RETURN_ACK`` has ended return mode, ahead of the receives that you repost. It is
therefore never counted in a ``RETURN`` that a receive posted after it began.

Pending gets and completions
----------------------------

A GET arms a free pending-get entry (any free one), advances its 2-bit generation, and records the receive's
counter number. The index, generation and session go out with the GET, and each completion must carry them
back. With all 256 entries armed, no further operation is admitted until a completion or a ``SESSION`` write
frees one (*Register accesses*), including an RTS that would be answered with ACCEPT or REJECT.

.. list-table::
   :header-rows: 1

   * - Completion
     - Outcome
   * - session differs, entry not armed, or generation differs
     - dropped, logged in ``CPL_ERROR``, interrupt
   * - ``status`` 0, ``last`` 0
     - accepted, nothing changes
   * - ``status`` 0, ``last`` 1
     - entry freed, its counter incremented by one
   * - ``status`` not 0, first error of this entry
     - generation advanced, GET sent again with ``reissue`` set
   * - ``status`` not 0, entry already reissued
     - entry freed, nothing counted, logged, interrupt

A counter therefore counts gets, once each, at the last completion of an attempt without error. The remaining
completions of an attempt that failed carry the old generation and are dropped and logged. If the stored get
image is uncorrectable at a reissue, the entry is freed, no get is sent, and the event is logged.

Completions for one entry take effect in stream order. Completions from another session, such as those of gets
sent before a core reset, are always dropped, because you write a new session number after each reset.

Counters and triggers
---------------------

There are 256 counters, each with a 26-bit count, a 26-bit threshold, a 4-bit trigger number and an enable.
When an increment makes the count equal to the threshold and the counter is enabled, trigger n sends one beat
on ``trg``. A count that passes its threshold again after wrapping fires again. An uncorrectable counter word
leaves the counter disabled, with its other fields as read, and is logged. A register access that meets such a word
is carried out on the word as read with enable cleared. A read returns enable 0, and a ``COUNTER_CONFIG`` write
whose byte 3 is enabled sets the enable that it writes.

AXI4-Lite accesses to a counter (``COUNTER_*`` registers) and completions are carried out one at a time in
the order in which the block accepts them, and none is lost. Whether a register access to a counter lands
before or after a completion for that counter that is accepted in the same or a nearby cycle is free.

Back-to-back completions on one counter, at any distance, each add exactly one.

AXI4-Lite registers
-------------------

The slave takes one access at a time. Write and read addresses are byte addresses, and the low two bits are
ignored. Writes with any ``cfg_wstrb`` bit low write only the enabled bytes. ``cfg_awprot`` and
``cfg_arprot`` are ignored. An access to an unmapped address answers SLVERR.
Bits that a register does not name read as 0, and so does a write-only register or field (``RETURN_ACK``,
``SEQ_LOAD``, ``BIST_CONTROL`` start). A write to a read-only register is answered OKAY and changes nothing, unless
its row says that a write clears it. A write clears ``CPL_ERROR_COUNT``, ``ECC_COUNT`` or ``ECC_ERROR`` whatever its
strobes. Reads have no side effects, except that a ``COUNTER_COUNT`` or ``COUNTER_CONFIG`` read writes the counter
word back like every counter access. It therefore takes an armed CT injection, stores a corrected word corrected,
and logs and disables an uncorrectable word.
``cfg_irq`` is high while any enabled bit of ``IRQ_STATUS`` is set, and changes on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x524D_0100 (block id and version 1.0)
   * - 0x0004
     - ``CAPS``
     - RO
     - [4:0] wildcard entries, [12:8] blocked buckets as a power of two (6), [31:16] pending-get entries (256)
   * - 0x0008
     - ``SESSION``
     - RW
     - [7:0] session number, [31] valid (RO). A write sets both and opens the streams.
   * - 0x000C
     - ``STATUS``
     - RO
     - [0] core ready (sweep done), [1] session valid, [2] return mode, [3] search busy,
       [4] order_window (sticky), [5] blocked_overflow (sticky), [6] BIST select
   * - 0x0010
     - ``IRQ_STATUS``
     - RW1C
     - [0] uncorrectable ECC, [1] completion error, [2] receive returned, [3] order window,
       [4] blocked overflow, [5] BIST done
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``, reset 0
   * - 0x0018
     - ``RETURN``
     - RO
     - [15:0] handle of the first returned receive, [31:16] returned receives, the first included (saturating)
   * - 0x001C
     - ``RETURN_ACK``
     - WO
     - writing bit 0 as 1 ends return mode and clears ``RETURN``
   * - 0x0020
     - ``CPL_ERROR``
     - RO
     - last dropped completion: [7:0] index, [9:8] generation, [17:10] session, [19:18] kind
       (1 not armed, 2 stale generation, 3 second error, 0 stale session), [31] valid.
       Where several causes hold, kind names the first of stale session, not armed and stale generation.
       A completion for an entry whose GET has not yet left the block may be logged as kind 1 or 2.
   * - 0x0024
     - ``CPL_ERROR_COUNT``
     - RO
     - [15:0] dropped completions, saturating at 65,535. A write of any value clears it and ``CPL_ERROR``.
   * - 0x0028
     - ``BLOCKED``
     - RO
     - [10:0] sum of the blocked counts, saturating at 2047
   * - 0x0030
     - ``SEQ_PRESET_LOW``
     - RW
     - [31:0] of a number to load
   * - 0x0034
     - ``SEQ_PRESET_HIGH``
     - RW
     - [7:0] = bits 39:32 of the number to load
   * - 0x0038
     - ``SEQ_LOAD``
     - WO
     - bit 0: load the posting counter, bit 1: load the arrival counter (test use, with the streams idle)
   * - 0x0040
     - ``INJECT``
     - RW
     - [3:0] memory (table below), [14:8] bit A, [22:16] bit B, [24] flip A, [25] flip B, [31] armed.
       While armed, the next write to that memory flips the chosen code-word bits, then armed clears.
       Memory values 14 and 15 arm nothing. With bit A equal to bit B and both flips set, that bit is flipped
       once. BIST writes neither take nor clear an armed injection.
   * - 0x0050
     - ``COUNTER_SELECT``
     - RW
     - [7:0] counter number for the two registers below
   * - 0x0054
     - ``COUNTER_COUNT``
     - RW
     - [25:0] count of the selected counter. A write sets the count.
   * - 0x0058
     - ``COUNTER_CONFIG``
     - RW
     - [25:0] threshold, [29:26] trigger number, [31] enable. A write keeps the count.
   * - 0x0060
     - ``BIST_CONTROL``
     - RW
     - [0] start (WO, self-clearing), [1] BIST select, [29:16] memory enable mask
   * - 0x0064
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [29:16] failed memories
   * - 0x0080 + 4m
     - ``ECC_COUNT[m]``
     - RO
     - m = 0 to 13: [15:0] corrected words (saturating), [31:16] uncorrectable words (saturating).
       A write clears it.
   * - 0x00C0 + 4m
     - ``ECC_ERROR[m]``
     - RO
     - last uncorrectable word of memory m: [7:0] address, [15:8] syndrome, [31] valid. A write clears it.
   * - 0x0100 + 4n
     - ``TRIGGER[n]``
     - RW
     - n = 0 to 15: the 32-bit descriptor sent with trigger n

Memories by number, for ``INJECT``, ``ECC_*`` and ``BIST_*``:

.. list-table::
   :header-rows: 1

   * - m
     - Memory
     - Word
   * - 0 to 3
     - PR0 to PR3, posted receives
     - 128
   * - 4, 5
     - UK0, UK1, unexpected keys
     - 128
   * - 6, 7
     - UD0 wide and narrow half
     - 128, 64
   * - 8, 9
     - UD1 wide and narrow half
     - 128, 64
   * - 10, 11
     - PG wide and narrow half
     - 128, 64
   * - 12, 13
     - CT0, CT1, counters
     - 64

Register accesses
~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``cfg_clk`` and passes each access to the core. Writes take effect in the core
before the write response, and reads return the value at a point between the read address and the read data.
A counter access takes the slot of one completion. A write to ``SESSION`` takes effect at some point between its acceptance and its
response, so gets that leave in that interval may carry either session. A write that changes the number frees
every pending-get entry whose get has already taken the earlier session, and the entry can be armed again at
once. Completions of gets that carry the earlier session are dropped and logged in ``CPL_ERROR`` as kind 0. A GET
takes its session when it enters the two-beat egress buffer. Up to two that wait there when the number changes
carry the earlier session even when they leave after the response, and the change frees their entries. A get that
has not entered that buffer when the number changes, a reissued one included, carries the new session and keeps
its entry. ``COUNTER_COUNT`` and ``COUNTER_CONFIG`` writes change only the bytes whose strobe is set, in
one step against the completions.

Memory BIST
-----------

To test the memories, close the streams by leaving the session unwritten after a core reset (or stop all
traffic), write ``BIST_CONTROL`` with select 1 and the memories to test, then write start. The block runs
March C- on every enabled memory at the core clock. ``BIST_STATUS.done`` and ``IRQ_STATUS[5]`` report the
end, and the failed mask names memories with a miscompare. BIST overwrites the memories, so apply a core reset
before traffic resumes.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in scan test: bypasses the reset synchronizers. 0 in functional use.
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[31:0]``
     - in
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - scan chain outputs

In scan shift the chip's clock controller drives ``scan_clk`` (10 ns) on both ``core_clk`` and ``cfg_clk``.
