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
   * - frame
     - the slots that a new request or a replay holds, two for a triangle
       block and ``NODE_SLOTS`` for a node
   * - word
     - the park word of a request (ray ID, line address, node or triangle,
       and the link to the next word of its list)
   * - list of an entry
     - the words that wait for that entry, kept as a stack
   * - waiting list
     - the first-in, first-out queue of words that wait for a free entry
   * - pinned way
     - a way named by an entry in state filling or filled, or the held way,
       which is never chosen as a victim
   * - turn
     - the park word whose triangle request may hold a line
   * - held way
     - the way of the line that the triangle at the turn has found while
       its other line misses

``NODE_SLOTS`` is max(2, ceil(6/CPC)), two for three to six children per
cycle and three for two, because the dequantizer holds the line register for
ceil(6/CPC) cycles.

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
     - input register loaded (a replay from the word that the park read at
       an earlier edge)
     - input register loaded, entry filling, victim way chosen and the
       pseudo-LRU update registered
   * - 1
     - tag macros, valid and poison read, CAM result registered
     - victim tag, valid and poison written, entry becomes filled
   * - 2
     - hit, merge, allocate or wait registered, park word written or freed
     - entry freed if its list is empty, otherwise the park reads its first
       waiter
   * - 3
     - data macros read (a hit leaves with its line)
     - data macros written, fill buffer place released

Because every op runs through the same stages in slot order, a lookup in a
later slot than a fill reads the new tag and, two edges later, the new data,
and a lookup in an earlier slot reads the old tag and the old data. No other
bypass is needed in the tag and data path.

The CAM compare is made from the line in the input register, in the cycle
before edge 1, and registered at edge 1. During that cycle the decision
stage may be allocating an entry that is not yet in the CAM, so the compare
also checks the allocating line against its own and counts the entry being
allocated as a hit. The registered result then stands for a compare against
the entries after edge 1. An entry freed at edge 1 stays in the result, but
an op whose line had such an entry always hits, because the tag of that line
was written at an earlier edge and its way was pinned until edge 1. The
free-entry check and the waiting-list check at edge 2 use the state before
edge 2.

A triangle block takes two consecutive slots, its even line first and its odd
line second, for a new request and for a replay alike. Nothing else enters
between them.

Slot arbitration
----------------

Every new request and every replay opens a frame. While a frame is open no
other request or replay may take a slot, but a fill may take any slot of a
node frame after the first. A triangle frame is filled by its own two lines.
The slot at an edge is given by these rules, in order:

#. The odd line of a triangle whose even line is in the input register.
#. A new request, when ``sched_ready`` was high in the cycle before the edge
   and ``sched_valid`` is high. When ``sched_ready`` was high and
   ``sched_valid`` is low, the slot stays empty.
#. The fill at the head of the fill buffer, when its set has at least one
   unpinned way and is not held off by the triangle at the turn (see
   "Held line").
#. The replay whose word the park holds, when no frame is open.
#. Otherwise the slot stays empty.

``sched_ready`` is a register. It is computed in the cycle before an edge
from the registers as they are before that edge and from the grants at it,
and is high for the next cycle only if all of these hold:

* no frame is open after the edge, so ``sched_ready`` is low for at least one
  cycle after every accepted request,
* no fill with an unpinned way in its set is left waiting by the edge,
* the park reads no word at the edge and holds none that the edge does not
  grant,
* no invalidation is pending or requested,
* the free park words exceed the new requests in flight, both counted before
  the edge.

A new request is in flight from the edge that accepts it until the edge at
which it writes its park word or, if it hits, until the edge 2 of its last
line. The count before an edge leaves out a request accepted at that edge.
That edge opens a frame and keeps ``sched_ready`` low, so the request is
counted before another can be accepted. The request that the next cycle may
accept therefore always finds a word, and the park cannot overflow. A fill or
replay that becomes ready while ``sched_ready`` is high waits one cycle.

Fills and pins
--------------

