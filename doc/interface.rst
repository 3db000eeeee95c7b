Arnica-NFU interface
====================

Arnica-NFU fetches compressed wide-tree nodes and triangle blocks for one
ray-tracing core. You send it a fetch request with a ray ID, an address and a
node or triangle flag. It looks the line up in its 16 KB cache, reads misses
from the L1 over an AXI4 read port, and answers with dequantized child boxes
for the box tester or gathered triangles for the triangle tester. This
document specifies what you see at the ports and registers. Every figure here
is in cycles of ``clk`` unless it says otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 833 ps (1.2 GHz) from release 1.2, 889 ps (1.125 GHz)
       before. Every port except the register port is sampled and driven on
       its rising edge. It must run while the register port is in use,
       because an access that needs the core, and every access after a
       register reset, waits for it.
   * - ``rst_n``
     - in
     - Core reset, asynchronous, active low. It is also the reset of the AXI
       link, so the L1 end of the link must be reset with it.
   * - ``csr_clk``
     - in
     - Register-port clock, 4.0 ns, asynchronous to ``clk``. It must run
       continuously.
   * - ``csr_rst_n``
     - in
     - Register-port reset, asynchronous, active low.

Each reset clears two port-hold flops of its own domain at once, and a
two-flop synchronizer turns the second of them into the synchronous reset of
the logic, so a pulse of any length resets the whole domain. Keep a reset
asserted for at least four cycles of its clock, with the clock running, so
that the units at the far ends see it too. The handshake
outputs of a domain fall as soon as its reset falls, at any phase of the
clock, so the unit at the far end of each port must be reset with the
block: the scheduler, both testers and the L1 with ``rst_n``, and the
register-port master with ``csr_rst_n``. At power-up, assert
both resets, and release ``rst_n`` only after ``csr_rst_n`` has been asserted
for four cycles of ``csr_clk``, so that the register side of the clock
crossing is in a known state before the core starts. After power-up, each
reset may be asserted alone at any time.

Scheduler request port (west edge)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``sched_valid``
     - 1
     - in
     - A request is presented
   * - ``sched_ready``
     - 1
     - out
     - The block accepts a request at this edge. Driven from a flop, through
       the reset's port hold.
   * - ``sched_ray_id``
     - 12
     - in
     - Ray ID, returned with every beat of the response
   * - ``sched_addr``
     - 40
     - in
     - Byte address of the node or triangle block
   * - ``sched_is_tri``
     - 1
     - in
     - 1 for a triangle block, 0 for a node

A request is accepted at a rising edge of ``clk`` where ``sched_valid`` and
``sched_ready`` are both 1. While ``sched_ready`` is 0 you may change or
withdraw the request. A node is the 64-byte line at ``sched_addr[39:6]``, and
address bits 5 to 0 are ignored. A triangle block is the 128 bytes at
``sched_addr[39:7]``, which span lines ``2k`` and ``2k+1``, and address bits 6
to 0 are ignored.

A request is in flight from its acceptance until its last beat has left. The
ray IDs of requests in flight must be distinct, because the ray ID is the only
tag that a response carries. The block does not check this.

``sched_ready`` is 0 while the core is in reset, while an invalidation is
pending, and whenever accepting a request could overflow the park of waiting
requests. A triangle block takes two lookup slots, and a node holds the
dequantizer for ``ceil(6/CPC)`` cycles, so the block accepts at most one
request every two cycles, and one node every ``ceil(6/CPC)`` cycles. With every
request hitting, ``sched_valid`` held at 1 and ``CONFIG.SERIAL_MISS`` at 0, it
accepts one triangle block every two cycles and one node every
``max(2, ceil(6/CPC))`` cycles (see `Serial misses`_ for the bit at 1).

Box output port (east edge)
---------------------------

``CPC`` below is the parameter ``CHILDREN_PER_CYCLE``, the number of child
boxes in one beat. Every output is driven from a flop, and ``box_valid``
also passes the reset's port hold. The box tester takes a
beat in every cycle where ``box_valid`` is 1, so the port has no ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``box_valid``
     - 1
     - A beat is on the port
   * - ``box_ray_id``
     - 12
     - Ray ID of the request
   * - ``box_last``
     - 1
     - Last beat of the node
   * - ``box_err``
     - 1
     - The node's line is poisoned. Bounds, meta and child base are undefined.
   * - ``box_lo_x``, ``box_lo_y``, ``box_lo_z``
     - 32 x CPC
     - Lower bounds, binary32, lane ``l`` at bits ``[32l+31:32l]``
   * - ``box_hi_x``, ``box_hi_y``, ``box_hi_z``
     - 32 x CPC
     - Upper bounds, binary32, lane ``l`` at bits ``[32l+31:32l]``
   * - ``box_meta``
     - 8 x CPC
     - Child meta bytes, lane ``l`` at bits ``[8l+7:8l]``
   * - ``box_child_base``
     - 32
     - Child base of the node, on every beat

