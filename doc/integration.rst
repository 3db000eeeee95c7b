Arnica-NFU integration notes
============================

Arnica-NFU is delivered as one flat ASAP7 hard macro, closed at 833 ps (1.2
GHz) at SS, 0.63 V and 100 C. The GPU places 96 copies, each between the
traversal scheduler (west), the box and triangle testers (east) and the L1
(north). Its ports and registers are specified in "Arnica-NFU interface",
and its structure and margins in "Arnica-NFU specification". These notes
tell you how to place, connect, time and power the block at the top level.

These notes go with release 1.3 (runs record "Release 1.3"). It is release
1.2, the 1.2 GHz grade of the block, with one functional change made as an
ECO on its routed layout: ``CONFIG`` bit 7, ``SERIAL_MISS``, which takes
hit-under-miss and miss merging out of service (see `Serial misses`_). Every
cell of release 1.2 keeps its place, the outline, pins and pin order are
the same, and the ports behave cycle for cycle as in release 1.2 while the
bit is 0. The ECO adds 34 cells, rewires and reroutes the nets that they
meet, and lengthens three scan chains (see `Scan`_). The clock latency
table, the timing models and the standalone SDC are written again from the
ECO's layout, and the top level must take every view of release 1.3
together. The port slacks move by a few picoseconds (see `Port budgets`_).

Release 1.2 closed the block at 833 ps from the frozen RTL of release 1.1
(889 ps, 1.125 GHz), in the same outline and with the same pins, and each
interface on ``clk`` therefore leaves the block 56 ps less of the cycle
than release 1.1. The reset bound is one core period (see "Timing models").
The clock latencies, the model comparison and the views come from ``make
handoff`` on the release layout, and the timing slacks and the power from
sign-off on the same layout. The outline and the pin order have been fixed
since RTL freeze.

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

``make handoff`` builds every view from the routed layout in ``BUILD`` into
its ``handoff`` folder (set by ``HANDOFF_DIR``), and then reads them back.
The views of release 1.3 come from the ECO's layout: ``make
eco-handoff-views`` builds them into ``build/nfu_eco/handoff``, and ``make
signoff`` builds the layout of release 1.2 and the ECO from a checkout
first. The views that are small enough are kept in ``views/`` in the
repository, and sign-off holds each of them to the one that it rebuilds.
``make eco-views`` copies them there after a change to the layout.
The first line of each kept view names the target that generated it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in ``views/``
     - Use
   * - GDS
     - ``nfu.gds`` (99 MB)
     - no
     - Merge into the top-level layout
   * - LEF abstract
     - ``nfu.lef``
     - yes
     - Outline, pins and obstructions for placement and routing
   * - Liberty, SS and FF
     - ``nfu_ss.lib``, ``nfu_ff.lib`` (7.3 and 7.7 MB)
     - yes
     - Top-level timing at the slow and fast corners
   * - Routed netlist
     - ``nfu.v`` (11 MB)
     - no
     - Top-level simulation, equivalence and flat timing
   * - SPEF
     - ``nfu.spef`` (105 MB)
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
large and are rebuilt exactly from a checkout. The netlist holds cells of
the kit's LVT, SLVT and RVT libraries, so flat timing and simulation need all
three. ``build/nfu_eco/handoff/nfu.sha256`` holds the checksum of each view as
built, and the release record in ``runs/`` lists the checksums of the
release.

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