A way is pinned while an entry in state filling or filled names it, and
while it is the held way. The pins of the entries are derived from their
states and ways, and no flop holds them. The
victim is chosen in the cycle in which the fill is given the slot. An
unpinned invalid way is taken first, then the pseudo-LRU way among the
unpinned ways. A pinned way is never a victim, even while it is still
invalid because its fill has not yet written the tag. The entry becomes
filling at the fill's edge 0, so the arbitration in the next cycle, and a
fill in the next slot, see the pin. A hit updates the pseudo-LRU state at
its edge 2. Where a hit and a fill grant update one set at the same edge,
the fill's update is kept.

The fill writes tag, valid and poison at edge 1 and the data at edge 3. Its
entry becomes filled at edge 1. The last merge into the entry comes from the
lookup one slot ahead of the fill, which read the old tag at the fill's
edge 0 and merges at the fill's edge 1. If the list of the entry is empty at
the fill's edge 2, the entry is freed and the way unpinned at that edge.
Otherwise the park reads the first waiter at edge 2, and that waiter takes
the slot at edge 3 at the earliest. The way stays pinned until the edge at
which the last word of the list is granted. That edge frees the entry. The
replay reads the tags one edge later and is not affected by a fill that takes
the way afterwards.

The fill buffer is a first-in, first-out queue of two lines. A line keeps its
place from its beat until its fill writes the data at edge 3, and
``axi_rready`` is high while a place is free. The second line may be given
the slot while the first is still in the pipeline. A head that has no
unpinned way in its set blocks the second line. Replays then take the slot
and release the pins.

Miss handling
-------------

At edge 2, the first missing line of a lookup is handled as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - condition
     - action
   * - CAM hit (outstanding, returned, filling or filled)
     - merge: the word is pushed onto that entry's list
   * - no CAM hit, waiting list empty or the op is the replay of its head,
       a free entry
     - allocate the entry (outstanding), issue AR, the word is pushed onto
       its list
   * - otherwise
     - the word joins the tail of the waiting list

A new request writes its word at this edge. A replay keeps its word and
rewrites it with its new link. The second missing line of a triangle, in the
same pair of slots, writes no word:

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

A word is ready to replay when its entry is filled, or when it heads the
waiting list while a free entry exists and no replay of the head is held by
the park or in the pipeline. At every edge at which a word is ready and the
park holds none, the park reads one ready word. The macro output holds the
word until the replay is given the slot, so the macro output serves as the
input register of the replay. Words of filled entries are read before the
head of the waiting list. The order among ready replays is free under these
rules, and the pipeline model lets the park read any ready word.

The list of an entry is a stack linked through the park words. Each word
holds the index of the word below it and a bit that says whether there is
one, and each entry keeps the index of its top word and a flag for a
non-empty list. A word is pushed at edge 2 when it merges into or allocates
the entry, and popped at the edge at which its replay is given the slot. The
entry is freed at that edge when the popped word was the last. A merge never
joins a filled entry, because the last merge comes at the fill's edge 1, and
the park reads only words of filled entries. No list is therefore pushed and
popped in the same cycle, and the word that the park holds stays on top of
its stack until its grant. An RTL assertion checks that no word is pushed
onto a filled entry, and the pipeline model checks the same rule.

The waiting list is a first-in, first-out queue of 64 word indices, one place
for every park word, so it cannot overflow. While it is non-empty, only the
replay of its head may allocate a free entry. Every free entry is therefore
held for the head, which replays ahead of new requests. The head stays on
the waiting list until its replay decides at edge 2. It then leaves with a
hit, merges into the entry that its line has meanwhile got, or allocates the
free entry. Any other replay that misses again is handled by the miss table
like a new request and keeps its word.

Held line
---------

A triangle block leaves only when both of its lines hit in one pair of
slots, but it waits on one entry at a time. While it waits for one line,
traffic to the set of the other can evict that line, and the block can then
miss each line in turn, round after round. One triangle at a time is
therefore allowed to hold the line that it has found:

#. A turn steps over the 64 park words. It rests on a word while that word
   holds a parked triangle request, and otherwise moves on by one word each
   cycle. A word holds a parked triangle request from the edge 2 at which
   the new request writes it until the edge 2 at which its replay leaves.