A node leaves as ``ceil(6/CPC)`` beats in consecutive cycles. Beat ``b``,
lane ``l`` carries child ``c = b*CPC + l``. Lanes with ``c`` above 5 (only
when CPC does not divide 6) carry undefined bounds and meta. The block is
built with CPC = 4, so a node leaves as two beats: children 0 to 3, and then
children 4 and 5 in lanes 0 and 1 with lanes 2 and 3 undefined.

Triangle output port (east edge)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tri_valid``
     - 1
     - A beat is on the port
   * - ``tri_ray_id``
     - 12
     - Ray ID of the request
   * - ``tri_last``
     - 1
     - Second and last beat of the block
   * - ``tri_err``
     - 1
     - One of the block's lines is poisoned. ``tri_mask`` is then 0 and
       ``tri_vertex`` is undefined.
   * - ``tri_mask``
     - 4
     - Bit ``s`` is 1 when slot ``s`` holds a triangle of the block
   * - ``tri_index``
     - 12
     - Triangle number in the block (0 to 7) of slot ``s`` at bits
       ``[3s+2:3s]``
   * - ``tri_vertex``
     - 1152
     - Three vertices of each of four triangles, described below

A block leaves as two beats in consecutive cycles. Slot ``s`` of beat ``b``
carries triangle ``t = 4b + s``. Its corner ``j`` (0 to 2) is the vertex that
the block's index field names for triangle ``t``, corner ``j``, and axis ``a``
of it (x = 0, y = 1, z = 2) is at
``tri_vertex[288s + 96j + 32a + 31 : 288s + 96j + 32a]``.
``tri_mask[s]`` is 1 when ``t`` is below the block's triangle count.

Both output ports can carry beats in the same cycle. The beats of one
response are never interleaved with those of another on the same port. The
order of responses is free: a hit can overtake a miss that was accepted
earlier.

AXI4 read port (north edge)
---------------------------

The block is an AXI4 read master with one 512-bit data beat per read. It
issues no writes.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Value or use
   * - ``axi_arvalid``
     - 1
     - out
     - Held with a stable payload until ``axi_arready``
   * - ``axi_arready``
     - 1
     - in
     -
   * - ``axi_arid``
     - 4
     - out
     - Index of the miss entry (0 to 15) that owns the read
   * - ``axi_araddr``
     - 40
     - out
     - Line address, bits 5 to 0 zero
   * - ``axi_arlen``
     - 8
     - out
     - 0 (one beat)
   * - ``axi_arsize``
     - 3
     - out
     - 6 (64 bytes)
   * - ``axi_arburst``
     - 2
     - out
     - 1 (INCR)
   * - ``axi_arcache``
     - 4
     - out
     - ``CONFIG.ARCACHE`` of the core's copy at the edge that first presents
       the read
   * - ``axi_arprot``
     - 3
     - out
     - ``CONFIG.ARPROT`` of the core's copy at the edge that first presents
       the read
   * - ``axi_rvalid``
     - 1
     - in
     -
   * - ``axi_rready``
     - 1
     - out
     - 1 while the fill buffer has room. Driven from a flop, through the
       reset's port hold.
   * - ``axi_rid``
     - 4
     - in
     - Entry index of the read being answered
   * - ``axi_rdata``
     - 512
     - in
     - The line, byte ``i`` at bits ``[8i+7:8i]``
   * - ``axi_rresp``
     - 2
     - in
     - OKAY or EXOKAY fill the line. SLVERR or DECERR (bit 1 set) write
       it as poisoned.
   * - ``axi_rlast``
     - 1
     - in
     - Not used. Every read is one beat.

At most 16 reads are outstanding, one for each miss entry. Responses may
return in any order. A beat whose ``axi_rid`` has no outstanding read is
accepted, dropped and counted in ``DROPS``. The AR and R channels use the
AXI4 handshake rules, and ``rst_n`` resets both ends of the link: a read
issued before a core reset is never answered after it.

Register port (south edge)
--------------------------

