Arnica-NFU integration notes
============================

Arnica-NFU is delivered as one flat ASAP7 hard macro, closed at 889 ps at SS,
0.63 V and 100 C. The GPU places 96 copies, each between the traversal
scheduler (west), the box and triangle testers (east) and the L1 (north).
Its ports and registers are specified in "Arnica-NFU interface", and its
structure and margins in "Arnica-NFU specification". These notes tell you
how to place, connect, time and power the block at the top level.

These notes go with release 1.1 (runs record "Release 1.1"). Release 1.1
is built from the frozen RTL of release 1.0, in the same outline and with the
same pins, and spends less power in fewer cells. Synthesis gates the clocks of
most registers that the RTL leaves free-running, the clock tree stage orders
the scan chains by clock branch, and a recovery stage after the timing ECO
moves cells with setup slack to RVT, a slower flavour that leaks less. The
clock latencies, the model comparison and the views come from ``make
handoff`` on the release 1.1 layout, and the timing slacks and the power
from sign-off on the same layout. The outline and the pin order have been
fixed since RTL freeze.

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
     - ``nfu.gds`` (99 MB)
     - no
     - Merge into the top-level layout
   * - LEF abstract
     - ``nfu.lef``
     - yes
     - Outline, pins and obstructions for placement and routing
   * - Liberty, SS and FF
     - ``nfu_ss.lib``, ``nfu_ff.lib`` (7.4 MB each)
     - yes
     - Top-level timing at the slow and fast corners
   * - Routed netlist
     - ``nfu.v`` (11 MB)
     - no
     - Top-level simulation, equivalence and flat timing
   * - SPEF
     - ``nfu.spef`` (104 MB)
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
three. ``build/nfu/handoff/nfu.sha256`` holds the checksum of each view as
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

The block has 423 clock gates, 37 of the RTL and 386 that synthesis adds.
A gate's clock arrives one gate delay ahead of its flops' clock, so an input
that reaches a gate's enable has less of the cycle than one that reaches a
flop. The clock report of ``make handoff`` counts 22 gates on port paths,
among them gates whose enable comes from ``axi_rid``, ``axi_rvalid``,
``axi_arready``, ``sched_valid``, ``csr_req`` and ``csr_addr``. The models
carry these enable checks in the setup and hold arcs of the inputs. At FF the
setup of ``axi_rvalid`` is set by one of them
(``u_mshr.g_slot[1].u_slot_gate``).

The setup and hold arcs of the inputs hold for every output load up to the
model's ``max_capacitance``, because they are written with every output at
that load. The register port's read data flops read their own output nets,
so at the 10 fF of the block's constraints the setup of ``csr_req``,
``csr_write`` and ``csr_addr`` is up to 1.9 ps shorter at SS than at the
model's loads.

``make check-models`` times the flat netlist with the SPEF, and each model in
an instance of the block, at SS and at FF, under the model's boundary: no
input driver, the derates and the exceptions, zero delay at every port and
no uncertainty, with the outputs at 10 fF for the clock-to-output and at the
model's ``max_capacitance`` for the input checks. It compares the setup and
hold time of every input and the early and late clock-to-output of every
output, by interface, and a port passes when the two views agree within 2 ps
or 2% of the flat figure, whichever is larger. On this layout every port
passes, and the largest difference is 2.0 ps (the early clock-to-output of
``axi_arid[3]`` at SS, against a tolerance of 7.9 ps).

The models carry a recovery and a removal arc on ``rst_n`` (against ``clk``)
and on ``csr_rst_n`` (against ``csr_clk``), from the asynchronous clears of
the two port-hold flops. The block's own constraints replace both arcs. A
reset is released through two flops, so its removal is not checked, and its
recovery is bounded by a maximum delay of one core period from the pin to the
clears, of which the block uses 110.2 ps at SS. Give the reset nets at the
top level the same two exceptions (``set_false_path -hold`` to the reset
pins, and a maximum delay of 775 ps from the reset's source to each pin), in
place of the models' arcs. The model check does not compare these arcs. The
scan enable has no arc, because it is held at 0 in the functional mode, and
the models have no shift mode. Time shift with the flat netlist and
``constraints/nfu_shift.sdc``.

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
do. The arrivals with the derates run from 239.8 ps (early) to 318.0 ps
(late) at SS and from 138.2 to 184.3 ps at FF, and the skew over every flop
and memory is 42.3 ps at SS and 25.8 ps at FF. The table holds 9,044 pins:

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
     - 276.1 to 297.1
     - 286.0
     - 157.3 to 172.5
     - 165.3
   * - ``clk``, memory clock pins
     - 9
     - 254.8 to 259.6
     - 257.2
     - 146.7 to 151.8
     - 149.2
   * - ``csr_clk``, flops
     - 70
     - 102.3 to 108.3
     - 106.3
     - 58.0 to 63.4
     - 61.4

The memory clock pins are clocked ahead of the flops on purpose, to give the
memories' inputs their hold time ("Arnica-NFU specification", section
"Clocks").