#. Whether a replay is that of the triangle at the turn is decided once,
   at the grant of its even line, and the replay carries the decision
   through the pipeline. A turn that reaches the word while the replay is
   in the pipeline takes effect at the next replay.
#. When a replay of the triangle at the turn finds one of its lines and
   misses the other, the way of the line found becomes the held way. The
   hold is registered at the edge 2 of the odd line, at which the pair is
   decided, and lasts until the word is freed. At most one way is held, and
   a later replay of the same triangle always finds the held line, so the
   hold is never replaced.
#. From the edge 0 of the even line of that replay to the edge 2 of its odd
   line, no fill is given the slot if its set is one of the block's two
   sets, whichever line of the fill buffer it is. A fill granted in that
   window chooses its victim before the hold is registered and could take
   the line that the replay has just found. A fill held off in this way is
   treated like a fill whose set has no unpinned way, so it does not hold
   ``sched_ready`` low.

The triangle then waits for its other line like any replay that misses. It
merges, allocates as the head of the waiting list, or joins the tail of the
waiting list. When that line's entry is filled, the line is pinned until the
triangle's replay is granted, and the held line is still in its way, so the
replay finds both lines and leaves. The triangle at the turn is thus
answered within four of its own replays, counted from the first replay
granted after the turn reached it. With all entries busy these are one as
the head of the waiting list that misses both lines and allocates the
first, one that finds the first line and joins the waiting list for the
second, one as its head that allocates the second, and one that finds both.
A replay of a word on the list of an entry always finds that entry's line,
so only the head's replay can miss both lines. The time between the
replays depends on the L1's latency and on up to 63 words ahead on the
waiting list. The turn reaches every parked triangle after at most 63
other triangles have been answered, plus one cycle for each word that it
passes. An RTL assertion checks that the replay of
the triangle at the turn finds the held line in the held way.

The hold adds at most one pinned way to one set, and the other pins of that
set are released by replays that do not wait for any fill. A fill therefore
always finds an unpinned way once the filled entries of its set have
replayed, as before. The hold costs no cycle to a hit, and a fill held off
by rule 3 waits at most two cycles.

Error responses and unknown IDs
-------------------------------

``axi_rready`` is high while the fill buffer has a free place, whatever the
ID. A beat whose ID names an outstanding entry whose AR has been handshaken
enters the fill buffer and the entry becomes returned. Any other beat is
accepted, dropped and counted in the unknown-ID event counter, including a
beat for an entry whose AR still waits for ``axi_arready``. The L1 cannot
answer a read before its AR handshake, so no answer is dropped. A beat that
carries the ID of a handshaken outstanding read cannot be told from its
answer, so the L1 must never send a beat for a read that it has not
received. Resetting the link with the core keeps this true across a reset.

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
dropped. The valid and poison flops of every line are cleared, and the
request is acknowledged, at the first edge at which all of these hold:

* the pipeline, the fill buffer, every MSHR entry and the park are empty,
* no new request is in flight,
* the last line read has left the output registers, ceil(6/CPC) + 6 cycles
  after the data read of the last hit.

