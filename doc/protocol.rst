Miss, fill and replay protocol
==============================

The cache control of the unit is a four-stage lookup pipeline that shares
one slot per cycle between new requests, replays of parked requests and
fills. A lookup that misses never stalls the pipeline. It merges into the
miss entry (MSHR) of its line, allocates a free entry and issues a read on
the AXI port, or joins the ordered waiting list of requests that wait for an
entry. The request itself is parked in one word of the park macro until its
line returns and it replays. The rules below are those that the RTL
implements, cycle by cycle, and two Murphi models check them.

Terms
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - term
     - meaning
   * - op
     - what occupies one lookup slot: the lookup of one line of a new
       request or of a replay, or a fill
   * - word
     - the park word of a request (ray ID, line address, node or triangle,
       and either an MSHR index or the waiting-list mark)
   * - list of an entry
     - the words that carry that entry's index
   * - waiting list
     - the ordered list of words that wait for a free entry
   * - pin
     - a flop per way that keeps the way from being chosen as a victim

Entries go through the states below. ARID is the entry index and every read
is one 64-byte beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning
   * - free
     - not in the CAM
   * - outstanding
     - allocated, AR issued or waiting for ``axi_arready``, no R beat yet
   * - returned
     - its beat is in the fill buffer
   * - filling
     - its fill holds the input register, with the victim way chosen and
       pinned
   * - filled
     - tag written, its waiters replay

An entry is in the CAM in every state but free.

Lookup pipeline
---------------

Every op is timed in edges after the edge that loads it into the input
register.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - lookup
     - fill
   * - 0
     - input register loaded
     - input register loaded, with the victim way, its pin and the
       pseudo-LRU update registered
   * - 1
     - tag macros, valid and poison read
     - victim tag, valid and poison written, entry becomes filled
   * - 2
     - hit, merge, allocate or wait registered, park word written or
       freed, with the CAM compared in the cycle before this edge
     - entry freed and way unpinned if its list is empty
   * - 3
     - data macros read (a hit leaves with its line)
     - data macros written

Because every op runs through the same stages in slot order, a lookup in a
later slot than a fill reads the new tag and, two edges later, the new data,
and a lookup in an earlier slot reads the old tag and the old data. No other
bypass is needed in the tag and data path.

The CAM compare is made from the op's line registered at edge 1, in the
cycle that ends at edge 2. The entry that the op in the previous slot
allocated at its edge 2 is then already in the CAM. A compare registered at
edge 1 would miss it, and two back-to-back misses to one line would allocate
two entries and later hold the line in two ways. The free-entry check and
the waiting-list check at edge 2 use the same up-to-date view.

A triangle block takes two consecutive slots, its even line first and its odd
line second, for a new request and for a replay alike. Nothing else enters
between them.

Slot arbitration
----------------

``sched_ready`` is a register, so the slot at an edge is promised to the
scheduler one cycle ahead. The slot at an edge is given by these rules, in
order:

#. The odd line of a triangle whose even line is in the input register.
#. A new request, when ``sched_ready`` was high in the cycle before the edge
   and ``sched_valid`` is high. When ``sched_ready`` was high and
   ``sched_valid`` is low, the slot stays empty.
#. The fill at the head of the fill buffer, when its set has at least one
   unpinned way.
#. A replay.
#. Otherwise the slot stays empty.

``sched_ready`` is computed from the state that the edge produces and is
high for the next cycle only if all of these hold:

* the input register holds no even line of a triangle,
* the fill at the head of the fill buffer, if any, has no unpinned way in
  its set,
* no replay is ready,
* no invalidation is pending,
* the free park words exceed the new requests in flight by at least one.

A new request is in flight from the edge that accepts it until the edge at
which it writes its park word or, if it hits, until the edge 2 of its last
line. The count includes the request accepted at the edge that computes
``sched_ready``, so the request that the next cycle may accept always finds
a word, and the park cannot overflow. ``sched_ready`` is low for one cycle
after every accepted triangle, which matches the rate of one block every two
cycles. A fill or replay that becomes ready while ``sched_ready`` is high
waits one cycle.

Fills and pins
--------------

The victim is chosen in the cycle in which the fill is given the slot, from
the valid, pin and pseudo-LRU flops. An unpinned invalid way is taken
first, then the pseudo-LRU way among the unpinned ways. A pinned way is
never a victim, even while it is still invalid because its fill has not yet
written the tag. The
pin and the pseudo-LRU update are registered at the fill's edge 0, so the
arbitration in the next cycle, and a fill in the next slot, see them. A hit
updates the pseudo-LRU state at its edge 2. Where a hit and a fill grant
update one set at the same edge, the fill's update is kept.

