Arnica-NFU specification
========================

Arnica-NFU is the node fetch unit of a ray-tracing core in the GPU. The
traversal scheduler sends it fetch requests, each with a ray ID, a 40-bit
address and a flag that says whether the address holds a node of the
compressed wide tree or a triangle block. The unit looks the line up in a
four-way 16 KB cache, fetches missing lines from the L1 over a 512-bit AXI4
read port, and answers on two output ports. A node leaves as six child boxes,
dequantized to binary32 bounds for the box tester. A triangle block leaves as
eight triangles with their vertices gathered for the triangle tester. The GPU
carries 96 copies.

The block is one flat ASAP7 hard macro of about 53,000 placed cells and nine
SRAM macros, closed at 1.2 GHz (833 ps) at SS, 0.63 V and 100 C with 5%
OCV. This document describes release 2.2, which is built as the level
``nfu_dense`` with the top module ``nfu``. Its outline is that of the
requirements, a rectangle 1.3 times as tall as wide at 46% starting
utilization (152.334 x 197.910 um), which releases 1.0 to 1.3 also have
(see `Floorplan`_). Releases 1.0 and 1.1 are closed at 1.125 GHz (889 ps).
What you see at the ports and registers is specified in "Arnica-NFU
interface". This document gives the structure behind it and derives the
sizes and margins of the implementation.

CPC below stands for the parameter ``CHILDREN_PER_CYCLE``, the number of
children that the dequantizer expands in one cycle. It is 4, chosen by trial
synthesis (see `Sizing parameter`_).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Bound
     - Planned
     - Measured
     - Run
   * - Setup slack at SS, 833 ps
     - at least 0
     -
     - +8.3 ps
     - Timing check
   * - Node hit latency, request accepted to first child boxes taken
     - at most 9 cycles
     - 8 cycles
     - 8 cycles
     - ``test=latency``
   * - Node rate on hits
     - ceil(6 / CPC), 2 cycles a node
     - one node every 2 cycles
     - 2.00 cycles a node
     - ``test=workload``
   * - Triangle rate on hits
     - at least 4 a cycle
     - 4 a cycle
     - 4.00 a cycle
     - ``test=workload``
   * - Hit latency with misses outstanding
     - at most 9 cycles with at least 16 misses
     - 8 cycles with 16 misses
     - 8 cycles with 16 misses
     - ``test=hit_under_miss``
   * - Requests parked on misses
     - 64
     - 64
     - 64
     - ``test=review``, case ``r4_park_full``

Every measured figure in the table comes from the record run of release
2.2, kept in the runs record "Outline of the requirements restored". The
testbench figures are those of its testbench check, in which all twelve
runs pass, and the slack is that of its timing check.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``nfu_ctrl``
     - Slot arbitration between fills, replays and new requests, park
       credits, ``sched_ready``
   * - ``nfu_tag``
     - Tag macros, valid and poison flops, four-way compare, pseudo-LRU
       victim choice
   * - ``nfu_mshr``
     - 16 miss entries with a line-address CAM, merging, AR issue, a fill
       buffer of two lines for the R channel
   * - ``nfu_park``
     - Park macro, free list, a waiter list for each miss entry, the ordered
       list of requests waiting for an entry, replay issue
   * - ``nfu_data``
     - Data macros and the 512-bit line register
   * - ``nfu_dequant``
     - Node stage and CPC x 6 lanes of binary32 adders
   * - ``nfu_tri_gather``
     - 1,024-bit staging and twelve 96-bit vertex selects
   * - ``nfu_csr``
     - Register file on ``csr_clk``, the handshake crossing to the core,
       event counters on ``clk``

Every request passes one lookup slot for each line it needs. The table below
follows a node that hits, in edges of ``clk`` after the edge that accepts it
(edge 0).

.. list-table:: Node hit timeline
   :header-rows: 1

   * - Edge
     - What happens at the edge
   * - 0
     - Request taken into the input register
   * - 1
     - Tag macros and valid flops read at the request's set
   * - 2
     - Hit, way and merge decision registered, after the tag compare in
       the cycle before
   * - 3
     - Data macros read at {way, set}
   * - 4
     - Line register loaded, together with the node stage, which unpacks
       origin and exponents from the macro outputs in the cycle before
   * - 5
     - Lane stage 1 (align) registered
   * - 6
     - Lane stage 2 (add) registered
   * - 7
     - Lane stage 3 (normalize and round) registered in the box output
       register
   * - 8
     - Box tester takes children 0 to 3. Children 4 and 5 follow at edge 9
       in lanes 0 and 1, and lanes 2 and 3 of that beat are undefined.

The hit latency is therefore 8 cycles against the bound of 9. The bound
comes from the scheduler's ray-slot timing, and everything after the lookup
has to fit in what remains. The lookup cannot be shortened, because one read
of the four data macros returns one way of one set. The tags must be
compared before the data macros are addressed. After the data read and the
line register, three stages are left for the binary32 adds.

The node stage has no edge of its own. It is computed from the data macro
outputs in the data-read cycle and registered at edge 4 together with the
line. The routed block of the fifth whole sign-off meets setup at SS with
the node stage in that cycle, by an estimate, because the data macros have
a typical view only. Should it ever not fit, it becomes a registered stage
at edge 5. The latency is then 9, with no stage to spare, and the node rate
is unchanged.

The line register and the node stage hold a node for ceil(6 / CPC) cycles
while the lanes take CPC children a cycle. At CPC = 4 that is two cycles, so
the next node's line is loaded at edge 6, which gives one node every two
cycles (600 million nodes a second). This is the same rate as at CPC = 3,
because the scheduler port accepts at most one request every two cycles.

A triangle block takes two lookup slots in a row, even line first, and two
data reads. Its first beat takes the even line from the staging and the odd
line straight from the line register. The staging then holds the block for
the second beat, while the next block's lookups proceed. A block of eight
triangles therefore leaves every two cycles, which gives four triangles a
cycle (4.8 billion a second).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use and organization
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84
     - Line data. Macro q holds bytes 16q to 16q + 15 of each line, at
       word {way, set}. One read of all four at the same word gives the
       512-bit line, and a fill writes all four.
   * - ``fakeram7_64x28``
     - 4
     - 14.63 x 6
     - Tags. Macro w holds the tag ``addr[39:12]`` of way w for set
       ``addr[11:6]``.
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28
     - Parked requests. One word for each request waiting on a miss: ray ID,
       line address, node or triangle, and the miss entry or waiting mark.

The cache has 64 sets of four ways of 64-byte lines (16 KB). The valid
bits (4 x 64), a poison bit per line (4 x 64) and the tree pseudo-LRU state
(3 x 64) are flops, which lets an invalidation clear them in one cycle. Each
macro sits behind a wrapper module (``nfu_ram_data``, ``nfu_ram_tag``,
``nfu_ram_park``) with a behavioural model of its own. The kit ships only an
empty stub for the tag macro and a model with the wrong ports for the park
macro.

The kit gives the macros a typical view only. Their 218 ps clock-to-output
and 50 ps setup and hold therefore carry a 10% derate in timing (240 ps and
55 ps), and every timing figure of a path through a macro is an estimate.
The macros need their hold time at all corners. Their clock branch reaches
them ahead of the flops that launch into them (see `Clocks`_), and the inputs
that still miss get hold buffers in the channel beside the pins.

Misses, fills and replays
-------------------------

A miss never stalls the pipeline. At edge 2 a missing line merges into the
miss entry that already reads it, or allocates a free entry and issues a
read on AR, or joins the ordered list of requests waiting for an entry. The
request is written once to the park macro, on its first missing line, and is
replayed through the lookup after its line has been filled. The second line
of a triangle block allocates or merges without a second park word, and the
replay looks up both lines again. A replayed request keeps its park word
until it leaves with a hit.

A returning line enters the pipeline as a fill, which writes the victim
way's tag at the tag slot and the four data macros at the data slot. The
filled way is pinned until its waiters have replayed. A fill asks for the
slot only while its set has an unpinned way, and replays run first
otherwise, which keeps five misses to one set from deadlocking. A freed
entry is held for the head of the waiting list. ``sched_ready`` is a
register and is high only while the free park words exceed the requests in
flight by at least one. The park therefore cannot overflow, and hits are
still accepted with 16 misses outstanding. A line is never held in two ways,
and an RTL assertion in the tag compare checks it.

A triangle block leaves only when both of its lines hit in one replay, so
traffic to the set of one line can evict it while the block waits for the
other. One parked block at a time, chosen by a turn that steps over the park
words, keeps the line that it has found pinned until it leaves. Each block
is therefore answered within four of its own replays once the turn reaches
it, and the turn reaches every parked block after at most 63 others. The
testbench case ``turn_wait_full_park`` parks 64 blocks on one pair of sets
with every miss entry busy. In the record run of release 2.2 the last was
answered after 11,269 cycles of L1 service with the L1 answering in order,
and after 12,219 in random order, against the testbench's limit of five
round trips for each of the 64 blocks (16,640 cycles at its longest L1
latency).

The rules cycle by cycle, including slot arbitration, pins, error responses
and invalidation, are given in "Miss, fill and replay protocol", sections
"Lookup pipeline" to "Invalidation". The two Murphi models that check them
are described there too.

Serial misses
~~~~~~~~~~~~~

``CONFIG.SERIAL_MISS`` (bit 7) is a fallback that takes hit-under-miss and
miss merging out of service in the field, and a debug mode in which each
miss is timed alone. The rule at the ports is in "Arnica-NFU interface",
section "Serial misses".

With the bit at 1, no request is accepted while an earlier accepted request
is unsettled. A new request settles at its first miss, or once the last line
that it needs has been looked up: a node at edge *t* + 2 after its
acceptance at edge *t*, and a triangle block at *t* + 2 if its first line
misses and at *t* + 3 otherwise. If it missed, no request is accepted until
the miss has been served and the block has drained. No request is therefore
served under a miss, and at most the lines of one request are read at a
time: one read for a node, and two for a triangle block whose two lines both
miss.

The bit is stored like the other ``CONFIG`` fields. The register domain
holds it in ``config_value[7]``, the crossing carries it in
``xfer_data[7]`` and ``command_data[7]``, and the core's copy is
``cfg_serial_miss``, which keeps its value through a core reset and takes
writes during one. The cache control adds one register, ``serial_hold``,
and two terms to ``sched_ready``:

.. code-block:: text

   serial_taken = (in_flight != 0)
   serial_block = cfg_serial_miss & (serial_busy | serial_taken)
   serial_hold' = !rst & cfg_serial_miss & (serial_busy | serial_hold & !drained)
   ready_next   = (release 1.2 terms) & !serial_block & !serial_hold

``in_flight`` counts the accepted requests that have not settled, for the
park-word check of ``sched_ready``. ``serial_busy`` is 1 while a miss is
served: a miss entry or a returned line's slot is in use, or a request waits
in the park, for its line or for an entry. ``drained`` is 1 when no entry or
slot is in use, the lookup pipeline and the fill slot are empty, the park is
empty, no accepted request is in flight and the output drain count is 0.
Every term comes from registers, so the tag compare, which decides a miss,
does not reach the ready flop.

``sched_ready`` is a register, so a term that is 1 in the cycle after edge
*e* keeps the offer low at edge *e* + 2. A request accepted at *t*
therefore holds the offer at *t* + 2 and *t* + 3, and a triangle block that
finds its first line also at *t* + 4. If the request missed, ``serial_busy``
is 1 from the cycle after its decision, and ``serial_hold`` keeps
``sched_ready`` at 0 once the park is empty until the replays have left the
pipeline and the outputs have drained. ``serial_taken`` closes design review
R41 (runs record "Metal-only fix of release 2.1").

