Waitara-RME specification
=========================

Waitara-RME (``waitara_rme``) is the rendezvous match engine of one port of a 400G HPC NIC. It matches each
incoming RTS header against the receives that the host has posted, arms a get for each match, and counts the
completions of those gets against programmed thresholds that fire triggers. An RTS that finds no receive is kept
as unexpected, and a new receive searches those first. The block is hardened flat in ASAP7, with one core
clock at 800 MHz, about 99,000 standard cells (52,000 planned, see the cell budget) and 14 SRAM macros.

This page describes how the block is built and how fast it runs. What you see at the ports (signals, header
formats, registers and the outcome wherever two requests meet) is specified in *Waitara-RME interface*
(doc/interface.rst), and this page does not repeat it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - ``rme_axis_in``, ``rme_axis_out``
     - ``u_rts_in``, ``u_rcv_in``, ``u_cpl_in``, ``u_get_out``, ``u_trg_out``
     - two-entry skid buffers at the five stream ports, with registered ``tready`` and ``tvalid``
   * - ``rme_hash``
     - in ``u_match``
     - four PR bank indices, two UK bank indices and the blocked-count bucket
   * - ``rme_match_pipe``
     - ``u_match``
     - arbiter, stages M1 to M6, key-conflict flags, write queues, blocked counts, wildcard walk, return mode
   * - ``rme_posted_table``
     - ``u_match/u_posted``
     - banks PR0 to PR3 with decode and compare beside each bank, PR write queue, valid and old arrays
   * - ``rme_wildcard_cam``
     - in ``u_match``
     - ``WILDCARD_ENTRIES`` flop entries with value, masks, posting number, counter and handle
   * - ``rme_unexpected_store``
     - ``u_match/u_unexp``
     - key banks UK0 and UK1, descriptor banks UD0 and UD1, UK write queue, valid and old arrays, occupancy counts
   * - ``rme_get_arm``
     - ``u_get``
     - pending-get table PG with its flop state, free-index allocator, result queue, re-issue queue, get builder
   * - ``rme_counter_unit``
     - ``u_counter``
     - counter memories CT0 and CT1, stages C1 to C5 with full bypass, trigger queue, reset sweep
   * - ``rme_cfg_axil``
     - ``u_cfg``
     - AXI4-Lite slave on ``cfg_clk``, one access at a time, reset epoch
   * - ``rme_regs``
     - ``u_regs``
     - register file, session, ECC counts and logs, error injection, interrupt, on ``core_clk``
   * - ``rme_mbist``
     - ``u_mbist``
     - March C- controller for the 14 memories, BIST select through ``u_mbist/u_select_buf``
   * - ``rme_secded_enc``, ``rme_secded_dec``
     - beside each memory
     - Hsiao SEC-DED, (128,120) and (64,57)
   * - ``rme_sram_256x128``, ``rme_sram_256x64``, ``rme_rf_128x64``
     - ``u_macro`` inside each wrapper
     - macro wrappers with the BIST multiplexer
   * - ``rme_clock_gate``, ``rme_reset_sync``
     - ``u_core_reset``, ``u_cfg_reset`` and the gates
     - ICGx1 clock gate with its test enable on ``scan_en``, two-stage reset synchronizer

The signal names between the units are fixed in the RTL headers of ``rme_match_pipe``, ``rme_get_arm`` and
``rme_counter_unit``. The memory numbers m used by error injection, the ECC logs and BIST are those of the
interface (0 to 3 PR, 4 and 5 UK, 6 to 9 UD, 10 and 11 PG, 12 and 13 CT).

Keys and hashes
---------------

The key is ``{context[11:0], source[19:0], tag[31:0]}``, 64 bits, with the tag in bits 31:0. The source is
the initiator's rank, and a key therefore belongs to one initiator. Each bank has its own linear index
function. Key byte i (``key[8i+7:8i]``) is rotated left by i times the bank's skew, modulo 8, and the rotated
bytes are XORed together.

.. list-table::
   :header-rows: 1

   * - Index
     - Definition
     - Used by
   * - ``pr_index[b]``, b = 0 to 3
     - byte 0 XOR the rotated bytes 1 to 7, skews 1, 2, 3, 4
     - posted table bank b
   * - ``uk_index[u]``, u = 0, 1
     - the rotated bytes 0 to 7, skews 1, 2
     - unexpected store bank u
   * - ``bucket``
     - ``uk_index[0][5:0]``
     - blocked counts (64)
   * - occupancy bucket
     - ``context[5:0]``
     - per-context occupancy counts (64)

Since ``key[7:0]`` enters ``pr_index[b]`` unrotated, the stored ``key[63:8]`` and the index give back
``key[7:0]``. A PR entry therefore stores 56 key bits, and a 56-bit compare at the hashed index is a full
64-bit compare. Because the skews differ, keys that share an index in one bank are spread over the others.
The two UK indices are equal for about one key in 130.

For example, key ``0xDEAD_BEEF_CAFE_F00D`` gives PR indices 0x6C, 0xEB, 0x6C, 0x14 (banks 0 to 3), UK
indices 0x6C and 0xEB, bucket 0x2C and occupancy bucket 0x2A.

Tables and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Entries
     - Read by
     - Written by
   * - PR0 to PR3, posted receives
     - 4 x ``fakeram_256x128``
     - 4 x 256, one way a bank
     - RTS lookup
     - receive insert, through the PR write queue
   * - UK0, UK1, unexpected keys
     - 2 x ``fakeram_256x128``
     - 2 x 256
     - receive lookup, wildcard walk
     - RTS insert, through the UK write queue
   * - UD0, UD1, unexpected descriptors
     - 2 x ``fakeram_256x128`` + 2 x ``fakeram_256x64``
     - 2 x 256
     - receive match (M5)
     - RTS insert (M5)
   * - PG, pending gets
     - ``fakeram_256x128`` + ``fakeram_256x64``
     - 256
     - re-issue
     - arming
   * - CT0, CT1, counters
     - 2 x ``fakeregfile_128x64`` (1R1W)
     - 2 x 128
     - C2
     - C5, reset sweep

UD entry (b, i) belongs to UK entry (b, i), and the unexpected store needs no allocator. Counters 0 to 127 live
in CT0 and 128 to 255 in CT1, at address ``counter[6:0]``.

A receive goes to the lowest-numbered PR bank whose entry at its index is free, and with none free to the CAM
as an exact entry. An RTS that is stored goes to the lowest-numbered UK bank whose entry at its index is free.

Word layouts
~~~~~~~~~~~~

Each word is a code word ``{check, data}``, with the data bits at the bottom. The 177-bit UD and PG words are
split over two macros, with data bits 119:0 in the 256x128 half and 176:120 in the 256x64 half, each half with
its own check bits.

.. list-table:: PR word (120 data bits)
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - 55:0
     - ``key[63:8]``
     - 56
   * - 95:56
     - posting number
     - 40
   * - 103:96
     - counter number
     - 8
   * - 119:104
     - receive handle
     - 16

.. list-table:: UK word (120 data bits)
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - 63:0
     - key
     - 64
   * - 103:64
     - arrival number
     - 40
   * - 119:104
     - RTS handle
     - 16

.. list-table:: UD word (177 data bits)
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - 19:0
     - initiator
     - 20
   * - 83:20
     - address
     - 64
   * - 115:84
     - length
     - 32
   * - 144:116
     - user
     - 29
   * - 176:145
     - zero
     - 32

.. list-table:: PG word (177 data bits)
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - 15:0
     - RTS handle
     - 16
   * - 31:16
     - receive handle
     - 16
   * - 51:32
     - initiator
     - 20
   * - 115:52
     - address
     - 64
   * - 147:116
     - length
     - 32
   * - 176:148
     - user
     - 29

.. list-table:: CT word (57 data bits)
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - 25:0
     - count
     - 26
   * - 51:26
     - threshold
     - 26
   * - 55:52
     - trigger number
     - 4
   * - 56
     - enable
     - 1