The fill writes tag, valid and poison at edge 1 and the data at edge 3. Its
entry becomes filled at edge 1, and its first replay can take the slot at
edge 2 at the earliest. This leaves room for the last merge into the entry,
which comes from the lookup one slot ahead of the fill (it read the old tag
at the fill's edge 0 and merges at the fill's edge 1). If the list of the
entry is empty at the fill's edge 2, the entry is freed and the way unpinned
at that edge. Otherwise the way stays pinned until the edge at which the last
word of the list is taken for replay. That edge frees the entry and clears
the pin. The replay reads the tags one edge later and is not affected by a
fill that takes the way afterwards.

The fill buffer is a first-in, first-out queue of two lines. A head that has
no unpinned way in its set blocks the second line. Replays then take the
slot and release the pins.

Miss handling
-------------

At edge 2, the first missing line of a lookup is handled as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - condition
     - action
   * - CAM hit (outstanding, returned, filling or filled)
     - merge: the word joins that entry's list
   * - no CAM hit, waiting list empty or the op is the replay of its head,
       a free entry
     - allocate the entry (outstanding), issue AR, the word joins its list
   * - otherwise
     - the word joins the tail of the waiting list

A new request writes its word at this edge. A replay keeps its word and
rewrites its entry index or waiting mark. The second missing line of a
triangle, in the same pair of slots, writes no word:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - condition
     - action
   * - CAM hit
     - nothing is recorded
   * - no CAM hit, waiting list empty, a free entry
     - allocate the entry with an empty list and issue AR
   * - otherwise
     - nothing is recorded, and the replay finds the line missing again

A triangle whose first line was put on the waiting list therefore never
allocates for its second line in the same pair.

A lookup whose lines all hit leaves at edge 3, with ``err`` set when any of
its lines is poisoned. A triangle leaves only when both of its lines hit in
one pair of slots. A replay that leaves frees its word at edge 2 of its last
line.

Replays and the waiting list
----------------------------

A replay is ready when a filled entry has a non-empty list, or when the
waiting list is non-empty, a free entry exists and no replay of the waiting
list's head is in the pipeline. The order among ready replays is free, and
the pipeline model lets the arbiter pick any of them in every cycle. A word
of a filled entry leaves the entry's list when it is given the slot. The
word is read from the park macro at the replay's edge 0, so the macro's
output serves as the input register of the replay.

While the waiting list is non-empty, only the replay of its head may
allocate a free entry. Every free entry is therefore held for the head, which
replays ahead of new requests. The head stays on the waiting list until its
replay decides at edge 2. It then leaves with a hit, merges into the entry
that its line has meanwhile got, or allocates the free entry. Any other
replay that misses again is handled by the miss table like a new request
and keeps its word.

Error responses and unknown IDs
-------------------------------

``axi_rready`` is high while the fill buffer has room, whatever the ID. A
beat whose ID names an outstanding entry enters the fill buffer and the entry
becomes returned. Any other beat is accepted, dropped and counted in the
unknown-ID event counter. A beat that carries the ID of an outstanding read
cannot be told from its answer, so the L1 must never send a beat for a read
that it has not received. Resetting the link with the core keeps this true
across a reset.

A beat with ``rresp`` SLVERR or DECERR is filled like any other, with the
poison flop of the way set. Its waiters replay, hit and leave with ``err``.
Every later hit on the line leaves with ``err`` until the line is evicted or
invalidated. A triangle leaves with ``err`` on both beats when either line is
poisoned at its lookup. Where the poisoned line is the odd line of a triangle
parked on its even line, the error is seen when the triangle replays and
finds the poisoned line still held, and a refetch follows if it was evicted
in between.

Invalidation
------------

An invalidation request from the register port sets a pending flag in the
core. ``sched_ready`` is low from the next cycle on. Fills, replays and
outstanding reads complete as usual, and beats with unknown IDs are still
dropped. At the first edge at which the pipeline, the fill buffer, every MSHR
entry and the park are empty, the valid and poison flops of every line are
cleared, and the request is acknowledged. No pin is set at that edge, and the
pseudo-LRU state is kept. A request accepted afterwards misses and fetches
the line again.

Reset
-----

