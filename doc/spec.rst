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

The block is one flat ASAP7 hard macro of about 50,000 placed cells and nine
SRAM macros, closed at 1.125 GHz (889 ps) at SS, 0.63 V and 100 C with 5%
OCV. What you see at the ports and registers is specified in "Arnica-NFU
interface". This document gives the structure behind it and derives the
sizes and margins of the implementation.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Planned
     - Bound
   * - Core clock period at SS
     - 889 ps
     - 889 ps
   * - Node hit latency, request accepted to first child boxes taken
     - 8 cycles
     - at most 9
   * - Node rate on hits, CPC = 3
     - one node every 2 cycles
     - ceil(6 / CPC) cycles
   * - Triangle rate on hits
     - 4 triangles a cycle
     - at least 4
   * - Misses outstanding while hits are still served
     - 16
     - at least 16
   * - Requests parked on misses
     - 64
     -

CPC stands for the parameter ``CHILDREN_PER_CYCLE``, which sets how many
children the dequantizer expands in one cycle (see `Sizing parameter`_).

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
(edge 0), with CPC = 3.

.. list-table:: Node hit timeline
   :header-rows: 1

   * - Edge
     - What happens at the edge
   * - 0
     - Request taken into the input register
   * - 1
     - Tag macros and valid flops read at the request's set
   * - 2
     - Hit, way and merge decision registered, after the tag and MSHR CAM
       compares in the cycle before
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
     - Box tester takes children 0 to 2. Children 3 to 5 follow at edge 9.

The hit latency is therefore 8 cycles against the bound of 9. The bound
comes from the scheduler's ray-slot timing, and everything after the lookup
has to fit in what remains. The lookup cannot be shortened, because one read
of the four data macros returns one way of one set. The tags must be
compared before the data macros are addressed. After the data read and the
line register, three stages are left for the binary32 adds.

The node stage has no edge of its own. It is computed from the data macro
outputs in the data-read cycle and registered at edge 4 together with the
line. If placed timing shows that it does not fit that cycle, it becomes a
registered stage at edge 5. The latency is then 9, with no stage to spare,
and the node rate is unchanged.

The line register and the node stage hold a node for ceil(6 / CPC) cycles
while the lanes take CPC children a cycle. This sets the node rate. At
CPC = 3 the next node's line is loaded at edge 6, which gives one node every
two cycles (562.5 million nodes a second).

A triangle block takes two lookup slots in a row, even line first, and two
data reads. Its first beat takes the even line from the staging and the odd
line straight from the line register. The staging then holds the block for
the second beat, while the next block's lookups proceed. A block of eight
triangles therefore leaves every two cycles, which gives four triangles a
cycle (4.5 billion a second).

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
55 ps), and the figures below that depend on a macro are estimates. The
macros need their hold time at all corners, and their inputs get hold
buffers in the channel beside the pins.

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
and an RTL assertion checks it.

The rules cycle by cycle, including slot arbitration, pins, error responses
and invalidation, are given in "Miss, fill and replay protocol", sections
"Lookup pipeline" to "Invalidation". The two Murphi models that check them
are described there too.

Dequantizer
-----------

A child bound is ``origin + q * 2^(e - 127)``, computed exactly and rounded
once, toward minus infinity for lower planes and toward plus infinity for
upper planes (see "Arnica-NFU interface", section "Dequantization"). The
dequantizer has a node stage and CPC x 6 lanes, one lane for each plane of
each child in the beat (18 lanes at CPC = 3).

The node-level logic works once per node and once per axis. It unpacks the
origin into sign, significand with its hidden bit, exponent and class (zero,
subnormal, normal, infinity, NaN), and takes the distance between the
origin's least significant bit and that of the addend from the exponent
byte. From the distance it places the origin in the lanes' sum window, with
the bits that fall off jammed into a sticky bit, and it works out the shift
that places any addend in the same window, the exponent at the window's top,
and the result for NaN, infinity and q = 0. These per-axis values are
broadcast to the 2 x CPC lanes of that axis and held for the node.

