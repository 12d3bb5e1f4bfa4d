Match rule models
=================

The match rules of ``waitara_rme`` (matching, age order, rejects with the blocked count, return mode) and the
match pipeline that carries them out are checked with two Murphi models before the RTL is written. Both run
under Rumur, which turns a model into a C verifier that explores every reachable state. The models are kept
at the smallest sizes at which requests meet on one table entry, one bucket and one key.

You run both with ``make model`` (the target is in ``mk/model.mk``). It needs the ``rumur`` package and a C
compiler, and it is not part of CI. The verifiers are built in ``build/model/`` with ``cc -O2 -mcx16 -pthread``
and run with four threads. The target fails on any error, on a time-out of 300 s per model, and when a
verifier ends without its summary line. Each verifier writes its log beside it.

Message model
-------------

``model/rme_messages.m`` holds two initiators, one host and the engine. Every rule of the engine is one atomic
step, as the match semantics of the specification require, so the model checks the rules themselves and not
their timing.

Each initiator owns one key and sends its RTS in order. It takes exactly one response (GET, ACCEPT or REJECT)
for every RTS it sends, resends rejected RTS oldest first with ``retry`` set, and sets ``first`` when every
earlier RTS of its key has been answered by GET or ACCEPT. The RTS and response channels are FIFOs per key. The
host posts exact, any_tag and any_source receives into one FIFO, acknowledges return mode, reposts returned
receives in order, and may stop posting at any time. The engine holds the PR ways, the wildcard CAM, the UK ways
with their UD words, one blocked count, return mode and the wildcard walk, which reads one UK way a step while
RTS go on.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - keys
     - 2, same context and tag, sources differ, one blocked-count bucket
   * - RTS
     - 2 per key
   * - receives
     - 4, each exact, any_tag or any_source, chosen by the host
   * - PR
     - 1 way shared by both keys
   * - wildcard CAM
     - 1 entry
   * - UK and UD
     - 2 ways shared by both keys
   * - blocked count
     - 0 to 7 (saturation is not reached)

A message that its receiver does not expect (a response for an RTS that is not in flight) is an error. The
checks are:

* ownership: an RTS is paired at most once, a receive at most once, and an RTS that is paired is not also in UK,
* order: RTS of one key pair with receives in the host's posting order, and no older posted receive that
  matches is passed over,
* data: every GET carries the key and index of the RTS it pairs with, taken from UD on the receive path,
* no unexpected RTS stays beside a posted receive that matches it,
* the blocked count is not zero while an RTS of its bucket is rejected and not yet resent,
* no deadlock: a state without an enabled rule must be final, and from every state a final state can be reached
  (a Rumur liveness property).

A final state has empty channels and no walk in progress, and every RTS has been sent. An RTS that is still
unpaired must have no posted or returned receive that matches it, and if it is rejected, UK must be full. A
receive that is still returned must have no room in the tables. Because the host may stop posting at any
time, progress never rests on a receive that the host has not yet posted.

Pipeline model
--------------

``model/rme_pipeline.m`` models the match pipeline cycle by cycle from M1 to M5, with the PR and UK tables as
valid flops and macro words, a two-entry write queue for each table and the UD words. Each step of the model is
one core_clk cycle, in which the environment offers an RTS, a receive, both or none, and may hold
``get_tready`` low.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - M1
     - round-robin admission, arrival or posting number, write queue stall
   * - M2
     - read of every bank of the lookup table
   * - M3
     - read word carried on, drains into its entries snooped
   * - M4
     - decision in admission order, compared with the atomic tables
   * - M5
     - valid flop set or cleared, insert queued, UD written (RTS insert) or read (receive match)

A write queue drains its oldest entry in every cycle in which the operation in M2 does not read that table,
and an insert can drain in its own M5 cycle. While ``get_tready`` is low no stage moves and no macro is read,
so the queues drain. The decision at M4 takes each entry from the newest source for its (table, bank, index):

#. the operation in M5, which sets or clears the valid bit at the end of the cycle,
#. the valid flop, for every older operation,
#. for the word, the insert in M5, then the newest queued insert, then the word read at M2 as updated by every
   drain into that entry while the operation was in M3 or M4.

The model keeps an atomic copy of both tables and executes each operation on it at the moment the operation
decides at M4. Every decision (match or insert, bank and partner) must equal the atomic one. It also checks
ownership, order and the UD data as the message model does, the tables against the atomic copy once the
pipeline and queues are empty, and that such an empty state can always be reached.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - keys
     - 2, same index in bank 0 of each table, different indices in bank 1
   * - banks
     - 2 in PR and 2 in UK
   * - operations
     - 2 RTS and 2 receives, every choice of key
   * - write queues
     - 2 entries each

Results
-------

Both models were run with ``make model`` on the committed files.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rme_messages``
     - 13,308,742
     - 51,951,064
     - 164 s, 4 threads, 0.9 GB
     - no error
   * - ``rme_pipeline``
     - 4,464
     - 16,320
     - under 1 s
     - no error

Each check was seen to fail. One rule at a time was flipped in a copy of a model (the committed models hold no
broken rule), and Rumur found the violation in every case but one.