The register port runs on ``csr_clk`` with a four-phase request and
acknowledge handshake.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``csr_req``
     - 1
     - in
     - Access request, held until ``csr_ack`` is 1
   * - ``csr_ack``
     - 1
     - out
     - Access done. Driven from a flop, through the register reset's port
       hold.
   * - ``csr_write``
     - 1
     - in
     - 1 for a write, held with ``csr_req``
   * - ``csr_addr``
     - 8
     - in
     - Byte address, held with ``csr_req``. Bits 1 and 0 are ignored.
   * - ``csr_wdata``
     - 32
     - in
     - Write data, held with ``csr_req``
   * - ``csr_rdata``
     - 32
     - out
     - Read data, valid while ``csr_ack`` is 1 after a read, and undefined
       after a write. Driven from a flop.

An access goes through four phases:

#. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
   and hold them.
#. The block raises ``csr_ack`` when the access is done. For a read,
   ``csr_rdata`` holds the value while ``csr_ack`` is 1.
#. You lower ``csr_req``.
#. The block lowers ``csr_ack``. You may start the next access once
   ``csr_ack`` is 0.

An access that the register domain answers alone is acknowledged within 2
``csr_clk`` cycles of the rise of ``csr_req``, and an access that needs the
core within 8, at the specified clocks. The first access after a register
reset is acknowledged by the later of its own bound and 20 ``csr_clk``
cycles after the rise of ``csr_rst_n``, because the reload of ``CONFIG``
goes first. That reload needs ``clk``, so no access completes after a
register reset until ``clk`` runs. While the core is in reset an
access that needs the core completes with zero read data and no effect,
except a write of ``CONFIG``, which still reaches the core's copy. An access
that reaches the core as its reset ends completes either way. A read of an
unmapped address or of ``CONTROL`` returns 0, and a write to an unmapped or
read-only register is ignored. Neither needs the core.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Needs the core
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4E465531
     - no
     - Block identifier
   * - 0x04
     - ``CONFIG``
     - RW
     - 0x00000002
     - write only
     - Bits 3:0 ``ARCACHE``, bits 6:4 ``ARPROT``, bit 7 ``SERIAL_MISS``,
       other bits read 0
   * - 0x08
     - ``CONTROL``
     - WO
     - 0
     - write only
     - Writing 1 to bit 0 (``INVALIDATE``) starts an invalidation. Reads 0.
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - yes
     - Bit 0 ``INVALIDATE_BUSY``, bits 12:8 miss entries in use (0 to 16),
       bits 22:16 park words in use (0 to 64), other bits read 0
   * - 0x10
     - ``REQUESTS``
     - RO
     - 0
     - yes
     - Requests accepted
   * - 0x14
     - ``HITS``
     - RO
     - 0
     - yes
     - Requests whose first lookup hit on every line they need
   * - 0x18
     - ``MISSES``
     - RO
     - 0
     - yes
     - Requests whose first lookup missed on a line
   * - 0x1C
     - ``READS``
     - RO
     - 0
     - yes
     - Reads issued on the AR channel
   * - 0x20
     - ``ERRORS``
     - RO
     - 0
     - yes
     - R beats with an error response for an outstanding read
   * - 0x24
     - ``DROPS``
     - RO
     - 0
     - yes
     - R beats with no outstanding read

``CONFIG`` lives in the register domain. The core keeps a copy, which the
crossing updates after each write and sends again when the register reset
ends. A core reset does not clear the copy, and the copy takes writes during a
core reset, so the core holds the current value when its reset ends. A write
of ``CONFIG`` completes once the core holds the new value.

The counters are 32 bits wide, wrap, and are cleared by the core reset. Once
the block is idle, ``REQUESTS`` equals ``HITS`` plus ``MISSES``. A counter
read returns the count at one edge of ``clk`` between the rise of
``csr_req`` and that of ``csr_ack``. ``REQUESTS``, ``READS``, ``ERRORS`` and
``DROPS`` count an event one edge after its handshake, and ``HITS`` and
``MISSES`` count a request at the edge that decides its first lookup, two or
three edges after its acceptance.

Writing ``INVALIDATE`` completes as soon as the core has taken the command.
The core then holds ``sched_ready`` at 0 until every request in flight has
been answered and every outstanding read has returned, clears the valid and
poison bits of every line in one cycle, and clears ``INVALIDATE_BUSY``.
Requests accepted after that miss. A second ``INVALIDATE`` while one is
pending has no further effect. The cache is not coherent with the L1: after
changing node or triangle memory, you invalidate.