This follows the operand broadcast of "Vector Unit Architecture for Emotion
Synthesis", sections "VU architecture" and "Examples", where one field of a
register is broadcast to four parallel multiply-add units. Here the
broadcast operands are the origin and exponent of an axis, and each lane
brings only its own 8-bit plane. The shifter for the origin, the exponent
arithmetic and the special cases are built three times instead of 6 x CPC
times. A lane is left with the shift of its 8-bit plane, an add or subtract,
and the normalization and rounding.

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
     - 889 ps (1.125 GHz)
     - One balanced tree to every flop, clock gate and macro clock pin
   * - ``csr_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - One balanced tree for the register file and its side of the crossing

Both clocks enter at the centre of the south edge. The macro clock pins are on
the same tree as the flops, not on a separate macro tree, and the insertion
delay and skew bounds cover them too.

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
     - Skew comes off the cycle of paths between branches. 80 ps is 9% of
       the period.
   * - Port registers
     - within 35 ps of the clock's mean arrival, at SS and FF
     - Sign-off allows 5% of the period (44 ps). The 9 ps left cover the
       change from the tree as built to the extracted layout at each corner.
   * - Clock slew at every clock pin
     - under 60 ps at TT
     - Sign-off's bar for ASAP7

The port budgets count from the mean clock arrival at the registers. A port
register 35 ps early or late against that mean loses at most 35 ps of its port
path, and the skew bound alone would allow more. This is why the port
registers have their own window. Note that the fill buffer near the north
edge is the port register group farthest from the clock entry.

The clock wires on the longest branch run about 280 um, from the south
centre to a north corner. The platform's clock-wire estimate (51 ohm/um) is
well above the resistance of M5 (19 ohm/um). The tree is estimated and built
with M5 wires and LVT buffers to keep inside 350 ps. Each clock gate's
output net is part of the tree build, which gives the gated branches their
buffers and keeps them within the slew bar.

Resets and clock crossings
--------------------------

``rst_n`` resets the core domain and ``csr_rst_n`` the register domain. Each
reset enters its domain through a two-flop synchronizer (``nfu_reset_sync``)
and the logic resets synchronously from it, because the ASAP7 scan flops have
no asynchronous reset. A reset therefore takes effect two to three cycles
after its pin falls, and it must be held for at least four cycles of its
clock with the clock running. While a domain is in reset, no port behind it
accepts a transfer.

Data crosses between the domains by a four-phase request and acknowledge
handshake. Only the request and the acknowledge pass two-flop synchronizers
(``nfu_sync``). The data is held stable from before the request until after
the acknowledge and needs no synchronizer. Each crossing path, and the path
from each reset pin to its synchronizer, is bounded to one core period
(889 ps) with ``set_max_delay -ignore_clock_latency`` and has no hold check.
No clock group or full false path is set between the clocks, because that
would remove the bound that sign-off checks. Synchronizer stages stay
adjacent in a scan chain, and no chain ends on a first stage.

Each reset can be applied alone. What the ports do then, and what the core
does with its copy of ``CONFIG``, is given in "Arnica-NFU interface",
sections "Resets" and "Registers". ``rst_n`` is also the reset of the AXI
link, and the L1 end of the link is reset with the core. This keeps a read
issued before a core reset from being answered after it, when its ID may
belong to a new miss entry.

No multicycle path is planned. A multicycle or false path inside one clock
must come with a proof or a testbench assertion.

Design for test
---------------

The block has full scan. Every flop is an ``SDFHx1`` scan flop (or a larger
drive) on a chain of one clock domain. This cell has only an inverting
output. A chain may therefore invert the data it shifts, and its polarity is
reported with its length. Synthesis maps all flops to ``DFFHQN``, which has
a scan twin. The layout swaps the flops for ``SDFH`` after the floorplan,
and the chains are to be stitched by location after a first placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains on ``clk``
     - 16 (``scan_in[15:0]``, ``scan_out[15:0]``)
   * - Chains on ``csr_clk``
     - 1 (``scan_in[16]``, ``scan_out[16]``)
   * - Flops per chain
     - at most 600
   * - Shift mode
     - both clocks at 10 ns (100 MHz), ``scan_en`` held at 1
   * - Clock gates
     - ``ICGx1`` behind ``nfu_icg``, test enable (``SE``) tied to ``scan_en``