The PG word holds only what a re-issued GET copies. Its type, index, generation, session and ``reissue`` bit
come from the flops and the ``SESSION`` register when it is sent.

Flop state
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Held in
   * - PR valid and old flags
     - 2 x 1,024
     - ``u_posted``
   * - UK valid and old flags
     - 2 x 512
     - ``u_unexp``
   * - CAM entries: valid, value 64, ``any_source``, ``any_tag``, posting number 40, old, counter 8, handle 16
     - 132 bits an entry
     - ``u_match``
   * - Blocked counts, saturating at 1023
     - 64 x 10
     - ``u_match``
   * - Repost queue: key 64, ``any_source``, ``any_tag``, handle 16, counter 8, posting number 40, lap
     - 6 x 131
     - ``u_match``
   * - Occupancy counts (live UK entries of a context bucket)
     - 64 x 10
     - ``u_unexp``
   * - PG valid, generation 2, re-issue flag, sent flag, counter number 8
     - 256 x 13
     - ``u_get``
   * - Trigger descriptors
     - 16 x 32
     - ``u_regs``

The sum of the blocked counts, read as ``BLOCKED``, saturates at 2,047 because its field has 11 bits.

Error protection
----------------

Every memory word carries a Hsiao SEC-DED code, the storage code that *Techniques for the realization of
ultrareliable spaceborne computers*, Sec. II-B-2, recommends for memory channels whose failures are independent
from bit to bit. The 256x128 words are (128,120) codes with 8 check bits, and the 64-bit words are (64,57) codes
with 7 check bits.

The parity-check columns of the data bits are the odd-weight vectors of weight 3 or more, in order of weight and
then of value, and data bit i takes the i-th of them. Each check bit sits at ``code[DATA + r]`` with a unit
column. Both codes use all such columns (56 + 56 + 8 = 120 and 35 + 21 + 1 = 57). The matrix is therefore
complete, and all rows have the same weight (63 and 31).

The decoder computes the syndrome as the stored check bits XOR the check bits of the stored data.

* A zero syndrome is a clean word.
* An odd syndrome names the one bit to flip. The word is corrected and counted in ``ECC_COUNT[m]``.
* An even, non-zero syndrome is an uncorrectable word. It is counted, logged in ``ECC_ERROR[m]`` with address
  and syndrome, and sets ``IRQ_STATUS[0]``.

Only words of live entries are checked, and a word read from a free entry is neither corrected, counted nor logged.
A corrected word is used as corrected. A CT word is written back by the access that read it (C5), so it is
stored corrected. The other memories do not write a corrected word back, and its next write replaces it. What each unit does
with an uncorrectable word is stated in *Waitara-RME interface* and, for the internal cases, in the pipeline
sections below.

Error injection acts on the code word at the write port. While ``inject_armed[m]`` is set, the next write to
memory m XORs ``inject_mask`` into the code word and pulses ``inject_taken[m]``. For a 64-bit memory the low 64
mask bits apply. Since each memory is written in normal traffic, you can place an error at the cycle a test
needs by arming the injection just before the write that stores the word.

Sequence numbers and age
------------------------

M1 gives each admitted receive a 40-bit posting number and each admitted RTS a 40-bit arrival number, from one
counter per kind that advances by one per admitted operation of that kind. Table entries and operations in
flight, write queues and the walking receive included, carry an old flag.

When a counter wraps from 2^40 - 1 to 0, the old flags of all live entries and operations in flight of that kind
are set in that cycle. The operation that takes number 0 is not old. An entry whose old flag is already set
at a wrap is logged (``STATUS.order_window``) and sets ``IRQ_STATUS[3]``.

Age order is plain. An entry with its old flag set ranks older than one without, and between two entries with
equal flags the smaller number is older (unsigned compare). Order is therefore exact for entries younger than
2^40 operations of its kind, about 23 minutes at one operation a cycle. ``SEQ_PRESET_LOW``, ``SEQ_PRESET_HIGH``
and ``SEQ_LOAD`` load either counter, so that a simulation can reach a wrap.

Match pipeline
--------------

One operation enters a cycle: an RTS lookup or a receive post, round robin when both wait. The count of a
descriptor REJECT, a receive admitted again from the repost queue and the directed end of a walk go ahead of both
(*Uncorrectable descriptor*, *Wildcard receive*). Each operation is
decided in M4, one a cycle in admission order, and its effect on the valid and old arrays, the CAM, the blocked
counts, the occupancy counts and the write queues is registered at the end of that cycle. The next
operation's M4 therefore sees the table exactly as the one-at-a-time rule of the interface requires.

The handshake on ``rts`` or ``rcv`` completes on the edge that ends cycle 0. The operation is in stage Mk during
cycle k + 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - RTS lookup
     - Receive post
   * - M0
     - 1
     - ``u_rts_in`` output, round-robin pick into M1
     - ``u_rcv_in`` output, round-robin pick into M1
   * - M1
     - 2
     - hash, admission credits, key-conflict flags, arrival number, bank addresses into the channel registers
     - the same, with the posting number and the hold rules of the walk
   * - M2
     - 3
     - read PR0 to PR3, search the CAM
     - read UK0 and UK1
   * - M3
     - 4
     - SEC-DED decode and 56-bit compare beside each bank
     - SEC-DED decode and 64-bit compare beside each bank
   * - M4
     - 5
     - blocked count, then oldest matching receive among banks, CAM and PR queue, or UK way, or reject
     - return mode, then oldest unexpected RTS among banks and UK queue, or PR way, or CAM, or return
   * - M5
     - 6
     - write UD at the chosen UK entry (insert)
     - read UD (match)
   * - M6
     - 7
     - result to ``u_get``, which builds the header
     - decode UD, result to ``u_get``
   * - M7
     - 8
     - ``u_get_out``, ``get_tvalid`` high
     - ``u_get_out``, ``get_tvalid`` high

Only the hit flag, the number, the old flag and the payload of each bank travel from M3 to the centre. An
uncorrectable PR or UK word counts as an empty entry, and M4 frees the entry (next section).

Each PR and UK bank has one port and is read only by the operation kind that never writes it. Inserts into PR
and UK wait in a four-entry write queue for each table and drain into their bank in a cycle in which no operation
in M2 reads it (a receive in M2 frees PR, an RTS in M2 frees UK, and the walk frees the UK bank it is not
reading). Lookups search the queue in M4, and a queue entry for the same bank and index wins over the word read
from the bank. An entry stays visible to the search for two cycles after it is written to its bank, because the
operations then in M3 and M4 read the bank before the write.

The operation in M2 leaves free the table that its kind inserts into, and each operation thus brings a drain
slot for its own insert. M1 admits an operation only if its write queue has room for all inserts that the
operations of that kind in M2 to M4 may still push, counting the slot that the entering operation itself brings.
In ordinary traffic a queue holds at most three entries (the inserts decided after the last drain slot), and
this hold acts only during a wildcard walk or on a re-admitted receive.

M1 compares the entering operation's key and indices with the operations in M2 to M6, the write queues and a
walking wildcard receive, and passes the result to M4 as flags. The M4 decision of one operation feeding the M4
decision of the next is the one-cycle loop of the design. The flags keep the key compare out of that loop.

Uncorrectable PR and UK words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word read from a PR or UK bank belongs to a live entry when the entry's valid flag, as M4 sees it after the
bypass from M5, is set and no insert into the same entry is in the write queue or in M5. An RTS in M4 that finds
such a PR word uncorrectable, in any of the four banks, clears the entry's valid flag together with its own
decision, whatever that decision is. An exact receive in M4, new or re-admitted and returned or not, does the same
for an uncorrectable UK word. The clear is registered at the end of M4 like every other flag update, so the
operation in M4 in the next cycle already sees the way free and may insert into it.

