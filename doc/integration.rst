Arnica-NFU integration notes
============================

Arnica-NFU is delivered as one flat ASAP7 hard macro, closed at 833 ps (1.2
GHz) at SS, 0.63 V and 100 C. The GPU places 96 copies, each between the
traversal scheduler (west), the box and triangle testers (east) and the L1
(north). Its ports and registers are specified in "Arnica-NFU interface",
and its structure and margins in "Arnica-NFU specification". These notes
tell you how to place, connect, time and power the block at the top level.

The block as delivered now is ``nfu_dense``, release 2.1: release 2.0, the
derivative in a denser outline, with a fix in metal alone that closes design
review R41 (runs record "Metal-only fix of release 2.1"). With
``CONFIG.SERIAL_MISS`` at 1 no request is now served under a miss (see
`Serial misses`_). Every cell, its place, the outline, the pins, the supply
pins and the bumps are those of release 2.0, and so are the clocks, modes,
memories and limits, at 833 ps at SS. Release 2.0 (commit efff314) was
signed off by its own record and release runs (runs record "Derivative in a
denser outline"). It has the function of release 1.3, with
``CONFIG.SERIAL_MISS`` part of the RTL, in an outline sized at 62% starting
utilization in place of 46%, and its base layout carries the spare cells
that the fix of release 2.1 used ("Arnica-NFU specification", section
"Derivative in a denser outline"). Release 1.3 (commit beec76b) keeps the
outline of releases 1.0 to 1.3 for chips that have already placed it, and
its own notes are those of that commit.

.. list-table:: What changes in release 2.1 against release 2.0
   :header-rows: 1

   * - Item
     - Release 2.1
   * - Function at the ports
     - With ``CONFIG.SERIAL_MISS`` at 1, no request is accepted while an
       earlier one is undecided, so no request is served under a miss and
       hits come one node every 4 cycles or one triangle block every 5.
       With the bit at 0, every port behaves as in release 2.0.
   * - Masks
     - M2, M3, M4 and M5, and the vias V1, V2, V3 and V4. The base layers,
       V0 and M1, and every layer from V5 up, M8 and M9 of the power grid
       among them, are those of release 2.0.
   * - Spare cells
     - Three used, an ``AOI21x1``, an ``INVx1`` and a ``NOR2x1`` of group
       ``G0_1``; 557 left for a later fix (see `Spare cells`_)
   * - Views
     - The SS and FF timing models and the clock latency table are written
       again from the new layout, and differ from release 2.0's by rounding
       (the latency table by at most 0.1 ps at 144 of its 9,049 pins). The
       abstract, the SDC, the outline and the pins are unchanged. The spare
       list marks the three used cells.

Against release 1.3, four things change for you at the top level. The outline is smaller, every
edge has its pins in new places, the bumps stand on a new lattice, and the
block holds spare cells that your tools must leave alone.

.. list-table:: What changes against release 1.3
   :header-rows: 1

   * - Item
     - Release 1.3
     - ``nfu_dense``
   * - Outline
     - 152.334 x 197.910 um (30,148.4 um²)
     - 132.408 x 171.990 um (22,772.9 um²)
   * - East pins
     - ``box_*`` on the south part, ``tri_*`` above them
     - ``tri_*`` on the south part, ``box_*`` above them, none on the top
       39.5 um
   * - North pins
     - One run from the north-west corner
     - Two groups, over the two channels between the data macros
   * - West pins
     - 0.30 to 0.70 of the edge
     - 0.10 to 0.45 of the edge
   * - Bumps
     - 12 a rail, on an even lattice, which would give this die 6
     - 12 ``VDD`` and 6 ``VSS``, as many rows and columns as the die holds
   * - Supply pins on M9
     - 27 ``VDD``, 28 ``VSS``
     - 23 ``VDD``, 24 ``VSS``
   * - ``clk`` pin capacitance, SS
     - 9.6 fF
     - 15.7 fF, with the memory clock branch tapped at the port
   * - Spare cells
     - none
     - 560 in 40 groups (see `Spare cells`_)

The figures of these notes come from ``make handoff`` on the layout of
release 2.0 in ``build/nfu_dense`` and on the fix's layout in
``build/nfu_dense_eco``, which agree except where the table above says so,
from the flow's reports and ``make spare-list`` and ``make bumps`` on the
same layouts, and from the views in ``views/``. The slacks, the drop and
the power are sign-off's own. For them see runs records "Metal-only fix of
release 2.1" and "Derivative in a denser outline".

Instantiating the block
-----------------------

The cell is ``nfu`` in every view, with the port names of the RTL and buses
as vectors (``sched_addr[39:0]``). The outline is 132.408 x 171.990 um
(22,772.9 um²), with the origin at the lower left corner. Place it in R0,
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

``make handoff`` builds every view from the routed layout in ``BUILD``
(``build/nfu_dense`` by default) into its ``handoff`` folder (set by
``HANDOFF_DIR``), and then reads them back. ``make views`` runs it with
``make spare-list`` and copies the views that are small enough, and the
spare-cell list, to ``views/`` in the repository. Sign-off holds each copy
to the one that it rebuilds. The first line of each kept file names the
target that generated it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in ``views/``
     - Use
   * - GDS
     - ``nfu.gds`` (91 MB)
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
     - ``nfu.v`` (9.6 MB)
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
       procedures, with the mean clock arrivals in a comment
   * - Clock latency table
     - ``nfu_clock_latency.csv``
     - yes
     - The latency of every flop and memory clock pin at SS and FF
   * - Spare-cell list
     - ``nfu_spare_cells.csv``
     - yes
     - Every spare cell with its group, kind, master and place (see
       `Spare cells`_)

The GDS, the netlist and the SPEF are never committed, because they are
large and are rebuilt exactly from a checkout. The netlist holds cells of
the kit's LVT, SLVT and RVT libraries, so flat timing and simulation need all
three. ``build/nfu_dense/handoff/nfu.sha256`` holds the checksum of each view
as built, and the runs record of the release lists the checksums of its
record run.

The GDS holds the routed block with the kit's cell layouts, and the top cell
``nfu`` is its only top cell. The kit gives the nine memories
(``fakeram_256x128``, ``fakeram7_64x28`` and ``fakeregfile_64x64``) as
abstracts only, so they stay empty cells named after their masters, and you
must place their layouts at the top level. The kit holds no layout of these
memories, so the merged GDS stands for a layout with them and cannot go to
mask as it is. The SPEF is extracted with the kit's rules in an open tool,
because the router's own extraction does not match sign-off's.

``make handoff`` checks the views against each other and against the layout:

* The abstract has the netlist's 2,786 ports as pins, on the outline, on
  layers that cross their edges, and obstructions over the outline on every
  layer.
* The abstract equals the DEF and the GDS in its outline and in the layer
  and rectangle of every pin, the GDS has metal and a label under every pin,
  and every shape of the GDS on M1 to M9 lies under an obstruction or a pin of
  the abstract (``scripts/check_abstract.py``).
* The standalone SDC reads on the routed netlist without a warning, and the
  SPEF annotates every driver with a load.
* Each Liberty model is timed against the flat netlist with the SPEF (see
  `Timing models`_).

On the head's layout every one of these checks passes.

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

The hand-off netlist has 425 clock gates, 37 of the RTL and 388 that
synthesis adds. Before the tree is built, each of the 31 RTL gates over more
than 32 flops is split into clones placed among its flops, 212 clones in
all, so the layout has 637 working gates and the 40 spare gates of
`Spare cells`_. A gate is clocked ahead of its flops, by its own delay and
the buffers below it, and an input that reaches a gate's enable loses that
lead from its share of the cycle. The clock report of ``make handoff``
counts 59 gates on port paths. The models carry these enable checks in the
setup and hold arcs of the inputs. The hand-off checks do not give the lead
of each gate. Sign-off's timing checks each enable with the rest of its port
path (see runs record "Derivative in a denser outline").

The setup and hold arcs of the inputs hold for every output load up to the
model's ``max_capacitance``, because they are written with every output at
that load. The register port's read data flops read their own output nets,
so at the 10 fF of the block's constraints the setup of ``csr_req``,
``csr_write`` and ``csr_addr`` is a little shorter than at the model's
loads. On the layout of release 1.3 the difference was up to 2.9 ps at SS.
It was not measured on this layout.

``make check-models`` times the flat netlist with the SPEF, and each model in
an instance of the block, at SS and at FF, under the model's boundary: no
input driver, the derates and the exceptions, zero delay at every port and
no uncertainty, with the outputs at 10 fF for the clock-to-output and at the
model's ``max_capacitance`` for the input checks. It compares the setup and
hold time of every input and the early and late clock-to-output of every
output, by interface, and a port passes when the two views agree within 2 ps
or 2% of the flat figure, whichever is larger. Each figure counts from the
edge at the block's clock pin. The table gives the flat figure of the worst
port of each group, which is the largest, except for an early
clock-to-output, where it is the least.

.. list-table:: Model check of ``make handoff``, flat figures in ps, SS / FF
   :header-rows: 1

   * - Group
     - Ports
     - Setup time, or late clock-to-output
     - Hold time, or early clock-to-output
     - Largest difference, model to flat
   * - ``sched_*`` inputs
     - 48
     - 110.9 / 38.0
     - 172.0 / 114.2
     - 0.1 / 0.1
   * - ``sched_ready``
     - 1
     - 602.6 / 320.3
     - 461.8 / 257.0
     - 0.8 / 0.4
   * - ``box_*``
     - 847
     - 671.7 / 363.8
     - 336.9 / 197.0
     - 1.0 / 0.9
   * - ``tri_*``
     - 1,183
     - 606.0 / 327.0
     - 335.9 / 194.1
     - 1.0 / 0.8
   * - ``axi_*`` inputs
     - 519
     - 45.7 / 29.6
     - 187.2 / 112.8
     - 0.1 / 0.1
   * - ``axi_*`` outputs
     - 53
     - 530.3 / 302.2
     - 352.2 / 206.0
     - 0.9 / 0.6
   * - ``csr_*`` inputs
     - 16
     - 494.8 / 223.5
     - 40.9 / 32.9
     - 0.6 / 0.2
   * - ``csr_ack``, ``csr_rdata``
     - 33
     - 485.0 / 231.7
     - 219.7 / 120.5
     - 0.7 / 0.3
   * - ``scan_in`` in ``func``
     - 17
     - 1.1 / -5.2
     - 192.0 / 121.2
     - 0.0 / 0.0
   * - ``scan_out`` in ``func``
     - 17
     - 519.2 / 282.9
     - 351.7 / 182.6
     - 0.8 / 0.3

Every port passes at both corners. The largest difference is 1.0 ps, on the
early clock-to-output of ``box_meta[7]`` and ``tri_vertex[910]`` at SS,
against a tolerance of 6.7 ps. The 47 ports without an arc are left out of the counts: the 13
constant AXI outputs and the 34 inputs that the block does not read (see
`Pins, layers and blockages`_).

The models carry a recovery and a removal arc on ``rst_n`` (against ``clk``)
and on ``csr_rst_n`` (against ``csr_clk``), from the asynchronous clears of
the two port-hold flops. The block's own constraints replace both arcs. A
reset is released through two flops, so its removal is not checked, and its
recovery is bounded by a maximum delay of one core period (833 ps) from the
pin to the clears. The block's own share of that bound is the period less
the worst recovery slack of the four clears at SS in sign-off's timing, and
the top level gets the rest, rounded down to 5 ps. In the record run of
``nfu_dense`` the block takes 4.3 ps on ``rst_n`` and 3.9 ps on
``csr_rst_n``, which leaves the top level 825 ps (runs record "Derivative in
a denser outline"). Release 1.3 used 49.8 ps and left the top level 780 ps.
Give the reset nets at the top level the same two
exceptions (``set_false_path -hold`` to the reset pins, and the top level's
maximum delay from the reset's source to each pin), in place of the models'
arcs. The model check does not compare these arcs. The scan enable has no
arc, because it is held at 0 in the functional mode, and the models have no
shift mode. Time shift with the flat netlist and
``constraints/nfu_shift.sdc``.

Clocks
------

``clk`` and ``csr_clk`` enter at the centre of the south edge on M5, at
x = 65.196 and 67.212 um. ``clk`` joins the GPU's shared clock spine. The
block's tree has an insertion delay of at most 350 ps to every flop and
macro clock pin, which matches its neighbours on the spine, with at most
80 ps of skew.

The memory clock branch is tapped at the ``clk`` port, ahead of the root
buffer, through a ``BUFx12`` of its own, and the tree stage pads it with
three more (``5_cts.rpt``). The port thus drives two buffers, and its
capacitance in the models is 15.7 fF at SS and 16.2 fF at FF. Size the spine's
driver for that load.

``make handoff`` times the routed layout at SS and FF on the hand-off SPEF,
checks these bounds, and writes the latency table (``nfu_clock_latency.csv``,
columns ``pin``, ``clock``, ``ss_latency_ps`` and ``ff_latency_ps``, after
one comment line). Its latency is the midpoint of the early and the late
arrival from the clock port, which takes the derates out, as the port budgets
do. The table holds 9,049 pins. The 40 clock pins of the spare flops are
tied low, reached by no clock, and not in the table.

.. list-table:: Clock report of ``make handoff``
   :header-rows: 1

   * - Quantity
     - SS
     - FF
   * - ``clk`` arrival with the derates, earliest to latest
     - 230.7 to 300.4 ps
     - 132.7 to 174.6 ps
   * - ``clk`` skew over every flop and memory, midpoints
     - 31.9 ps
     - 19.0 ps
   * - ``clk`` port registers (3,365), worst from the mean
     - -16.6 ps
     - -11.6 ps
   * - ``csr_clk`` arrival with the derates, earliest to latest
     - 100.8 to 124.1 ps
     - 58.5 to 72.8 ps
   * - ``csr_clk`` skew, midpoints
     - 6.8 ps
     - 5.4 ps
   * - ``csr_clk`` port registers (58), worst from the mean
     - -4.7 ps
     - -3.4 ps

.. list-table:: Clock latency, midpoint (ps), from ``views/nfu_clock_latency.csv``
   :header-rows: 1

   * - Pins
     - Count
     - SS, least to most
     - SS, mean
     - FF, least to most
     - FF, mean
   * - ``clk``, flops
     - 8,968
     - 251.4 to 279.5
     - 268.5
     - 143.7 to 162.7
     - 156.2
   * - ``clk``, memory clock pins
     - 9
     - 247.6 to 261.9
     - 253.9
     - 144.7 to 157.5
     - 150.5
   * - ``csr_clk``, flops
     - 72
     - 109.3 to 116.1
     - 113.9
     - 63.1 to 68.5
     - 66.5

The memory clock pins are clocked ahead of the flops on purpose, to give the
memories' inputs their hold time ("Arnica-NFU specification", section
"Clocks"). Their mean leads the mean flop arrival by 14.6 ps at SS and
5.7 ps at FF.

The port budgets count from the mean arrival at the block's flops of each
clock, which is 268.5 ps at SS and 156.2 ps at FF for ``clk``, and 113.9 ps
and 66.5 ps for ``csr_clk``. The comment in the standalone SDC averages the
memory clock pins in too, and gives the same four figures. The standalone
SDC gives its delays against the clock alone, so add the mean where you time
the block from its clock port. Balance your spine so that the registers on
the other side of each interface see the same mean. The block holds its own
port registers within 35 ps of the mean.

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
The budgets are those of releases 1.1 to 1.3, in picoseconds. Each leaves
the block its clock's period less the budget and the 27 ps of setup
uncertainty. The AXI inputs leave the least inside. Sign-off times every
interface in the functional mode at SS, TT and FF, with a ``BUFx4`` driver
on every input and 10 fF on every output. For its setup and hold slacks see
runs record "Derivative in a denser outline".

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget
     - Left inside
   * - ``sched_*`` inputs, ``sched_ready``
     - west
     - ``clk``
     - 400 ps
     - 406 ps
   * - ``box_*``
     - east
     - ``clk``
     - 320 ps
     - 486 ps
   * - ``tri_*``
     - east
     - ``clk``
     - 355 ps
     - 451 ps
   * - ``axi_*`` inputs and outputs
     - north
     - ``clk``
     - 480 ps
     - 326 ps
   * - ``csr_*`` inputs, ``csr_ack``, ``csr_rdata``
     - south
     - ``csr_clk``
     - 2.0 ns
     - 1,973 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - south
     - ``clk``, ``csr_clk`` (chain 16)
     - 400 ps
     - 406 ps (chain 16: 3,573 ps)
   * - ``rst_n``, ``csr_rst_n`` (recovery)
     - south
     - ``clk``, ``csr_clk``
     - 833 ps to the port holds, shared with the block
     - the block's share (see `Timing models`_)

Removal at the port-hold flops is not checked, because the resets are
asynchronous and their hold check is dropped. In the shift mode both clocks
run at 10 ns, and every port has a budget of 3.0 ns against its own clock:
the core ports and chains 0 to 15 against ``clk``, and the register port and
chain 16 against ``csr_clk``. Placement gives every port that meets other
logic a buffer of its own. The 13 bits of ``axi_arlen``, ``axi_arsize`` and
``axi_arburst`` are constant and have no arc.

Pins, layers and blockages
--------------------------

Each edge keeps the layers of release 1.3, and the pins of each interface
stand where its logic is. The spans below are the pin rectangles' extents
along each edge, in um from the block's origin, read from ``views/nfu.lef``.
The abstract check of ``make handoff`` holds them equal to the DEF and the
GDS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span along the edge (um)
     - Layers and pins
   * - West
     - ``sched_*``
     - y = 17.760 to 76.872 (0.10 to 0.45 of the edge)
     - M4 40, M6 15
   * - East
     - ``tri_*``
     - y = 1.776 to 77.400 (0.01 to 0.45)
     - M4 635, M6 548
   * - East
     - ``box_*``
     - y = 77.440 to 132.448 (0.45 to 0.77)
     - M4 482, M6 365
   * - North
     - ``axi_ar*`` (66), then ``axi_rdata[255:0]``, then ``axi_rid``,
       ``axi_rlast``, ``axi_rready``, ``axi_rresp`` and ``axi_rvalid`` (9)
     - x = 8.880 to 42.784, over channel A (17.800 to 33.800) and 9 um
       on each side of it
     - M5 227, M7 104
   * - North
     - ``axi_rdata[511:256]``
     - x = 58.512 to 92.424, over channel B (67.456 to 83.456) and 9 um
       on each side of it
     - M5 176, M7 80
   * - South
     - ``csr_*`` and ``csr_rst_n``, then ``clk``, ``csr_clk``, ``rst_n``,
       ``scan_en``, ``scan_in`` and ``scan_out``
     - x = 5.664 to 60.600, then 65.196, 67.212 and 72.300, then 73.824 to
       126.360
     - M5 114

The top 39.5 um of the east edge, beside the data macro D3, holds no pin,
and neither does the north edge east of x = 92.424 um, over D3 and the strip
beside it. The channels are the 16 um gaps between the data macros, which
stand against the north edge.

The east and west edges are 25.9 um shorter than in release 1.3, and the
north and south edges 19.9 um. The testers' pin rows must line up with the
east spans, now with the triangle pins below the box pins, over 130.7 um
that hold 15.4 to 15.6 pins per um. The L1's pin rows must line up with the
two north groups, with the AR controls at the west end of the first and the
R controls at its east end. At this density a row that is offset from the
block's pins needs a routing channel of its own between the two.

Each pin is a rectangle at the outline, 24 by 84 nm on M4 and M5 and 32 by
70 nm on M6 and M7. The closest pins stand 96 nm apart on M4 and M5 and 128
nm on M6 and M7, on the east and north edges. The block routes signals on M2
to M7, and its grid uses every layer from the M1 rails to the M9 mesh, so
the abstract obstructs the whole outline on M1 to M9. Route no top-level
signal over the block, and run no top-level M8 or M9 grid across it. The
block's M2 and M3 reach within 31 and 36 nm of the outline, so leave a
placement halo of at least 1 um around it. The 34 inputs that the block does
not read (``sched_addr[5:0]``, ``axi_rlast``, ``axi_rresp[0]``,
``csr_addr[1:0]`` and ``csr_wdata[31:8]``) have a pin with metal but no wire
inside, so you may tie them or leave them open. The abstract carries no
antenna data, because the kit has no antenna rules.

The block holds cells of three threshold flavours, LVT, SLVT and RVT, and
the abstract also obstructs the whole outline on the implant layers of all
three (``LVTN``, ``LVTP``, ``SLVTN``, ``SLVTP``, ``RVTN`` and ``RVTP``). In
the GDS the LVT and SLVT cells draw their threshold layers, and the RVT
cells draw none, as in the kit's own cell layouts.

Supplies and bumps
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its
grid runs from M1 and M2 rails through M5, M6 and M7 straps to an M8 and M9
mesh. The abstract gives the M9 straps, 1.6 um wide, as the supply pins (23
of ``VDD`` and 24 of ``VSS``), and the top level connects its bumps or its
own grid to them.

The block's drop analysis assumes bumps of 16 um on M9, 50 um apart on each
rail, with the two rails interleaved on a lattice of 25 um. ``VDD`` takes
the lattice points where both indices are even and ``VSS`` those where both
are odd. The lattice takes as many columns and rows as the die holds with a
full pad on it, and it is centred on the die. On this die that is 5 columns
and 7 rows, so ``VDD`` has the outer points with 12 bumps and ``VSS`` has 6.
Their centres, in um from the block's origin, are these:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - x
     - y
   * - ``VDD``
     - 12
     - 16.204, 66.204, 116.204
     - 10.995, 60.995, 110.995, 160.995
   * - ``VSS``
     - 6
     - 41.204, 91.204
     - 35.995, 85.995, 135.995

``make bumps`` writes the feed points of these bumps to
``build/nfu_dense/power_sources.toml``, 15 points under each pad along the
three M9 straps of its rail there, 180 on ``VDD`` and 90 on ``VSS``. The
sign-off configuration holds a copy of them, and the drop run takes the
bumps as ideal sources.

Your chip's bump grid must put its bumps at these places. Each rail's
pattern repeats every 50 um in x and y, so place the block with its origin
16.204 um west and 10.995 um south of a ``VDD`` bump of the chip, give or
take whole multiples of 50 um, and with ``VSS`` bumps on the odd points
between them. The block's width and height are not multiples of 50 um, so
copies at the block's own pitch do not all see this phase. Give each copy
bumps at these positions, or rerun the block's drop analysis with the bumps
that it gets, because M9 is thin and a bump feeds the mesh over its width.
The die is 24.5% smaller than in release 1.3, so the current per area is
higher and a missing bump costs more than it did there.

The static drop of the block is held within 2% of the supply on each rail
(12.6 mV), with 4 mW added to each of the four data macros and 1 mW to each
of the other five macros on top of their own models' power. The drops of the
two levels add at each cell in the block. Of sign-off's 5% for the supply,
the top level has the other 3% (18.9 mV), from the package down to the
block's M9 pins. For sign-off's drop on each rail and the block's power on
the sustained workload of the testbench see runs record "Derivative in a
denser outline". Sign-off's power counts the memories twice, because their
Liberty models draw power and sign-off adds the 21 mW that the
specification states for them. The activity comes from a zero-delay
simulation, so glitch power is left out.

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
     - 561 on chains 0, 2, 5, 8, 10 and 13, 560 on the others
     - inverting on the chains of 561, non-inverting on the others
   * - ``scan_in[16]``, ``scan_out[16]``
     - 1 chain on ``csr_clk``
     - 70
     - non-inverting
   * - ``scan_en``
     - 1 to shift, 0 in functional operation
     -
     -

The chains hold all 9,036 scan flops. The flow writes their order to
``build/nfu_dense/5_cts.chains``, and the placed-design check (``make
check-floorplan``) counts the same lengths on the placed design. Each scan
flop shifts through its inverted output, so a chain with an odd count
inverts. The polarities above were traced through the hand-off netlist along
that order. ``make scan-sim`` shifts a pattern through each chain of the
final netlist and reports its length and polarity.

In shift, run both clocks at 10 ns (100 MHz) and hold ``scan_en`` at 1.
``scan_en`` opens every working clock gate in shift. In capture a gated flop
loads only where its functional enable is 1, so pattern generation must
model the gates ("Arnica-NFU interface", section "Scan"). After scan, reset
both domains as at power-up.

Two kinds of flop stay off the chains. The four port-hold flops of the reset
synchronizers are off them, because the kit has no scan flop with an
asynchronous clear. The 40 spare flops are off them too, because their clocks
are tied low and a spare flop on a chain would hold its bit and break the
shift. Pattern generation must take the spare flops as flops that never
load, and your scan insertion must not stitch them.

Spare cells
-----------

Spare cells let the block be fixed later in metal alone, with every cell of
the base layout kept in place. They stand in 40 groups. Thirty-six stand on
a grid of 6 columns and 7 rows over the core, in grid cells of
21.71 x 24.18 um; the six grid cells over the data macros (G4_1, G4_3, G5_1,
G5_3, G6_1 and G6_3) have none. Each of these groups stands over three rows
near the centre of its grid cell and keeps 3 um clear of the macros' halos
and the channel blockages. The other four stand in the two data channels,
two in each on the channel's centre line (C0_0 and C0_1 in channel A, C1_0
and C1_1 in channel B), among the buffers at the memory pins ("Arnica-NFU
specification", section "Derivative in a denser outline"). Every placed
cell has a group within 16.4 um.

.. list-table:: Cells of one group, all LVT
   :header-rows: 1

   * - Kind
     - Masters
     - Per group
     - In all
   * - Inverters
     - ``INVx1``, ``INVx4``
     - 2, 1
     - 80, 40
   * - Buffers
     - ``BUFx2``
     - 1
     - 40
   * - Two-input gates
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 40 each
   * - Complex gates
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 40 each
   * - Exclusive gates
     - ``XOR2x2``
     - 1
     - 40
   * - Multiplexer
     - ``AO22x1``, since the kit has no MUX2
     - 1
     - 40
   * - Flops
     - ``SDFHx1``
     - 1
     - 40
   * - Clock gates
     - ``ICGx1``
     - 1
     - 40
   * - Tie cells
     - ``TIELOx1``
     - 2
     - 80

A group thus holds 12 spare cells and 2 tie cells, and the layout holds 560
cells of 66.5 um² in all. Each tie cell holds at most 14 inputs low. Every
input of a spare cell, clocks included, is tied low, and every output is
open. The cells are named ``spare_`` with their group, kind and index
(``spare_G0_0_aoi21_0``, ``spare_C0_1_flop_0``), and their tie nets
``spare_`` with the tie cell's name and ``_net``. They are fixed and marked
not to be touched, so the block's own repair, leakage recovery and fill keep
them in place and size.

``views/nfu_spare_cells.csv`` lists every spare cell, tie cells included,
with its group, kind, master, place (``x_um`` and ``y_um`` from the block's
origin), orientation and, for a used spare, the net that it drives
(``drives``). ``make spare-list`` generates it from the final
layout and checks it against the floorplan's list, and sign-off holds the
copy in ``views/`` to the one that it rebuilds. A fix in metal alone rewires
cells from this list on the block's own layout, and comes to you as a new
set of views with the same outline, pins and supply pins. Take every view of
such a fix together, because the timing models, the latency table and the
SPEF change with it.

The fix of release 2.1 uses three of them, all in group ``G0_1`` near the
cache control's request registers:

.. list-table:: Spare cells used by release 2.1
   :header-rows: 1

   * - Cell
     - Drives
     - Function
   * - ``spare_G0_1_aoi21_0``
     - ``eco_serial_taken``
     - ``SERIAL_MISS`` and a request accepted and undecided
   * - ``spare_G0_1_inv_1``
     - ``eco_serial_other_n``
     - the other terms of ``sched_ready``, inverted
   * - ``spare_G0_1_nor2_0``
     - ``eco_serial_ready_term``
     - the terms of ``sched_ready`` with the new hold

The other 557 stay tied and open as in release 2.0: 119 inverters, 40
buffers, 40 NAND2, 39 NOR2, 39 AOI21, 40 OAI21, 40 XOR2, 40 AO22, 40 flops
and 40 clock gates, with the 80 tie cells.

Your top-level flow must leave the spare cells alone:

* Keep every ``spare_*`` instance and tie net in the block's netlist. The
  outputs of the unused ones drive nothing, so a top-level sweep of unloaded
  logic would remove them, and the netlist would no longer match the GDS.
* The spare cells stand under the block's obstructions, so a fix of your
  own at the top level cannot use them. Use spare cells of your own level
  for that.
* The spare flops and clock gates have no RTL counterpart and drive
  nothing. Leave them out of the compared points when you check the top
  level's equivalence with its RTL.
* Leave the spare flops off your scan (see `Scan`_).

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
bit at 1, each request is decided before the next is accepted, misses cost
their whole L1 round trip each, and ``sched_ready`` stays 0 from the first
lookup that misses until the block has drained, so the scheduler must not
count on a request being taken while a miss is served. No request is served
under a miss, and once the requests accepted before the write have drained,
at most two reads, the lines of one triangle block, are outstanding. Hits keep their latency, and come at one node every four
cycles or one triangle block every five. A core reset keeps the bit. A
register reset clears it in the register at once and in the core when the
reset ends. Write 0x02 to return to normal operation.

Release 2.0 behaved the same except that one request offered two cycles
after a missing one, or two and four cycles after a triangle block whose
second line alone missed, was taken before the miss was known and could hit
or merge under it. ``ID`` reads 0x4E465531 in both releases, because it
names the block. To tell them apart, set the bit with the block idle and
offer two node requests to lines that hit, back to back: release 2.1
accepts the second four cycles after the first, and release 2.0 two cycles
after it. With the bit at 0 the two releases behave alike at every port.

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

* Sign-off: the figures that only sign-off gives (slacks, drop, power, DRC
  and LVS) are not in these notes. They are in runs records "Metal-only fix
  of release 2.1" and "Derivative in a denser outline", and the block is
  release 2.1 only when the release run of that record passes.
* DRC: sign-off's deck judges a sample of the layout's windows, the sample
  that sign-off takes. The deck's markers in the 14 rules that a stock block
  of the kit also breaks are accepted, as for every ASAP7 block. The deck
  does not check the minimum width of the threshold layers, which ``make
  vt-mix`` checks along the rows of the layout.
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
* The effect of the register port's output load on its input setup was not
  measured on this layout (see `Timing models`_).
* The chain polarities in `Scan`_ were traced through the hand-off netlist.
  The scan shift simulation was not run for these notes.
* The drop analysis takes the bumps as ideal sources, and the power is that
  of SS on the testbench's workload.
* The spare cells carry no function until a fix uses them, and no test
  exercises them. The scan shift simulation checks only that their inputs
  are tied.
* The block was not timed flat inside a top level, because no top level is
  part of this repository.