Hits at the isolated latency then follow one another at these spacings in
edges of ``clk``, from the acceptance of one request to that of the next,
with ``sched_valid`` held high:

.. list-table:: Spacing of hits
   :header-rows: 1

   * - Request taken first
     - Bit at 0
     - Bit at 1
   * - Node
     - 2
     - 4 (settles at *t* + 2, offer high from *t* + 4)
   * - Triangle block
     - 2
     - 5 (settles at *t* + 3, offer high from *t* + 5)

Back-to-back node hits come at one node every 4 cycles with the bit at 1
(six children in 4 cycles, 1.5 a cycle, against one node every 2 cycles),
and triangle blocks at eight triangles in 5 cycles (1.6 a cycle, against 4).
The hit latency stays at 8 cycles. The lower rate is the cost of a fallback
mode.

``drained`` uses the same counts as the invalidation's ``idle``, which
waits for the same state. It leaves out ``replay_valid``, since a pending
replay always holds a park word, and ``sched_ready`` itself. A pending
``INVALIDATE`` and the SERIAL_MISS terms each clear ``ready_next``, so
neither hides the other. The output drain count outlasts a triangle block's
last beat by 2 cycles more than a node's, so ``sched_ready`` rises 5 cycles
after a node's last beat and 7 after a block's (8 with CPC = 2). With the
bit at 0 the terms stay 0 and every port is the same cycle for cycle as in
release 1.2, which the release 1.2 testbench cases show.

A write of 1 under traffic takes effect at the edge *w* at which the core's
copy changes. A request can still be accepted at *w* + 1. Everything
accepted until then is served by the rules under which it was accepted, up
to 16 reads outstanding and 64 parked requests, and hits and merges under
those misses included. From *w* + 2 no request is accepted until every
accepted request has settled and, if a miss is being served at *w* or one
of them misses, the block has drained. After a write of 0 a request can be
accepted at *w* + 3 at the latest, and at *w* + 2 if no hold was set.

The miss and replay rules of "Miss, fill and replay protocol" still hold
with the bit at 1. The hold only withholds new requests, and it ends once the block
has drained, which needs no new request. The pipeline model also runs
with ``sched_ready`` held low at will in any cycle (the runs ending in
``_free_hold``), which covers every pattern of these holds, and passes
("Miss, fill and replay protocol", section "Model check").

Dequantizer
-----------

A child bound is ``origin + q * 2^(e - 127)``, computed exactly and rounded
once, toward minus infinity for lower planes and toward plus infinity for
upper planes (see "Arnica-NFU interface", section "Dequantization"). The
dequantizer has a node stage and CPC x 6 lanes, one lane for each plane of
each child in the beat, which is 24 lanes at CPC = 4.

The node-level logic works once per node and once per axis. It unpacks the
origin into sign, significand with its hidden bit, exponent and class (zero,
subnormal, normal, infinity, NaN), and takes the distance between the
origin's least significant bit and that of the addend from the exponent
byte. From the distance it places the origin in the lanes' sum window, with
the bits that fall off jammed into a sticky bit, and it works out the shift
that places any addend in the same window, the exponent at the window's top,
and the result for NaN, infinity and q = 0. These per-axis values are
broadcast to the 2 x CPC lanes of that axis (8 lanes) and held for the node.

This follows the operand broadcast of "Vector Unit Architecture for Emotion
Synthesis", sections "VU architecture" and "Examples", where one field of a
register is broadcast to four parallel multiply-add units. Here the
broadcast operands are the origin and exponent of an axis, and each lane
brings only its own 8-bit plane. The shifter for the origin, the exponent
arithmetic and the special cases are built three times instead of 24 times.
A lane is left with the shift of its 8-bit plane, an add or subtract, and
the normalization and rounding.

.. list-table:: Lane stages
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - Align
     - 5
     - Select the beat's plane byte, compare it with the origin's top bits
       to order the operands
   * - Add
     - 6
     - Shift the plane into the sum window, add or subtract magnitudes,
       count leading zeros
   * - Normalize and round
     - 7
     - Normalize down to the subnormal exponent, round in the lane's
       direction, handle overflow, select the special result, load the box
       output register

The broadcast sets the worst paths between registers. In the final layout
of the fifth whole sign-off, the flow's own timing report at SS
(``8_eco.timing.rpt``) puts the worst of them from a node-stage register of
axis 2 (``addend_shift``) through its buffer tree to a lane register
(``magnitude_lead``), with 24.8 ps of slack. Only one path from the AXI R
channel inputs into the fill buffer, which carry the largest input budget,
comes later (22.8 ps). Sign-off's own timing also puts its worst setup
path at SS on these inputs (``axi_rid[2]`` to
``u_mshr.g_slot[0].line_q[14]``, 27.3 ps). In release 1.1 the leakage
recovery leaves many paths near its 10 ps margin, and sign-off's worst setup
path at SS is again on these inputs (``axi_rid[1]`` to
``u_mshr.g_slot[0].line_q[12]``, 14.8 ps).

Subnormal origins and results are kept. The reference model (``nfu_ref``)
computes each bound from an exact integer sum rounded once, and the
testbench compares the block's bounds with it bit for bit.

Triangle gather
---------------

The gather assembles four complete triangles a beat from a 1,024-bit block.
Twelve 96-bit 8-to-1 vertex selects, one for each corner of each of the four
triangle slots, are steered by the 3-bit index fields of the block. Each
index field steers 96 bits, and the select controls need buffer trees.
Vertex 5 spans the two lines (bytes 60 to 71), and the index field and count
sit in the odd line. The first beat therefore needs both lines at once,
which is why it reads the odd line straight from the line register. The
staging holds the even line, and of the odd line the vertices, the indices
of triangles 4 to 7 and the count that the second beat needs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree
   * - ``clk``
     - 833 ps (1.2 GHz). Release 1.1 and earlier: 889 ps (1.125 GHz)
     - One balanced tree to every flop and clock gate, and a branch of its
       own to the macro clock pins
   * - ``csr_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - One balanced tree for the register file and its side of the crossing

Both clocks enter at the centre of the south edge. The insertion delay and
skew bounds cover the macro clock pins as well as the flops.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Quantity
     - Target
     - Reason
   * - Insertion delay
     - at most 350 ps to every flop and macro clock pin
     - Matches the neighbouring blocks on the GPU's shared clock spine
   * - Skew
     - at most 80 ps
     - Skew comes off the cycle of paths between branches. 80 ps is 9.6%
       of the period.
   * - Port registers
     - within 35 ps of the clock's mean arrival, at SS and FF
     - Sign-off allows 5% of the period (41 ps). The 6 ps left cover the
       change from the tree as built to the extracted layout at each corner.
   * - Clock slew at every clock pin
     - under 60 ps at TT
     - Sign-off's bar for ASAP7

The port budgets count from the mean clock arrival at the registers. A port
register 35 ps early or late against that mean loses at most 35 ps of its port
path, and the skew bound alone would allow more. This is why the port
registers have their own window. Note that the fill buffer near the north
edge is the port register group farthest from the clock entry.

The clock wires on the longest branch run about 275 um, from the south
centre to a north corner of the 152 x 198 um die. The platform's clock-wire
estimate (51 ohm/um) is well above the resistance of M5 (19 ohm/um). The
tree is therefore estimated with M5 wires and built on M4 to M7 with LVT
buffers (``BUFx4`` to ``BUFx12``), to a skew bound of 50 ps that leaves room
for routing. Each clock gate's output net is part of the tree build, which
gives the gated branches their buffers and keeps them within the slew bar.

The macro clock pins are taken off the clock net before the tree is built.
After it, they are hung on a branch of their own, which the tree builder
builds for them alone. The branch is tapped at the clock port, ahead of the
root buffer, through a ``BUFx12`` of its own. A memory needs 50 ps of hold
at every corner, while a flop that launches into it gives about 35 ps of
clock-to-output at FF and a short wire. With the memories balanced against
the flops, as in release 1.0, two thirds of the memory inputs were short of
hold before repair, and 1,899 hold buffers ended at memory pins. Each
picosecond that the memories are clocked early is taken from the setup of
the paths into them and given to the paths out of them.

The advance is bounded by the skew target, which counts the memories. Hold
checks the memory's late arrival against the launch flop's early arrival,
and the derates differ by 10% over the part of the tree that the two do not
share, which is nearly all of it. By the hold slack of the memory inputs
before repair, an advance of some 55 ps at SS would leave none of them
short, and it would bring the skew near 80 ps. The tree stage therefore pads
the branch at its root, one ``BUFx12`` at a time and at most six, until the
memories lead the mean flop arrival at SS by no more than 32 ps. A pad moves
the lead by about 22 ps. In release 2.2 the bare tap led by 73.9 ps, and two
pads brought the lead to 51.6 and then 29.3 ps, with a skew of 45.4 ps at SS
over flops and memories on the placed wires (``5_cts.rpt``). A tap behind
the root buffer follows the speed of the flop tree, which the clock gates
and the outline change. It led the flops by 61.9 ps in release 1.1 and
trailed them by 16.6 ps in a denser outline (runs records "Release 1.1" and
"Derivative in a denser outline").

The tree of release 2.2 was measured by the project's clock report (``make
clock-report``, here run by ``make handoff`` on the parasitics of the
hand-off, extracted with the kit's rules and the platform's cut resistance)
and by sign-off's clocks check in the record run of release 2.2 (runs record
"Outline of the requirements restored"). Both pass every target.

.. list-table:: Measured clock tree, release 2.2
   :header-rows: 1

   * - Quantity
     - Clock report, SS
     - Clock report, FF
     - Sign-off clocks check
   * - ``clk`` earliest and latest arrival
     - 216.2 to 296.3 ps
     - 127.9 to 169.7 ps
     -
   * - ``clk`` mean flop arrival
     - 260.7 ps
     - 150.7 ps
     - 260.8 ps at SS, 150.7 ps at FF
   * - Memory clock pins ahead of the mean flop arrival
     - 24.3 to 30.6 ps
     - 8.9 to 14.7 ps
     -
   * - ``clk`` skew over flops and macros
     - 43.9 ps
     - 22.8 ps
     - 25.1 ps, over the registers alone
   * - Worst of the 3,358 ``clk`` port registers from the mean
     - +13.3 ps
     - +8.1 ps
     - 13.3 ps at SS, 8.1 ps at FF
   * - ``csr_clk`` latest arrival and skew
     - 111.1 ps, 6.3 ps
     - 65.7 ps, 5.4 ps
     -
   * - Clock slew at TT
     - not measured
     - not measured
     - 28.7 ps

The clock report takes the midpoint of early and late arrival for skew and
offsets, which removes the derates as the port budgets do, and the early
and late arrivals for the insertion delay.

Clock gates
~~~~~~~~~~~

Every gate is an ``ICGx1`` of the kit, which holds its enable in a latch
while the clock is high, so the gated clock does not glitch. The netlist of
release 2.2 has 425 of them (``reports/figures.txt`` of its synthesis). The
RTL instantiates 37 in ``nfu_icg`` for its wide registers. Synthesis adds
the other 388, one on every set of at least two register bits that shares
an enable, unless the registers already sit behind a gate of the RTL. No
branch of the tree therefore passes two gates. The memories' clock pins are
never gated. Before the tree is built, every gate over more than 32 flops
is split into clones by location, each placed among its flops with the
gate's clock, enable and test enable (see `Speed grade of 1.2 GHz`_). The
31 such gates, all of them the RTL's, get 212 clones (``5_cts.rpt``), so
the layout has 637 working gates beside the 50 spare ones.