Sixteen chains of 600 flops hold at most 9,600 flops on ``clk``. The flop
count comes from the trial synthesis (see `Sizing parameter`_). If it is
higher, the number of chains must grow, which changes the scan port widths
in "Arnica-NFU interface", section "Scan".

The shift paths are direct connections from one flop to the next and need
hold buffers where neighbours in a chain sit on different branches of the
tree. Stitching by location keeps that number small. ``scan_en`` reaches
every flop and clock gate, and gets a buffer tree of its own.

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
     - 462 ps
     - Input buffer and wire to the input register
   * - ``sched_ready``
     - west
     - 400 ps
     - 462 ps
     - Clock-to-output of its flop and the output buffer
   * - ``box_*``
     - east
     - 320 ps
     - 542 ps
     - Clock-to-output of the box output register and the output buffer
   * - ``tri_*``
     - east
     - 355 ps
     - 507 ps
     - Clock-to-output of the triangle output register and the output buffer
   * - ``axi_*`` inputs
     - north
     - 480 ps
     - 382 ps
     - ``axi_rdata`` and its sidebands into the fill buffer, ``axi_arready``
       into the AR holding register
   * - ``axi_*`` outputs
     - north
     - 480 ps
     - 382 ps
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
clock-to-output, the wire to the pin and a buffer.

The derates take a further share. Cells and nets are derated by 5% early and
late, which takes about 43 ps from a path that fills an 889 ps cycle, and
the nine macros by 10%. A data-macro read has 889 - 27 - 240 = 622 ps for the
wire south out of the channels, the line register's setup and the node
stage. With an input delay of 0 at FF, each input path needs at least the
flop's hold time plus 8 ps plus its register's lateness against the mean
arrival, which hold buffers near the port registers provide.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as wide, at 46% starting
utilization. Utilization is standard-cell area plus macro area over core
area, measured on the scan-inserted netlist before placement. The figures
below rest on an estimate of the cell area. The outline and the positions
derived from it are to be fixed at RTL freeze, from the measured netlist.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 6,203 um²
     - 4 x 1,404.5 (data) + 4 x 87.8 (tag) + 234.1 (park)
   * - Cell area, estimate
     - 8,000 um²
     - About 50,000 cells at 0.16 um² on average, between a two-input NAND
       (0.058 um²) and a scan flop (0.365 um²) of the LVT library
   * - Core area
     - 30,900 um²
     - (8,000 + 6,203) / 0.46
   * - Core width x height
     - 154 x 200 um
     - width = sqrt(30,876 / 1.3)
   * - Macros, cells
     - 20%, 26% of the core
     -

Macro placement
~~~~~~~~~~~~~~~

The data macros sit in the north half, flush with the north core edge, as
two facing pairs. Each macro has all its pins on one long edge, on M4. D0 is
mirrored so that its pins face east, then comes channel A, then D1 with its
pins facing west. D2, channel B and D3 repeat this, with D1 and D2 back to
back. The group is centred on the vertical centre line, which puts the two
channel mouths at the same distance from the line register. The four macros
and two channels take 4 x 16.72 + 2 x 20 = 106.9 um of the 154 um width,
which leaves about 23.6 um on each side (to be fixed at RTL freeze).

Each channel is about 20 um wide. It carries the pins of two macros: 256
read-data nets leaving south, 256 write-data nets arriving from the fill
buffer, and the address and controls, all of them vertical beside the pins.
In 20 um there are about 555 M3, 416 M5 and 312 M7 tracks, and the data nets
take about 40% of the vertical tracks and leave room for the M5 straps and
the hold buffers on the macro inputs.