Serial misses
~~~~~~~~~~~~~

``CONFIG.SERIAL_MISS`` takes hit-under-miss and miss merging out of service.
With the bit at 1, each request is decided before the next one is accepted,
and once a lookup has missed, no new request is accepted until the miss and
everything accepted with it have been answered. No request is served under
a miss, and at most the lines of one request are read at a time: one read
for a node, two for a triangle block. Misses then cost their full L1 round
trip each, and the timing of each miss can be observed alone. With the bit
at 0 the block behaves as described in the rest of this document.

The bit acts through the core's copy of ``CONFIG``. While the copy holds 1,
the following rules add to those of ``sched_ready`` above. Edges are rising
edges of ``clk``, and a request is accepted at an edge as described in
"Scheduler request port". Let a request be accepted at edge *t*.

- A node is decided at edge *t* + 2. No request is accepted at edges
  *t* + 2 and *t* + 3, so hits follow a node at *t* + 4 at the earliest.
- A triangle block is decided at edge *t* + 2 if its first line misses and
  at *t* + 3 otherwise. No request is accepted at edges *t* + 2 to *t* + 4,
  so hits follow a triangle block at *t* + 5 at the earliest.
- If the request misses on either line, no request is accepted after it
  until the block has drained.
- A miss is being served while a read issued on AR has not had its R beat
  accepted or a request waits in the park. A miss of a replay holds new
  requests in the same way.

Release 2.0 accepted a request at *t* + 2, and at *t* + 4 after a triangle
block that found its first line, before the miss was known, and such a
request could hit or merge under the miss. Releases 2.1 and 2.2 do not.
Software that needs to know which release it runs on can read the spacing
of hits with the bit at 1, as the integration notes describe.

The block has drained when

- every accepted request has been answered, with the last beat of its box or
  triangle result,
- every read issued on AR has had its R beat accepted,
- and no fill or replay is left in the block.

Let the last of these beats be taken at edge *L*. A request can then be
accepted again at edge *L* + 7 at the latest (*L* + 8 with CPC = 2), and at
*L* + 5 after a node,
unless another rule holds ``sched_ready`` at 0 (an ``INVALIDATE`` pending,
too few free park words, or a reset). Hits accepted between misses are
served at the usual latency, at one node every four cycles and eight
triangles every five cycles.

A write of the bit takes effect when the core's copy changes, which happens
after ``csr_req`` rises and at least two ``csr_clk`` cycles before
``csr_ack`` rises. Every request accepted after ``csr_ack`` rises follows
the new value, and requests accepted earlier follow the old or the new one.
In core edges, let the copy change at edge *w*. After a write of 1, a
request can still be accepted at edge *w* + 1. Everything accepted until
then is served by the rules under which it was accepted, with up to 16
reads outstanding and 64 requests parked, and with hits and merges under
those misses. From edge *w* + 2 no request is accepted until every accepted
request has been decided and, if a miss is being served at *w* or one of
them misses, the block has drained. After a write of 0, a request can be
accepted at edge *w* + 3 at the latest, and at *w* + 2 if no hold was set.

- A pending ``INVALIDATE`` and a hold each keep ``sched_ready`` at 0, and
  both wait for the same drain, so ``sched_ready`` rises when both are done.
- A core reset ends a hold and keeps the copy, as for the other fields. The
  copy takes writes during a core reset.
- A register reset returns ``CONFIG`` to 0x00000002, so the register's bit
  7 reads 0. The core keeps its copy, and with it any hold, until the
  register reset ends and the copy is sent again, which clears the bit in
  the core.

Data formats
------------

Byte ``b`` of a line is at bits ``[8b+7:8b]``, and fields of several bytes
are little-endian.

A node is one 64-byte line:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-3, 4-7, 8-11
     - Origin x, y and z, binary32
   * - 12, 13, 14
     - Exponent x, y and z, biased by 127
   * - 15
     - Reserved
   * - 16-19
     - Child base, returned on ``box_child_base``
   * - 20 + c, for c = 0 to 5
     - Meta of child c, returned on ``box_meta``
   * - 26 + 6c to 31 + 6c, for c = 0 to 5
     - Planes of child c, one unsigned byte each, in the order q_lo_x,
       q_lo_y, q_lo_z, q_hi_x, q_hi_y, q_hi_z
   * - 62-63
     - Reserved

