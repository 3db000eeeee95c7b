Arnica-NFU integration notes
============================

Arnica-NFU is delivered as one flat ASAP7 hard macro, closed at 889 ps at SS,
0.63 V and 100 C. The GPU places 96 copies, each between the traversal
scheduler (west), the box and triangle testers (east) and the L1 (north).
Its ports and registers are specified in "Arnica-NFU interface", and its
structure and margins in "Arnica-NFU specification". These notes list what
you get from the block's build and what you must do at the top level to use
it.

Unless they name another run, the figures below come from the layout of the
fifth whole sign-off, which is kept as the runs record "Handshakes held in
reset". The outline and the pin order have been fixed since RTL freeze.

Hand-off views
--------------

``make signoff`` builds every view below that the Makefile knows, from a
checkout of the repository. The layout views go to ``build/nfu`` (set by
``BUILD``) and those of the project's checks to ``build/checks`` (set by
``CHECKS``). Each target rebuilds the stages before it when their inputs
change.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Use
   * - GDS
     - ``build/nfu/final.gds``
     - ``make gds``
     - Merge into the top-level layout
   * - Routed netlist
     - ``build/nfu/final.v``, and ``final.pwr.v`` with supply pins
     - ``make finish``
     - Top-level simulation, equivalence and flat timing
   * - DEF
     - ``build/nfu/final.def``
     - ``make finish``
     - Flat timing and the checks of the top level
   * - SPEF
     - ``build/checks/clock/nfu.spef``
     - ``make clock-report``
     - Parasitics of the routed block, extracted with the kit's rules
   * - SDC, ``func`` and ``shift``
     - ``constraints/nfu_func.sdc``, ``constraints/nfu_shift.sdc``
     - none, source files
     - The block's constraints, with the port budgets below
   * - Clock latency of every clock pin
     - ``build/checks/nfu_clock_latency.csv``
     - ``make clock-report``
     - Balancing of the top-level tree against the block's registers
   * - LEF
     - ``build/nfu/handoff/nfu.lef``
     - ``make handoff``
     - Outline, pins and obstructions for placement and routing
   * - Liberty, SS and FF
     - ``build/nfu/handoff/nfu_ss.lib``, ``nfu_ff.lib``
     - ``make handoff``
     - Top-level timing at the slow and fast corners
   * - Standalone SDC and SPEF
     - ``build/nfu/handoff/nfu.sdc``, ``nfu.spef``
     - ``make handoff``
     - The functional constraints without the sign-off procedures, and the
       parasitics extracted with the kit's rules

The GDS holds the routed block with the kit's cell layouts. The kit gives
the nine memories as abstracts only, so they stay empty cells named after
their masters, and you must place their layouts at the top level. The ECO
stage also writes ``build/nfu/8_eco.spef``, which the flow times on. The
router's extraction estimates the wire resistance from the wire sizes, so
the clock report extracts the layout again with the kit's rules in an open
tool. Use that extraction for flat timing.

The SDC files in ``constraints/`` read the port budget procedures of the
sign-off installation, and each reads its two neighbours, so you need all
four files and that installation to read them. ``make handoff`` also writes
``nfu.sdc``, which stands alone and gives the mean clock arrival in a
comment. Each Liberty view is written in a session with its corner alone,
from an SDC without a driving cell, so that the fast view carries the fast
clock-to-output. The views include the block's own 5% derate (10% on the
memories), so do not derate the block again at the top. The kit's SRAM
models are typical-only, and every timing of a path through the macros is an
estimate in all views.

The die is 152.334 x 197.910 um, fixed since RTL freeze.

Clocks
------

``clk`` and ``csr_clk`` enter at the centre of the south edge. ``clk`` joins
the GPU's shared clock spine. The block's tree has an insertion delay of at
most 350 ps to every flop and macro clock pin, which matches its neighbours
on the spine, with at most 80 ps of skew.

``make clock-report`` times the routed layout at SS and FF on parasitics
extracted with the kit's rules, checks these bounds, and writes the latency
table of the hand-off. The table has one row for each clock pin of a flop or
memory (columns ``pin``, ``clock``, ``ss_latency_ps`` and ``ff_latency_ps``).
Its latency is the midpoint of the early and the late arrival from the
clock port, which takes the derates out, as the port budgets do. The late
arrival is up to 302.3 ps at SS. On the fifth whole sign-off's layout the
table holds 9,044 pins:

.. list-table:: Clock latency, midpoint (ps)
   :header-rows: 1

   * - Pins
     - Count
     - SS, least to most
     - SS, mean
     - FF, least to most
     - FF, mean
   * - ``clk``, flops and memories
     - 8,974
     - 245.6 to 281.6
     - 270.8
     - 138.5 to 160.3
     - 153.6
   * - ``clk``, memory clock pins only
     - 9
     - 245.6 to 263.1
     -
     - 138.5 to 155.2
     -
   * - ``clk``, registers on port paths
     - 3,360
     - 260.5 to 279.9
     - 271.9
     - 147.3 to 160.3
     - 155.4
   * - ``csr_clk``
     - 70
     - 75.4 to 76.2
     - 75.8
     - 43.6 to 44.4
     - 44.0

