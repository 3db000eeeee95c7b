Arnica-NFU integration notes
============================

Arnica-NFU is delivered as one flat ASAP7 hard macro, closed at 889 ps at SS,
0.63 V and 100 C. The GPU places 96 copies, each between the traversal
scheduler (west), the box and triangle testers (east) and the L1 (north).
Its ports and registers are specified in "Arnica-NFU interface", and its
structure and margins in "Arnica-NFU specification". These notes tell you
how to place, connect, time and power the block at the top level.

These notes go with release 1.0 (runs record "Release 1.0"). Its layout is
that of the fifth whole sign-off (runs record "Handshakes held in reset"),
rebuilt bit for bit, and the release run gave the same timing slacks, drop
and power. The clock latencies and the model comparison come from
``make handoff`` on that layout, in the release run and before it. The outline and the pin order
have been fixed since RTL freeze.

Instantiating the block
-----------------------

The cell is ``nfu`` in every view, with the port names of the RTL and buses
as vectors (``sched_addr[39:0]``). The outline is 152.334 x 197.910 um
(30,148.4 um2), with the origin at the lower left corner. Place it in R0,
because every other orientation moves an interface to another edge, and the
abstract gives no symmetry. The abstract is class ``BLOCK``. The memories
inside are placed by the block and need nothing from you except their
layouts at the GDS merge (see below).