The port budgets count from the mean arrival at the block's flops of each
clock, which is 286.0 ps at SS and 165.3 ps at FF for ``clk``, and 106.3 ps
and 61.4 ps for ``csr_clk``. These means are taken over the flops of the
latency table, and the clock report of ``make handoff`` and the comment in
the standalone SDC give the same. The standalone SDC gives its delays against
the clock alone, so add the mean where you time the block from its clock
port. Balance your spine so that the registers on the other side of each
interface see the same mean. The block holds its own port registers within
35 ps of the mean, and the worst ``clk`` port register is 9.1 ps from it at
SS and 7.1 ps at FF.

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
output, read from sign-off's timing reports of runs record "Release 1.1".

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
     - 76.1 / 254.5
     - 41.1 / 11.4
   * - ``sched_ready``
     - west
     - ``clk``
     - 400 ps
     - 152.4 / 296.1
     - 194.5 / 100.9
   * - ``box_*``
     - east
     - ``clk``
     - 320 ps
     - 136.7 / 327.7
     - 110.5 / 52.3
   * - ``tri_*``
     - east
     - ``clk``
     - 355 ps
     - 112.2 / 290.4
     - 112.6 / 53.8
   * - ``axi_*`` inputs
     - north
     - ``clk``
     - 480 ps
     - 14.8 / 171.7
     - 25.3 / 13.1
   * - ``axi_*`` outputs
     - north
     - ``clk``
     - 480 ps
     - 117.5 / 228.6
     - 119.8 / 53.9
   * - ``csr_*`` inputs
     - south
     - ``csr_clk``
     - 2.0 ns
     - 1,211.8 / 1,610.6
     - 44.9 / 16.8
   * - ``csr_ack``, ``csr_rdata``
     - south
     - ``csr_clk``
     - 2.0 ns
     - 1,699.1 / 1,847.1
     - 131.8 / 58.9
   * - ``scan_in`` in ``func``
     - south
     - ``clk``, ``csr_clk`` (chain 16)
     - 400 ps
     - 237.8 / 355.4
     - 39.1 / 13.0
   * - ``scan_out`` in ``func``
     - south
     - ``clk``, ``csr_clk`` (chain 16)
     - 400 ps
     - 161.2 / 320.3
     - 109.2 / 51.3
   * - ``rst_n``, ``csr_rst_n`` (recovery)
     - south
     - ``clk``, ``csr_clk``
     - 889 ps to the port holds
     - 778.8 / 839.0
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
grid across it. The block's M2 and M3 reach within 31 nm and 36 nm of the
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
two levels add at each cell in the block. Sign-off's drop check reads 1.59%
on ``VDD`` and 1.17% on ``VSS``, so the block leaves 0.41% and 0.83% of its
own 2% unused. Of sign-off's 5% for the supply, the top level has the other
3% (18.9 mV), from the package down to the block's M9 pins.

Sign-off gives the block 68.1 mW at SS on the sustained workload of the
testbench (about 108 mA). That figure counts the memories twice, because
their Liberty models draw 31.9 mW and sign-off adds the 21 mW that the
specification states for them. The standard cells draw 15.2 mW, and the
cells and memory models together 47.1 mW (about 75 mA). The activity comes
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
no scan flop with an asynchronous clear. ``scan_en`` opens every clock gate
in shift. In capture a gated flop loads only where its functional enable is
1, so pattern generation must model the gates ("Arnica-NFU interface",
section "Scan"). ``make cts`` writes the order of every chain in the final
netlist to ``build/nfu/5_cts.chains``, and ``make scan-sim`` shifts a
pattern through each chain of the final netlist and reports its length and
polarity.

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

* DRC: sign-off's deck judges 64 of 320 windows of the layout, the sample
  that sign-off takes. The deck's markers in the 13 rules that a stock block
  of the kit also breaks (151,888) are accepted, as for every ASAP7 block. The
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