No pin is set at that edge, and the pseudo-LRU state is kept. A request
accepted afterwards misses and fetches the line again.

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
   * - slots of a request
     - A frame of two slots for a triangle block and ``NODE_SLOTS`` for a
       node, for new requests and replays alike, so that the dequantizer
       keeps its line. Fills may use the later slots of a node frame.
   * - when ``sched_ready`` is computed
     - From the registers before the edge and the grants at it, so that it
       can be a register. The frame after every accept covers the request
       that this count leaves out (see Findings).
   * - when the CAM is compared
     - In the cycle before edge 1, registered, with the entry allocated at
       edge 1 added, so that back-to-back lookups of one line find each
       other (see Findings).
   * - when the victim is chosen
     - In the grant cycle, from pins derived from the entries, so that the
       next cycle's fill request already counts the new pin.
   * - when a fill may ask for the slot
     - Only the head of the fill buffer asks, and only while its set has an
       unpinned way. The buffer is not bypassed.
   * - when replays of a filled entry start
     - The park reads the first waiter at the fill's edge 2, and the waiter
       takes the slot at edge 3, after the last merge at edge 1.
   * - when an entry is freed
     - At the fill's edge 2 if its list is empty, otherwise at the grant of
       its last word. The pin goes with it.
   * - order of replays
     - Free. The park reads words of filled entries first, each list in
       stack order, and the head of the waiting list last. The model checks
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
   * - progress of a triangle under set conflicts
     - One triangle at a time, chosen by a turn over the park words, holds
       the line that it has found until it leaves (see "Held line"). A hold
       for every parked triangle could pin all four ways of a set with
       holds that wait on fills to that set.
   * - error response on the odd line of a triangle parked on its even line
     - The line is filled poisoned with no waiter. The triangle leaves with
       ``err`` if it finds the line still held when it replays, and fetches
       it again otherwise.
   * - ``axi_rready``
     - Depends only on room in the fill buffer, never on the ID.
   * - a beat before its AR handshake
     - Dropped and counted as an unknown ID, so that only a read that the L1
       has received can be answered.
   * - invalidation with reads outstanding
     - The invalidation waits until every read has returned, been filled and
       replayed, and until the last line read has left the outputs. Nothing
       is cancelled. Pins are all clear at that point, and the pseudo-LRU
       state is kept.

Changes to the rules
--------------------

The cache control RTL was written partly alongside the models. Where its
timing or structure differed from the first issue of these rules, the
pipeline model (or the message model, for the AR handshake) was changed to
the RTL's choice and run. Every model passed, so each choice below is now
the rule, and ``make model`` checks it.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - rule
     - first issue
     - now
   * - slots per request
     - ``sched_ready`` low for one cycle after each triangle
     - a frame after every new request and replay, with fills allowed in
       the later slots of a node frame
   * - ``sched_ready``
     - computed from the state that the edge produces
     - computed from the registers before the edge and the grants at it
   * - first replay after a fill
     - at the fill's edge 2
     - read by the park at edge 2, in the slot at edge 3
   * - lists
     - unordered
     - a stack per entry, and a queue of 64 places for the waiting list
   * - CAM compare
     - in the cycle before edge 2
     - in the cycle before edge 1, registered, with the allocation at
       edge 1 added
   * - pins
     - a flop per way
     - derived from the entries in state filling or filled
   * - invalidation
     - at the first edge at which the unit is empty
     - also after the last line read has left the outputs
   * - beats with unknown IDs
     - a beat for an outstanding entry is taken
     - a beat for an outstanding entry is taken only after its AR handshake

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
one core reset at any time. In ``messages_handshake`` every read also waits
for its AR handshake, and the beat with an unknown ID may come before it.

The pipeline model (``model/pipeline.m``) advances one clock edge per step,
with the input register and stages 1 and 2, the tag, valid and poison flops,
the data macros, the MSHR entries, the park words, the word that the park
holds, the waiting list, the fill buffer, the frame count,
``sched_ready``, the turn and the held way. It has only the stalls and
bypasses stated above. In every cycle the scheduler may offer any request,
the L1 may return any outstanding read with OKAY or an error, and a beat for
an ID without an outstanding read may arrive. Where more than one word is
ready, the park may read any of them.

In the runs whose names end in ``_free_hold``, ``sched_ready`` may also be
held low in any cycle, as if the scheduler were held back at any edge. The
holds that ``CONFIG.SERIAL_MISS`` adds at the ports ("Arnica-NFU interface",
subsection "Serial misses") are among these patterns, so these runs check
the protocol in that mode. The logic that computes those holds is not
modelled.

The turn is kept as the word that it rests on, or none. Because a replay is
found to be at the turn at its grant, an arrival between two replays of a
triangle changes nothing before the second of them. In
``pipeline_invalidate`` the turn may therefore reach a parked triangle just
before the grant of any of its replays, which covers every order of the
words and every time of arrival. To stay within the time limit, the other
runs move it to the first triangle whose replay is granted while it rests
on none. The message model does the same in its replay step, where the held
way is pinned like the way of a filled entry. Its replays are atomic, so the
fills held off during a replay have no counterpart there.