A triangle block is 128 bytes, aligned to 128. Bytes 0 to 63 are line ``2k``
and bytes 64 to 127 are line ``2k+1``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 12v to 12v + 11, for v = 0 to 7
     - Vertex v: x, y and z, binary32
   * - 96-104
     - Index field, 72 bits. The vertex of corner j (0 to 2) of triangle t
       (0 to 7) is bits ``[9t+3j+2 : 9t+3j]``.
   * - 105
     - Triangle count in bits 3:0. 1 to 8 are the normal values, 0 means no
       triangle, and 9 to 15 act as 8. Bits 7:4 are reserved.
   * - 106-127
     - Reserved

Dequantization
--------------

For child ``c`` and axis ``a`` the block computes

* ``lo_a = RD(origin_a + q_lo_a * 2^(exp_a - 127))``
* ``hi_a = RU(origin_a + q_hi_a * 2^(exp_a - 127))``

exactly, rounded once to binary32, where RD rounds toward minus infinity and
RU toward plus infinity, as IEEE 754 addition does under those rounding
directions. The product is always exact, for every exponent from 0 to 255.
It follows that:

* Subnormal origins and results are kept. Nothing is flushed to zero.
* A NaN origin gives the quiet NaN 0x7FC00000 on both bounds, and an
  infinite origin gives that infinity.
* Overflow gives 0x7F7FFFFF under RD and 0x7F800000 under RU. Only positive
  overflow can occur, since the addend is never negative.
* An exact zero sum of operands of opposite sign is -0 under RD and +0 under
  RU. An origin of -0 with q = 0 thus gives lo = -0 and hi = +0.

Hits, misses and the order of events
------------------------------------

The cache has 64 sets of four ways. A line's set is ``addr[11:6]`` and its tag
``addr[39:12]``. A line is never held in two ways. A fill takes an invalid way
of its set if there is one, else the pseudo-LRU way among those not pinned by
waiting requests. A set that holds at most four of the lines in use keeps
them all.

A request that misses does not stall those behind it. Its missing line is
merged into the outstanding read for that line if there is one, so the block
never has two reads of one line outstanding. Otherwise it takes a free miss
entry and issues a read, or, with all 16 entries busy, waits in order for the
next free entry. The request waits in the park, which holds 64 requests, and
is replayed through the lookup once its line has been filled. A triangle
block whose two lines both miss waits for both, and it is answered once.

Where requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several requests miss on one line
     - One read. Each request is answered once with the filled line. Their
       order is free.
   * - A request arrives for a line whose read is outstanding
     - It merges into that read and is answered after the fill.
   * - A node and a triangle block share a line
     - Each is answered in its own format from the same data.
   * - A read returns an error response
     - Every request waiting for the line, and every later request that hits
       it, is answered with ``err`` set until the line is evicted or
       invalidated. A later miss on it reads it again.
   * - All 16 miss entries are busy
     - Further missing lines wait in order of arrival. Hits are still
       served, with the same latency.
   * - The park is full
     - ``sched_ready`` stays at 0 until the replay of a parked request hits,
       which frees its word before its first beat leaves.
   * - More than four lines of one set are in use
     - Lines are evicted and read again. Every request is still answered
       once, with its own line's data.
   * - Triangle blocks compete with other traffic for the sets of their
       lines
     - Every block is answered once. A block can find one line and miss the
       other several times, but the parked blocks take turns to keep the
       line that they have found until the other arrives, so each is
       answered within a bounded number of its own replays.
   * - An invalidation arrives with requests in flight
     - They are all answered, from the cache as it was, before the
       invalidation takes effect.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Node hit latency, no contention
     - 8 cycles from the accepting edge to the edge at which the box tester
       takes the first beat (the bound is 9)
   * - Triangle block hit latency, no contention
     - 7 cycles from the accepting edge to the edge at which the triangle
       tester takes the first beat
   * - Node throughput on hits
     - One node every ``max(2, ceil(6/CPC))`` cycles. With CPC = 4 that is
       one node every 2 cycles, three children a cycle on average.
   * - Triangle throughput on hits
     - One block every 2 cycles, four triangles a cycle
   * - Hit latency with 16 reads outstanding
     - Unchanged, 8 cycles
   * - Throughput on hits with ``CONFIG.SERIAL_MISS`` at 1 (from release 2.1)
     - One node every 4 cycles, one triangle block every 5 cycles (1.6
       triangles a cycle), at the same latency

The throughputs on hits hold with ``CONFIG.SERIAL_MISS`` at 0.