Each such word is reported once, by the operation that frees it, in the memory's ``ECC_COUNT[m]`` bits 31:16 and
``ECC_ERROR[m]`` (address = the bank index, syndrome), and sets ``IRQ_STATUS[0]``. An operation behind it that
read the same word before the clear sees the entry free through the bypass and reports nothing. The live and old
counts of the order window drop by one for each freed entry. The occupancy count of the freed UK entry's context
bucket is not decremented, because the context is part of the uncorrectable word. A wildcard receive of that
bucket therefore starts a walk even when no RTS of it is stored, until the next core reset.

The wildcard walk reads UK words outside M4 and can't clear flags. It skips an uncorrectable word and reports it,
in every walk that reads it, and the entry stays taken until an exact receive with a key of that bank and index
frees it.

RTS lookup
~~~~~~~~~~

M4 applies the rules of the interface in order. It reads the blocked count of the RTS's bucket. With a count
that is not zero and ``first`` clear, the RTS is rejected. Otherwise the oldest matching receive among the four
PR words, the CAM and the PR queue is taken, its valid bit cleared and a GET armed. With no match, the RTS is
stored in the first free UK way (ACCEPT), its descriptor written to UD in M5 and the occupancy count of its
context bucket incremented. With no free way it is rejected. A reject with ``retry`` clear increments the
count, and an accepted RTS (GET or ACCEPT) with ``retry`` set decrements it unless it is zero. An increment lost
at 1023 is logged in ``STATUS.blocked_overflow`` and sets ``IRQ_STATUS[4]``.

Receive post
~~~~~~~~~~~~

In return mode M4 returns the receive (counted in ``RETURN``) and does nothing else, apart from freeing a UK entry
whose word it read as uncorrectable. Otherwise an exact receive takes the oldest unexpected RTS of its key among
the two UK words and the UK queue, clears it, decrements the occupancy count and reads UD in M5. With none, it is
inserted in the first free PR way, then in the CAM, and with the CAM full it enters return mode as the first
returned receive (handle logged, ``IRQ_STATUS[2]`` set). ``RETURN_ACK`` clears return mode in the core cycle in
which the write takes effect.

Wildcard receive
~~~~~~~~~~~~~~~~

A wildcard receive W cannot use the hash. M1 admits it and admits no further receive until W's M4 decision.
If the occupancy count of W's context bucket is zero, W goes to the CAM, or returns if the CAM is full.
Otherwise W starts a walk over the live UK entries and the UK queue, one entry a cycle, alternating between the
banks where both have live entries so that the other bank can drain its queue. The walk keeps the oldest
matching entry by arrival age.

The walk keeps a position in each bank, the last entry that it read there. In each cycle it picks the lowest live
entry above the position of the other bank, or of the same bank once the other has none left, from the valid
flags as they stand, so the pick runs from registers to registers. An RTS stored behind a position is not read,
which is safe because M1 holds every RTS that W matches. While the walk reads one bank alone, it leaves that bank
to the UK queue for a cycle whenever an insert waits for it, so that RTS lookups go on.

With W in M1 in cycle 0 and the result path open, M1 takes the next receive by cycle N + 13 + Q + Y + P. N is
the number of entries read, which are the live entries when the walk starts and those stored ahead of a position
during it, at most 512. Q is the number of inserts still in the UK queue at W's M4, Y the number of cycles left to
the UK queue, and P the number of cycles in which a receive admitted again reads the UK banks. The 13 cycles are
W in M1 to M4 (4), one cycle of drain, at most one cycle in which the walk finds a bank exhausted while the other
still has live entries, three cycles of flush and the directed W in M1 to M4 (4). With all 512 entries live the
stream is held for 524 cycles, since no bank is found exhausted after its entry 255 is picked. One live entry
holds it for 14 cycles and 64 for 77. A receive admitted again that takes a UK entry during the walk makes W
start over at its directed M4, if W has found a match, and each restart adds at most 8 + Q + N + 1 + Y + P cycles
with the counts of the new walk.

During the walk only the receive stream waits, and RTS lookups go on. M1 compares each entering RTS with W's
value and masks while W is in M2 to M4 or walking, and holds an RTS that W matches until W's decision, or until
the walk ends if W walks. Only receives remove UK entries, and new receives are held. An exact receive admitted
again from the repost queue can still take an entry during the walk, and W then starts over as described above.

When the walk ends, W enters M1 once more as a directed operation with the chosen bank and index, which M4 takes
without a search. W keeps its posting number. With no match W goes to the CAM, or returns.

Uncorrectable descriptor
~~~~~~~~~~~~~~~~~~~~~~~~

If the UD word read for a committed match is uncorrectable in M6, the block sends a REJECT for that RTS with the
key and RTS handle carried from its UK word and initiator 0, and arms no PG entry (the one reserved for it is
released). This REJECT increments the blocked count of the RTS's bucket, as any REJECT of an RTS with ``retry``
clear does, because the initiator resends the RTS with ``retry`` set and the accepted resend decrements the count.
In the cycle after M6, M1 admits a count operation for the bucket of the key, ahead of every other operation and
whatever the credits. Its M4 increments the count like an ordinary REJECT, so every RTS admitted after it sees the
new count, and an increment lost at 1023 is logged in ``STATUS.blocked_overflow``. An RTS admitted before it is
decided on the count without this increment. The UK entry was already cleared in M4. The event is logged in
``ECC_ERROR[m]`` of each UD half whose word is uncorrectable.

The receive, exact or a wildcard receive at the end of its walk, enters the six-entry repost queue at the end of
the cycle after its M6 cycle, with its key, masks, handle, counter, posting number and old flag. Receives leave
the queue in the order in which they entered it. After the count operation, the head of the queue has the first
claim on M1, ahead of an RTS and of the end of a walk, and is admitted when all of these hold:

* the credits for the result queue and PG are met, as for every operation;
* return mode is off;
* no receive and no end of a walk is in M2 to M4, since either may still start return mode;
* for an exact receive, the PR write queue has room and no receive from the queue is searching, and for a
  wildcard receive, no search is active.

The third condition is registered at the end of the cycle before, from M1 to M3. The fourth keeps the receives
behind a re-admitted wildcard receive, which were posted after it, from starting return mode before its search
ends.

A receive that fails in M6 in cycle t while the queue is empty is admitted at M1 again in cycle t + 2 if the
conditions above are met, which behind receives admitted in cycles t - 1 and t is cycle t + 4. Each receive
queued behind it follows four cycles after the one ahead, once that one has passed M4. It is processed from the
UK search as if it were new, with its own posting number, so it can take another unexpected RTS, be inserted in a
PR way or the CAM, or start a walk. It is returned only when it finds the CAM full, which starts return mode with
its handle logged, because no operation admitted before it can still start return mode. At the ports the REJECT
leaves in M7 (cycle t + 1), and when the exact receive admitted again in cycle t + 2 takes another unexpected
RTS, its GET leaves seven cycles after the REJECT.

From cycle t + 1 until the queue is empty, M1 admits no receive from ``u_rcv_in``. RTS lookups and the end of a
walk go on from cycle t + 2, once the count operation has taken cycle t + 1. In return mode the hold is lifted,
because every receive admitted then is returned in M4 and reads no UD, and the queue waits instead.
``RETURN_ACK`` ends return mode without waiting for the queue, and the queued receives are then admitted before
the receives that the host reposts, since the hold applies again.

Six entries are enough. A new receive is admitted only while the queue is empty and no error waits in the cycle
after M6. At that moment at most five receives in M2 to M6 and the new one can still fail, and no further receive
enters until the queue is empty again. No receive is walking at that moment, because no receive is admitted while
one searches.

Get arming
----------

``u_get`` takes results from ``u_match`` on the result stream, at most one a cycle and without backpressure.
It holds a 16-entry result queue, which is bypassed when it is empty and ``u_get_out`` can take a beat. M1 admits
an operation only if the free result slots and the free PG entries both exceed the number of operations in M1 to
M6, so a result and a PG entry always exist when M6 produces a GET.