Both models check these properties after every step:

* every accepted request is answered exactly once, with the data of its own
  lines (a line's data is its address and a version that an invalidation
  advances),
* no line is held in two ways, and no line has two entries,
* no park word waits on a free entry, no word joins the list of a filled
  entry, and the waiting list agrees with the park,
* the fill buffer agrees with the returned entries,
* the park never overflows (the pipeline model also checks that the free
  words cover the new requests in flight),
* no read is held by the L1 or on the link for an entry that expects none
  (message model),
* the held way holds one of the two lines of the triangle at the turn,
* the triangle at the turn is answered within four of its replays, counted
  from the first replay granted after the turn reached it,
* no deadlock: a state in which no input changes anything while a request
  is unanswered or an invalidation is pending fails the run.

Every run also has to reach the scenarios listed at the end of its model
(cover properties), for example a fill that waits for an unpinned way, a
full park, a request on the waiting list, the lookup one slot ahead of the
fill of its line, a fill in the slot after a node, a replay held while a
fill takes the slot, two lookups of one missing line in consecutive slots, a
triangle that parks on its odd line, a poisoned hit, a dropped beat with an
unknown ID, a beat dropped before its AR handshake, a reset with a read
outstanding, a request accepted after an invalidation, a fill held off by
the triangle at the turn and a held way. A scenario that is not reached
fails the run.

The bound of four replays follows from the rules at any size, and the models
check it at theirs. A replay of a word on the list of an entry always finds
the line of that entry, because the line is pinned until the grant, and for
the triangle at the turn no fill to its sets is granted before the hold is
registered. Only the replay of the head of the waiting list can miss both
lines, and it always merges or allocates. The longest sequence is therefore
a replay as the head that misses both lines and takes an entry for one, a
replay that finds that line and joins the waiting list for the other, a
replay as the head that takes an entry for the other, and a replay that
finds both. The check fails at five, and ``pipeline_three_replays``, with
the rules unchanged and a bound of three, fails on this sequence.

Sizes
~~~~~

Requests collide at these sizes, and the models are kept there:

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 9 9 9 9 20

   * - run
     - sets x ways
     - lines (blocks)
     - entries
     - words
     - requests
     - node slots
     - also
   * - the unit
     - 64 x 4
     - any
     - 16
     - 64
     - any
     - 2 or 3
     -
   * - ``pipeline_collide``
     - 1 x 2
     - 4 (2)
     - 3
     - 3
     - 4
     - 2
     - errors
   * - ``pipeline_two_sets``
     - 2 x 2
     - 6 (3)
     - 3
     - 3
     - 3
     - 2
     -
   * - ``pipeline_invalidate``
     - 1 x 2
     - 4 (2)
     - 2
     - 2
     - 3
     - 2
     - errors, invalidation, turn before any replay
   * - ``pipeline_three_slots``
     - 1 x 2
     - 4 (2)
     - 3
     - 3
     - 3
     - 3
     - errors
   * - ``pipeline_collide_free_hold``
     - 1 x 2
     - 4 (2)
     - 3
     - 3
     - 4
     - 2
     - free hold
   * - ``pipeline_two_sets_free_hold``
     - 2 x 2
     - 6 (3)
     - 3
     - 3
     - 3
     - 2
     - free hold
   * - ``pipeline_invalidate_free_hold``
     - 1 x 2
     - 4 (2)
     - 2
     - 2
     - 3
     - 2
     - errors, invalidation, turn before any replay, free hold
   * - ``messages``
     - 1 x 2
     - 4 (2)
     - 3
     - 3
     - 3
     -
     - errors, invalidation, reset
   * - ``messages_handshake``
     - 1 x 2
     - 4 (2)
     - 3
     - 3
     - 3
     -
     - errors, reset, AR handshake