.. code-block:: verilog

   nfu u_nfu (
     .clk(core_clk), .rst_n(core_rst_n),
     .csr_clk(csr_clk), .csr_rst_n(csr_rst_n),
     .sched_valid(...), .sched_ready(...), /* and the other ports */
     .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

The RTL has the parameter ``CHILDREN_PER_CYCLE``. The hard macro is built
with 4, which the views hold. Do not override it on the instance.

Hand-off views
--------------

``make handoff`` builds every view from the routed layout in
``build/nfu`` (set by ``BUILD``) into ``build/nfu/handoff`` (set by
``HANDOFF_DIR``), and then reads them back. ``make signoff`` builds the
layout from a checkout first. The views that are small enough are kept in
``views/`` in the repository, and sign-off holds each of them to the one that
it rebuilds. ``make views`` copies them there after a change to the layout.
The first line of each kept view names the target that generated it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in ``views/``
     - Use
   * - GDS
     - ``nfu.gds`` (103 MB)
     - no
     - Merge into the top-level layout
   * - LEF abstract
     - ``nfu.lef``
     - yes
     - Outline, pins and obstructions for placement and routing
   * - Liberty, SS and FF
     - ``nfu_ss.lib``, ``nfu_ff.lib`` (7.5 MB each)
     - yes
     - Top-level timing at the slow and fast corners
   * - Routed netlist
     - ``nfu.v`` (11 MB)
     - no
     - Top-level simulation, equivalence and flat timing
   * - SPEF
     - ``nfu.spef`` (110 MB)
     - no
     - Parasitics of the routed block for flat timing
   * - Standalone SDC
     - ``nfu.sdc``
     - yes
     - The functional constraints of the block, without the sign-off
       procedures, with the mean clock arrival in a comment
   * - Clock latency table
     - ``nfu_clock_latency.csv``
     - yes
     - The latency of every flop and memory clock pin at SS and FF

The GDS, the netlist and the SPEF are never committed, because they are
large and are rebuilt exactly from a checkout. ``build/nfu/handoff/nfu.sha256``
holds the checksum of each view as built, and the release record in
``runs/`` lists the checksums of the release.

The GDS holds the routed block with the kit's cell layouts, and the top cell
``nfu`` is its only top cell. The kit gives the nine memories
(``fakeram_256x128``, ``fakeram7_64x28`` and ``fakeregfile_64x64``) as
abstracts only, so they stay empty cells named after their masters, and you
must place their layouts at the top level. The kit holds no layout of these
memories, so the merged GDS stands for a layout with them and cannot go to
mask as it is. The SPEF is extracted with the
kit's rules in an open tool, because the router's own extraction estimates
the wire resistance from the wire sizes.

``make handoff`` checks the views against each other and against the layout:

* The abstract has the netlist's ports as pins, on the outline, on layers
  that cross their edges, and obstructions over the outline on every layer.
* The abstract equals the DEF and the GDS in its outline and in the layer
  and rectangle of every pin, the GDS has metal and a label under every pin,
  and every shape of the GDS on M1 to M9 lies under an obstruction or a pin of
  the abstract (``scripts/check_abstract.py``).
* The standalone SDC reads on the routed netlist without a warning, and the
  SPEF annotates every loaded net.
* Each Liberty model is timed against the flat netlist with the SPEF (see
  "Timing models" below).

Timing models
-------------

Each Liberty model is written in a session with its corner alone, from the
functional constraints without the input driver, so that the fast model
carries the fast clock-to-output. Its arcs count from the ``clk`` and
``csr_clk`` pins of the block, with the clock tree inside them, and each gate
input inside is timed alone, as sign-off times it. The 5% OCV derate of the
block's cells is inside the setup and hold arcs of the inputs, but not inside
the clock-to-output arcs. Apply the same derate to the block's cell delays at
the top level as to every other cell (``set_timing_derate -early 0.95`` and
``-late 1.05``), and the clock-to-output arcs then agree with the block's
own timing. No port path passes through a memory.

The setup and hold arcs of the inputs hold for every output load up to the
model's ``max_capacitance``, because they are written with every output at
that load. The register port's read data flops read their own output nets,
so at the 10 fF of the block's constraints the setup of ``csr_req``,
``csr_write`` and ``csr_addr`` is up to 6.3 ps shorter at SS than the model
gives.

``make check-models`` times the flat netlist with the SPEF, and each model in
an instance of the block, at SS and at FF, under the model's boundary: no
input driver, the derates and the exceptions, zero delay at every port and
no uncertainty, with the outputs at 10 fF for the clock-to-output and at the
model's ``max_capacitance`` for the input checks. It compares the setup and
hold time of every input and the early and late clock-to-output of every
output, by interface, and a port passes when the two views agree within 2 ps
or 2% of the flat figure, whichever is larger. On this layout every port
passes, and the largest difference is 2.1 ps (the early clock-to-output of
``axi_arid[3]`` at SS, against a tolerance of 6.8 ps).

The models carry a recovery and a removal arc on ``rst_n`` (against ``clk``)
and on ``csr_rst_n`` (against ``csr_clk``), from the asynchronous clears of
the two port-hold flops. The block's own constraints replace both arcs. A
reset is released through two flops, so its removal is not checked, and its
recovery is bounded by a maximum delay of one core period from the pin to the
clears, of which the block uses 13.5 ps at SS. Give the reset nets at the top
level the same two exceptions (``set_false_path -hold`` to the reset pins,
and a maximum delay of 875 ps from the reset's source to each pin), in place
of the models' arcs. The
model check does not compare these arcs. The scan enable has no arc, because
it is held at 0 in the functional mode, and the models have no shift mode.
Time shift with the flat netlist and ``constraints/nfu_shift.sdc``.

Clocks
------

``clk`` and ``csr_clk`` enter at the centre of the south edge on M5.
``clk`` joins the GPU's shared clock spine. The block's tree has an
insertion delay of at most 350 ps to every flop and macro clock pin, which
matches its neighbours on the spine, with at most 80 ps of skew.

``make handoff`` times the routed layout at SS and FF on the hand-off SPEF,
checks these bounds, and writes the latency table (``nfu_clock_latency.csv``,
columns ``pin``, ``clock``, ``ss_latency_ps`` and ``ff_latency_ps``, after
one comment line). Its latency is the midpoint of the early and the late
arrival from the clock port, which takes the derates out, as the port budgets
do. The arrivals with the derates run from 235.9 ps (early) to 307.6 ps
(late) at SS and from 135.4 to 178.7 ps at FF, and the skew over every flop
and memory is 35.7 ps at SS and 22.9 ps at FF. The table holds 9,044 pins:

.. list-table:: Clock latency, midpoint (ps)
   :header-rows: 1

   * - Pins
     - Count
     - SS, least to most
     - SS, mean
     - FF, least to most
     - FF, mean
   * - ``clk``, flops
     - 8,965
     - 264.8 to 286.5
     - 276.5
     - 152.0 to 167.1
     - 159.4
   * - ``clk``, memory clock pins
     - 9
     - 250.8 to 267.0
     - 259.3
     - 144.2 to 159.4
     - 151.3
   * - ``csr_clk``, flops
     - 70
     - 76.4 to 77.3
     - 76.8
     - 44.6 to 45.6
     - 45.1

The port budgets count from the mean arrival at the block's flops of each
clock, which is 276.5 ps at SS and 159.4 ps at FF for ``clk``, and 76.8 ps
and 45.1 ps for ``csr_clk``. The standalone SDC gives its delays against the
clock alone and these means in a comment, so add the mean where you time the
block from its clock port. Balance your spine so that the registers on the
other side of each interface see the same mean. The block holds its own port
registers within 35 ps of the mean, and the worst is 11.7 ps from it at SS and
7.7 ps at FF.

``csr_clk`` runs at 250 MHz and is asynchronous to ``clk``. Every path
between the two clocks inside the block ends at a synchronizer or at data
held by the handshake, and is bounded to one core period. If you derive
``csr_clk`` from ``clk``, give the block the divided clock itself on
``csr_clk``, because the register port is timed against that pin, and keep
the two clocks asynchronous in your constraints.

Port budgets
------------

Each budget is the delay that the top level may use outside the block, from
the mean clock arrival to the pin for inputs, and from the pin to the
capturing register, setup included, for outputs. Every minimum delay is 0.
The slacks are the worst of the interface in the sign-off timing of the
functional mode, with a ``BUFx4`` driver on every input and 10 fF on every
output, read from the timing reports of the release run (the same as those
of the fifth whole sign-off).

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget
     - Setup slack, SS / FF (ps)
     - Hold slack, SS / FF (ps)
   * - ``sched_*`` inputs
     - west
     - ``clk``
     - 400 ps
     - 60.7 / 233.6
     - 49.9 / 21.9
   * - ``sched_ready``
     - west
     - ``clk``
     - 400 ps
     - 166.6 / 306.4
     - 198.6 / 107.4
   * - ``box_*``
     - east
     - ``clk``
     - 320 ps
     - 167.0 / 323.5
     - 93.9 / 45.7
   * - ``tri_*``
     - east
     - ``clk``
     - 355 ps
     - 172.2 / 318.3
     - 101.3 / 51.7
   * - ``axi_*`` inputs
     - north
     - ``clk``
     - 480 ps
     - 27.3 / 177.1
     - 38.2 / 15.5
   * - ``axi_*`` outputs
     - north
     - ``clk``
     - 480 ps
     - 128.6 / 237.6
     - 100.3 / 48.2
   * - ``csr_*`` inputs
     - south
     - ``csr_clk``
     - 2.0 ns
     - 1,534.4 / 1,730.8
     - 33.4 / 10.5
   * - ``csr_ack``, ``csr_rdata``
     - south
     - ``csr_clk``
     - 2.0 ns
     - 1,771.2 / 1,871.8
     - 97.5 / 47.3
   * - ``scan_in`` in ``func``
     - south
     - ``clk``, ``csr_clk`` (chain 16)
     - 400 ps
     - 273.5 / 360.1
     - 35.4 / 16.5
   * - ``scan_out`` in ``func``
     - south
     - ``clk``, ``csr_clk`` (chain 16)
     - 400 ps
     - 250.0 / 344.1
     - 96.3 / 46.5
   * - ``rst_n``, ``csr_rst_n`` (recovery)
     - south
     - ``clk``, ``csr_clk``
     - 889 ps to the port holds
     - 875.5 / 881.2
     - not checked

Removal at the port-hold flops is not checked, because the resets are
asynchronous and their hold check is dropped. In the shift mode both clocks
run at 10 ns, and every port has a budget of 3.0 ns against its own clock:
the core ports and chains 0 to 15 against ``clk``, and the register port and
chain 16 against ``csr_clk``. Placement gives every port that meets other
logic a buffer of its own. The 13 bits of ``axi_arlen``, ``axi_arsize`` and
``axi_arburst`` are constant and have no arc.

Pins, layers and blockages
--------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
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

The pin order along each edge is fixed. Each pin is a rectangle at the
outline, 24 by 84 nm on M4 and M5 and 32 by 70 nm on M6 and M7, and the
closest pins stand 144 nm apart on M4 and 128 nm on M6 on the east edge. The
block routes signals on M2 to M7, and its grid uses every layer from the M1
rails to the M9 mesh, so the abstract obstructs the whole outline on M1 to
M9. Route no top-level signal over the block, and run no top-level M8 or M9
grid across it. The block's M2 and M3 reach within 36 nm of the outline, so
leave a placement halo of at least 1 um around it. The 35 inputs that the
block does not read (``sched_addr[5:0]``, ``axi_rlast``, ``axi_rresp[0]``,
``csr_addr[1:0]`` and ``csr_wdata[31:7]``) have a pin with metal but no wire
inside, so you may tie them or leave them open. The abstract carries no
antenna data, because the kit has no antenna rules.

Supplies and bumps
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its
grid runs from M1 and M2 rails through M5, M6 and M7 straps to an M8 and M9
mesh. The abstract gives the M9 straps as the supply pins (27 of ``VDD`` and
28 of ``VSS``), and the top level connects its bumps or its own grid to
them.

The block's drop analysis assumed bumps of 16 um on M9, 50 um apart on each
rail, with the two rails interleaved, 12 a rail. Their centres, in um from
the block's origin:

.. list-table::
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

The bumps stand on a lattice of 25 um centred on the die, ``VDD`` where both
indices are even and ``VSS`` where both are odd. ``make bumps`` writes the
feed points of these bumps, points along every M9 strap of the rail under each
16 um pad, to ``build/nfu/power_sources.toml``, and the sign-off
configuration holds a copy of them. The drop run takes the bumps as ideal
sources. The block's pitch of 152.334 um is not a multiple of 50 um, so
copies in an array do not all see this bump pattern. Give each copy bumps at
these positions, or rerun the block's drop analysis with the bumps that it
gets, because M9 is thin and a bump feeds the mesh over its width.

The static drop of the block is held within 2% of the supply on each rail
(12.6 mV), with 4 mW added to each of the four data macros and 1 mW to each
of the other five macros on top of their own models' power. The drops of the
two levels add at each cell in the block. Sign-off's drop check reads 1.61%
on ``VDD`` and 1.18% on ``VSS``, so the block leaves 0.39% and 0.82% of its
own 2% unused. Of sign-off's 5% for the supply, the top level has the other
3% (18.9 mV), from the package down to the block's M9 pins. The block draws
71.5 mW at SS on the sustained workload of the testbench (about 113 mA), with
activity from a zero-delay simulation, so without glitch power, and with the
memories' power from their models.

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. A pulse of any length resets its domain, but
hold each low for at least four cycles of its clock with the clock running,
so that the units at the far ends see it too. At power-up, assert both, and
release ``rst_n`` only after ``csr_rst_n`` has been low for four cycles of
``csr_clk``. After that each reset may be asserted alone at any time.

.. list-table:: Outputs while a reset is asserted
   :header-rows: 1

   * - Outputs
     - While ``rst_n`` is low
     - While ``csr_rst_n`` is low
   * - ``sched_ready``, ``axi_arvalid``, ``axi_rready``, ``box_valid``,
       ``tri_valid``
     - 0 from the fall of the reset, at any phase of the clock
     - unchanged
   * - ``csr_ack``
     - unchanged
     - 0 from the fall of the reset, at any phase of the clock
   * - Data outputs (``box_*``, ``tri_*``, ``axi_ar*`` other than
       ``axi_arvalid``, ``csr_rdata``)
     - undefined, and qualified by their valid
     - undefined, and qualified by ``csr_ack``
   * - ``scan_out``
     - the last stage of each chain
     - the last stage of chain 16

The handshakes stay low until the domain has left reset, four or five edges
after the reset rises. Their fall reaches the pins through a port-hold flop
and an AND gate and is not timed. Reset the scheduler, both testers and the
L1 with ``rst_n``, and the register-port master with ``csr_rst_n``, so that
no running unit samples that fall (design review R18). ``rst_n`` is also the
reset of the AXI read link, as AXI's shared reset requires. If the L1 kept
running through a core reset, an R beat of a read issued before the reset
could arrive after it with an ID that now belongs to a new miss entry (design
review R7). The behaviour of each domain's reset alone is given in
"Arnica-NFU interface", section "Resets".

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

In shift, run both clocks at 10 ns (100 MHz) and hold ``scan_en`` at 1. The
four port-hold flops are the only flops off the chains, because the kit has
no scan flop with an asynchronous clear. ``make cts`` writes the order of
every chain in the final netlist to ``build/nfu/5_cts.chains``, and
``make scan-sim`` shifts a pattern through each chain of the final netlist
and reports its length and polarity.

Register port
-------------

The register port runs on ``csr_clk`` with a four-phase request and
acknowledge handshake. Hold ``csr_req`` with its address and data until
``csr_ack`` rises. The protocol and the registers are in "Arnica-NFU
interface", sections "Register port (south edge)" and "Registers". After you
change node or triangle memory, write ``INVALIDATE``, because the cache is
not coherent with the L1.

Scheduler and testers
---------------------

The ray IDs of requests in flight must be distinct, because a response
carries the ray ID as its only tag. The block does not check this. The box
and triangle ports have no ready, so the testers must take a beat in each
cycle in which ``box_valid`` or ``tri_valid`` is 1. At CPC = 4 a node leaves
as two beats of four lanes, and lanes 2 and 3 of the second beat carry no
child.

Checks not run or only sampled
------------------------------

* DRC: sign-off's deck judged 64 of 320 windows of the layout, the sample
  that sign-off takes. The deck's markers in the rule classes that a stock
  block of the kit also shows (153,654) are accepted, as for every ASAP7
  block.
* Antennas: the kit has no antenna rules, and the abstract has no antenna
  data.
* Memory timing: the memories have typical-only views, so every path through
  them is an estimate, with a 10% derate in place of 5%.
* LVS: the kit has no LVS deck, so sign-off traces the GDS's metal and vias
  to the cells' pins and extracts no device. The memories are black boxes.
* Removal at the two reset port holds is not checked, and the model check
  does not compare the models' reset arcs.
* The timing models exist at SS and FF only, and for the functional mode
  only.
* The drop analysis takes the bumps as ideal sources, and the power is that
  of SS on the testbench's workload.
* The block was not timed flat inside a top level, because no top level is
  part of this repository.