A GET takes any free PG index, advances that entry's generation by one, sets valid, clears the re-issue flag and
stores the counter number in flops. Its PG image is written in the cycle after its header is built. The header
carries the index, the generation and the current session.

A re-issue reads the PG image in a cycle in which no image is written, decodes it and sends the GET again with
``reissue`` set and the new generation. Re-issues go to ``u_get_out`` ahead of new results. An uncorrectable
image frees the entry, sends nothing and is logged.

Completion pipeline
-------------------

A completion beat on ``cpl`` completes on the edge that ends cycle 0 and is in stage Ck during cycle k + 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - ``u_cpl_in`` output register
   * - C1
     - check session, PG valid and generation from the flops and act (drop, free, re-issue, or pass the count on),
       or take an AXI4-Lite counter access instead
   * - C2
     - read CT0 or CT1 at ``counter[6:0]``
   * - C3
     - SEC-DED decode
   * - C4
     - increment and compare with the threshold, or apply the register access, with the bypass below
   * - C5
     - encode and write CT, queue the trigger of a crossing, answer a register access

C1 acts on each completion as the table in *Waitara-RME interface* states. Only a completion with ``status`` 0
and ``last`` set goes on to C2 as an increment, after freeing its entry. A first error sets the re-issue flag,
advances the generation and queues a re-issue in the four-entry re-issue queue. A completion that would need a
re-issue while that queue is full waits in C1.

Each PG entry also has a sent flag, set when ``u_get_out`` takes the entry's GET or re-issue and cleared when a
GET is armed on the entry or a re-issue is queued for it. The header takes its session in that cycle. In the
first core cycle in which ``SESSION`` holds a new number, every valid entry with the sent flag set is freed,
because its get carries the earlier number and C1 drops the completions. An entry whose GET waits in the result
queue, or whose re-issue is pending, stays valid, since its header will carry the new number. The free count is
reloaded in that cycle as 256 less the GETs in the result queue, the pending re-issues and the GET being armed,
and a completion that C1 frees in that cycle is left out of it. A completion of the earlier session that comes
after its entry has been armed again fails the session check and frees nothing.

CT is read in C2 and written at the end of C5, and the register file returns the old word for a read of an address
written at the same edge. An operation in C4 therefore takes the value of its counter from the newest of three
sources that hit the same counter: the operation in C5 and the two operations written at the end of the previous
two cycles. Only if none hit does it use its own read. With this bypass, operations on one counter at any distance
each take effect once. An AXI4-Lite access to a counter enters at C1 in place of a completion and goes through the
same stages, so accesses and completions take effect in acceptance order.

When an increment makes the count equal the threshold and the counter is enabled, C5 queues trigger
``trigger number`` with its descriptor in an eight-entry trigger queue in front of ``u_trg_out``. C1 lets an
increment through only if the trigger queue has room for all increments in C2 to C5. A blocked ``trg`` stream
thus stops ``cpl`` without losing a trigger.

An uncorrectable CT word is logged and written back with enable cleared and the other fields as read, and the
increment is not applied. A register access that meets such a word is carried out on the word as read with
enable cleared.

Stalls and bypasses
-------------------

The list is complete, and it is the one that the pipeline model is built from.

.. list-table::
   :header-rows: 1

   * - Kind
     - Where
     - Condition
     - Effect
   * - stall
     - M1
     - PR or UK write queue (4 entries) could overflow
     - holds M1
   * - stall
     - M1
     - result slots or free PG entries not above the operations in M1 to M6
     - holds M1
   * - stall
     - M1
     - wildcard receive in M2 to M4 or walking
     - holds the receive stream, and every RTS that it matches with the RTS behind it
   * - stall
     - ``u_get``
     - ``get_tready`` low
     - the result queue fills, then the credits hold M1
   * - stall
     - M1
     - a receive in the repost queue, or an uncorrectable descriptor in the cycle before, outside return mode
     - holds the receive stream
   * - stall
     - M1
     - return mode, a receive or the end of a walk in M2 to M4, or the head's credits, PR queue room or search
       rule not met
     - holds the repost queue
   * - stall
     - M1
     - count of a descriptor REJECT, in the cycle after M6
     - holds both streams, the repost queue and the end of a walk for that cycle
   * - stall
     - C1
     - trigger queue (8) could overflow, or re-issue queue (4) full for an error completion
     - holds ``cpl``
   * - stall
     - C1
     - AXI4-Lite counter access
     - takes the slot of one completion
   * - bypass
     - M4
     - entry in a write queue, or written to its bank in the last two cycles
     - queue entry wins over the bank word
   * - bypass
     - M4
     - decision of the previous operation
     - valid, old, CAM, counts and queues registered at the end of M4
   * - bypass
     - M1 to M4
     - operations in M2 to M6 and the walking receive
     - key-conflict flags
   * - bypass
     - C4
     - operation in C5 and the two written before it, on the same counter
     - newest value wins
   * - bypass
     - ``u_get``
     - result queue empty
     - header built straight into ``u_get_out``

Return mode is not a stall. Receives are returned at full rate while it is on.

Throughput and latency
----------------------

M1 admits one operation in each cycle to which no stall above applies. Each bank's read port serves one
operation kind, and UD serves the one operation in M5. Each operation brings, in its M2 cycle, a drain slot for
the table it may insert into, and the write queues do not hold M1 in normal traffic. One match operation a
cycle is therefore sustained while ``get_tready`` stays high and PG has free entries.

PG limits the gets in flight to 256, less up to 6 reserved for operations in M1 to M6. By Little's law, with an
arming rate of a GETs a cycle and a mean time L in cycles from a GET to its last completion, full rate needs
a x L below 250. The sustained workload arms a GET every other cycle (each match consumes one RTS and one
receive), so its gets must complete within 500 cycles (625 ns) on average.

The completion pipeline takes one operation a cycle, since CT0 and CT1 have separate read and write ports and
the C4 bypass covers back-to-back increments of one counter. Only AXI4-Lite counter accesses take slots from it.

.. list-table:: Uncontended RTS to GET
   :header-rows: 1

   * - Cycle
     - Where the RTS is
   * - 0
     - handshake on ``rts``, into ``u_rts_in``
   * - 1
     - M0
   * - 2 to 7
     - M1 to M6 (macro read in M2, decode in M3, decision in M4, result in M6)
   * - 8
     - M7, ``get_tvalid`` high with the GET

The latency is 8 cycles against the limit of 10. The two spare cycles are kept for a stage that timing may have
to split, the four-way select in M4 being the likeliest. They must not be spent otherwise.

Clocks and modes
----------------

``core_clk`` has a period of 1.25 ns. ``cfg_clk`` (2.5 ns) comes from the same source at half rate with its rising
edges on alternate ``core_clk`` rising edges, and the SDC times the two together. Each path between them has one
core period, from a core edge to the next ``cfg_clk`` edge or from a ``cfg_clk`` edge to the next core edge, and
needs no exception. A ``cfg_clk`` flop toggles every cycle, and the core samples it to form a phase enable that
marks the core cycle ending on a ``cfg_clk`` edge. The core changes its signals toward ``u_cfg`` only in that
cycle and samples the slave's once per ``cfg_clk`` cycle.

Setup uncertainty is 38 ps and hold uncertainty 8 ps on all clocks, and paths between ``core_clk`` and
``cfg_clk`` take 25 ps more of each for the skew between the two clock pins (*Waitara-RME integration notes*).
Timing is signed off at SS (0.63 V, 100 C) and FF with 5% OCV. The fakeram and fakeregfile macros have a typical
Liberty view only and get a 10% derate on their delays and on their setup and hold times, and every figure that
rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Timed
   * - func
     - ``core_clk`` 1.25 ns, ``cfg_clk`` 2.5 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``u_mbist/u_select_buf/Y`` 0
     - function, AXI4-Lite, BIST control registers
   * - scan_shift
     - ``scan_clk`` 10 ns on ``core_clk`` and ``cfg_clk``
     - ``test_mode`` 1
     - shift and capture paths, the ``scan_en`` tree, gated registers
   * - mbist
     - ``core_clk`` 1.25 ns, ``cfg_clk`` 2.5 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``u_mbist/u_select_buf/Y`` 1
     - BIST address, data and compare paths at speed