The tag macros are stacked west of centre (14.63 x 24 um), beside the input
register and the MSHR CAM, because the request enters on the west edge and
the tag read and CAM compare are the first two edges of the lookup. The park
macro sits south-west beside the replay logic.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The floorplan follows the three wide data paths that the requirements name
as the risks of the block, all of them in the centre.

* The 512-bit line converges from four data macros. Each channel brings 256
  bits south, and the line register is placed at the die centre, just south
  of the macro row, where both channels meet. The fill buffer is kept near
  the north edge, where the R channel enters, and drives the macro write
  pins through the channels. The placer is kept out of the channels, apart
  from repair buffers, so that the macro pins can be reached.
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
pins of the south edge, clocks included, need only M5. The pin counts come
from the port list in "Arnica-NFU interface" at CPC = 3. The track counts
use the pitches of the technology LEF (M4 and M5 48 nm, M6 and M7 64 nm)
along the estimated core edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Edge length
     - Tracks on the two layers
     - Share used
   * - East
     - ``box_*``, ``tri_*``
     - 1,830
     - 200 um
     - 4,174 + 3,130
     - 25%
   * - North
     - ``axi_*``
     - 587
     - 154 um
     - 3,210 + 2,408
     - 10%
   * - West
     - ``sched_*``
     - 55
     - 200 um
     - 4,174 + 3,130
     - under 1%
   * - South
     - ``csr_*``, clocks, resets, scan
     - 114
     - 154 um
     - 3,210 (M5 only)
     - 4%

The east edge holds 1,230 + 200 x CPC pins, which is 2,430 at CPC = 6, or 33%
of its tracks. The macros block only M1 to M4, so north pins may sit over
the data macros on M5 and M7. The pin order along each edge is to be fixed at
RTL freeze.

Power grid and IR drop
----------------------

The supplies are ``VDD`` and ``VSS``. The grid has M1 and M2 rails along the
cell rows, M5 and M6 straps, and an M8 and M9 mesh. M5 straps also run over
every macro to reach its M4 supply pins, and the M6 straps join the M8 mesh
through M7. The drop run feeds each rail at the bumps, 50 um apart on M9,
which gives about 12 bumps a rail over the estimated outline and keeps every
cell within about 35 um of a bump.

The static drop must stay within 2% of the supply on each rail, which is
12.6 mV at 0.63 V. The run takes the cells' power from the workload at SS
and adds 4 mW for each data macro and 1 mW for each other macro. The macros
alone draw 21 mW, or 33 mA. Each data macro draws 6.3 mA through the straps
over it. When the drop is high, check first that a bump sits over each pair
of data macros. Because M9 is thin, the width of a bump matters, and the
feed points in the sign-off configuration must match the bump pads that the
top level gives.

In a hierarchy the drops of the levels add at each cell, and the limit is
shared out between them. Sign-off allows 5% of the supply at a level. This
block takes 2%, from its bumps down to the cell rails, and leaves 3% to the
GPU top level for the package and bumps. The top level gets the larger share
because it carries the current of all 96 blocks and the rest of the GPU,
while this block's grid is short.

Cells and layers
----------------

LVT is the base flavour, and all flops, clock gates and clock buffers are LVT.
SLVT cells may be used on critical paths, up to 32% of the cells. Signals and
clocks route on M1 to M7. M8 and M9 carry power only.

Sizing parameter
----------------

``CHILDREN_PER_CYCLE`` sets the number of children dequantized a cycle, and
with it the number of lanes, the width of the box port and most of the area.
It may be 2 to 6 and is planned at 3. The value is chosen after a trial
synthesis at each value, as the one whose cell count is nearest 50,000
placed cells.

