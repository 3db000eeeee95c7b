Arnica-NFU integration notes
============================

Arnica-NFU is delivered as one flat ASAP7 hard macro, closed at 889 ps at SS,
0.63 V and 100 C. The GPU places 96 copies, each between the traversal
scheduler (west), the box and triangle testers (east) and the L1 (north).
Its ports and registers are specified in "Arnica-NFU interface", and its
structure and margins in "Arnica-NFU specification". These notes list what
you must do at the top level to use it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Merge into the top-level layout
   * - LEF
     - Outline, pins and obstructions for placement and routing
   * - Liberty, SS and FF
     - Top-level timing at the slow and fast corners
   * - Routed netlist
     - Top-level simulation, equivalence and flat timing
   * - SPEF
     - Parasitics of the routed block for flat timing
   * - SDC, ``func`` and ``shift``
     - The block's constraints, with the port budgets below
   * - Clock latencies per pin
     - Balancing of the top-level tree against the block's registers

The Makefile will build all views from a checkout of the repository. Each
Liberty view will be written in a session with its corner alone, from an SDC
without a driving cell on the clock port, so that the fast view carries the
fast clock-to-output. The kit's SRAM models are typical-only, and timing
through the macros is an estimate in all views. The core is about
154 x 200 um, and the outline is to be fixed at RTL freeze.

Clocks
------

``clk`` and ``csr_clk`` enter at the centre of the south edge. ``clk`` joins
the GPU's shared clock spine. The block's tree has an insertion delay of at
most 350 ps to every flop and macro clock pin, which matches its neighbours
on the spine, with at most 80 ps of skew. The per-pin latencies in the
hand-off give the actual arrivals at SS and FF.

The port budgets count from the mean clock arrival at the block's port
registers, which are held within 35 ps of that mean. Balance the registers
on the other side of each interface to the same mean.

``csr_clk`` runs at 250 MHz and is asynchronous to ``clk``. If you derive it
by division, give the block the divided clock itself on ``csr_clk``, because
the register port is timed against that pin.

Port budgets
------------

These are the delays that the top level may use outside the block, from the
mean clock arrival to the pin for inputs, and from the pin to the capturing
register, setup included, for outputs. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside budget
   * - ``sched_*`` (both ways)
     - west
     - ``clk``
     - 400 ps
   * - ``box_*``
     - east
     - ``clk``
     - 320 ps
   * - ``tri_*``
     - east
     - ``clk``
     - 355 ps
   * - ``axi_*`` (both ways)
     - north
     - ``clk``
     - 480 ps
   * - ``csr_*`` (both ways)
     - south
     - ``csr_clk``
     - 2.0 ns
   * - all ports in ``shift``
     - all
     - both at 10 ns
     - 3.0 ns

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. Hold each low for at least four cycles of its
clock with the clock running. The two resets may be applied separately.

``rst_n`` is also the reset of the AXI read link. You must reset the L1 end
of this block's link with the same reset, as AXI's shared reset requires.
If the L1 kept running through a core reset, an R beat of a read issued
before the reset could arrive after it with an ID that now belongs to a new
miss entry, and fill that entry with another line's data without an error
(see "Arnica-NFU design review", finding R7).

Scheduler
---------

The ray IDs of requests in flight must be distinct, because a response
carries the ray ID as its only tag. The block does not check this. A request
is in flight from the edge that accepts it until its last beat has left. The
box and triangle ports have no ready. The testers must take a beat in each
cycle in which ``box_valid`` or ``tri_valid`` is 1.

Register port
-------------

The register port runs on ``csr_clk`` with a four-phase request and
acknowledge handshake and is reset by ``csr_rst_n``. Hold ``csr_req`` with
its address and data until ``csr_ack`` rises. The protocol and the registers
are in "Arnica-NFU interface", sections "Register port (south edge)" and
"Registers". After you change node or triangle memory, write
``INVALIDATE``, because the cache is not coherent with the L1.

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Connection
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - 1 chain on ``csr_clk``
   * - ``scan_en``
     - 1 to shift, 0 in functional operation

Each chain holds at most 600 flops. In shift, run both clocks at 10 ns
(100 MHz) and hold ``scan_en`` at 1. The scan flops have an inverting
output, so a chain may invert what it shifts. The chain table that will be
delivered with the layout reports gives each chain's length and polarity.

Supplies and bumps
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its
grid runs from M1 and M2 rails through M5 and M6 straps to an M8 and M9
mesh, and it is fed from bumps on M9, 50 um apart for each rail. Place the
bumps over the block on that pitch, and give the block's drop run the bump
pad size, because M9 is thin and a bump feeds the mesh over its width.

The static drop of the block is held within 2% of the supply on each rail
(12.6 mV), assuming 4 mW for each of the four data macros and 1 mW for each
of the other five macros. The drops of the two levels add at each cell in
the block. Of sign-off's 5% for a level, the block takes 2% from its bumps
down to the cell rails, and the top level has 3% for the package and the
bumps.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins at CPC = 3
   * - West
     - ``sched_*``
     - M4, M6
     - 55
   * - East
     - ``box_*``, ``tri_*``
     - M4, M6
     - 1,830
   * - North
     - ``axi_*``
     - M5, M7
     - 587
   * - South
     - ``csr_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 114

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
Route no top-level signal over it. The pin order along each edge is to be
fixed at RTL freeze.