In scan shift the chip's clock controller drives ``scan_clk`` on both clock pins, and the block has no clock
multiplexer. ``scan_en`` is not held in that mode. It has an input delay of 4.0 ns on ``scan_clk``, like the
other ports, so that OpenSTA passes clocks through the clock gates, times the ``scan_en`` tree and the gates' test
enables, and the flow repairs shift hold on gated registers. With ``scan_en`` held at 1, an ICG would pass no
edge in OpenSTA and those registers would go untimed.

The BIST select leaves ``rme_mbist`` through one instantiated buffer, ``u_mbist/u_select_buf`` (BUFx2), so that
the func and mbist SDCs can hold its output pin. With the select set, each wrapper takes the macro inputs from
the BIST bus, the functional enables are forced off, and the three input streams are closed.

Full scan
~~~~~~~~~

Every flop except the six reset synchronizer flops is on a scan chain (scan design as in *Dependable
Computing: A Multilevel Approach*, Part III (Faults: Logical Deviations), Sec. 11.4). The scan flops have no
asynchronous reset, which is why all other flops reset synchronously. The 32 chains are stitched by placement
after global placement, each within one clock tree, and need no lockup latch. No chain ends on a
synchronizer. The ASAP7 scan flop has only an inverted output, and the shift simulation accounts for the
inversion at each flop of a chain. With about 20,000 flops, a chain holds about 630.

Clock gates are ICGx1 cells behind ``rme_clock_gate``, with the test enable on ``scan_en``. Before the clock tree, the
flow splits each gate into clones of at most 16 registers within 40 um and sizes each clone by its registers, ICGx2 up
to four, ICGx4 up to eight and ICGx5 above (run 030). Each gate's enable is
forced on while its domain's reset is asserted, so that gated registers see the clock edges of the reset.

Memory BIST
~~~~~~~~~~~

``rme_mbist`` runs March C- at the core clock on each memory enabled in ``BIST_CONTROL``, in parallel, with a
solid data background replicated across the word. The test takes 10 operations per address, about 2,600 core
cycles for the 256-word memories, and finds stuck-at, transition and address-decoder faults (see *Dependable
Computing: A Multilevel Approach*, Part III, Sec. 9.5). Coupling between bits of one word is not covered by a
solid background. The CT addresses stop at 127. The interface gives the procedure to run it.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and released through a two-stage
synchronizer (``rme_reset_sync``, bypassed in ``test_mode``). ``core_rst_n`` has a second synchronizer on
``cfg_clk`` (``u_core_reset_cfg``) for the AXI4-Lite slave. All other flops reset synchronously from their
synchronizer's output.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Ports closed
   * - ``core_rst_n``
     - 3 ``core_clk`` cycles (3.75 ns)
     - The valid and old arrays, the CAM, the pipeline stages and queues, the blocked and occupancy counts, both
       number counters, the PG flops, registers, logs and session valid. After the release, CT0 and CT1 are swept
       to zero with correct check bits in 128 cycles.
     - ``rts``, ``rcv`` and ``cpl`` until the sweep has ended and ``SESSION`` is written. ``get_tvalid`` and
       ``trg_tvalid`` are low from the first core edge of the reset. ``cfg_awready``, ``cfg_wready`` and
       ``cfg_arready`` are low until the slave has sampled the core's ready flag, two or three core edges
       after the sweep has ended (*Waitara-RME interface*, "Clocks and resets").
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` cycles (7.5 ns)
     - The AXI4-Lite slave returns to idle, and the epoch is inverted at the release.
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` until the first ``cfg_clk`` cycle after the release

Why 3 cycles are enough
~~~~~~~~~~~~~~~~~~~~~~~

The synchronizer clears both of its flops as soon as the pin falls, and the synchronized reset asserts at once,
with no clock. It stays low while the pin is low and for two more edges after the release (one more if the
release misses the recovery window, which the second stage absorbs). A low time of 3 cycles therefore gives each
synchronously reset flop at least 4 clock edges with its reset asserted, at least 2 inside the low time and 2
after it.

Two edges are needed. The first opens each clock gate, whose enable the reset forces on and whose latch takes it
during the low phase, and the second resets the registers behind it. No other state needs more. The counter
sweep starts after the release and is not part of the low time, the skid buffers and pipelines clear in one edge,
and the only handshake between the clocks (AXI4-Lite request and answer) is settled by the rules below, which
need the other domain to see the reset for one of its own edges. A core reset of 3 core cycles spans at least 4
core edges and so at least 2 ``cfg_clk`` edges. A cfg reset of 3 ``cfg_clk`` cycles spans 6 core cycles.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone leaves ``u_cfg`` running. The slave sees the core reset through its own synchronizer on ``cfg_clk``,
so its readies fall as soon as ``core_rst_n`` falls and are launched from ``cfg_clk`` flops after the release. It answers with SLVERR any access that it had accepted and not yet answered,
and the register is not changed. It holds its address and write readies low until the sweep has ended and it
has sampled the core's ready flag, which is registered on ``core_clk`` and sampled on ``cfg_clk``. ``cfg_irq``
falls with the interrupt state, which the core reset clears. You must write ``SESSION`` after each core reset,
since the three input streams stay closed until then. Completions that still carry the old session are dropped and
logged.

A cfg reset alone leaves the core running. ``u_cfg`` keeps a one-bit epoch that a core reset clears and that is
inverted when each cfg reset is released. Each request to the core carries the epoch, the core returns it with
the answer, and the slave drops an answer whose epoch is not the current one. A request that the core had taken
is still carried out. ``cfg_irq`` is low during the cfg reset and follows the interrupt state again from the
first ``cfg_clk`` cycle after the release.

No port accepts a transfer while the logic behind it is in reset. The input skid buffers reset their ``tready``
flops and open only with ``sweep_done & session_valid & ~bist_sel``, the output skid buffers reset their
``tvalid`` flops, and the slave's readies follow the rules above.

Floorplan
---------

The outline is a 2:1 rectangle, long side east to west, because data flows from the receive pipeline on the
west to the transmit scheduler on the east. It is sized for a starting utilization of 54% (cells and macros over
the core) and fixed at RTL freeze.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Estimate
     - How
   * - Macro area
     - 15,309 um2
     - 9 x 16.72 x 84 + 3 x 16.72 x 42 + 2 x 8.36 x 33.6
   * - Cell area
     - 8,840 um2
     - 52,000 cells at an average of 0.17 um2
   * - Core area
     - 44,700 um2
     - (15,309 + 8,840) / 0.54
   * - Core outline
     - 300 x 150 um
     - width sqrt(2 x area), height half of it

The frozen outline is computed by the same formula from the cell and macro area of synthesis, rounded to whole
rows and sites, with a margin of 8 rows all round.

.. list-table:: Frozen outline (synthesis of run 008, 98,753 cells)
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area, synthesized
     - 15,224 um2 (0.15 um2 a cell)
   * - Core
     - 336.258 x 168.210 um (56,562 um2), 54.0% utilization
   * - Die
     - 340.578 x 172.530 um

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that records this outline on. The flow then takes the outline as fixed
(``CORE_OUTLINE`` in flow/flow.mk), and the sign-off configuration holds the die and core to it. After freeze, an
RTL change needs a reason from a report, a review or a failing test, written in its commit message.

Macro placement
~~~~~~~~~~~~~~~

The nine 256x128 macros are 16.72 um wide and 84 um tall with all pins on one long side (M4). They stand
upright in one row flush with the south core edge, in data-flow order, as mirrored pairs whose pin sides face a
shared channel. A channel holds, for its two macros, the SEC-DED decoders, the compares, the BIST multiplexers
and the registers that drive the macro inputs, about 2,900 cells or 590 um2. At 55% local density over the 84 um
of pin edge that needs 12.8 um. The channels are therefore 13 um wide, and at least 12. The backs of neighbouring
pairs stand 4 um apart under a placement blockage.