The port budgets count from the mean clock arrival at the block's port
registers, which are held within 35 ps of that mean (at most 10.4 ps on this
layout). Balance the registers on the other side of each interface to the
same mean.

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

The constraints assume a ``BUFx4`` driver on every input and a load of
10 fF on every output. Placement gives every port that meets other logic a
buffer of its own. The layout of the first whole sign-off predates this
rule and still had 65 ports without one. In the fifth whole sign-off,
sign-off's electrical check finds no port without one.

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. Hold each low for at least four cycles of its
clock with the clock running. At power-up, assert both resets, and release
``rst_n`` only after ``csr_rst_n`` has been low for as long as "Arnica-NFU
interface", section "Clocks and resets", requires. After that the two
resets may be applied separately.

``rst_n`` is also the reset of the AXI read link. You must reset the L1 end
of this block's link with the same reset, as AXI's shared reset requires.
If the L1 kept running through a core reset, an R beat of a read issued
before the reset could arrive after it with an ID that now belongs to a new
miss entry, and fill that entry with another line's data without an error
(see "Arnica-NFU design review", finding R7).

The handshake outputs (``sched_ready``, ``axi_arvalid``, ``axi_rready``,
``box_valid``, ``tri_valid``, and ``csr_ack`` with ``csr_rst_n``) fall as soon
as their reset falls, at any phase of the clock, and stay low until the
block's domain has left reset, four or five edges after the reset rises. A
pulse of any length resets the whole domain.
Reset the scheduler, both testers and the L1 with ``rst_n``, and the
register-port master with ``csr_rst_n``, so that no running unit samples that
fall (design review R18). The fall is not timed, and the top level needs no
constraint for it beyond the reset's own.

Scheduler
---------

The ray IDs of requests in flight must be distinct, because a response
carries the ray ID as its only tag. The block does not check this. A request
is in flight from the edge that accepts it until its last beat has left. The
box and triangle ports have no ready. The testers must take a beat in each
cycle in which ``box_valid`` or ``tri_valid`` is 1. At CPC = 4 a node leaves
as two beats of four lanes, and lanes 2 and 3 of the second beat carry no
child.

Register port
-------------

The register port runs on ``csr_clk`` with a four-phase request and
acknowledge handshake and is reset by ``csr_rst_n``. Hold ``csr_req`` with
its address and data until ``csr_ack`` rises. The protocol and the registers
are in "Arnica-NFU interface", sections "Register port (south edge)" and
"Registers". After you change node or triangle memory, write
``INVALIDATE``, because the cache is not coherent with the L1.

A core reset keeps the core's copy of ``CONFIG``. A read that needs the core
and meets a core reset in its last few ``csr_clk`` cycles may return the
value from before the reset. The exact window is given in "Arnica-NFU
interface", section "Resets".

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Connection
     - Flops
     - Polarity
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains on ``clk``
     - 561 on chains 0, 5 and 10, 560 on the others
     - inverting on chains 0, 5 and 10, non-inverting on the others
   * - ``scan_in[16]``, ``scan_out[16]``
     - 1 chain on ``csr_clk``
     - 68
     - non-inverting
   * - ``scan_en``
     - 1 to shift, 0 in functional operation
     -
     -

The lengths and polarities are those of the fifth whole sign-off's final
netlist. Each chain holds at most 600 flops. In shift, run both clocks at
10 ns (100 MHz) and hold ``scan_en`` at 1. The scan flops have an inverting
output, so a chain may invert what it shifts. ``make place`` writes the
order of every chain to ``build/nfu/4_place.chains``, and ``make scan-sim``
shifts a pattern through each chain of the final netlist and reports its
length and polarity.

Supplies and bumps
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its
grid runs from M1 and M2 rails through M5, M6 and M7 straps to an M8 and M9
mesh, and it is fed from bumps on M9, 50 um apart for each rail, 12 a rail
over the present outline. ``make bumps`` writes the feed points of the
block's drop run from the grid. Place the bumps over the block on that
pitch, and give the block's drop run the bump pad size, because M9 is thin
and a bump feeds the mesh over its width.

The static drop of the block is held within 2% of the supply on each rail
(12.6 mV), assuming 4 mW for each of the four data macros and 1 mW for each
of the other five macros. The drops of the two levels add at each cell in
the block. Of sign-off's 5% for a level, the block takes 2% from its bumps
down to the cell rails, and the top level has 3% for the package and the
bumps. The first whole sign-off measured 5.62% on ``VDD`` with an earlier,
sparser grid. With the present grid, sign-off's drop check in the fifth
whole sign-off reads 1.61% on ``VDD`` and 1.18% on ``VSS`` (see
"Arnica-NFU specification", section "Power grid and IR drop").

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins at CPC = 4
   * - West
     - ``sched_*``
     - M4, M6
     - 55
   * - East
     - ``box_*``, ``tri_*``
     - M4, M6
     - 2,030
   * - North
     - ``axi_*``
     - M5, M7
     - 587
   * - South
     - ``csr_*``, ``clk``, ``csr_clk``, ``rst_n``, ``csr_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 114

The block routes signals on M2 to M7 and uses M8 and M9 for its power mesh.
Route no top-level signal over it. The pin order along each edge is fixed.