``rst_n`` resets the core and the AXI link together. No R beat of a read
issued before a reset is returned after it, so an entry index reused after
reset never receives an old line.

Decisions
---------

"Arnica-NFU specification" leaves the points below open. The rules above
settle them as follows, and the models check the result.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - decision and reason
   * - when the CAM is compared
     - In the cycle before edge 2, against the entries after edge 1, so that
       back-to-back misses to one line find each other (see Findings).
   * - when the victim is chosen
     - In the grant cycle, with the pin registered at edge 0, so that the
       next cycle's fill request already counts the pin.
   * - when a fill may ask for the slot
     - Only the head of the fill buffer asks, and only while its set has an
       unpinned way. The buffer is not bypassed.
   * - when replays of a filled entry start
     - From the fill's edge 2, because the lookup one slot ahead of the fill
       still merges at the fill's edge 1.
   * - when an entry is freed
     - At the fill's edge 2 if its list is empty, otherwise at the grant of
       its last word. The pin is cleared at the same edge.
   * - order of replays
     - Free. Waiters of one entry may replay in list order. The model checks
       every order.
   * - what a freed entry serves while requests wait
     - Every free entry serves the head of the waiting list. Only the head's
       replay may allocate while the list is non-empty, and the head stays
       on the list until its decision. An entry freed at the same edge as a
       miss joins the list is therefore never stranded.
   * - second line of a triangle
     - Merges by doing nothing, allocates only when the waiting list is empty
       and an entry is free, and otherwise records nothing. It never writes a
       word.
   * - when a triangle leaves
     - Only when both lines hit in one pair of slots, with ``err`` on both
       beats if either line is poisoned.
   * - error response on the odd line of a triangle parked on its even line
     - The line is filled poisoned with no waiter. The triangle leaves with
       ``err`` if it finds the line still held when it replays, and fetches
       it again otherwise.
   * - ``sched_ready`` and triangles
     - Low for one cycle after a triangle is accepted, so its odd line takes
       the next slot.
   * - ``axi_rready``
     - Depends only on room in the fill buffer, never on the ID.
   * - invalidation with reads outstanding
     - The invalidation waits until every read has returned, been filled and
       replayed. Nothing is cancelled. Pins are all clear at that point, and
       the pseudo-LRU state is kept.

Model check
-----------

Two Murphi models check these rules with the explicit-state checker rumur.
You run them with ``make model``, which builds into ``build/model``, prints
the states explored and the time of every run, and exits non-zero on any
failure. The runs are not part of CI. Each run is stopped after five minutes,
and a run stopped that way fails. A verifier log, with the counterexample
trace where there is one, is kept in ``build/model/NAME.log``.

The message model (``model/messages.m``) treats every lookup, fill, replay
and link event as one atomic step, and lets these steps interleave in any
order. Its agents are the scheduler, the cache control, the L1 with its AR
and R channels, the register port and the core reset. A message that arrives
in a state that does not expect it is an error. It covers out-of-order and
error responses, a beat with an unknown ID, an invalidation at any time and
one core reset at any time.

The pipeline model (``model/pipeline.m``) advances one clock edge per step,
with the input register and stages 1 and 2, the tag, valid, poison and pin
flops, the data macros, the MSHR entries, the park words, the waiting list,
the fill buffer and ``sched_ready``. It has only the stalls and bypasses
stated above. In every cycle the scheduler may offer any request, the L1 may
return any outstanding read with OKAY or an error, and a beat for an ID
without an outstanding read may arrive.

Both models check these properties after every step:

* every accepted request is answered exactly once, with the data of its own
  lines (a line's data is its address and a version that an invalidation
  advances),
* no line is held in two ways, and no line has two entries,
* no park word waits on a free entry, and the waiting list agrees with the
  park,
* the pins agree with the filled entries, and the fill buffer with the
  returned entries,
* the park never overflows (the pipeline model also checks that the free
  words cover the new requests in flight),
* no read is held by the L1 or on the link for an entry that expects none
  (message model),
* no deadlock: a state in which no input changes anything while a request
  is unanswered or an invalidation is pending fails the run.

Every run also has to reach the scenarios listed at the end of its model
(cover properties), for example a fill that waits for an unpinned way, a
full park, a request on the waiting list, the lookup one slot ahead of the
fill of its line, a triangle that parks on its odd line, a poisoned hit, a
dropped beat with an unknown ID, a reset with a read outstanding and a
request accepted after an invalidation. A scenario that is not reached fails
the run.