.. list-table:: South row (planned x in um from the west core edge)
   :header-rows: 1

   * - Macros
     - Orientation
     - x
   * - PR0 and PR1
     - MY, R0
     - 36 to 82.4
   * - PR2 and PR3
     - MY, R0
     - 86.4 to 132.9
   * - UK0 and UK1
     - MY, R0
     - 136.9 to 183.3
   * - UD0 and UD1 wide halves
     - MY, R0
     - 187.3 to 233.8
   * - PG wide half
     - MY (pins east)
     - 237.8 to 254.5

The three 256x64 macros (42 um tall) and CT0 and CT1 (8.36 x 33.6 um) stand flush with the north edge. The UD
narrow halves form a mirrored pair above the UD channel, the PG narrow half stands above PG, and CT0 and CT1 form
a pair with a 12 um channel above the counter logic, about 265 to 294 um. Two 84 um macros cannot face each other
in a 150 um core, which is why only the short macros go north.

.. list-table:: Standard-cell bands
   :header-rows: 1

   * - Band
     - Height
     - Holds
   * - west of the south row, full height
     - 150 um, 36 um wide
     - ingress skid buffers, hash, arbiter
   * - above the south row, west of UD
     - 66 um (150 - 84)
     - M1 control, CAM, M4 select, blocked counts, AXI4-Lite and registers along the north edge, BIST
   * - between the south row and the 256x64 macros
     - 24 um (150 - 84 - 42)
     - UD decode, result path, get arm
   * - below CT0 and CT1
     - 32.4 um (150 - 84 - 33.6)
     - counter unit, trigger queue
   * - east of PG, below CT
     - 45 um wide
     - get builder, egress skid buffers

The macros block M1 to M4 only, so a wire west to east over the south row runs on M6, the one horizontal layer
left above them. The 84 um of bank height hold 1,312 M6 tracks, and the straps over PR0 to PR3 (below) take 29% of
them, which leaves about 930. The plan counted about 450 nets there, the 256-bit descriptor path and the CAM key
broadcast. On the placed databases of runs 040 and 041, 998 and 921 nets have pins on both sides of PR0 below its
top edge, and those that find no track over it take the band above the row. Global placement therefore holds the
cells in the pocket west of PR0 and below its top edge to 60% of the placer's density (flow/place.tcl), which takes
the pocket from 42.7% of its area in cells (run 040, whose global route overflowed over PR0) to 24.4% (run 041).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Place
   * - west
     - ``rcv_*``
     - 130
     - north of the RTS pins
   * - west
     - ``rts_*``
     - 258
     - middle
   * - west
     - ``cpl_*``
     - 66
     - south of the RTS pins
   * - east
     - ``get_*``
     - 258
     - middle
   * - east
     - ``trg_*``
     - 66
     - south of the get pins
   * - north
     - ``cfg_*``
     - 121
     - above ``u_cfg``, west of the north macros
   * - north
     - clocks and resets
     - 4
     - middle of the free north edge
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 66
     - east of the AXI4-Lite pins, west of the north macros

The west edge carries 454 pins over 150 um, about one every 0.33 um, on M4 and M6. The north pins stay between
x = 0 and about 185 um, where no macro touches the edge, on M5 and M7. All 969 pins route on M1 to M7.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Where
   * - M1
     - horizontal rails
     - 0.018
     - 0.54
     - every row
   * - M5
     - vertical
     - 0.12
     - 5.4, 2.7 over PR0 to PR3 and their channels, 1.35 over CT0 and CT1
     - core, over the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4, and 2.7 over PR0 to PR3, CT0 and CT1
     - core, over the macros
   * - M7
     - vertical
     - 0.544
     - 8
     - core
   * - M8
     - horizontal
     - 1.6
     - 8
     - core, top's grid
   * - M9
     - vertical
     - 1.6
     - 8
     - core, top's grid

VDD and VSS straps alternate at half the pitch of one net. The macros' M4 supply pins join the M5 straps. The
rails reach M5 through via stacks at each crossing. The bumps sit at a 50 um pitch over the block, alternating
VDD and VSS, and each is modelled as a 16 um pad footprint of source points on the M9 straps under it. The pad
size is an assumption to be confirmed by the chip team.

The static drop limit is 3% of the supply at 1.25 times the virus power, which is 2.4% at the virus power. The
limits name no corner for the drop, which is therefore taken at the kit's typical corner (TT, 0.7 V), where 2.4% is
16.8 mV. The budget is split before layout into 1.4% (9.8 mV) in M8 and M9 and 1.0% (7.0 mV) from M8 down to
the rails, because the bumps are sparse for each net and the spreading in the top metals dominates.