The netlist has 423 clock gates, 37 of the RTL and 386 that synthesis adds.
Before the tree is built, each of the 31 RTL gates over more than 32 flops
is split into clones placed among its flops, 212 clones in all, so the
layout has 635 gates. A gate is clocked ahead of its flops, by its own delay
and the buffers below it, and an input that reaches a gate's enable loses
that lead from its share of the cycle. The clock report of ``make handoff``
counts 58 gates on port paths, with enables from ``axi_rid``,
``axi_rvalid``, ``axi_arready``, ``sched_valid``, ``csr_req``, ``csr_write``
and ``csr_addr``. Timed at SS on sign-off's extraction of the release 1.2
layout, whose clock gates and the tree above them the ECO left as they
were, the 56 of them on ``clk`` are clocked 15.0 to 97.2 ps ahead of the
mean flop arrival: the gates of synthesis on ``axi_rid`` and ``axi_rvalid``
by 15.0 to 25.5 ps, the clones of the miss slots' gates on ``axi_rvalid`` by
44.7 to 96.7 ps, and the gates on ``sched_valid`` and ``axi_arready`` by
91.3 to 97.2 ps. An AXI input into the enable of a miss slot's gate thus has
about 326 - 97 = 229 ps inside the block at worst, against 326 ps into a
flop. The models carry these enable checks in the setup and hold arcs of the
inputs. At FF the setup of ``axi_rvalid`` is set by one of them, a clone of
the gate of miss slot 0 (``u_mshr.g_slot[0].u_slot_gate.u_icg_clone12``,
145.7 ps of slack in sign-off's timing at FF).

The setup and hold arcs of the inputs hold for every output load up to the
model's ``max_capacitance``, because they are written with every output at
that load. The register port's read data flops read their own output nets,
so at the 10 fF of the block's constraints the setup of ``csr_req``,
``csr_write`` and ``csr_addr`` is up to 2.9 ps shorter at SS than at the
model's loads (flat timing of the hand-off netlist and SPEF under the
model's boundary, at both loads).

``make check-models`` times the flat netlist with the SPEF, and each model in
an instance of the block, at SS and at FF, under the model's boundary: no
input driver, the derates and the exceptions, zero delay at every port and
no uncertainty, with the outputs at 10 fF for the clock-to-output and at the
model's ``max_capacitance`` for the input checks. It compares the setup and
hold time of every input and the early and late clock-to-output of every
output, by interface, and a port passes when the two views agree within 2 ps
or 2% of the flat figure, whichever is larger. On this layout every port
passes, and the largest difference is 1.7 ps (the setup of ``csr_addr[2]``
at SS, against a tolerance of 10.8 ps).

The models carry a recovery and a removal arc on ``rst_n`` (against ``clk``)
and on ``csr_rst_n`` (against ``csr_clk``), from the asynchronous clears of
the two port-hold flops. The block's own constraints replace both arcs. A
reset is released through two flops, so its removal is not checked, and its
recovery is bounded by a maximum delay of one core period (833 ps) from the
pin to the clears. The block's own share of that bound is the period less
the worst recovery slack of the four clears at SS, in sign-off's timing
reports and in a timing report of both resets on sign-off's SS extraction:
833 - 783.2 = 49.8 ps, on ``rst_n`` (``csr_rst_n`` leaves 825.6 ps of
slack). The top level gets the rest, rounded down to 5 ps, which is 780 ps.
Give the reset nets at the top level the same two exceptions
(``set_false_path -hold`` to the reset pins, and a maximum delay of 780 ps
from the reset's source to each pin), in place of the models' arcs. The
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
do. The arrivals with the derates run from 216.5 ps (early) to 285.5 ps
(late) at SS and from 124.3 to 165.8 ps at FF, and the skew over every flop
and memory is 35.4 ps at SS and 22.6 ps at FF, as in release 1.2. The table
holds 9,049 pins:

.. list-table:: Clock latency, midpoint (ps)
   :header-rows: 1

   * - Pins
     - Count
     - SS, least to most
     - SS, mean
     - FF, least to most
     - FF, mean
   * - ``clk``, flops
     - 8,968
     - 236.8 to 265.5
     - 250.7
     - 133.4 to 154.6
     - 143.5
   * - ``clk``, memory clock pins
     - 9
     - 230.1 to 234.7
     - 232.6
     - 132.0 to 136.7
     - 134.3
   * - ``csr_clk``, flops
     - 72
     - 107.4 to 122.0
     - 112.8
     - 61.5 to 70.3
     - 64.9

The memory clock pins are clocked ahead of the flops on purpose, to give the
memories' inputs their hold time ("Arnica-NFU specification", section
"Clocks"). Their mean leads the mean flop arrival by 18.1 ps at SS and
9.2 ps at FF.

The port budgets count from the mean arrival at the block's flops of each
clock, which is 250.7 ps at SS and 143.5 ps at FF for ``clk``, and 112.8 ps
and 64.9 ps for ``csr_clk``. These means are taken over the flops of the
latency table, as the clock report of ``make handoff`` gives them. The
comment in the standalone SDC averages the memory clock pins in too, which
makes the ``clk`` figure at SS 250.6 ps, and leaves the other three the
same. The standalone SDC gives its delays against the clock alone, so add
the mean where you time the block from its clock port. Balance your spine so
that the registers on the other side of each interface see the same mean.
The block holds its own port registers within 35 ps of the mean, and the
worst ``clk`` port register is 13.2 ps from it at SS and 11.1 ps at FF.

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
functional mode at SS, TT and FF, with a ``BUFx4`` driver on every input and
10 fF on every output, read from sign-off's timing reports of runs record
"Release 1.3". The budgets are those of release 1.1 in picoseconds. Each
leaves the block its clock's period less the budget and the 27 ps of setup
uncertainty, so every ``clk`` interface has 56 ps less inside than at
889 ps. The AXI inputs leave the least inside and hold the worst setup slack
of the block. Against release 1.2 the inputs on ``clk`` gained about 1.7 ps
and the outputs lost as much, because the ECO moved the mean clock arrival
that the budgets count from. The register port's inputs lost 32 ps of setup
slack through the read-back of ``CONFIG`` bit 7, and 20 ps of hold slack at
SS on the new path from ``csr_wdata[7]``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget
     - Left inside
     - Setup slack, SS / TT / FF (ps)
     - Hold slack, SS / TT / FF (ps)
   * - ``sched_*`` inputs
     - west
     - ``clk``
     - 400 ps
     - 406 ps
     - 17.4 / 140.8 / 193.9
     - 57.2 / 32.5 / 20.1
   * - ``sched_ready``
     - west
     - ``clk``
     - 400 ps
     - 406 ps
     - 74.6 / 176.1 / 235.1
     - 198.7 / 134.8 / 99.1
   * - ``box_*``
     - east
     - ``clk``
     - 320 ps
     - 486 ps
     - 67.1 / 189.9 / 259.1
     - 113.2 / 73.9 / 51.7
   * - ``tri_*``
     - east
     - ``clk``
     - 355 ps
     - 451 ps
     - 45.6 / 179.2 / 248.1
     - 111.5 / 73.7 / 52.5
   * - ``axi_*`` inputs
     - north
     - ``clk``
     - 480 ps
     - 326 ps
     - 3.0 / 91.6 / 135.5
     - 35.3 / 23.6 / 15.1
   * - ``axi_*`` outputs
     - north
     - ``clk``
     - 480 ps
     - 326 ps
     - 47.0 / 132.7 / 179.8
     - 107.6 / 73.2 / 54.2
   * - ``csr_*`` inputs
     - south
     - ``csr_clk``
     - 2.0 ns
     - 1,973 ps
     - 1,335.1 / 1,547.8 / 1,665.2
     - 38.7 / 19.7 / 12.4
   * - ``csr_ack``, ``csr_rdata``
     - south
     - ``csr_clk``
     - 2.0 ns
     - 1,973 ps
     - 1,709.7 / 1,801.8 / 1,853.2
     - 110.8 / 72.8 / 51.0
   * - ``scan_in`` in ``func``
     - south
     - ``clk``, ``csr_clk`` (chain 16)
     - 400 ps
     - 406 ps (chain 16: 3,573 ps)
     - 205.6 / 272.8 / 307.4
     - 30.0 / 20.9 / 10.2
   * - ``scan_out`` in ``func``
     - south
     - ``clk``, ``csr_clk`` (chain 16)
     - 400 ps
     - 406 ps (chain 16: 3,573 ps)
     - 95.6 / 201.6 / 263.3
     - 124.7 / 81.5 / 56.9
   * - ``rst_n``, ``csr_rst_n`` (recovery)
     - south
     - ``clk``, ``csr_clk``
     - 833 ps to the port holds
     - 49.8 ps used at SS
     - 783.2 / 797.2 / 804.6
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
grid across it. The block's M2 and M3 both reach within 31 nm of the
outline, so leave a placement halo of at least 1 um around it. The 35 inputs
that the block does not read (``sched_addr[5:0]``, ``axi_rlast``,
``axi_rresp[0]``, ``csr_addr[1:0]`` and ``csr_wdata[31:7]``) have a pin
with metal but no wire inside, so you may tie them or leave them open. The
abstract carries no antenna data, because the kit has no antenna rules.

The block holds cells of three threshold flavours, LVT, SLVT and RVT, and
the abstract also obstructs the whole outline on the implant layers of all
three (``LVTN``, ``LVTP``, ``SLVTN``, ``SLVTP``, ``RVTN`` and ``RVTP``). In
the GDS the LVT and SLVT cells draw their threshold layers, and the RVT
cells draw none, as in the kit's own cell layouts.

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
two levels add at each cell in the block. Sign-off's drop check reads 1.68%
on ``VDD`` and 1.23% on ``VSS``, so the block leaves 0.32% and 0.77% of its
own 2% unused. Of sign-off's 5% for the supply, the top level has the other
3% (18.9 mV), from the package down to the block's M9 pins.

Sign-off gives the block 71.8 mW at SS on the sustained workload of the
testbench at 833 ps (about 114 mA). That figure counts the memories twice,
because their Liberty models draw 34.0 mW and sign-off adds the 21 mW that
the specification states for them. The standard cells draw 16.8 mW, and the
cells and memory models together 50.8 mW (about 81 mA). The activity comes
from a zero-delay simulation, so glitch power is left out.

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
     - 563 on chain 0, 561 on chains 3, 5 and 10, 560 on the others
     - inverting on chains 0, 3, 5 and 10, non-inverting on the others
   * - ``scan_in[16]``, ``scan_out[16]``
     - 1 chain on ``csr_clk``
     - 70
     - non-inverting
   * - ``scan_en``
     - 1 to shift, 0 in functional operation
     -
     -

In shift, run both clocks at 10 ns (100 MHz) and hold ``scan_en`` at 1. The
four port-hold flops are the only flops off the chains, because the kit has
no scan flop with an asynchronous clear. ``scan_en`` opens every clock gate
in shift. In capture a gated flop loads only where its functional enable is
1, so pattern generation must model the gates ("Arnica-NFU interface",
section "Scan"). The ECO of release 1.3 put each of its five flops into the
chain of the register beside it, just ahead of that register: two on chain
0 (``command_data[7]``, ``cfg_serial_miss``), one on chain 3
(``serial_hold``) and two on chain 16 (``config_value[7]``,
``xfer_data[7]``), which makes chain 3 inverting. ``make eco`` writes the
order of every chain of the final netlist to ``build/nfu_eco/5_cts.chains``,
and ``make scan-sim BUILD=build/nfu_eco`` shifts a pattern through each
chain of the final netlist and reports its length and polarity. After scan,
reset both domains as at power-up.

Register port
-------------

The register port runs on ``csr_clk`` with a four-phase request and
acknowledge handshake. Hold ``csr_req`` with its address and data until
``csr_ack`` rises. The protocol and the registers are in "Arnica-NFU
interface", sections "Register port (south edge)" and "Registers". After you
change node or triangle memory, write ``INVALIDATE``, because the cache is
not coherent with the L1.

Serial misses
~~~~~~~~~~~~~

Set ``CONFIG.SERIAL_MISS`` (bit 7) to take hit-under-miss and miss merging
out of service, should a fault be found in them, or to time each miss
alone. Keep ``ARCACHE`` and ``ARPROT`` in bits 6 to 0 of the same write, so
0x82 sets the bit with the reset values of the others. Every request
accepted after the write's ``csr_ack`` rises follows the new value. With the
bit at 1, misses cost their whole L1 round trip each, and ``sched_ready``
stays 0 from the first lookup that misses until the block has drained, so
the scheduler must not count on a request being taken while a miss is
served. Hits between misses keep their rate and latency. One request that
arrives two cycles after a missing one, or two after a triangle block whose
second line misses, is taken before the miss is known and can still hit or
merge under it ("Arnica-NFU interface", section "Serial misses"). A core
reset keeps the bit. A register reset clears it in the register at once and
in the core when the reset ends. Write 0x02 to return to normal operation.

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

* DRC: sign-off's deck judges 64 of 320 windows of the layout, the sample
  that sign-off takes. The deck's markers in the 14 rules that a stock block
  of the kit also breaks (152,921) are accepted, as for every ASAP7 block. The
  deck does not check the minimum width of the threshold layers, which
  ``make vt-mix`` checks along the rows of the layout.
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