Sizes
~~~~~

Requests collide at these sizes, and the models are kept there:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - item
     - unit
     - ``pipeline_collide``
     - ``pipeline_two_sets``
     - ``pipeline_invalidate``
     - ``messages``
   * - sets x ways
     - 64 x 4
     - 1 x 2
     - 2 x 2
     - 1 x 2
     - 1 x 2
   * - line addresses (triangle blocks)
     - any
     - 4 (2)
     - 6 (3)
     - 4 (2)
     - 4 (2)
   * - MSHR entries
     - 16
     - 3
     - 3
     - 2
     - 3
   * - park words
     - 64
     - 3
     - 3
     - 2
     - 3
   * - requests per run
     - any
     - 4
     - 3
     - 3
     - 3
   * - fill buffer lines
     - 2
     - 2
     - 2
     - 2
     - 2
   * - error responses, invalidation
     -
     - errors
     - neither
     - both
     - both, and reset

Two ways are the fewest in which a line could be held twice. Three entries
are one more than the ways, the fewest with which a fill can find every way
of its set pinned (the fill deadlock R1 of "Arnica-NFU design review",
which needs five misses to one set with four ways). Four line addresses are one more
than the entries, so a miss can wait for an entry. A park smaller than the
requests makes the park credit bind. One set makes every line collide with
every other, and the two-set run keeps the real mapping, in which the two
lines of a triangle block lie in neighbouring sets.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The full sizes above, and the 4-way tree pseudo-LRU. The models take any
  unpinned way as the victim, which covers every pseudo-LRU state.
* Long runs. Every request is issued once, and the models restart from an
  empty unit when all are answered. A triangle that waits on its odd line
  no longer pins its even line and can miss it again, so its progress under
  unending traffic to that set is not bounded by the models.
* Livelock in general. Only deadlocks are detected. Rumur's liveness check
  was tried on an earlier configuration of the pipeline model with 7.3
  million states, and its proof had not finished when the run was stopped
  after ten minutes, so it is not used.
* The AR handshake. A read can be returned from the cycle after its
  allocation, and any delay of ``axi_arready`` is covered by the delay of
  the L1.
* A beat whose ID names an outstanding read but carries another line. The
  unit cannot detect it, and the L1 must not send it.
* The data path after the data macros, the output order (which is free),
  the register port and its crossing. An invalidation request is an event
  at any edge, and at most one is made per run.
* Core reset in the pipeline model, which the message model checks, and a
  reset of the register domain alone.
* The park credit count in the message model, which accepts a request only
  while a park word is free.

Results
~~~~~~~

Figures are from one ``make model`` run on the shared machine with four
threads per verifier. The whole target took 14 minutes, including the
generation and compilation of 17 verifiers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - run
     - states
     - time (s)
     - result
   * - ``pipeline_collide``
     - 2,570,933
     - 146
     - no error, all scenarios reached
   * - ``pipeline_two_sets``
     - 1,510,344
     - 83
     - no error, all scenarios reached
   * - ``pipeline_invalidate``
     - 1,066,664
     - 37
     - no error, all scenarios reached
   * - ``messages``
     - 6,071,944
     - 121
     - no error, all scenarios reached

``make model`` also runs every model with one rule broken on purpose and
expects it to fail. Every one fails as expected. The states searched before
the failure vary from run to run, because four threads search in parallel.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - run (rule broken)
     - failure
     - states to the failure
   * - ``pipeline_fill_without_victim`` (a fill asks for the slot without
       an unpinned way and holds it)
     - deadlock
     - 69,265
   * - ``pipeline_second_park_word`` (the odd line of a triangle writes its
       own word)
     - answered while it holds another word
     - 3,634
   * - ``pipeline_credit_without_spare`` (``sched_ready`` with free words
       equal to those in flight)
     - park credit
     - 124
   * - ``pipeline_cam_at_edge_1`` (CAM result registered at edge 1)
     - line in two entries
     - 73
   * - ``pipeline_replay_at_fill_edge_1`` (entry filled at the fill's
       edge 0)
     - entry freed twice
     - 6,469
   * - ``pipeline_head_without_cam`` (a freed entry handed to the head
       without a lookup)
     - line in two entries
     - 1,350,388
   * - ``pipeline_invalidate_early`` (invalidation once the pipeline is
       empty)
     - stale data answered
     - 25,624
   * - ``pipeline_unknown_id_taken`` (a beat for a returned entry is taken)
     - pin without its entry
     - 503
   * - ``messages_link_not_reset`` (core reset leaves the L1 running)
     - read on the link for an entry that expects none
     - 20
   * - ``messages_unknown_id_taken`` (a beat for a returned entry is taken)
     - fill buffer out of step
     - 431
   * - ``messages_no_waiting_list`` (a miss without an entry is parked with
       no list)
     - deadlock
     - 2,511,788
   * - ``messages_invalidate_early`` (invalidation at once)
     - data from before the invalidation
     - 16,834
   * - ``messages_second_park_word`` (the odd line of a triangle writes its
       own word)
     - answered while it holds a word
     - 2,173