.. list-table::
   :header-rows: 1

   * - Rule flipped
     - Found
     - States to the error
   * - blocked count not used (step 1 removed)
     - order: a later RTS of B pairs before its rejected elder
     - 1,653,950
   * - ``retry`` instead of ``first`` passes the count
     - order: a retried B1 is accepted while B0 is still rejected
     - 1,040,338
   * - count applied to every RTS, ``first`` ignored
     - liveness: the rejected RTS can never be accepted again
     - run stopped at 330 s with 9.0 million states unproved
   * - ``first`` set when no earlier RTS is rejected yet
     - order: A1 pairs with the first receive before A0
     - 118,135
   * - RTS does not wait for a walking wildcard
     - an unexpected RTS stays beside the wildcard that matches it
     - 240,148
   * - a full wildcard CAM holds the receive stream (no return mode)
     - deadlock
     - 511,925
   * - RETURN_ACK ends return mode at once
     - order: an older posted receive is passed over
     - 846,378
   * - M3 drain not snooped (stale macro word)
     - pipeline and atomic decisions differ
     - 2,251
   * - M4 drain not snooped during ``get_tready`` low
     - pipeline and atomic decisions differ
     - 3,898
   * - no M5 bypass of the valid bit
     - pipeline and atomic decisions differ
     - 932
   * - no M5 bypass of the word
     - pipeline and atomic decisions differ
     - 920
   * - write queue not searched
     - pipeline and atomic decisions differ
     - 2,246
   * - write queue stall removed
     - not found, a queue cannot fill with two inserts a table
     - 4,464 (complete)

A blocked count that is never decremented is not found by these checks either. The oldest RTS of each key
carries ``first`` and passes the count, so the count only costs throughput.

Counterexamples and rule changes
--------------------------------

Return acknowledge ahead of presented receives
   The rules let ``RETURN_ACK`` end return mode when it is written and forbid receives only between the write
   and its response. A receive presented before the write but still in the ingress is then posted ahead of the
   reposted ones. The short trace is: wildcard R1 for A takes the last CAM entry, R2 (wildcard for A) is
   returned, R3 (exact A) is accepted on ``rcv``, RTS A0 pairs with R1, the host writes ``RETURN_ACK``, R3 is posted in PR, R2 is
   reposted into the CAM, and RTS A1 pairs with R3 although R2 is older. The rule is changed so that
   ``RETURN_ACK`` ends return mode, and gets its write response, only after every receive accepted on ``rcv``
   before the write has been admitted, and so returned. The host stops presenting receives from the write until
   its response. Both models use this rule.

Receives that can never meet a partner
   With the first definition of a final state, the host posted two any_tag wildcards for B beyond the RTS of B.
   The CAM holds one of them, and the other is returned, reposted and returned again without end. The rules
   do not prevent this, and no change can, because the tables are full of entries that will never match. The
   specification must state that a receive is returned again while its table is full, and that a receive or
   RTS can wait for ever when PR, the CAM and UK are full of entries that never match. The final state was
   changed to allow such entries, and only such entries.

The two deadlock cases and the overtaking case are shown fixed by the rules as they stand. A rejected RTS
whose later RTS of the same key is already in flight cannot be overtaken, because the later one carries
``first`` = 0 and the count of its bucket is not zero. A count raised by another key of the same bucket never
blocks the oldest RTS of a key, because that RTS carries ``first`` = 1. A receive that finds no room is
returned, so the receive stream never waits on the RTS stream. Each case is written as a test in
``tests/cases/model_counterexamples.txt``.

Decisions
---------

The models had to fix the following points. The specification must state each of them.

* ``first`` is 1 exactly when every earlier RTS of the key has been answered by GET or ACCEPT as the initiator
  sees it. An answer still in flight counts as not answered.
* Resends go oldest first. An initiator may send a new RTS while an older one is rejected, and it carries
  ``first`` = 0.
* An RTS that a walking wildcard would match waits at M1. In the model RTS of other keys go on. The block's RTS
  stream keeps its order, so there the RTS behind a held RTS wait with it.
* ``RETURN_ACK`` takes effect behind every receive accepted before it, as above.
* M4 decides from the valid flops with a bypass from M5. The word comes from the insert in M5, else the newest
  queued insert, else the M2 read as updated by drains while the operation is in M3 and M4. No other stall or
  bypass is needed for matching, so the key-conflict check at M1 only has to drive these compares. A key
  conflict does not stall M1.
* An insert may drain in its own M5 cycle. While ``get_tready`` is low no macro is read and the queues drain.
* M1 admits an operation only if the occupancy of the queue that it may insert into, plus the operations of
  its kind in M2 to M5, is at most the queue depth. The own drain of the entering operation is counted in
  that bound.

What the models leave out
-------------------------

The message model leaves out sequence number wrap and the ``old`` flags, saturation of the blocked count, more
than one context, more than one bucket, gets, completions and PG, and every uncorrectable memory word. The UD
error path is left open. It sends a REJECT for an RTS that has already had an ACCEPT, so the initiator sees two
responses, and the resend of that RTS decrements a count that its first answer never incremented. That can
let a later RTS of another rejected key in the bucket pass the count.

The pipeline model leaves out the wildcard CAM, the walk, rejects and the blocked count, return mode, M6 and M7,
PG and its stall, and sequence number wrap. With two inserts a table its write queues cannot fill, so the
queue stall is present but not exercised. A word never written since reset is modelled as a word that matches
no key.