The minimum set size comes from the clock energy per cycle at SS. A clocked
``SDFHx1`` with steady data spends 1.00 fJ inside the cell, and its clock pin
and wire (0.86 fF) take 0.34 fJ more. An ``ICGx1`` spends 0.38 fJ in a cycle
in which it stays closed and 1.21 fJ in one in which it opens, and its clock
pin and wire (2.5 fF) take 1.0 fJ in every cycle. The cell energies come
from the kit's SS Liberty, and the wire shares from the sign-off power table
of release 1.0. A gate over N flops whose enable is high in a share d of the
cycles saves energy when 1.34 x N x (1 - d) fJ exceeds 1.38 + 0.83 x d fJ.

.. list-table:: Break-even set size
   :header-rows: 1

   * - Enable duty d
     - 0
     - 0.1
     - 0.3
     - 0.5
     - 0.7
     - 0.9
   * - Break-even N
     - 1.03
     - 1.21
     - 1.74
     - 2.68
     - 4.88
     - 15.9

The duties are those of the testbench's sustained workload, the one that
the power check runs on the final netlist. You can list them with ``make
enable-duty``, which reads the activity of a sign-off run and prints every
gate with its bits, the share of time its enable is high, its break-even
size and what it saves at its clock's frequency. In the 1.1 sign-off run's
activity, 383 of the 386 gates of synthesis have an enable that is high
less than 5% of the time. A set of two bits then pays and a single bit does
not, so the minimum is two bits. Two sets stay open most of the time and
lose 2.3 uW together (``u_ctrl.drain``, 4 bits on ``clk`` open 90% of the
time, and ``u_csr.u_regs.count_at_start``, 2 bits on ``csr_clk`` open 94%).
The bits that synthesis leaves in sets of one have no gate and so no enable
pin to read, and their duties are not measured.

.. list-table:: Gated flops
   :header-rows: 1

   * - Gates
     - Release 1.0
     - Release 1.1
   * - Gates of the RTL
     - 37 over 7,268 flops
     - 37 over 7,268 flops
   * - Gates of synthesis
     - none
     - 386 over 1,166 flops
   * - Free-running flops
     - 1,767
     - 601
   * - Share of the 9,035 flops behind a gate
     - 80.4%
     - 93.3%

The largest inferred sets are the tag valid bits (256 gates of two bits),
the park's wait slots (64 gates of six bits) and heads (16 of six), and the
miss entries' states and ways. The flops that stay free-running have no
enable, or form a set of one bit, or are the synchronizers and the four
port-hold flops. The figures of release 1.1 are those of the runs record
"Clock gating inferred by synthesis", and ``make power-breakdown`` counts
the same gates and flops in the final netlist of runs record "Release 1.1".

A gate's clock arrives one gate delay before its flops' clock, so an
enable has that much less of the cycle than a data path to the same flops.
Each gate's enable is timed by the gate's setup and hold checks at every
corner, and the tree is balanced over the flops behind the gates. A
register with a synchronous reset is gated by its enable or the reset, so
its gate is open while the domain is in reset.

Resets and clock crossings
--------------------------

``rst_n`` resets the core domain and ``csr_rst_n`` the register domain. Each
reset clears two port-hold flops in its reset synchronizer
(``nfu_reset_sync``) at once, and they release through both of them. A
two-flop synchronizer samples the second port hold, and the logic resets
synchronously from its output, because the ASAP7 scan flops have no
asynchronous reset. A reset therefore takes effect two to three cycles after
its pin falls, and the domain leaves reset four or five edges after the pin
rises. Because the synchronizer samples the port hold and not the pin, a
pulse too short to meet a clock edge still resets the whole domain once it
has held the ports. A reset must be held for at least four cycles of its
clock with the clock running, for the units at the far ends.

While a domain is in reset, no port behind it offers or accepts a transfer.
Each handshake output is the AND of its register and the inverted port hold,
which covers the cleared port-hold flop and the synchronous reset:
``sched_ready``, ``axi_arvalid``, ``axi_rready``, ``box_valid`` and
``tri_valid`` with the core's, and ``csr_ack`` with the register domain's.
They fall as soon as the reset pin falls, two or three edges before the
synchronous reset reaches the registers behind them, and stay low until the
domain has left reset. This meets the AMBA AXI protocol specification,
section "Reset", which has a master drive ARVALID low while the link is in
reset. An asynchronous clear on the output registers would do the same, but
the kit has no scan flop with an asynchronous clear, and it would let the
asynchronous edge of the pin reach the logic that those registers feed. The
port holds feed only the AND gates and the reset synchronizer, so no other
register samples that edge.

Between the fall of the pin and the synchronous reset, the registers behind
the handshakes keep running with their outputs held low. What they take in
that time (a request, an address handshake or a read beat) is discarded by
the reset, as is everything in flight. The outputs fall at any phase of the
clock, so the unit at the far end of each port is reset with the block: the
scheduler, both testers and the L1 with ``rst_n``, and the register-port
master with ``csr_rst_n``. The port holds' clears see the raw reset, which
can rise at any phase of the clock. The first flop may then go metastable at
the release edge and has a whole cycle to settle. The second samples the
first flop's old 0 at that edge, so its own release is clean. The path from
each reset pin to the clears is bounded to one core period with
``set_max_delay -ignore_clock_latency``, and its hold and removal checks are
dropped. The synchronizer's first stage samples the second port hold, whose
fall is asynchronous and whose rise is a register path of the same clock, so
that path keeps its hold check. The fall of a handshake output through a
clear is asynchronous by design and is not timed. From the second port-hold
flop on, the release is an ordinary register path of its clock. In the
fifth whole sign-off (runs record "Handshakes held in reset") recovery at
the port holds had +876 ps of slack at SS and +881 ps at FF, the worst path
from a port hold through its AND gate to a pin had +129 ps (``axi_rready``
at SS), and the path from the second port hold to the synchronizer had
+53 ps of hold slack at FF. In release 1.1 (runs record "Release 1.1") these
were +779 ps, +839 ps, +117 ps and +30 ps. There the core reset's port
buffer drives the clears through a delay cell (``HB1xp67``) that design
repair placed as a slew buffer, and the recovery stage moved both to RVT.

Data crosses between the domains by a four-phase request and acknowledge
handshake. Only the request and the acknowledge pass two-flop synchronizers
(``nfu_sync``). The data is held stable from before the request until after
the acknowledge and needs no synchronizer. The core acknowledges a request
two cycles after its synchronizer shows it and drops the acknowledge as soon
as the synchronized request falls, whatever the cache is doing. An
invalidation is carried out after its acknowledge, and ``INVALIDATE_BUSY``
shows it. After a request falls, the core's side of the handshake is
therefore idle within about five core cycles (under 5 ns). A register-domain
reset keeps the request low for at least four ``csr_clk`` cycles (16 ns),
and the register side then raises no request until its synchronized
acknowledge is low, so no acknowledge from before the reset can complete an
access after it. The argument needs five core cycles to fit well inside four
``csr_clk`` cycles, which the specified clocks (833 ps and 4 ns) meet with a
wide margin. Each crossing path, and the path from each reset pin to its
synchronizer, is bounded to one core period
(833 ps) with ``set_max_delay -ignore_clock_latency`` and has no hold check.
No clock group or full false path is set between the clocks, because that
would remove the bound that sign-off checks. Synchronizer stages stay
adjacent in a scan chain, and no chain ends on a first stage.

Each reset can be applied alone. A core reset keeps the core's copy of
``CONFIG``. The register domain learns of a core reset through a two-flop
synchronizer, so a core reset that begins in the last few ``csr_clk``
cycles of a register access may leave the value from before the reset. At
power-up both resets are asserted, and ``rst_n`` is released only once
``csr_rst_n`` has put the register side of the crossing in a known state.
The exact rules are in "Arnica-NFU interface", sections "Clocks and
resets", "Registers" and "Resets". ``rst_n`` is also the reset
of the AXI link, and the L1 end of the link is reset with the core. This
keeps a read issued before a core reset from being answered after it, when
its ID may belong to a new miss entry.

No multicycle path is planned. A multicycle or false path inside one clock
must come with a proof or a testbench assertion.

Design for test
---------------

The block has full scan. Every flop is an ``SDFHx1`` scan flop (or a larger
drive) on a chain of one clock domain. This cell has only an inverting
output, so a chain may invert the data it shifts. Synthesis maps all flops
to ``DFFHQN``, which has a scan twin. The layout swaps the flops for
``SDFH`` after the floorplan and stitches the chains by location after the
first placement, so that the placed netlist has whole chains. Each chain
runs up the west half of its area and back down the east half, so that both
of its ends stay near the south edge.

Once the clock tree is built, and before timing repair, the clock tree stage
orders the chains again by clock branch, which is the leaf buffer or clock
gate that drives a flop's clock pin. Two neighbours on one branch share their
clock up to the leaf, so their link needs no hold buffer. Only the step from
one branch to the next can need one. The branches of each clock are taken
from west to east by their centres and cut into columns of equal flop count,
one column a chain, so a branch is split only where a column ends. A chain
runs up the branches of the west half of its column and back down those of
the east half. Within a branch it steps to the nearest flop not yet taken.
A synchronizer moves as one unit, its stages in order. The clock of each
chain, its length, its ports and its scan output buffer stay as placement
left them.

The clock tree stage writes the final order to ``5_cts.chains`` in the build
folder, one line a chain with its index, clock, length and flops from
``scan_in`` to ``scan_out``. ``make scan-sim`` checks the final netlist
against this file. ``4_place.chains`` keeps the order that placement
stitched, which the placed netlist has.

The four port-hold flops of the two reset synchronizers are the only flops
off the chains. They need an asynchronous clear, and the kit's only flop
with one (``DFFASRHQNx1``) has no scan twin. Their data input is a constant
1, so they hold 1 in shift and capture while ``rst_n`` and ``csr_rst_n`` are
held high, as the tester must hold them. A reset pulse during shift clears
them and holds the handshake outputs low. The synchronizer's first stage is
a scan flop and takes its scan input in shift, so the pulse reaches nothing
else, and every chain's contents stay unchanged, since the clock gates are
open. The scan shift simulation pulses both resets in the middle of the
shift to show this. The four port-hold flops, their clear nets, the inverter
between each pair and the gates from the port hold to the handshake outputs
are tested only by a reset applied in a capture cycle.

.. list-table:: Scan chains of release 2.2
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops each
     - Polarity
   * - 0, 2, 5, 8, 10 and 13
     - ``scan_in`` and ``scan_out`` of the same index
     - ``clk``
     - 561
     - inverting
   * - the other 10 of 0 to 15
     - ``scan_in`` and ``scan_out`` of the same index
     - ``clk``
     - 560
     - non-inverting
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``csr_clk``
     - 70
     - non-inverting