Findings
--------

Two timing rules follow from the pipeline but are not stated in
"Arnica-NFU specification".
Both are part of the rules above, and the pipeline model fails when either
is broken.

* The MSHR write of one slot at its edge 2 is also the edge 1 of the next
  slot. A CAM result registered at edge 1 misses it, and two requests for
  one cold line, accepted in consecutive cycles, allocate two entries. The
  line then arrives twice and is held in two ways. The CAM is therefore
  compared in the cycle before edge 2.
* The lookup one slot ahead of a fill reads the old tag, misses, and merges
  into the fill's entry at the fill's edge 1. If the entry's waiters could
  replay from the slot right after the fill, a single waiter would free the
  entry there, and the late merge would be lost or the entry freed twice.
  Replays of a filled entry therefore start at the fill's edge 2.

The models also confirm the fixes of "Arnica-NFU design review". Without the
unpinned-way condition, three misses to one set of two ways, returned back
to back, deadlock the unit (R1). A second park word for a triangle makes it
leave twice (R2). Handing a freed entry to the waiting list without a lookup
gives a line two entries (R3). A park credit without the spare word
overflows the park (R4). A core reset that leaves the L1 running keeps a
read on the link for an entry that no longer expects it (R7). An
invalidation that does not wait for outstanding reads lets a later request
hit a line filled with data from before it (R8).

Known weak points:

* A triangle that waits for its odd line no longer holds a pin on its even
  line. Under continued traffic to the even line's set it can miss again
  and be parked again, with no bound on the number of rounds. The models,
  with a fixed number of requests, show no deadlock, but they do not bound
  this.
* A beat with an unknown ID is dropped only while no read with that ID is
  outstanding. A faulty L1 that sends one during an outstanding read is
  not detected.

Tests from the counterexamples
------------------------------

Each counterexample is a directed test of the testbench. With four ways,
the set conflicts below need five lines whose addresses differ by
multiples of 4 KB.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - case
     - inputs and order
     - expected
   * - fill with a full set pinned
     - Five node misses to one set, the L1 holds all five reads and then
       returns them back to back. Repeat with one of them the odd line of a
       triangle block whose even line also misses.
     - every request answered once, ``axi_rready`` never stuck low
   * - one line, two requests
     - Two node requests for one cold line in consecutive cycles. Repeat
       with a triangle whose odd line is that line.
     - one AR for the line, both answered with its data
   * - request in the merge window
     - A request for line A accepted in each cycle from three before to
       three after the R beat of A, one run per offset, with A missing and
       one waiter already parked on it.
     - every request answered once with A
   * - cold triangle
     - A triangle block with both lines missing, fills in both orders. Then
       with its odd line already outstanding for a node request.
     - answered exactly once
   * - park at its limit
     - Fill the park to one word below full with outstanding misses, then
       offer misses in consecutive cycles, nodes and triangles mixed.
     - ``sched_ready`` low in time, no word overwritten, all answered
   * - waiting list sharing a line
     - With all 16 entries outstanding and the L1 stalled, a node miss and
       a triangle whose odd line is the same line join the waiting list.
       Then release the L1.
     - one AR for that line, no line in two ways
   * - invalidation with a read outstanding
     - A miss outstanding with the L1 holding its beat, the line changed in
       the L1 model, an invalidation, then the beat, then a request for the
       line after the acknowledge.
     - acknowledge only after the beat's waiters leave, the later request
       sees the new line
   * - unknown IDs
     - A second beat for an ID whose line has just returned, and a beat for
       an ID never issued, each while the fill buffer has room.
     - both dropped and counted, no answer changed
   * - core reset with a read outstanding
     - A miss outstanding, then ``rst_n`` for the core with the L1 model
       cleared by the same reset, then a request for another line in the
       first cycle after reset.
     - the new request gets its own line, nothing from before the reset