In the record run of release 2.2 (runs record "Outline of the requirements
restored") the testbench measured a hit latency of 8 cycles, alone and with
16 reads outstanding, one node every 2.00 cycles and 4.00 triangles a cycle.

Resets
------

While the core domain is in reset, ``sched_ready``, ``axi_arvalid``,
``axi_rready``, ``box_valid`` and ``tri_valid`` are 0. They fall as soon as
``rst_n`` falls, without waiting for a clock edge, and stay 0 until the core
has left reset. A read that is waiting for ``axi_arready`` is withdrawn, as
the AMBA AXI protocol specification, section "Reset", requires of a master.
The fall reaches a pin through the port hold and an AND gate, so a transfer
can still be taken at the first edge after the fall, whatever its phase, and
it is then dropped like every other request in flight. A pulse too short to
meet a clock edge still resets the core. The core leaves reset four or five
edges after ``rst_n`` rises, counted at its registers, and ``sched_ready``
can first be 1 at the fifth or the sixth. A core
reset drops every request in flight without a response, forgets every
outstanding read, and empties the cache, the park and the counters.
``CONFIG`` and the core's copy of it keep their values. While both domains
are in reset at once, the core's copy takes the reset value of ``CONFIG``,
so a core that leaves reset before the register domain issues its reads
with the reset values of ``ARCACHE`` and ``ARPROT`` and with
``SERIAL_MISS`` at 0.
A request that you present in the first cycle after the reset ends is
accepted as soon as ``sched_ready`` rises.

While the register domain is in reset, ``csr_ack`` is 0 and ``CONFIG`` returns
to its reset value. ``csr_ack`` falls as soon as ``csr_rst_n`` falls and stays
0 until the register domain has left reset, four or five ``csr_clk`` edges
after ``csr_rst_n`` rises. A pulse too short to meet a ``csr_clk`` edge still
resets the register domain. The core keeps running and reloads its copy of
``CONFIG`` when the register reset ends, before the first access is served.
An access in progress is abandoned, and you must repeat it once the reset has
ended. An abandoned write of ``CONTROL`` may or may not have started an
invalidation, and an abandoned write of ``CONFIG`` is lost in the register,
which returns to its reset value. It may already have reached the core's
copy, which then keeps it until the register reset ends and the copy is sent
again. The core answers every request of the crossing
within a few core cycles, whatever the cache is doing, so a register reset of
at least four ``csr_clk`` cycles outlasts any handshake in progress, and the
first access after it is never completed by an answer that belongs to an
access from before it. An access that needs the core and is running when the core is reset
completes with zero read data. The register domain learns of a core reset
through a two-stage synchronizer, so a core reset that begins less than about
three ``csr_clk`` cycles before ``csr_ack`` rises may leave the value read
before the reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - 1 shifts every chain. Hold it at 0 in functional operation.
   * - ``scan_in``
     - 17
     - Chain inputs. Chains 0 to 15 hold ``clk`` flops, chain 16 the
       ``csr_clk`` flops.
   * - ``scan_out``
     - 17
     - Chain outputs

Every flop is a scan flop except the four port-hold flops of the two reset
synchronizers, which need an asynchronous clear. Hold ``rst_n`` and
``csr_rst_n`` high through shift and capture, except to apply a reset in a
capture cycle. A reset pulse in shift leaves the chains unchanged. In scan
shift both clocks run at 10 ns with ``scan_en`` at 1. A chain holds at most 600 flops. The kit's scan flop has an
inverting output, so each stage of a chain inverts the data it shifts. The
layout writes the order of every chain, from which the scan shift simulation
derives the expected output.

Most flops are clocked through a clock gate. With ``scan_en`` at 1 every gate
is open, so shift clocks every chained flop. In a capture cycle, with
``scan_en`` at 0, a gated flop takes a new value only where its functional
enable is 1, and otherwise keeps the value it was shifted. Pattern
generation must model the gates. ``scan_en`` reaches the gates and flops
through a buffer tree of its own. The functional mode holds it at 0. The
shift mode times it against ``clk`` at 10 ns, to the scan input select of
every flop and the test enable of every gate, the ``csr_clk`` ones included.
It has the budget of the other ports in shift, so it may change from a shift
clock edge up to 3 ns after it. Drive both clocks from the same tester edge
in shift, because the ``csr_clk`` flops are timed against ``clk``. Change
``scan_en`` at least one shift period (10 ns) before the capture edge and at
least one after it.

After scan, reset both domains as at power-up before functional operation.
The core's copy of ``CONFIG`` then takes its reset value, which it
otherwise keeps from the shifted data until the register domain is reset.