The architecture's estimate of the virus power is 75 mW over 0.045 mm2, of which 49.5 mW are the macros at the
powers of the specification. At 0.7 V that is 107 mA a net. A net's bumps stand 70 to 100 um apart, one for each
5,000 um2, and one bump carries 11.9 mA. Treating the M8 and M9 mesh as a sheet of resistance
R\ :sub:`s` x p / w (R\ :sub:`s` = 0.4 ohm a square, as the sign-off IR check takes these layers, p the pitch
of one net and w = 1.6 um the strap width) fed at a disc
of radius a = 9.0 um (the 16 um pad) and drawn evenly out to R = 39.9 um (the bump's share), the drop is

   V = I R\ :sub:`s` (p / w) [ln(R / a) - (1 - a\ :sup:`2` / R\ :sup:`2`) / 2] / 2 pi = 0.161 I R\ :sub:`s` p / w.

The budget of 9.8 mV allows p up to 20 um. The pitch is set at 8 um, so that at least two straps of each net
cross each pad footprint wherever a bump lands, which gives 3.8 mV (0.55%). Over PR0 to PR3, where the macros
draw about 4 uA/um2 against 2.4 on average, it rises to about 0.7%. A single source point a bump would give 12.9
mV (1.8%) with the same straps, which is why the pad footprint matters and must be confirmed.

.. list-table:: Drop below M8 at 4 uA/um2 (estimate)
   :header-rows: 1

   * - Part
     - Drop (mV)
     - From
   * - M7 straps, fed by M8 every 8 um
     - 0.19
     - 0.74 ohm/um, strip 8 um
   * - M6 straps, fed by M7 every 8 um
     - 0.23
     - 1.32 ohm/um, strip 5.4 um (0.11 over PR)
   * - M5 straps, fed by M6 every 5.4 um
     - 0.30
     - 3.86 ohm/um, strip 5.4 um (0.04 over PR)
   * - M1 rails, fed by M5 every 5.4 um, 2.5 uA/um2 of logic
     - 0.35
     - 70 ohm/um, strip 0.54 um
   * - V1 to V4 stack at each rail crossing
     - 0.46
     - 63 ohm, 7.3 uA
   * - Total
     - 1.5 (0.22%)
     - against 7.0

   * - A macro's M4 supply rails and their M5 vias, register file
     - see below
     - 45 rails a net, 8.26 um long

Each strap drop is r x J x strip x span\ :sup:`2` / 8 for a strap of r ohm/um fed at both ends of its span. The
line resistances are those of the platform's RC settings at the stated widths. The whole estimate is about 0.9%
against 2.4%, and the plan holds if the virus power is up to about 2.5 times the estimate. The floorplan IR run,
with the SRAM powers of the specification, checks it before RTL freeze, and hot spots found later are cleared by
added straps and vias and by spreading clock buffers. Signals stay on M1 to M7.

A macro draws its current through its own M4 supply rails, which only the M5 straps that cross the macro can feed.
The register files CT0 and CT1 are 8.36 um wide with 45 M4 rails a net, and they draw 3.0 mW each in 281 um2,
about 15 uA/um2, nearly four times the posted banks' density. At the core pitch of 5.4 um one or two straps of each net
crossed a register file, so each rail was fed at one end and every via under that strap carried the whole macro's
current: sign-off read 3.42% on VDD and 3.16% on VSS at their supply terminals in run 019, against 1.96% at the
worst standard cell. The budget below M8 therefore gives a register file's rails and vias the same 7.0 mV as the
straps, and the grid puts M5 at 1.35 um and M6 at 2.7 um over both register files, so that six straps of each net
cross each macro (264 M4 to M5 vias a net, against 44). The posted banks keep M5 and M6 at 2.7 um. With these
straps sign-off read 2.33% on VDD and 2.09% on VSS in run 041, worst at the register files' supply pins
(*Waitara-RME static IR drop*).

Clock trees
~~~~~~~~~~~

There is one ``core_clk`` tree and one ``cfg_clk`` tree. Clock wires are estimated on M5, whose resistance is
19 ohm/um against the platform's default of 51, so that the tree is built for the layer it will use. Every
``core_clk`` register is one cell below a tree leaf. The registers behind a clock gate sit behind one of its clones,
and before CTS the flow puts the other registers behind leaf buffers (BUFx5) of at most 12 within 30 um. The tree
builder then sees only these cells' clock inputs, and its leaves drive at most 16 of them within 30 um, so that
the leaves' delays stay alike. The macro clock pins are disconnected before CTS and hung on the register tree
afterwards, each on a leaf of the channel registers that drive its inputs. The macros and those registers are then
balanced, and the macro inputs need few hold buffers.

After detailed routing, the ECO stage balances the ``core_clk`` tree by threshold-voltage swaps of its buffers
and clock gates, with every wire kept. One step moves a sink by about 5 ps (L to SL) or 9 ps (L to R) for each
BUFx16f level above it, so a tree of eight levels can be moved by more than its spread. The swaps are chosen on
the extracted wires at SS, as the targets below are measured, and a leaf whose sinks would read over 72 ps of
slew at SS is not made slower.

.. list-table:: Tree targets
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - skew at registers and macro clock pins, each tree
     - at most 50 ps at SS
     - 4% of the period, inside the sign-off window for port registers on this kit
   * - difference of ``core_clk`` and ``cfg_clk`` insertion delay
     - at most 50 ps
     - the transfer between them is timed as synchronous, and their skew is paid on each such path
   * - insertion delay
     - at most 400 ps at SS
     - 5% OCV costs up to a tenth of the unshared tree on a path, 40 ps at 400 ps, about the setup uncertainty
   * - clock-pin slew at typical
     - at most 60 ps
     - the sign-off limit for the kit

Cell budget
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
   * - Skid buffers, hash, arbiter, conflict flags, write queues, blocked counts
     - 10,000
   * - Valid and old arrays (2 x 1,024 + 2 x 512), occupancy counts, allocators
     - 9,000
   * - PG counter numbers, generations, re-issue and valid flags, with their read multiplexers
     - 6,000
   * - Wildcard CAM, 8 entries (planned; 4 built)
     - 5,000
   * - SEC-DED: 9 decoders of (128,120), 5 of (64,57), 7 encoders
     - 14,000
   * - Pipeline registers, select, result queue, get builder
     - 5,000
   * - Counter unit, trigger descriptors and queue
     - 3,500
   * - AXI4-Lite, register file, error logs, error injection
     - 3,000
   * - BIST controller and wrapper multiplexers
     - 4,000
   * - Total
     - about 59,500

The first synthesis (run 000, ORFS with the speed script, WC corner) gave 107,968 cells with eight wildcard
entries, about twice the plan. Per unit, measured by Yosys alone: the match pipeline with its tables about
50,000 (the posted table 15,800, the unexpected store 15,600, the CAM 3,600), the get arm 23,400, the register
file 8,800, the counter unit 3,000. The estimate above missed the per-entry flag logic of the 1,536 table
entries (about 7,000 cells), the 16-entry result queue and the PG lookup (about 6,000 more), the ECC counts and
logs of 14 memories, and the synchronous reset gate in front of every flop, which ASAP7 needs because its flops
have no reset. By the sizing rule ``WILDCARD_ENTRIES`` is 4, the smallest legal value, since every legal value
leaves the count far above 52,000. With 4 entries the synthesis of run 008 gave 98,753 cells, of them 20,038
flops and 1,983 clock gates, and the planned size is corrected to about 99,000 cells, within the locked
ceiling of 104,000.

The PG flops are 256 x 13 = 3,328 flops, and their 256-way read multiplexer for the C1 lookup adds about 3,000
cells. The estimate is above the 52,000 of the requirements. ``WILDCARD_ENTRIES`` (4 to 16, about 625 cells an
entry) is set after the first synthesis to come nearest 52,000. If the count is still off, the planned size is
corrected, and the design is neither padded nor cut. Hold buffers and clock buffers come on top in layout. The
1,752 macro inputs would need about five hold buffers each without the clock balancing above, and with it about
half as many.

Decisions from the protocol models
----------------------------------

The matching, ordering and reject rules and the match pipeline with its tables, queues and bypasses were
model-checked before the match pipeline RTL was written (doc/models.rst). The models settled these points.

* ``first`` is 1 exactly when every earlier RTS of the key has been answered by GET or ACCEPT as the initiator
  sees it, so an answer still on its way counts as not answered. Resends go oldest first, and a new RTS may be
  sent while an older one is rejected, with ``first`` 0.
* An RTS that a searching wildcard receive would match waits, and so do the RTS behind it, since the RTS stream
  keeps its order.
* ``RETURN_ACK`` ends return mode, and gets its response, only after every receive accepted before the write has
  been admitted and returned. The first rule, which ended return mode at once, let a receive waiting in the skid
  buffer overtake the returned ones (the model's counterexample 1).
* M4 decides from the valid flags and the bypass from the operations after it. The memory word comes from the
  newest insert in flight or in the queue, else from the M2 read. No key-conflict stall is needed.
* A write queue admits an insert only while its occupancy plus the operations of its kind in M2 to M5 fits its
  depth.

The replay cases of the counterexamples are in tests/cases/model_counterexamples.txt, and each is a directed
sequence in the testbench whose note names it (cases 2 to 7 in the tables run, 8 to 12 in the race run, case 1
in the return_ack test). Four of them (8, 10, 11, 12) expect a fixed outcome for an RTS and a receive of one key
within 8 cycles, where the interface leaves the order free, so the testbench checks the pairing and that nothing
is left behind, not the order.

Verification plan
-----------------

The testbench is self-checking against a transaction-level reference model written from this page and the
interface. It runs on the RTL and on the netlists through ``signoff``. Its runs, chosen by ``+test=NAME``, are the
following. Directed cases 1 to 9 are described in tests/cases/directed_cases.txt.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``basic``
     - the return acknowledge behind a receive still in the ingress (model case 1), then random RTS, receives and
       completions against the reference model, all outcomes of the match rules
   * - ``race``
     - an RTS and a receive of one key at every admission distance from 0 to 8 cycles, in both orders
   * - ``tables``
     - PR ways and CAM filling, 13 receives of one key, return mode and ``RETURN_ACK``, queue visibility, occupancy
       skip in every context bucket, wildcard walk in every ninth bucket and in bucket 61
   * - ``tables``
     - blocked counts, ``retry`` and ``first``, resend order, shared buckets, saturation
   * - ``completions``
     - completions on one counter at distances 1 to 5 across the threshold, several segments, error and re-issue,
       stale generation, index reuse, trigger backpressure
   * - ``registers``
     - all registers, strobes, unmapped addresses, counter accesses at each offset against full-rate completions
   * - ``ecc``
     - single and double errors injected into each of the 14 memories in the cycle it is used, logs and counts;
       a PR and a UK entry freed by the lookup that reads its uncorrectable word and taken by the operation right
       behind it (case 1); two receives of one key meeting uncorrectable descriptors back to back (case 2); three
       such receives admitted again while a walk drains the UK queue (case 3)
   * - ``bist``
     - March C- on all 14 memories and on one alone, ``BIST_STATUS`` busy and done, a clear failed mask, the
       interrupt. The bench reaches no macro model, so no failing memory is tested here. ``make bist-sim`` with
       ``BIST_STUCK`` does that on the final netlist (*Waitara-RME integration notes*).
   * - ``reset_core`` and ``reset_cfg``
     - the reset tests below, the session after a core reset, and the release of a core reset edge by edge in both
       ``cfg_clk`` phases against the edges given in *Waitara-RME interface* (case 4). In every run the bench fails an
       OKAY answer to an AXI4-Lite access that the slave took before a core reset (a write from its first half) and
       had not answered when the reset fell. ``reset_core`` takes the address of one write and the data of another
       before a core reset, and their other halves after the sweep: each must be answered SLVERR and leave the
       register at zero. It also resets the core while a read waits behind a write, and fails unless at least one
       such read was cut. Last, it holds ``cfg_bready`` low from before a core reset until after the sweep, so
       that a read taken with a write waits until the core is ready again; that read must be answered SLVERR.
   * - ``wrap``
     - both number counters preset near 2^40, order across the wrap, the order window log
   * - ``workload`` with ``+mix=virus``
     - the power virus below, printing ``FIGURE match_ops_pct``, ``FIGURE cpl_ops_pct`` and a busy share for each
       macro. It is the sign-off workload.
   * - ``workload`` alone
     - the sustained workload with wildcard receives and the same two throughput figures, run by hand. ``signoff``
       takes at most twelve runs, and this one is not among them.
   * - ``latency``
     - ``FIGURE rts_get_latency_cycles``, the worst uncontended case from port to port

The tests for the review findings are named in doc/design_review.rst. The reset tests are required as follows.
Each reset is applied alone and both together, at the minimum length of 3 cycles of its own clock, from a
random start state, in mid-traffic, and in each cycle of an AXI4-Lite transfer between the clocks. After each
reset an access is made in the first cycle in which it can be accepted.

Power virus
~~~~~~~~~~~

The power and IR checks of ``signoff`` take their activity from the run whose name contains ``workload``, which
is ``test=workload,mix=virus``. In that run both input streams present a beat in every cycle, and ``cpl``
carries a completion in every cycle. Every RTS has a new random key and is stored, and every receive takes the
oldest stored RTS. A take costs a UK read, a UD write and a UD read, where a posted receive would cost a single PR
write, so no receive is posted. 256 RTS are stored before the receives start, and with that many stored, 44% of
the inserts find UK0 taken at their index and go to UK1. Each get receives two completions, and the last ones
come in alternate cycles and alternate between counters of CT0 and CT1.

The bench does not see the macro pins, so it counts the accesses that this page gives each operation seen at the
ports: a read of all four PR banks for each RTS, a read of both UK banks for each exact receive, a UK and a UD
write for each stored RTS, a UD read for each take, a PR write for each posted receive, a PG write for each GET, a
PG read for each re-issue, and a CT read in C2 and a CT write in C5 for each counted completion. A PR, UK, UD or PG
macro is never read and written in one cycle, and for CT0 and CT1 the cycles with a read or a write are counted
once. The shares below come from the 6,000-cycle window of that run, in ``signoff run signoff/waitara_rme.toml
--only lock,design,bench,coverage,mutants`` on the RTL of commit bec7a7a.

.. list-table::
   :header-rows: 1

   * - Macros
     - Busy share
     - Why not busier
   * - PR0 to PR3
     - 50% each
     - A bank is read by every RTS lookup and written only for a posted receive. Admission alternates between the
       two streams, so lookups fill every other cycle, and this mix posts no receive.
   * - UK0, UK1
     - 78%, 72%
     - A bank is read by every exact receive, in every other cycle, and written in the cycles between by the
       stored RTS that land in it. The two banks share those inserts, since an RTS goes to UK1 only when UK0 is
       taken at its index.
   * - UD0, UD1 (each half)
     - 56%, 44%
     - UD serves the one operation in M5, so the two banks together are busy in at most every cycle, which this
       mix reaches. A stored RTS writes and a take reads the bank of its UK entry.
   * - PG, both halves
     - 50% each
     - PG is written once for each GET, and a GET pairs one RTS with one receive, so in at most every other cycle.
       It is read only for a re-issue, which needs a ``get`` beat of its own, and here every cycle's beat carries
       an ACCEPT or a GET.
   * - CT0, CT1
     - 51%, 49%
     - A counted completion reads its counter word in C2 and writes it in C5, and at most one completion is
       counted for each GET. The two register files together are therefore busy in at most every cycle, which
       this mix reaches.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The testbench of the commit that lands run 040's record caught 26 of 30 mutants and 20 of 20 in control logic, and
covered 100% of lines and 99.54% of branches (646 of 649), against bars of 85%, 70% and 90%. Case 9 catches a
sent flag that an arm leaves set, and the occupancy task times the skip in all 64 buckets. What is left:

* The walk's drain counter with bit 1 inverted is not caught, and no input reaches it. It acts only in a drain
  cycle with a count above zero and no pop. The UK write queue's admission holds waiting inserts and RTS in M2
  to M4 to four, and nothing blocks the queue between a walk's admission and its M4, so the count starts at 1 at
  most. That entry is written in the M4 cycle itself, since reposts, receives and walk reads are held then, so
  the first drain cycle always pops.
* The BIST drain counter with bit 0 stuck at 1 raises ``BIST_STATUS.done`` one cycle early, before the last
  compare is merged. It shows only with a faulty macro, which the bench can't make through the ports, or against
  an exact BIST length, which this page gives only as about 2,600 cycles.
* ``test_mode`` stuck at 1 in ``u_core_reset_cfg`` lets the slave see the core reset end with the pin rather than
  two ``cfg_clk`` edges later. After a core reset of the allowed length no port shows it. In those two edges the
  core's ready flag is still low, an access that was waiting has been answered by the reset, and the phase toggle
  restarts with the same parity. Case 4, which follows the readies edge by edge, therefore passes with it.
* ``m4_walk`` stuck at 1 in the UD bank select changes the UD address only in cycles in which no UD macro is
  enabled, and no port shows it.
* The occupancy load of a context bucket is checked by a search in 9 of the 64 buckets, and the skip of every
  bucket is timed.
* Coverage misses three branches: the ``RETURN`` count's saturation at 65,535 receives, the drain counter's
  cycle without a drain, and the end of a search that waits to be admitted, which ``search_end_held`` no longer
  reaches since the search ends before it lowers ``get_tready``.

The project's own scripts cover what ``signoff`` does not measure.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Limit
   * - scan shift simulation
     - a pattern shifted through each of the 32 chains of the final netlist and compared at ``scan_out``
     - every chain
   * - four-state reset simulation (``make reset-x``, Icarus)
     - the RTL, with both resets at minimum length (3 ``core_clk`` and 3 ``cfg_clk`` cycles) from an unknown state
     - no ``tready``, ``tvalid``, AXI4-Lite ready or valid, or ``cfg_irq`` unknown after reset
   * - SLVT share
     - SLVT cells over all cells of the final netlist
     - at most 35%
   * - utilization
     - cells and macros over the core at the floorplan
     - 54%, within one point
   * - skew and insertion delay
     - the routed trees at SS and FF
     - the tree targets above
   * - floorplan check (``make check-floorplan``)
     - outline, keep-outs, pin sides, macro orientation, chains, routing layers
     - this page

``make signoff`` rebuilds the block from a clean checkout to GDS and runs ``signoff run
signoff/waitara_rme.toml`` and the scripts above. CI runs ``signoff run signoff/waitara_rme.toml --only
lock,design,bench`` with mutants, the flow through global placement, ``signoff run ... --early`` on the placed
database, and the floorplan check. ``make model`` runs the protocol models outside CI.