.. list-table::
   :header-rows: 1

   * - CPC
     - Node cycles
     - Children a cycle
     - Lanes
     - East pins
     - Cells
     - Flops
     - Cell area
   * - 2
     - 3
     - 2
     - 12
     - 1,630
     - to be measured
     - to be measured
     - to be measured
   * - 3
     - 2
     - 3
     - 18
     - 1,830
     - to be measured
     - to be measured
     - to be measured
   * - 4
     - 2
     - 3
     - 24
     - 2,030
     - to be measured
     - to be measured
     - to be measured
   * - 5
     - 2
     - 3
     - 30
     - 2,230
     - to be measured
     - to be measured
     - to be measured
   * - 6
     - 1
     - 6
     - 36
     - 2,430
     - to be measured
     - to be measured
     - to be measured

The measured columns will come from the trial synthesis at each value
(cells, registers and cell area in its figures report), recorded in the runs
table. The synthesis count leaves out the buffers that placement, the clock
tree and repair add, which the placed count of the chosen value will show.
Note that CPC = 4 and 5 give no
more throughput than 3, since a node still takes two cycles, and only add
lanes and pins. CPC = 6 would need a new request every cycle, while
"Arnica-NFU interface", section "Scheduler request port (west edge)", allows
one every two cycles.

Verification
------------

The specification and a reference model come before the RTL. The reference
model (``nfu_ref``) computes each bound from an exact integer sum rounded
once, and each beat of a triangle block. The self-checking top-level
testbench is written from this specification and "Arnica-NFU interface" by
another author than the RTL's. It keeps its own L1 model and scoreboard, and
ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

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
     - A hit with 16 reads outstanding. Prints ``FIGURE
       hit_under_miss_latency`` and ``FIGURE hit_under_miss_outstanding``.
   * - ``test=random``
     - ``random_traffic``
     - Random mixed traffic with misses, merges, error responses, unknown
       IDs and L1 stalls
   * - ``test=dequant``
     - ``dequant_specials``, ``dequant_random``, ``poison``
     - Bounds for the special cases of the arithmetic and for random nodes,
       triangle blocks of each count, poisoned lines
   * - ``test=csr``
     - ``csr_id_config``, ``csr_unmapped``, ``csr_invalidate_idle``,
       ``r8_invalidate_under_traffic``, ``csr_under_traffic``
     - Registers, counters and invalidation, idle and under traffic
   * - ``test=reset``
     - ``r7_traffic_before_core_reset``, ``r7_core_reset``,
       ``core_reset_during_access``, ``register_reset``
     - Each reset alone, in mid-traffic, with an access in the first cycle
       after it ends
   * - ``test=review``
     - ``r1_set_conflict``, ``r1_set_conflict_blocks``,
       ``r2_block_both_missing``, ``r3_waiting_for_entries``,
       ``r4_park_full``
     - The failing cases of the design review (see "Arnica-NFU design
       review")

The locked limits hold the figures. The node cycles must not exceed
ceil(6 / CPC), the triangle rate must be at least 4.0 a cycle, both hit
latencies at most 9, and the misses outstanding at least 16.

The miss, fill and replay protocol is model-checked with Murphi before the
cache control RTL is written, by a model of the messages and a model of the
lookup pipeline, and ``make model`` is to run them outside CI. Each
counterexample that they give becomes a directed test.

Sign-off is the installed ``signoff`` command on the configuration in
``signoff/``. It runs the testbench on the RTL and both netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in ``func`` and
``shift`` at SS and FF with extracted parasitics, the clock-tree bars, the
layout checks, power and static IR drop, DRC and LVS. The project's own
scripts are to cover what it does not measure:

* a scan shift simulation through every chain, with its length and polarity,
* a short four-state simulation in which no control output is unknown after
  reset,
* insertion delay and skew at every clock pin, with each port register's
  offset from the mean arrival,
* the share of SLVT cells,
* the outline, the utilization and the floorplan and scan targets of the
  placed design.

CI runs sign-off's lock, design and testbench checks, synthesis, the flow
through global placement, sign-off's early checks on the placed design, the
floorplan check and an equivalence check of the placed netlist. Mutants are
added from the first landing whose testbench passes, and coverage from RTL
freeze on.