Every run has a fill buffer of two lines, as the unit has. Two ways are the
fewest in which a line could be held twice. Three entries are one more than
the ways, the fewest with which a fill can find every way of its set pinned
(the fill deadlock R1 of "Arnica-NFU design review", which needs five misses
to one set with four ways). Four line addresses are one more than the
entries, so a miss can wait for an entry. A park smaller than the requests
makes the park credit bind. One set makes every line collide with every
other, and the two-set run keeps the real mapping, in which the two lines of
a triangle block lie in neighbouring sets. The rounds of R11 need no more:
in a set of two ways, without the held line, the fill of either line of a
triangle can take the way of the other.

``pipeline_collide_free_hold`` keeps the four requests of
``pipeline_collide``, so the park credit still binds, but leaves out error
responses to stay within the time limit. With error responses it passed in
278 s of its 300 s with 4,687,478 states, in a single trial run made when
the free hold was added, which is too close to the limit to keep.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The full sizes above, and the 4-way tree pseudo-LRU. The models take any
  unpinned way as the victim, which covers every pseudo-LRU state.
* The order in which the park reads ready words, and the links of the
  stacks. The pipeline model keeps each list as a set, lets the park read
  any ready word, and checks the rule that keeps the stack sound (no word
  joins a filled entry).
* Long runs. Every request is issued once, and the models restart from an
  empty unit when all are answered. Progress is bounded only for the
  triangle at the turn. The time that a triangle waits for the turn is not
  checked.
* The arrival of the turn at a triangle that has already replayed while
  the turn rested elsewhere, outside ``pipeline_invalidate``.
* Livelock in general. Only deadlocks, and replays of the triangle at the
  turn past the bound, are detected. Rumur's liveness check
  was tried on an earlier configuration of the pipeline model with 7.3
  million states, and its proof had not finished when the run was stopped
  after ten minutes, so it is not used.
* The AR handshake in the pipeline model, and in the message model outside
  ``messages_handshake``. A beat before the handshake is dropped and changes
  nothing in the pipeline, and any delay of ``axi_arready`` is covered by
  the delay of the L1. ``messages_handshake`` leaves out invalidation to
  stay within the time limit.
* The time that the output registers take to drain before an invalidation.
  The pipeline model lets the clear come at any edge once the unit is empty,
  which covers every drain time.
* How long a fill buffer place is kept after the fill is granted. The models
  free it at the grant. Keeping it to edge 3 only holds ``axi_rready`` low
  longer, which the delay of the L1 covers.
* A beat whose ID names an outstanding read but carries another line. The
  unit cannot detect it, and the L1 must not send it.
* The data path after the data macros, the output order (which is free),
  the register port and its crossing. An invalidation request is an event
  at any edge, and at most one is made per run.
* A deadlock in which ``sched_ready`` is high, in the ``_free_hold`` runs.
  There the hold can always lower ``sched_ready``, so such a state is never
  left unchanged by every step and is not reported. The runs without the
  hold report it where it is reached without a hold.
* Core reset in the pipeline model, which the message model checks, and a
  reset of the register domain alone.
* The park credit count in the message model, which accepts a request only
  while a park word is free.

Results
~~~~~~~

Figures are from the ``make model`` run made after the free hold was added
to the pipeline model, on the shared machine with four threads per verifier
while other jobs ran on it. The whole target took 35.7 minutes, including
the generation and compilation of 30 verifiers. ``pipeline_collide`` took
246 s of its 300 s, and 254 s in an earlier run under a heavier load. The
runs without the hold explored exactly the states that they explored
before the hold was added.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - run
     - states
     - time (s)
     - result
   * - ``pipeline_collide``
     - 4,240,553
     - 246
     - no error, all scenarios reached
   * - ``pipeline_two_sets``
     - 2,238,720
     - 118
     - no error, all scenarios reached
   * - ``pipeline_invalidate``
     - 2,324,814
     - 90
     - no error, all scenarios reached
   * - ``pipeline_three_slots``
     - 1,005,129
     - 49
     - no error, all scenarios reached
   * - ``pipeline_collide_free_hold``
     - 772,595
     - 44
     - no error, all scenarios reached
   * - ``pipeline_two_sets_free_hold``
     - 2,789,764
     - 148
     - no error, all scenarios reached
   * - ``pipeline_invalidate_free_hold``
     - 2,362,847
     - 92
     - no error, all scenarios reached
   * - ``messages``
     - 4,796,328
     - 74
     - no error, all scenarios reached
   * - ``messages_handshake``
     - 2,047,375
     - 32
     - no error, all scenarios reached