The lengths come from the clock tree stage's report (``5_cts.rpt``) and the
polarity from the scan shift simulation of the final netlist (``make
scan-sim``) in the record run of release 2.2 (runs record "Outline of the
requirements restored"). The synthesized netlist has 9,040 flops. The
chains hold the 9,036 scan flops among them, with the seven synchronizers
kept whole, and the four port-hold flops and the 50 spare flops stay off
the chains (see `Spare cells`_). A chain may hold at most 600 flops, so the
8,966 scan flops on ``clk`` leave room for 634 more before a seventeenth
``clk`` chain, and a wider scan port, is needed. Releases 1.0 and 1.1, with
9,031 scan flops, had 561 flops on chains 0, 5 and 10 and 68 on chain 16
(runs record "Scan chains and memory clocks by clock branch").

In shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` held at 1.
Every clock gate has its test enable (``SE``) on ``scan_en``, so that shift
clocks every flop on a chain whatever the functional enables hold. The 37
gates of ``nfu_icg`` take it from the RTL. Synthesis ties the test enable of
its own 386 gates low, so the layout's scan stage moves it to ``scan_en``
and fails if any gate is left without it. The shift paths are direct
connections from one flop to the next and need hold buffers where neighbours
in a chain sit on different branches of the tree. In the final netlist of
release 1.1 (runs record "Release 1.1") the chains carry 5 to 29 buffers
each, and 225 hold buffers end at scan inputs, against 4 to 474 buffers a
chain and 4,350 hold buffers in release 1.0. ``scan_en`` reaches every flop
and clock gate and gets a buffer tree of its own.

Port timing budgets
-------------------

The budgets below are the outside delays at each port group, counted from
the mean clock arrival at the port registers. Every input and output has a
minimum delay of 0. The setup uncertainty is 27 ps and the hold uncertainty
8 ps, for both clocks and both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
     - Left inside (period - budget - 27 ps)
     - What must fit inside
   * - ``sched_*`` inputs
     - west
     - 400 ps
     - 406 ps
     - Input buffer and wire to the input register
   * - ``sched_ready``
     - west
     - 400 ps
     - 406 ps
     - Clock-to-output of its flop and the output buffer
   * - ``box_*``
     - east
     - 320 ps
     - 486 ps
     - Clock-to-output of the box output register and the output buffer
   * - ``tri_*``
     - east
     - 355 ps
     - 451 ps
     - Clock-to-output of the triangle output register and the output buffer
   * - ``axi_*`` inputs
     - north
     - 480 ps
     - 326 ps
     - ``axi_rdata`` and its sidebands into the fill buffer, ``axi_arready``
       into the AR holding register
   * - ``axi_*`` outputs
     - north
     - 480 ps
     - 326 ps
     - Clock-to-output of the AR and ``axi_rready`` flops and the buffer
   * - ``csr_*``
     - south
     - 2.0 ns on ``csr_clk``
     - 1,973 ps
     - Register port logic on ``csr_clk``
   * - ``scan_in``, ``scan_out``, all ports in ``shift``
     - south
     - 3.0 ns of 10 ns
     - 6,973 ps
     - Wire from the port to the first or from the last flop of a chain

The AXI inputs leave the least. The R channel therefore goes straight into
the fill buffer near the north edge, with no logic ahead of it but the write
enable, and ``axi_rready`` is driven from a flop. All outputs of the block
are driven from flops, and the output budgets hold only the register's
clock-to-output, the wire to the pin and a buffer, and for the six handshake
outputs the AND gate of the port hold. Every port that meets
anything but a buffer, an inverter or a tie gets a buffer of its own during
placement, because sign-off counts a port as buffered only then.

The derates take a further share. Cells and nets are derated by 5% early and
late, which takes about 40 ps from a path that fills an 833 ps cycle, and
the nine macros by 10%. A data-macro read has 833 - 27 - 240 = 566 ps for the
wire south out of the channels, the line register's setup and the node
stage. With an input delay of 0 at FF, each input path needs at least the
flop's hold time plus 8 ps plus its register's lateness against the mean
arrival, which hold buffers near the port registers provide.

Release 1.2 (runs record "Release 1.2") meets setup at 833 ps with +1.3 ps
at SS and hold with +7.6 ps at FF in the functional mode, with every path
through a macro an estimate. Release 1.1 met setup at 889 ps with +14.8 ps.

Hold repair
~~~~~~~~~~~

Hold is repaired at SS and FF three times: after the clock tree on the
placement estimate, at global routing on the global routes, and in the
timing ECO on the extracted wires. Each repair pads only the endpoints that
are under its margin, and only on paths that keep at least 80 ps of setup
slack at SS. Where the late path to an endpoint is short of that, the cell
goes on the short branch instead of at the endpoint. The repairs use the LVT
delay cells ``HB1xp67`` to ``HB4xp67`` (17 to 40 ps at FF, with a light
load) as well as buffers. These margins come on top of the 8 ps hold
uncertainty and the 5% derate of the constraints.

.. list-table:: Hold repair margins
   :header-rows: 1

   * - Repair
     - Wires
     - Hold margin
     - Reason
   * - After the clock tree
     - placement estimate
     - 0 ps
     - The repair at global routing follows on better wires
   * - Global routing
     - global routes
     - 7 ps
     - 99th percentile of the estimate's error, 6.7 ps
   * - Timing ECO
     - extracted
     - 7 ps, and a round runs under 7 ps
     - Largest difference from sign-off's extraction, 6.4 ps
   * - Setup slack kept on a padded path
     - as the repair
     - 80 ps at SS
     - Clear of the 100 worst setup paths (at most 41.6 ps) by more than the
       estimate's setup error (at most 15.7 ps)

The errors were measured on the release 1.0 layout (runs record "Release
1.0") with ``scripts/slack_estimate_error.tcl``. For each hold endpoint it
takes the hold slack at FF on the database after global routing, once with
each estimate and once with the extraction of the same netlist after
detailed routing. The error is the estimated slack minus the extracted one,
so a positive error is an estimate that was too hopeful. The last row
compares the flow's extraction of the final netlist with sign-off's own
parasitics at FF from the release run. Only endpoints that either side puts
under 30 ps are counted, since the repairs work there.

.. list-table:: Error of the hold slack at FF, release 1.0 (ps)
   :header-rows: 1

   * - Estimate, against
     - Endpoints
     - Median
     - 90%
     - 99%
     - 99.9%
     - Largest
     - Least
   * - Placement, against extraction
     - 10,623
     - -0.3
     - 1.4
     - 11.9
     - 17.5
     - 40.0
     - -48.4
   * - Global routes, against extraction
     - 10,927
     - -0.3
     - 1.6
     - 6.7
     - 9.3
     - 12.4
     - -30.1
   * - Flow's extraction, against sign-off's
     - 10,425
     - 0.5
     - 1.3
     - 3.4
     - 4.4
     - 5.1
     - -3.5

The margin at global routing covers the 99th percentile, so about one in a
hundred of the endpoints that it repairs misses hold after routing. The ECO
repairs those, with the others under its target, on the extracted wires. A
higher quantile would pad thousands of endpoints for the few that the ECO
repairs in any case. After the clock tree only misses are repaired, because
a cell added for the placement estimate's pessimism stays, and that estimate
is about twice as wide as the global routes'. Sign-off fails on a single
endpoint, so the ECO's target and margin cover the largest difference from
sign-off's extraction rather than a quantile. That was 5.1 ps on the release
layout and 6.4 ps on the first layout with these margins (runs record "Hold
repair with delay cells"), so both are 7 ps. On the layout of that record,
3 endpoints missed hold after routing and 143 were under 6 ps, and the ECO
rerouted 450 nets.

A hold cell costs up to 75 ps at SS (``HB4xp67``). In release 1.0 the 100
worst setup paths at SS had 22.8 to 41.6 ps of slack, and the global-route
estimate of setup slack at SS was up to 15.7 ps too hopeful at the
endpoints under 100 ps. With 80 ps kept on every padded path, no hold cell
lies on the 100 worst setup paths. On the trial layouts of the runs record
"Hold repair with delay cells", keeping 40 or 80 ps cost the same number of
cells.

Setup repair
~~~~~~~~~~~~

Setup is repaired at SS three times, like hold: after the clock tree on the
placement estimate, at global routing on the global routes, and in the
timing ECO on the extracted wires. The margins come from the error of each
estimate, measured with ``scripts/slack_estimate_error.tcl`` and
``SLACK_CHECK=setup``, as for hold. The error is the estimated setup slack
at SS minus the extracted one on the same netlist, counted at the endpoints
that either side puts under 100 ps.

.. list-table:: Error of the setup slack at SS (ps)
   :header-rows: 1

   * - Estimate, against, layout
     - Endpoints
     - Median
     - 90%
     - 99%
     - 99.9%
     - Largest
   * - Placement, against extraction, 1.1 at 889 ps
     - 1,083
     - 3.5
     - 10.3
     - 35.4
     - 50.2
     - 51.1
   * - Placement, against extraction, first 833 ps layout
     - 1,763
     - 2.8
     - 9.6
     - 17.9
     - 63.2
     - 87.3
   * - Global routes, against extraction, 1.1 at 889 ps
     - 1,115
     - -2.4
     - 0.7
     - 12.4
     - 16.9
     - 20.2
   * - Global routes, against extraction, first 833 ps layout
     - 1,751
     - -1.9
     - 1.9
     - 10.9
     - 28.7
     - 33.3
   * - Flow's extraction, against sign-off's, 1.1 final netlist at 833 ps
     - 3,680
     - -9.0
     - -3.3
     - 0.6
     - 2.0
     - 2.7

.. list-table:: Setup repair margins
   :header-rows: 1

   * - Repair
     - Wires
     - Setup margin
     - Reason
   * - After the clock tree
     - placement estimate
     - 10 ps
     - 90th percentile of the estimate's error, 10.3 and 9.6 ps. The repair
       at global routing takes the rest, on wires whose error is a third as
       wide at the 99th percentile
   * - Global routing
     - global routes
     - 13 ps
     - 99th percentile of the estimate's error, 12.4 and 10.9 ps
   * - Timing ECO
     - extracted
     - 8 ps, and a round runs under 5 ps
     - Largest difference from sign-off's extraction, 2.7 ps
   * - Leakage recovery
     - extracted
     - 10 ps
     - Largest difference from sign-off's extraction over every endpoint,
       8.3 ps

The layouts are release 1.1 (runs record "Release 1.1") and the first
layout of the 1.2 GHz flow (runs record "Clock gate clones"). Before release
1.2 both the clock tree and global routing repaired to 10 ps, a figure set
without a measurement. A margin taken from the placement estimate's tail
would upsize and swap to SLVT hundreds of paths whose slack the global
routes then show to be there, and a cell that repair has upsized stays so.
With no margin after the clock tree, a trial left the port paths 4 ps worse
at global routing (runs record "Setup margins"), since repair there has less
room than after the clock tree.

Speed grade of 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 closes the same block, outline and RTL at 833 ps (1.2 GHz) at
SS for the GPU's faster part. Every other limit stays: the uncertainties,
the insertion delay, skew and port-register bounds, the port budgets in
picoseconds, the register clock, the shift mode and the Vt, layer and IR
limits. The figures below are worked out again at 833 ps.

.. list-table:: Budgets at 833 ps
   :header-rows: 1

   * - Figure
     - 889 ps
     - 833 ps
   * - Left inside at ``sched_*`` (period - 400 - 27)
     - 462 ps
     - 406 ps
   * - Left inside at ``box_*`` and ``tri_*``
     - 542 and 507 ps
     - 486 and 451 ps
   * - Left inside at ``axi_*``, each way
     - 382 ps
     - 326 ps
   * - Data-macro read to the line register (period - 27 - 240)
     - 622 ps
     - 566 ps
   * - Port registers from the mean arrival, sign-off bar (5%)
     - 44 ps
     - 41 ps
   * - Skew bound as a share of the period
     - 9.0%
     - 9.6%
   * - Bound of the reset inputs and of every crossing
     - 889 ps
     - 833 ps

The reset and crossing bounds are one core period, and the constraints set
them from the clock's period (``core_period``), so they follow the grade.
The hand-off SDC, the timing models and the clock latency table are
written again from the routed layout at 833 ps.

The layout changes in four places.

* Clock gates over more than 32 flops are cloned after global placement,
  each clone over the flops of one area and placed among them. A gate over
  500 flops sits above three levels of the tree and is reached about 200 ps
  before its flops, which takes that time from its enable. At the AXI
  inputs, whose enables come straight from the port, only 326 ps are left in
  any case. A clone over 32 flops has at most one buffer level below it.
* Setup repair works to margins measured like the hold margins (see `Setup
  repair`_).
* SLVT serves the paths that need it, up to the 32% limit, and the leakage
  recovery after the ECO moves every cell with slack to LVT or RVT, as in
  release 1.1.
* Delay cells pad hold alone. Design and setup repair, the ECO's included,
  may not use them.

The memory branch keeps its rule: the tree stage pads it until it leads
the mean flop arrival at SS by no more than 32 ps. In release 1.2, with the
branch tapped behind the root buffer, the clones made the flop tree faster,
and one ``BUFx4`` pad of about 39 ps left the lead close to 0 ps. That cost
hold buffers at the memory pins, within the goal of 4,700, and kept setup
at the memory inputs, which a lead of 30 ps took from the park's write data
on a trial at 833 ps (16 to 26 ps short, design review R37).

The RTL changes only where a timing report shows a logic depth or fan-out
that placement and sizing can't fix, and the hit latency of 8 cycles
leaves no stage to add. The ports stay the same cycle for cycle.

Path classes
~~~~~~~~~~~~

The setup paths fall into the classes of the runs record "Release 1.1 timed
at 833 ps": a port into a clock gate's enable, a port into a register, the
memory pins, the dequantizer broadcast, the triangle gather, a register into
a gate's enable and the remaining register paths. All but the first are
limited by cells. A port into a gate's enable is limited by the clock,
because the gate is clocked ahead of the mean arrival that the input delay
counts from, and the clones of `Speed grade of 1.2 GHz`_ bring it later.
The line's convergence from the data macros and the output ports, whose
registers sit next to their pins, keep a wide margin.

The AXI R inputs bind the grade. ``axi_rid`` has 833 - 480 - 27 = 326 ps
inside the block to reach the miss entries' occupancy, ready and line
registers and the enables of the slot clock gates, over about 11 levels.
These paths need the AXI control pins near the miss entries and the fill
buffer under the read data pins, which sets the floorplan (see `Macro
placement`_ and `Pins`_). The floorplan trials that chose it are kept in the
runs record "Outline of the requirements restored".

In release 2.2 the flow's own timing at SS at the end of the flow
(``8_1_recover.timing.rpt``) puts the worst setup path from ``axi_rid[0]``
to ``u_mshr.occupied[1]``, with 7.9 ps of slack. The dequantizer broadcast
(``addend_shift`` of axis 1 to a lane's ``magnitude_lead``, 9.5 ps) and the
triangle gather (``second_beat`` to ``tri_vertex[74]``, 9.6 ps) follow,
because the leakage recovery leaves many paths near its 10 ps margin.
In the record run of release 2.2 (runs record "Outline of the requirements
restored"), sign-off's own timing puts its worst setup path at SS on the
same inputs (``axi_rvalid`` to ``u_mshr.occupied[1]``, +8.3 ps).

With a register stage on the R channel, the AXI inputs would no longer bind
a later speed grade. A stage at the port would give the logic behind it a
whole cycle, about 780 ps. It would cost about 520 flops (the 512-bit data,
the ID, the response and the valid), about 1% more cells, and one cycle on
every miss, since the line reaches the fill buffer a cycle later. The hit
latency of 8 cycles does not change, because a hit never waits on the R
channel. ``axi_rready`` would then have to count the staged beat against the
two slots of the fill buffer, or a third slot of 512 flops would keep one
beat a cycle. The next bounds would be the dequantizer broadcast and the
triangle gather, which have no port stage to take.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as wide, at 46% starting
utilization, as the requirements set it. Utilization is standard-cell area
plus macro area over core area, measured on the scan-inserted netlist before
placement. Before RTL freeze the floorplan stage (``flow/floorplan.tcl``)
measured the synthesized netlist, added the area that the scan flops would
add, and sized the core from it. The table below gives that sizing as its
report (``1_floorplan.rpt``) showed it in the layout of the first whole
sign-off (runs record "First whole sign-off"). The outline has kept this
size since RTL freeze (see `RTL freeze`_), and release 2.2 is built in it.

.. list-table:: Outline, sized in the first whole sign-off
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 6,203.1 um²
     - 4 x 1,404.5 (data) + 4 x 87.8 (tag) + 234.1 (park)
   * - Cell area, scan-inserted
     - 7,289.0 um²
     - 6,636.7 um² synthesized at CPC = 4, plus 652.3 um² for the swap of
       8,948 flops to scan flops
   * - Core area wanted
     - 29,331 um²
     - (7,289.0 + 6,203.1) / 0.46
   * - Core height
     - 195.210 um
     - sqrt(29,331 x 1.3) = 195.27 um, rounded to 723 rows of 0.27 um
   * - Core width
     - 150.174 um
     - 195.210 / 1.3, rounded to 2,781 sites of 0.054 um
   * - Die
     - 152.334 x 197.910 um
     - Core plus margins of 1.08 um east and west and 1.35 um north and
       south
   * - Utilization
     - 46.02%
     - (7,289.0 + 6,203.1) / 29,315.5

The row count is the one nearest the ideal that puts the top of the core on
the 48 nm M4 track grid, because the data macros sit flush with it and their
pins are on M4. The flow settings fix the outline at 723 rows of 2,781 sites
(``frozen_core``), and the placed-design check holds the layout to 46% and
an aspect of 1.3. The locked limits hold the die area between 30,100 and
30,200 um², one row either way.

.. list-table:: Floorplan report of release 2.2
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area, scan-inserted
     - 7,298.8 um², which is 6,640.1 um² synthesized plus 658.7 um² for the
       swap of 9,036 flops
   * - Spare cells of the plan
     - 86.4 um² (see `Spare cells`_)
   * - Starting utilization
     - 46.35%, (7,298.8 + 86.4 + 6,203.1) / 29,315.5, and 46.06% without
       the spare cells
   * - Cells after routing
     - 53,188 of 8,006.9 um² (``8_eco.rpt``), 700 of them spare (``make
       spare-list``)

Sign-off's placement check gives the routed layout of the record run of
release 2.2 (runs record "Outline of the requirements restored") 49.0%
utilization.

Macro placement
~~~~~~~~~~~~~~~

The data macros sit in the north half, flush with the north core edge, as
two facing pairs. Each macro has all its pins on one long edge, on M4, with
its read data on the lower 37 um of that edge, its write data above it and
its address and controls at the top. D0 is mirrored so that its pins face
east, then comes channel A, then D1 with its pins facing west. D2, channel B
and D3 repeat this, with D1 and D2 back to back, 0.216 um apart to keep the
M4 spacing between their obstructions. The group is centred on the vertical
centre line, which puts the two channel mouths at the same distance from the
line register. The four macros and two channels take 4 x 16.72 + 2 x 20 +
0.216 = 107.1 um of the 150.2 um core width, which leaves 21.5 um on each
side. The wires of the AXI controls come down the west strip to the miss
entries, and the output pins take the east strip.

.. list-table:: Macro positions (lower left, um)
   :header-rows: 1

   * - Macros
     - Orientation
     - Position
   * - D0, D1, D2, D3 (``u_data``)
     - MY, R0, MY, R0
     - x = 22.572, 59.292, 76.228, 112.948, all at y = 112.560
   * - Tag ways 0 to 3 (``u_tag``)
     - R0, pins west
     - x = 36.504, y = 68.928 to 90.528, 1.2 um apart
   * - Park (``u_park``)
     - MY, pins east
     - 21.060, 21.312

Each channel is 20 um wide. It carries the pins of two macros (about 530):
256 read-data nets leaving south, 256 write-data nets arriving from the fill
buffer, and the address and controls, all of them vertical beside the pins.
The read data leaves from the lower part of the pin edge and the write data
comes down to the part above it, so no height of the channel carries both.
In 20 um there are about 555 M3, 416 M5 and 312 M7 tracks, and the data nets
take about 40% of the vertical tracks and leave room for the M5 straps and
the hold buffers on the macro inputs.

The top 40 um of each channel is open to the placer for the fill buffer,
which stands there under the ``axi_rdata`` pins of its two macros. A soft
blockage covers the rest of each channel between the macro halos, at
x = 41.292 to 57.292 um and 94.948 to 110.948 um, from the macros' bottom
at y = 112.560 um up to 156.560 um, and repair and hold buffers may still go
there. Each open top is meant for the 512 flops of its half of the fill
buffer, which take about 187 um² before their selects, at 0.36 um² for an
``SDFHx1``. Between the halos the top has 16 x 40 um, 640 um² of rows. In
the record run of release 2.2, 947 of the 1,024 flops stand in the tops,
508 in channel A's and 439 in channel B's. 56 flops of D3's quarter stand
just east of D3, 11 in the blocked parts and 10 in the west strip, and the
paths through them meet timing (design review R71). Over its whole height a
blockage would push the fill buffer out of the channels, and over none of it
the channels fill with logic and choke their mouths (runs records "Outline
of the requirements restored" and "Derivative in a denser outline").

The tag macros are stacked west of centre (14.63 x 27.6 um), with the
east side of the column 25 um west of the centre line and its top 16 um
under the data macros, beside the input register and the MSHR CAM. The
request enters on the west edge, and the tag read and CAM compare are the
first two edges of the lookup. The park macro sits south-west beside the
replay logic. Every macro has a 2 um halo free of rows.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The floorplan follows the three wide data paths that the requirements name
as the risks of the block, all of them in the centre.

* The 512-bit line converges from four data macros. Each channel brings 256
  bits south, and the line register is placed at the die centre, just south
  of the macro row, where both channels meet. The fill buffer stands in the
  open tops of the channels, where the R channel enters, and drives the
  macro write pins from there.
* The 1,024-bit triangle staging loads from the line register, and its first
  beat reads the line register directly. The gather is therefore placed
  centre east, between the line register and the triangle output registers
  on the east edge, so that the twelve 96-bit selects (1,152 bits) run
  eastward once.
* The origin and exponents broadcast to every dequantizer lane. The node
  stage is placed next to the line register, and the lanes are grouped
  around it in the centre, so that the broadcast wires are short and equal.
  The lanes' outputs run east to the box output registers.

The output registers and their buffers line the east edge. The register
port, the crossings and the reset synchronizers are at the south edge, where
``csr_clk`` enters.

Pins
~~~~

Pins on the east and west edges are on M4 and M6, which run horizontally,
and pins on the north edge are on M5 and M7, which run vertically. The few
pins of the south edge, clocks included, need only M5. The track pitches
are those of the technology LEF (M4 and M5 48 nm, M6 and M7 64 nm). Each
group is spread in bit order over a set share of its edge, or over a data
channel and 9 um beyond each side of it. Pin placement takes, for each pin,
the layer whose next free track lies nearest past the pin's target, and
leaves a free track beside every pin, so a layer gets pins in proportion to
its tracks.

The east edge sets the pitch. A beat of the box port carries 6 x 32 bound
bits and 8 meta bits for each lane, which is 200 pins for each unit of CPC.
The fixed part is 47 pins of the box port (child base, ray ID, valid, last,
err) and 1,183 of the triangle port (1,152 vertex bits, 12 index bits, a
mask of 4, ray ID, valid, last, err). The east edge therefore holds
1,230 + 200 x CPC pins, which is 2,030 at CPC = 4.

.. list-table:: Pins at CPC = 4
   :header-rows: 1

   * - Edge
     - Group and its span
     - Pins
     - Pins per um
   * - East
     - ``tri_*``, 0.01 to 0.45 of the edge (87.1 um)
     - 1,183
     - 13.6
   * - East
     - ``box_*``, 0.45 to 0.77 (63.3 um)
     - 847
     - 13.4
   * - North
     - AR and R controls, 0.01 to 0.13 (18.3 um)
     - 75
     - 4.1
   * - North
     - ``axi_rdata[255:0]``, over channel A and 9 um on each side (38 um)
     - 256
     - 6.7
   * - North
     - ``axi_rdata[511:256]``, over channel B and 9 um on each side (38 um)
     - 256
     - 6.7
   * - West
     - ``sched_*``, 0.30 to 0.70 (79.2 um)
     - 55
     - 0.7
   * - South
     - ``csr_*`` and ``csr_rst_n`` over 0.04 to 0.46, the clocks at the
       centre, 2 um apart, then ``rst_n`` and the scan ports over 0.54 to
       0.96
     - 114
     - under 1.4

A pin takes two tracks of its layer. On the east edge that is one pin every
96 nm on M4 and every 128 nm on M6, at most 18.2 pins per um of edge, or
15.8 counted with the M6 straps, which cover part of the M6 tracks. The two
east groups fill 86% and 85% of what the straps leave. Where a pin stands on
the tracks of an M6 strap, its wire steps aside to a free track in the
1.08 um margin between the die edge and the core. The edge holds 2,030 pins
on its 4,123 M4 and 3,092 M6 tracks, 28% of them, and the north edge 587
pins on its 3,173 M5 and 2,380 M7 tracks, 11%. At CPC = 6 the east edge
would hold 2,430 pins.

The triangle pins take the south part of the east edge, next to the gather
below the macros, and the box pins the part above, so the top 45.5 um of the
east edge, beside D3, holds no pin. Each half of the read data stands over
the channel whose open top holds its half of the fill buffer. The AR and R
control pins stand over the west strip at the north-west corner, and their
wires come down the strip to the miss entries. The macros block only M1
to M4, so north pins may sit over the data macros on M5 and M7. The pin
order along each edge follows from the fixed outline and the pin groups of
the flow settings, so it does not move between builds.

Spare cells
~~~~~~~~~~~

Groups of spare cells stand on a regular grid over the standard-cell area,
so that a later fix can be made in metal alone with a spare cell within
20 um of any placed cell. A square grid of pitch p leaves no point farther
than p / sqrt(2) from the group at the centre of its square. Groups that
the macros and keep-outs push off their cells' centres reach further, so
the grid is laid for 18 um, a pitch of at most 25.5 um. Over the core of
150.174 x 195.210 um that gives 6 columns and 8 rows, grid cells of
25.03 x 24.40 um and a reach of 17.48 um from their centres.

Each group takes the free place nearest the centre of its grid cell, over
three rows, and keeps 3 um clear of the macros' halos and the channel
blockages, where the macro pins and the channel mouths take the wires.
Where macros fill a grid cell, its group may stand up to half a cell
outside it (design review R51). A place within half a pitch (12.7 um) of
another group is passed over, since it would add little reach.

The blocked part of each channel holds repair and hold buffers at the
memory pins, so each channel also holds two groups on its centre line, at a
quarter and three quarters of its blocked depth of 44 um, 3 um clear of the
macro halos. A group there is 2.1 um wide and 0.81 um tall, and its only
wires are its tie nets on the lowest layers, so it takes none of the
channel's routing tracks above M2. From the middle of the 16 um wide
blocked area, two such groups reach every point of it within
sqrt(8² + 11²) = 13.6 um.

A group holds 12 spare cells, one of each kind that synthesis maps the
design to and a second small inverter, all LVT: 2 ``INVx1``, 1 ``INVx4``, 1
``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2``,
``AO22x1`` in place of the MUX2 that the kit lacks, 1 ``SDFHx1`` (the kind
of 9,011 of the 9,036 scan flops in the final netlist of release 2.2) and 1
``ICGx1``. Two ``TIELOx1`` tie their 27 inputs, at most 14 each, so a group
has 14 cells of 1.66 um². The floorplan stage plans a group in each of the
48 grid cells and the four channel places, 728 cells of 86.4 um², and counts
them in the starting utilization.

.. list-table:: Spare cells of release 2.2
   :header-rows: 1

   * - Quantity
     - Value
   * - Groups, from the floorplan report
     - 50 of 52: 46 on the grid of 6 by 8 and 4 in the channels. G5_2 and
       G5_3, over the data macros D1 and D2, have none.
   * - Cells, from ``make spare-list``
     - 700 of 83.1 um², 1.32% of the 53,188 placed cells
   * - Farthest placed cell from a group outside and inside the channel
       blockages, from ``make spare-list``
     - 17.45 and 12.46 um, none beyond 20 um
   * - Farthest free row site, from the floorplan report
     - 17.52 um outside the blockages, 13.03 um inside

The spare cells follow these rules.

* They are named ``spare_`` with their group and kind, tie cells included.
* Every input, clocks included, is tied low, and every output is open.
* They are fixed and marked not to be touched, with their tie nets, so
  timing, design and hold repair, leakage recovery and fill keep them in
  place and size. Gate cloning and the scan stage pass over the spare gates.
* ``make cell-kinds`` counts them as a kind of their own, and they count in
  the placed-cell goal.
* They stay off the scan chains. Their clocks are tied low, so a spare flop
  on a chain would hold its bit and break the shift, and a fix that uses
  one would first have to cut it out of its chain.

Sign-off's checks need no exception for them, because the timer sees no
register on a clock that is tied low (design review R58). The scan shift
simulation (``make scan-sim``) lists the spare flops and clock gates off the
chains, each only with its inputs tied, and fails on any other flop off a
chain, which the fault ``unchained_scan_flop`` shows. The placed-design
check (``make check-floorplan``) and the clock report count the spare flops
apart while their clocks are tied and no clock reaches them.

Power grid and IR drop
----------------------

The supplies are ``VDD`` and ``VSS``. The grid has M1 and M2 rails along the
cell rows, straps on M5, M6 and M7, and an M8 and M9 mesh. M7 is needed
because M6 and M8 both run horizontally and can only be joined through a
vertical layer. The core M5 straps run on over every macro, and vias drop
from them onto the macro's M4 supply pins. The strap sizes are set in
``flow/settings.tcl``.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - Rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 1.08
     - Straps over the rows and over every macro's M4 pins
   * - M6
     - horizontal
     - 0.288
     - 2.16
     - Straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - Straps that join M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - Mesh, no signals
   * - M9
     - vertical
     - 1.6
     - 5.4
     - Mesh and bump landing, no signals

The flow platform's technology setup gives M8 and M9 no resistance, which
stops the flow's own drop analysis. The flow therefore sets them to 8.4 and
8.9 ohm/um (8.4e-3 and 8.9e-3 in the kit's kohm), the resistance per micron
that the extraction rules shipped with the platform for OpenROAD's extractor
give Metal 8 and Metal 9 at their 0.04 um minimum width. Sign-off
extracts the grid with its own rules, so these figures steer only the drop
estimates inside the flow.

The drop run feeds each rail at bumps of 16 um on M9, 50 um apart. The
bumps stand on a lattice of 25 um, with ``VDD`` where both indices are even
and ``VSS`` where both are odd, so the two rails alternate. The lattice
takes as many columns and rows as the die holds with a pad on it, and it is
centred on the die (``scripts/power_bumps.tcl``). On this die that is 6
columns and 8 rows, which gives each rail 12 bumps.

.. list-table:: Bump centres (um from the block's origin)
   :header-rows: 1

   * - Rail
     - x
     - y
   * - ``VDD``
     - 13.667, 63.667, 113.667
     - 11.455, 61.455, 111.455, 161.455
   * - ``VSS``
     - 38.667, 88.667, 138.667
     - 36.455, 86.455, 136.455, 186.455

``make bumps`` writes 15 feed points under each pad, along the three M9
straps of its rail there, into the sign-off configuration, 180 on each rail.
They must match the bump pads that the top level gives, because M9 is thin
and a bump feeds the mesh over its width.

The static drop must stay within 2% of the supply on each rail, which is
12.6 mV at 0.63 V. The run takes the cells' power from the workload at SS
and adds 4 mW for each data macro and 1 mW for each other macro. The macros
alone draw 21 mW, or 33 mA. The drop analysis feeds each macro at its
middle, so the four tag macros, which stand in one column and draw 1.6 mA
in all through a small area, set the worst drop.

.. list-table:: Static drop
   :header-rows: 1

   * - Grid (strap pitch in um)
     - VDD
     - VSS
     - Run
   * - M5 5.4, M6 5.4, M7 21.6, M8 and M9 10.8
     - 5.62%
     - 5.49%
     - First whole sign-off (failed)
   * - M5 1.08, M6 2.16, M7 5.4, M8 and M9 5.4
     - 1.84%
     - 1.52%
     - Analysis outside the flow, runs record "Power grid for the drop at
       the tag memories"
   * - Same grid, final layout
     - 1.61%
     - 1.18%
     - Sign-off's drop check in the fifth whole sign-off, runs record
       "Handshakes held in reset"
   * - Same grid, final layout of release 1.1
     - 1.59%
     - 1.17%
     - Sign-off's drop check, runs record "Release 1.1"
   * - Same grid, final layout of release 2.2
     - 1.67%
     - 1.22%
     - Sign-off's drop check in the record run of release 2.2, runs record
       "Outline of the requirements restored"

The straps take 29% of the M5 tracks, 31% of M6 and 25% of M7. The layouts
of the fifth whole sign-off and of releases 1.1 and 2.2 routed with this
grid without violation, and in each the worst drop on each rail lies at a
tag macro.

In a hierarchy the drops of the levels add at each cell, and the limit is
shared out between them. Sign-off allows 5% of the supply at a level. This
block takes 2%, from its bumps down to the cell rails, and leaves 3% to the
GPU top level for the package and bumps. The top level gets the larger share
because it carries the current of all 96 blocks and the rest of the GPU,
while this block's grid is short.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is judged at SS on the testbench's sustained workload, with the
activity that sign-off simulates on the final netlist. Sign-off's figure
(``power_mw``) adds two parts: the power of every cell and of the memories'
Liberty models, and the 21 mW that this specification states for the
memories (``power.macro_mw``). The memory models already draw their own power
(31.9 mW at 1.125 GHz, 34.0 mW at 1.2 GHz), so the memories are counted twice
in that figure. It is kept as the tool gives it, and the documents give the
standard cells' own power beside it.

The goal of release 1.2 for the standard cells, 17.5 mW at 1.2 GHz, comes
from the energy per cycle of release 1.1: its 15.20 mW at 1.125 GHz give
16.2 mW at 1.2 GHz, and 1.3 mW are left for the leakage of the faster cells.

.. list-table:: Power at SS on the sustained workload (mW)
   :header-rows: 1

   * - Part
     - Release 1.0, 1.125 GHz
     - Release 1.1, 1.125 GHz
     - Release 1.2, 1.2 GHz
   * - Standard cells
     - 18.56
     - 15.20
     - 16.85
   * - of them flops
     - 6.93
     - 5.23
     - 5.49
   * - of them clock-tree buffers
     - 2.43
     - 2.76
     - 3.30
   * - of them clock gates
     - 0.03
     - 0.21
     - 0.46
   * - of them hold buffers
     - 1.42
     - 0.15
     - 0.42
   * - of them other logic
     - 7.75
     - 6.84
     - 7.17
   * - of them leakage
     - 1.10
     - 0.50
     - 0.52
   * - Memory models
     - 31.92
     - 31.93
     - 33.99
   * - Memories as stated here
     - 21.00
     - 21.00
     - 21.00
   * - Sign-off ``power_mw`` (standard cells, memory models and memories as
       stated)
     - 71.48
     - 68.12
     - 71.83

The figures of release 1.0 come from its release run (runs record "Release
1.0"), sorted by part in runs record "Power of release 1.0". Those of
releases 1.1 and 1.2 come from sign-off's power check of runs records
"Release 1.1" and "Release 1.2", sorted by ``make power-breakdown`` in the
same way. Against release 1.1 scaled to 1.2 GHz, the clock gates with their
212 clones and the clock tree draw 0.6 mW more (0.46 and 3.30 mW against
0.22 and 2.94 mW), and the hold buffers, more of them at the memory pins,
0.26 mW more (0.42 against 0.16 mW).

In the record run of release 2.2 (runs record "Outline of the requirements
restored") sign-off's power check reads 71.46 mW, of which 16.30 mW are the
standard cells' own, against the goal of 17.5 mW. That run's power was not
sorted by part.

Cells and layers
----------------

LVT is the base flavour, and all flops, clock gates and clock buffers are
LVT up to the timing ECO. SLVT cells may be used on critical paths, up to 32%
of the cells. Synthesis and every layout stage up to the ECO use these two
flavours only. In the final netlist of the fifth whole sign-off (runs record
"Handshakes held in reset"), 7,742 of the 62,208 cells (12.4%) are SLVT
(``make vt-mix``).

RVT is the recovery flavour. At SS and 100 C an LVT cell leaks about 6.8
times as much as its RVT twin, and an SLVT cell 6.4 times as much as its LVT
twin, while RVT is 24 to 30% slower than LVT. After the ECO, the recovery
stage (``make recover``) moves each cell that has setup slack at SS one
flavour down, SLVT to LVT and then LVT to RVT. It works on the routed
database and its extracted wires, in rounds of falling slack, and takes back
every swap of a round on or beside a path that then misses. Each end keeps
at least 10 ps of setup slack at SS and 8 ps of hold slack at SS and FF by
the flow's own extraction, or, where the ECO left it under that, no more
than 0.5 ps less than the ECO left. The 0.5 ps cover the drift that a
swapped flop causes through its clock net on paths far from it. The stage
also allows no new slew above 90% of the 320 ps limit and no new load over
its limit, and stops with an error otherwise. A port over its slew limit
takes back the swap of its driver. The margins are those of the flow against sign-off. On the
1.0 layout, timed endpoint by endpoint on both extractions, the flow read at
most 8.2 ps more setup slack at SS than sign-off and at most 7.1 ps more hold
slack at FF, and less at nearly every endpoint under 200 ps of slack. Note
that the recovery leaves many paths with little more than the margin, so a
later change of the layout belongs in a stage before it.

Flops move too, where the paths that they launch and capture have the slack.
Clock gates and clock-tree buffers stay LVT, because their RVT twins would
take the insertion delay, up to 318 ps at SS in release 1.1, close to its
350 ps limit. The four port-hold flops of the resets stay LVT as well, with
the buffers from the reset ports to them, so that the block's share of the
reset's bound stays small. So do the flops on the clock net of each register
that the port delays count from, because a flop of another flavour there
moves that register's clock and with it every port path. The
twins of each cell have the same size, pins and metal, and differ only in
the threshold implant, so a swap needs no new routing.

Every gap in the rows is filled with filler and decap cells (FILLER,
FILLERxp5 and DECAPx1 to DECAPx10) of the flavour of the cell beside it, so
each threshold layer runs on across the gap. The recovery removes the fill
and places it again after its swaps. The kit's design rule manual, section
3.7, gives the LVT and SLVT layers the minimum width of NSELECT, 108 nm or
two sites, which the KLayout deck does not check, so ``make vt-mix`` checks
every run of one flavour along each row. RVT cells draw no threshold layer.

In the layout of the runs record "Leakage recovery with RVT", 15,482 of the
62,208 cells (24.9%) are LVT, 2,091 (3.4%) SLVT and 44,635 (71.8%) RVT. In
the final netlist of release 1.1 (runs record "Release 1.1", ``make
vt-mix``), 28,175 of the 52,787 cells (53.4%) are LVT, 1,998 (3.8%) SLVT and
22,614 (42.8%) RVT. Before the recovery, after the ECO, 9,909 (18.8%) were
SLVT and the rest LVT.

At 833 ps the ECO leaves 13,067 of the 53,739 cells (24.3%) SLVT, and the
recovery takes the final netlist of release 1.2 to 17,319 LVT (32.2%),
3,484 SLVT (6.5%) and 32,936 RVT (61.3%). Their leakage at SS, from ``make
power-breakdown`` on the release run:

.. list-table:: Leakage of the standard cells by flavour, release 1.2
   :header-rows: 1

   * - Flavour
     - Cells
     - Leakage
     - Share of the leakage
     - A cell
   * - LVT
     - 17,319
     - 0.241 mW
     - 46.7%
     - 13.9 nW
   * - SLVT
     - 3,484
     - 0.218 mW
     - 42.2%
     - 62.4 nW
   * - RVT
     - 32,936
     - 0.058 mW
     - 11.1%
     - 1.75 nW

The SLVT cells, one in sixteen, draw as much leakage as all the LVT ones.

In the final netlist of release 2.2 (``make vt-mix`` in its record run),
16,721 of the 53,188 cells (31.4%) are LVT, 3,425 (6.4%) SLVT and 33,042
(62.1%) RVT. The 700 spare cells are among the LVT ones.

Signals route on M2 to M7, and clocks on M4 to M7. M1 is left to the cells,
and M8 and M9 carry power only.

Sizing parameter
----------------

``CHILDREN_PER_CYCLE`` sets the number of children dequantized a cycle, and
with it the number of lanes, the width of the box port and most of the area.
It may be 2 to 6. The value is the one whose placed cell count comes nearest
50,000, found by a trial synthesis and placement at each value. The trial
runs are ``build/syn/cpcN`` (synthesis) and ``build/syn/pl_cpcN`` (placement
through the layout flow). Their figures and log lines are kept in "Tools",
section "Trial synthesis".

.. list-table::
   :header-rows: 1

   * - CPC
     - Node cycles
     - Lanes
     - East pins
     - Cells after synthesis
     - Registers
     - Cell area (um²)
     - Placed cells
   * - 2
     - 3
     - 12
     - 1,630
     - 38,470
     - 7,904
     - 5,415.7
     - 40,479
   * - 3
     - 2
     - 18
     - 1,830
     - 43,558
     - 8,426
     - 6,003.4
     - 46,040
   * - 4
     - 2
     - 24
     - 2,030
     - 48,843
     - 8,948
     - 6,636.7
     - 51,497
   * - 5
     - 2
     - 30
     - 2,230
     - not run
     - not run
     - not run
     - not run
   * - 6
     - 2
     - 36
     - 2,430
     - not run
     - not run
     - not run
     - not run

The placed count includes the scan flops, repair buffers and ties, without
taps and memories. CPC = 4 is chosen. It is 1,497 cells over 50,000, against
3,960 under at CPC = 3. The synthesis count leaves out the buffers that
placement, the clock tree and repair add. The table below shows how the
count grows in the layout of the fifth whole sign-off (runs record
"Handshakes held in reset", release 1.0) and in that of release 1.1 (runs
record "Release 1.1"), by ``make cell-kinds`` on the placed design
(``4_place.def``) and on the final layout (``final.def``).

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - 1.0, placed
     - 1.0, final
     - 1.1, placed
     - 1.1, final
   * - Logic of the synthesized netlist
     - 48,271
     - 48,010
     - 46,152
     - 45,903
   * - Of them scan flops
     - 9,031
     - 9,031
     - 9,031
     - 9,031
   * - Clock gates
     - counted as logic (37)
     - counted as logic (37)
     - 423
     - 423
   * - Clock tree buffers
     - 0
     - 521
     - 0
     - 759
   * - Hold buffers
     - 19
     - 9,425
     - 14
     - 1,575
   * - Timing and design repair buffers
     - 2,852
     - 2,731
     - 3,003
     - 2,927
   * - Logic rebuilt by timing repair
     - 582
     - 775
     - 204
     - 453
   * - Port buffers
     - 642
     - 642
     - 642
     - 642
   * - Tie cells
     - 104
     - 104
     - 105
     - 105
   * - Total
     - 52,470
     - 62,208
     - 50,543
     - 52,787

The counts leave out the nine macros and the 4,828 taps and end caps, and
in the final layouts the fillers and decaps (30,123 and 52,629 in 1.0,
28,998 and 55,592 in 1.1). Of the 1,575 hold buffers of release 1.1, 225 end
at scan inputs, 664 at flop data inputs, 367 at memory pins and 319 at other
pins.

CPC = 5 and 6 were not synthesized. The cell count grows by about 5,000 for
each step of CPC from 2 to 4, so both would lie further from 50,000 than
CPC = 4. Note that CPC = 4 gives no more throughput than 3, since a node
still takes two cycles. It adds lanes and pins, and the second beat of a
node leaves lanes 2 and 3 undefined. CPC = 6 would need a new request every
cycle to gain anything, while "Arnica-NFU interface", section "Scheduler
request port (west edge)", allows one every two cycles.

Releases
--------

Each release is a commit of this repository, and its runs record holds its
record and release runs. Only release 2.2 is built from this commit. The
stage of the metal-only fix of release 2.1 stays in ``eco/``, outside the
build and CI, and runs at that release's commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Runs record
   * - 1.0
     - 81aa92c
     - The block at 1.125 GHz, level ``nfu``, in the outline of `Floorplan`_
     - "Release 1.0"
   * - 1.1
     - 255487e
     - Release 1.0 with less power and fewer cells, same RTL and outline
     - "Release 1.1"
   * - 1.2
     - 807f38e
     - The 1.2 GHz grade, same RTL and outline
     - "Release 1.2"
   * - 1.3
     - beec76b
     - ``CONFIG.SERIAL_MISS`` added to the routed layout of 1.2 as a
       functional ECO
     - "Release 1.3"
   * - 2.0
     - efff314
     - Level ``nfu_dense``, the function of 1.3 in a denser outline with
       spare cells
     - "Derivative in a denser outline"
   * - 2.1
     - d8a6838
     - Release 2.0 with ``serial_taken``, fixed in metal alone on three of
       its spare cells
     - "Metal-only fix of release 2.1"
   * - 2.2
     - this commit
     - The RTL of 2.1 with the register port's fix, laid out from synthesis
       in the outline of `Floorplan`_
     - "Outline of the requirements restored"

RTL freeze
----------

The RTL is frozen. Coverage reached the sign-off bars (lines and branches
above 90%), and the RTL passed the whole sign-off. Before the freeze the
floorplan stage sized the outline from each new netlist. The outline is
now fixed by ``frozen_core`` in the flow settings at the size that it had
at the freeze: 723 rows of 2,781 sites, a core of 150.174 by 195.210 um,
1.300 tall as wide, sized at 46.02% starting utilization. The macro
positions and the channels follow from the outline, and the pin order along
each edge from the pin groups of the flow settings.

Release 2.2 takes the frozen RTL with two changes. ``CONFIG.SERIAL_MISS``
follows the rule of `Serial misses`_. The register port acknowledges an
access that the register domain answers alone only once the reload of
``CONFIG`` after a register reset has crossed to the core (``local_ready`` in
``nfu_csr_regs``), so every request accepted after that ``csr_ack`` follows
the reloaded ``CONFIG`` ("Arnica-NFU interface", section "Register port
(south edge)").

Coverage runs in CI from the freeze on. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Verification
------------

The specification and a reference model come before the RTL. The reference
model (``nfu_ref``) computes each bound from an exact integer sum rounded
once, and each beat of a triangle block. The self-checking top-level
testbench (``nfu_tb``) is written from this specification and "Arnica-NFU
interface" by another author than the RTL's. It keeps its own L1 model and
scoreboard, compares the bounds with the reference model bit for bit, and
ends each run with ``BENCH PASS`` or ``BENCH FAIL``. Its runs are listed in
``design.json``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Cases
     - What it checks or measures
   * - ``test=workload``
     - ``workload_warm``, ``workload_nodes``, ``workload_triangles``,
       ``workload_mixed``
     - Sustained hits. Prints ``FIGURE node_cycles``, ``FIGURE
       tri_per_cycle`` and ``FIGURE children_per_cycle``, and gives the
       activity for power.
   * - ``test=latency``
     - ``hit_latency``
     - Uncontended node hits. Prints ``FIGURE hit_latency``.
   * - ``test=hit_under_miss``
     - ``hit_under_16_misses``, ``hit_under_waiting_misses``
     - A hit with 16 reads outstanding, and with 4 more misses waiting.
       Prints ``FIGURE hit_under_miss_latency`` and ``FIGURE
       hit_under_miss_outstanding``.
   * - ``test=random``, seeds 1 and 2
     - ``random_traffic``
     - Random mixed traffic with misses, merges, error responses, unknown
       IDs and L1 stalls
   * - ``test=dequant``
     - ``dequant_specials``, ``dequant_cancellation``,
       ``dequant_random``, ``poison``
     - Bounds for the special cases of the arithmetic, for origins that
       nearly cancel the planes and for random nodes, triangle blocks of
       each count, poisoned lines
   * - ``test=csr``
     - ``csr_id_config``, ``csr_unmapped``, ``csr_invalidate_idle``,
       ``r8_invalidate_under_traffic``, ``csr_invalidate_hit_stream``,
       ``csr_under_traffic``
     - Registers, counters and invalidation, idle and under traffic
   * - ``test=reset``
     - ``power_up_core_first``, ``both_resets_core_first``,
       ``r7_traffic_before_core_reset``,
       ``r7_core_reset``, ``core_reset_during_access``,
       ``register_reset``, ``register_reset_during_access``,
       ``core_reset_then_read``, ``core_reset_during_read``,
       ``r12_reset_during_ar``, ``r12_reset_during_box``,
       ``r12_reset_during_tri``, ``r12_reset_sched_ready``,
       ``r12_csr_reset_during_ack``, ``r24_short_reset_pulse``,
       ``r24_short_register_pulse``, ``register_reset_reload_config``,
       ``register_reset_reload_serial``
     - Each reset alone, in mid-traffic, with an access in the first cycle
       after it ends, and each reset swept across a register access. The
       ``r12`` cases drop a reset at four phases of the period while each
       handshake is high, and the ``r24`` cases pulse a reset for 0.35 of a
       period between two edges. Every run checks that the handshakes are
       low at each edge while a reset is low and for two edges after it
       rises, and 50 ps after it falls. The ``register_reset_reload`` cases
       reset the register domain alone under misses and check that every
       request accepted after the first ``csr_ack`` follows the reloaded
       ``CONFIG``
   * - ``test=review``
     - ``r1_set_conflict``, ``r1_set_conflict_blocks``,
       ``r2_block_both_missing``, ``r3_waiting_for_entries``,
       ``r3_head_keeps_freed_entry``, ``r4_park_full``,
       ``r13_triangle_set_pair``, ``r11_triangle_against_node_stream``,
       ``r17_held_line_across_waiting_list``, ``held_line_full_set``,
       ``r15_fill_during_turn_replay``, ``held_line_poisoned``,
       ``r16_turn_during_replay``, ``turn_wait_full_park``
     - The failing cases of the design review (see "Arnica-NFU design
       review")
   * - ``test=cache``
     - ``plru_recent_kept``, ``plru_recent_kept_timed``,
       ``plru_fill_after_fill``, ``plru_tree``,
       ``plru_block_meets_two_fills``, ``plru_hit_meets_fill``,
       ``plru_block_meets_fill``, ``set_contention``
     - The tree pseudo-LRU victim on every set, and heavy contention for
       two sets with the park full
   * - ``test=protocol``
     - ``cx_unknown_ids``, ``cx_fill_full_set_pinned``,
       ``cx_one_line_two_requests``, ``cx_cold_triangle_odd_outstanding``,
       ``cx_park_at_limit``, ``cx_waiting_list_shared_line``,
       ``cx_invalidate_read_outstanding``,
       ``cx_core_reset_read_outstanding``, ``cx_request_in_merge_window``,
       ``protocol_same_line_back_to_back``,
       ``protocol_block_waiting_for_entry``, ``protocol_poisoned_odd_line``,
       ``protocol_poison_refetch``
     - The counterexamples of the protocol models (cases ``cx_*``) and
       further collisions on one line or entry
   * - ``test=serial``
     - ``serial_config_read_back``, ``serial_hit_under_miss``,
       ``serial_hit_rate``, ``serial_16_outstanding``, ``serial_64_parked``,
       ``serial_set_and_clear``, ``serial_invalidate``,
       ``serial_core_reset``, ``serial_register_reset``,
       ``serial_random_traffic``, ``serial_node_follower``,
       ``serial_block_followers``, ``serial_read_count``,
       ``serial_hit_spacing``, ``serial_bit_under_hits``
     - ``CONFIG.SERIAL_MISS``: read-back, misses of each kind with the
       drain, the rate and spacing of hits, the bit written with 16 misses
       outstanding, with the park full and under traffic, with
       ``INVALIDATE`` and across both resets, followers offered at *t* + 2
       and *t* + 4, which must wait for the drain, and the reads in flight,
       at most the lines of one request

The locked limits hold the figures. The node cycles must not exceed
ceil(6 / CPC), the triangle rate must be at least 4.0 a cycle, both hit latencies at most 9, and the misses outstanding
at least 16. In the record run of release 2.2 (runs record "Outline of the
requirements restored") all twelve runs pass sign-off's design and
testbench checks, with the figures in the table at the top of this
document. The testbench covered all 908 lines and all 308 branches, with
one of 459 points left out (the three unused codes of ``port_state`` in
``nfu_csr_regs``, which no input reaches), and caught 28 of 30 mutants
overall and 19 of 20 in control logic, with the three survivors described
below.

In the fifth whole sign-off (runs record "Handshakes held in reset") the
eleven runs of that time passed, covered all 894 lines and all 306 branches
of that RTL, and caught 28 of 30 mutants overall and 19 of 20 in control
logic.

The three surviving mutants are equivalent at the ports. An inverted scan
enable on the box output's clock gate leaves the gate open,
so the data registers behind it also load in cycles without a beat, where
the box port's data is not specified. A fill marked as a replay in the
first pipeline stage changes nothing, because every use of the replay flag
is qualified by a lookup, which a fill is not. Dropping ``~s0_fill`` from
the odd-line condition changes nothing, because a fill never has the
triangle flag. A fourth mutant, which survived the fourth whole sign-off,
dropped the pseudo-LRU update of a victim choice that meets a hit in the
same cycle in set 46, which no case then showed at the ports. A node hit
never meets a fill in the same cycle, because a fill waits for
``sched_ready`` to fall, so the case ``plru_block_meets_two_fills`` of
``test=cache`` times a fill's beat to the edge that accepts a block hit in
each even set, sends a second fill right behind it, and checks that the
lines that the tree keeps still hit. It fails on that mutant, which the
fifth whole sign-off catches with ``test=cache``.

The hand-written mutants of ``tests/mutants`` target the
``CONFIG.SERIAL_MISS`` logic and the register port's wait for the reload,
and run on ``rtl/`` and ``tb/`` (``make -f scripts/mutants.mk
hand-mutants``). On the RTL of release 2.2, 17 of the 19 are caught. The
other two are listed as equivalent at the ports in their patches.
``busy_ignores_park`` drops the park from the terms that serve a miss, and
differs from the design only when the core's copy of ``CONFIG`` changes at
the edge that takes the last replay. ``taken_ignores_high_bit`` ignores
bit 1 of ``in_flight``, which holds 1 with the bit set only in the few
edges after the core's copy turns to 1 under traffic. Its equivalence rests
on that reasoning and on a probe of the runs, and no proof covers it.

The miss, fill and replay protocol was model-checked with Murphi before the
cache control RTL was written, by a model of the messages and a model of
the lookup pipeline. ``make model`` runs them outside CI. Their sizes, what
they leave out and their results are given in "Miss, fill and replay
protocol", section "Model check". Each counterexample became a case of
``test=protocol``.

Sign-off is the installed ``signoff`` command on the configuration in
``signoff/``. It runs the testbench on the RTL and both netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in ``func`` and
``shift`` at SS and FF with extracted parasitics, the clock-tree bars, the
layout checks, power and static IR drop, DRC and LVS. ``make signoff``
rebuilds the layout, runs the command, and then runs the project's own
checks (``make checks``), which cover what it does not measure.

.. list-table:: Results of the project's own checks in the record run of release 2.2
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - Scan shift through every chain of the final netlist
     - ``make scan-sim``
     - Pass. 17 chains, 1,138 shift cycles at 10 ns, no bit wrong, lengths
       and polarity as in `Design for test`_, the 50 spare flops off the
       chains with their inputs tied, and no handshake output other than 0
       during the reset pulse
   * - Four-state simulation of both resets, no control output unknown
     - ``make xprop-sim``
     - Pass on the RTL and on the synthesized netlist at CPC = 4, 3,288
       checks each
   * - Insertion delay, skew and port register offsets at SS and FF, and
       the latency table of the hand-off
     - ``make clock-report``
     - Pass, figures in `Clocks`_
   * - Share of SLVT cells, and the width of each run of one flavour along
       the rows
     - ``make vt-mix``
     - Pass, 6.4%, narrowest LVT run 0.108 um
   * - Views of the hand-off read back: abstract against the netlist, the
       DEF and the GDS, standalone SDC and SPEF against the routed netlist,
       and each timing model against the flat netlist at SS and FF
     - ``make handoff``
     - Pass, with the models within 1.3 ps of flat timing at every port
       (see "Arnica-NFU integration notes", section "Timing models")
   * - Outline, utilization, macros, pins, layers and chains of the placed
       design
     - ``make check-floorplan``
     - Not part of ``make signoff``. CI runs it on the placed design of its
       own build.

The run is kept in the runs record "Outline of the requirements restored".
Sign-off passed with 30 checks, and the project's checks passed after it.

Each of these checks, and the hand-off checks of ``make handoff``, is seen
to fail on a bad input in every sign-off run. Sign-off's faults check plants
each input in a copy of the project and its build, from the ``[[fault]]``
entries of the sign-off configuration (``signoff/nfu.toml`` in releases 1.0
to 1.3, ``signoff/nfu_dense.toml`` at the head) and the scripts and patches
in ``tests/faults``: a cut chain link, a clock gate whose test enable is
not on ``scan_en``, a control register without reset, a clock net with a
thousand times its resistance, the logic swapped to SLVT, a mirrored data
macro, a pin missing from the abstract, a pin moved in the abstract, and a
timing model 10% too fast at one output. The head adds a design flop
dropped from its chain and from the chain list (``unchained_scan_flop``).
Four more patches break the held line (design review R11, R13 and R15) and
the waiting list (R3), and the testbench must catch each.

CI (``make ci``) runs sign-off's lock, design, testbench, coverage and
mutant checks, the hand-written mutants of ``tests/mutants``, synthesis,
the flow through placement, sign-off's early checks on the placed design,
the floorplan check and an equivalence check of the placed netlist.
Mutants joined CI from the first landing whose testbench passed, and
coverage from RTL freeze on.