``make model`` also runs every model with one rule broken on purpose and
expects it to fail. Every one fails as expected. The states searched before
the failure vary from run to run, because four threads search in parallel.
``pipeline_no_hold`` took 176 s to its failure.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - run (rule broken)
     - failure
     - states to the failure
   * - ``pipeline_fill_without_victim`` (a fill asks for the slot without
       an unpinned way and holds it)
     - deadlock
     - 134,814
   * - ``pipeline_fill_without_victim_free_hold`` (the same, in the
       configuration of ``pipeline_collide_free_hold``)
     - deadlock
     - 27,379
   * - ``pipeline_second_park_word`` (the odd line of a triangle writes its
       own word)
     - answered while it holds another word
     - 380
   * - ``pipeline_credit_without_spare`` (``sched_ready`` with free words
       equal to those in flight)
     - park credit
     - 6,691
   * - ``pipeline_cam_without_allocation`` (CAM compare without the entry
       allocated at edge 1)
     - line in two entries
     - 735
   * - ``pipeline_filled_at_fill_edge_0`` (entry filled at the fill's
       edge 0)
     - waiter joins a filled entry
     - 1,448
   * - ``pipeline_head_without_cam`` (a freed entry handed to the head
       without a lookup)
     - line in two entries
     - 2,402,241
   * - ``pipeline_invalidate_early`` (invalidation once the pipeline is
       empty)
     - stale data answered
     - 195,825
   * - ``pipeline_unknown_id_taken`` (a beat for a returned entry is taken)
     - fill buffer out of step
     - 1,181
   * - ``pipeline_ready_in_frame`` (``sched_ready`` may rise in the second
       slot of a node)
     - park credit
     - 166
   * - ``pipeline_no_hold`` (no held way)
     - more than four replays at the turn
     - 3,615,045
   * - ``pipeline_no_fill_condition`` (fills to the block's sets not held
       off during a replay at the turn)
     - held way lost its line
     - 226,762
   * - ``pipeline_turn_at_each_edge`` (a replay found to be at the turn
       at each edge, not at its grant)
     - held way lost its line
     - 925,964
   * - ``pipeline_three_replays`` (rules unchanged, bound of three replays)
     - more than three replays at the turn
     - 922,429
   * - ``messages_link_not_reset`` (core reset leaves the L1 running)
     - read on the link for an entry that expects none
     - 20
   * - ``messages_unknown_id_taken`` (a beat for a returned entry is taken)
     - fill buffer out of step
     - 3,774
   * - ``messages_no_waiting_list`` (a miss without an entry is parked with
       no list)
     - deadlock
     - 278,871
   * - ``messages_invalidate_early`` (invalidation at once)
     - data from before the invalidation, or in some runs a held way that
       loses its line to the clear
     - 13,714
   * - ``messages_second_park_word`` (the odd line of a triangle writes its
       own word)
     - answered while it holds a word
     - 1,646
   * - ``messages_beat_before_handshake`` (a beat that comes before its AR
       handshake is taken)
     - answered with another line
     - 584
   * - ``messages_no_hold`` (no held way)
     - more than four replays at the turn
     - 6,606,436

Findings
--------

The timing rules below follow from the pipeline but are not stated in
"Arnica-NFU specification". All are part of the rules above, and the models
fail when any of them is broken.

* Whether a replay is that of the triangle at the turn must be decided at
  the grant of its even line. If it is judged at each edge, a turn that
  reaches the word just after the edge 2 of the even line is too late to
  hold off a fill granted at that edge. The fill can take the way that the
  even line has just found, and the hold registered one edge later pins a
  way that holds the fill's line.
* Fills to the two sets of the block must be held off from the edge 0 of
  the even line. A fill granted at the edge 2 of the even line chooses its
  victim before the hold is registered, and can leave the hold on its own
  line in the way that the even line found.
* The MSHR write of one slot at its edge 2 is also the edge 1 of the next
  slot, and the CAM compare of the next slot is made in the cycle before. A
  compare that does not count the entry being allocated misses it, and two
  lookups of one cold line in consecutive slots allocate two entries. The
  line then arrives twice and is held in two ways. Because every request
  opens a frame, the two lookups are the odd line of a triangle block and
  the request or replay in the next slot, which the model found with a node
  request for the odd line.
* The lookup one slot ahead of a fill reads the old tag, misses, and merges
  into the fill's entry at the fill's edge 1. If the entry were filled at
  edge 0, the park would read a waiter at edge 1 while the late merge pushes
  another word onto the same stack. The word that the park holds would no
  longer be on top, and its grant would free the entry under the new
  waiter. The entry therefore becomes filled at edge 1, the park reads at
  edge 2 and the first replay takes the slot at edge 3.
* The park credit is counted from the registers before the edge, so it
  misses a request accepted at that edge. That is safe only because every
  accept opens a frame. With ``sched_ready`` allowed to rise in the second
  slot of a node, four node requests accepted in consecutive cycles leave a
  park of three words one word short.
* A beat for an entry whose AR has not been handshaken must be dropped. If it
  were taken as the answer, the request would be answered with the wrong
  line, and the read's own beat would later reach an entry that expects
  none.

The models also confirm the fixes of "Arnica-NFU design review". Without the
unpinned-way condition, three misses to one set of two ways, returned back
to back, deadlock the unit (R1). A second park word for a triangle makes it
leave twice (R2). Handing a freed entry to the waiting list without a lookup
gives a line two entries (R3). A park credit without the spare word
overflows the park (R4). A core reset that leaves the L1 running keeps a
read on the link for an entry that no longer expects it (R7). An
invalidation that does not wait for outstanding reads lets a later request
hit a line filled with data from before it (R8). Without the held line, a
triangle in a set of two ways misses its two lines in turn, and its replays
pass any bound (R11). The first timing rule above is the fix of R16.

The models reach four replays of the triangle at the turn and never five.
A first count of five (R17 of "Arnica-NFU design review") started with a
replay that misses both lines and joins the waiting list, which no replay
can do, because a replay of a listed word finds its own line and the head
of the waiting list always gets an entry. The testbench's response limit
allows five round trips, one above the reachable bound.

Known weak points:

* A triangle waits for the turn until the triangles ahead of it have been
  answered, through up to 63 of them. The models bound the replays at the
  turn, not this wait. The testbench case ``turn_wait_full_park`` measures
  it with 63 triangles ahead on one pair of sets: 11,269 cycles of L1
  service with the L1 in order and 11,903 in random order, in the fifth
  whole sign-off (runs record "Handshakes held in reset").
* A beat with an unknown ID is dropped only while no handshaken read with
  that ID is outstanding. A faulty L1 that sends one during an outstanding
  read is not detected.
* The head of the waiting list is read only after every filled list has
  drained. At two slots or more per replay, free entries can stay unused
  for up to two cycles per parked word while misses wait for them. This
  costs miss throughput but breaks no rule.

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
     - A triangle block whose odd line is cold, then a node request for that
       odd line accepted as soon as ``sched_ready`` allows (two cycles after
       the triangle). Repeat with two node requests for one cold line as
       close as ``sched_ready`` allows.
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
       offer misses in every cycle, nodes and triangles mixed.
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
   * - beat before the AR handshake
     - A miss with ``axi_arready`` held low, a beat with the miss's ARID
       while its AR waits, then ``axi_arready`` and the read's own beat.
     - the early beat dropped and counted, the request answered once with
       its line
   * - core reset with a read outstanding
     - A miss outstanding, then ``rst_n`` for the core with the L1 model
       cleared by the same reset, then a request for another line in the
       first cycle after reset.
     - the new request gets its own line, nothing from before the reset
