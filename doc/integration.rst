Arnica-NFU integration notes
============================

Arnica-NFU is delivered as one flat ASAP7 hard macro, closed at 833 ps (1.2
GHz) at SS, 0.63 V and 100 C. The GPU places 96 copies, each between the
traversal scheduler (west), the box and triangle testers (east) and the L1
(north). Its ports and registers are specified in "Arnica-NFU interface",
and its structure and margins in "Arnica-NFU specification". These notes
tell you how to place, connect, time and power the block at the top level.

The block as delivered now is release 2.2, built as the level
``nfu_dense``, in the outline of releases 1.0 to 1.3 (152.334 x 197.910 um).
It has the function of release 2.1, in which ``CONFIG.SERIAL_MISS`` at 1
accepts no request while an earlier one is undecided, with one fix in the
register port: after a register reset, an access that the register domain
answers alone is acknowledged only once the reload of ``CONFIG`` has
reached the core (see `Register port`_). The layout is built again from
synthesis (runs record "Outline of the requirements restored"). The denser
outline of releases 2.0 and 2.1 (commits efff314 and d8a6838) is no longer
built. Release 1.3 (commit beec76b) has its own notes at that commit.

.. list-table:: What changes for you in release 2.2 against release 2.1
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - Outline
     - 132.408 x 171.990 um (22,772.9 um²)
     - 152.334 x 197.910 um (30,148.4 um²)
   * - East pins
     - ``tri_*`` over 0.01 to 0.45 and ``box_*`` over 0.45 to 0.77 of a
       172.0 um edge
     - The same shares of a 197.9 um edge
   * - North pins
     - AXI controls with ``axi_rdata[255:0]`` over channel A,
       ``axi_rdata[511:256]`` over channel B
     - AXI controls at the north-west corner (0.01 to 0.13 of the edge),
       each half of ``axi_rdata`` over its channel and 9 um beyond each side
   * - West and south pins
     - ``sched_*`` over 0.10 to 0.45 of the west edge
     - ``sched_*`` over 0.30 to 0.70, and the south pins at the same shares
       of a longer edge
   * - Bumps
     - 12 ``VDD``, 6 ``VSS``
     - 12 ``VDD``, 12 ``VSS`` (see `Supplies and bumps`_)
   * - Supply pins on M9
     - 23 ``VDD``, 24 ``VSS``
     - 27 ``VDD``, 28 ``VSS``
   * - ``clk`` pin capacitance, SS and FF
     - 15.7 and 16.2 fF
     - 11.1 and 11.5 fF
   * - Spare cells
     - 560 in 40 groups, 3 of them used by the fix of release 2.1
     - 700 in 50 groups, none used (see `Spare cells`_)
   * - First access after a register reset
     - An access that the register domain answers alone is acknowledged
       within 2 ``csr_clk`` cycles, while the reload of ``CONFIG`` may
       still be crossing to the core
     - The same access is acknowledged only once the reload has reached
       the core, by the later of its own bound and 20 ``csr_clk`` cycles
       after ``csr_rst_n`` rises, and only while ``clk`` runs
   * - Top level's share of the reset bound (see `Timing models`_)
     - 825 ps
     - 755 ps
   * - Views
     - Those of release 2.1
     - Every view is new

With ``CONFIG.SERIAL_MISS`` at 1 the two releases behave alike, and the
clocks, modes, memories and port budgets are the same.

.. list-table:: What changes against release 1.3
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.2
   * - Outline, bumps, supply pins, south pins
     - 152.334 x 197.910 um, 12 bumps a rail, 27 ``VDD`` and 28 ``VSS``
       pins
     - The same, in the same places
   * - West pins and AXI control pins
     - ``sched_*`` over 0.30 to 0.70 of the west edge, the AXI controls
       over 0.01 to 0.13 of the north edge
     - The same spans, but 12 of the 55 ``sched_*`` pins and 37 of the 75
       control pins stand on other tracks or layers
   * - East pins
     - ``box_*`` over 0.01 to 0.42 of the edge, ``tri_*`` over 0.42 to
       0.99
     - ``tri_*`` over 0.01 to 0.45, ``box_*`` over 0.45 to 0.77, none on
       the top 45.5 um
   * - North pins
     - ``axi_rdata`` in one run over 0.14 to 0.87 of the edge
     - Each half of ``axi_rdata`` over its channel and 9 um beyond each
       side
   * - ``clk`` pin capacitance, SS
     - 9.6 fF
     - 11.1 fF, with the memory clock branch tapped at the port
   * - Spare cells
     - none
     - 700 in 50 groups
   * - ``CONFIG.SERIAL_MISS`` at 1
     - A request offered two cycles after a missing one, or two and four
       cycles after a triangle block whose second line alone missed, can be
       taken before the miss is known and hit or merge under it
     - Each request is decided before the next is accepted, so no request
       is served under a miss
   * - First access after a register reset
     - As in release 2.1
     - As above
   * - Top level's share of the reset bound
     - 780 ps
     - 755 ps

The abstract is therefore not pin-compatible with that of release 1.3, and
a top level that placed release 1.3 must connect the east, north and west
pins again (design review R70). The clocks, modes, memories and port
budgets are those of release 1.3.

The figures of these notes come from ``make handoff`` on the layout of
release 2.2 in ``build/nfu_dense``, from the flow's reports and from
``make spare-list`` and ``make bumps`` on the same layout, and from the
views in ``views/``. The slacks, the drop and the power are sign-off's own,
from the record run of release 2.2 (runs record "Outline of the requirements
restored").

Instantiating the block
-----------------------

The cell is ``nfu`` in every view, with the port names of the RTL and buses
as vectors (``sched_addr[39:0]``). The outline is 152.334 x 197.910 um
(30,148.4 um²), with the origin at the lower left corner. Place it in R0,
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
     - ``nfu.gds`` (99 MB)
     - no
     - Merge into the top-level layout
   * - LEF abstract
     - ``nfu.lef``
     - yes
     - Outline, pins and obstructions for placement and routing
   * - Liberty, SS and FF
     - ``nfu_ss.lib``, ``nfu_ff.lib`` (7.2 and 7.6 MB)
     - yes
     - Top-level timing at the slow and fast corners
   * - Routed netlist
     - ``nfu.v`` (10.7 MB)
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

On the layout of release 2.2 every one of these checks passes.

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
all, so the layout has 637 working gates and the 50 spare gates of
`Spare cells`_. A gate is clocked ahead of its flops, by its own delay and
the buffers below it, and an input that reaches a gate's enable loses that
lead from its share of the cycle. The clock report of ``make handoff``
counts 59 gates on port paths. The models carry these enable checks in the
setup and hold arcs of the inputs. The hand-off checks do not give the lead
of each gate. Sign-off's timing checks each enable with the rest of its port
path.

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
     - 115.5 / 62.2
     - 178.4 / 108.9
     - 0.2 / 0.1
   * - ``sched_ready``
     - 1
     - 536.8 / 294.2
     - 424.2 / 233.3
     - 0.4 / 0.2
   * - ``box_*``
     - 847
     - 652.6 / 359.4
     - 333.6 / 191.4
     - 1.1 / 0.7
   * - ``tri_*``
     - 1,183
     - 632.9 / 338.8
     - 334.2 / 191.3
     - 1.3 / 0.8
   * - ``axi_*`` inputs
     - 519
     - 48.6 / 34.2
     - 169.8 / 106.5
     - 0.1 / 0.6
   * - ``axi_*`` outputs
     - 53
     - 522.6 / 285.9
     - 356.1 / 199.0
     - 1.2 / 0.9
   * - ``csr_*`` inputs
     - 16
     - 579.2 / 268.0
     - 24.9 / 23.1
     - 0.5 / 0.2
   * - ``csr_ack``, ``csr_rdata``
     - 33
     - 365.1 / 182.0
     - 198.0 / 107.3
     - 0.5 / 0.2
   * - ``scan_in`` in ``func``
     - 17
     - 17.9 / 3.8
     - 190.6 / 117.8
     - 0.1 / 0.1
   * - ``scan_out`` in ``func``
     - 17
     - 570.9 / 320.0
     - 308.5 / 159.0
     - 0.6 / 0.7

Every port passes at both corners. The largest difference is 1.3 ps, on the
late clock-to-output of ``tri_vertex[1081]`` at SS, against a tolerance of
12.7 ps. The 47 ports without an arc are left out of the counts: the 13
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
release 2.2 the block takes 73.8 ps on ``rst_n`` and 5.2 ps on
``csr_rst_n``, which leaves the top level 755 ps. Give the reset nets at the
top level the same two exceptions (``set_false_path -hold`` to the reset
pins, and the top level's maximum delay from the reset's source to each
pin), in place of the models' arcs. The model check does not compare these
arcs. The scan enable has no arc, because it is held at 0 in the functional
mode, and the models have no shift mode. Time shift with the flat netlist
and ``constraints/nfu_shift.sdc``.

Clocks
------

``clk`` and ``csr_clk`` enter at the centre of the south edge on M5, at
x = 75.180 and 77.148 um. ``clk`` joins the GPU's shared clock spine. The
block's tree has an insertion delay of at most 350 ps to every flop and
macro clock pin, which matches its neighbours on the spine, with at most
80 ps of skew.

The memory clock branch is tapped at the ``clk`` port, ahead of the root
buffer, through a ``BUFx12`` of its own, and the tree stage pads it with
two more (``5_cts.rpt``). The port thus drives two buffers, and its
capacitance in the models is 11.1 fF at SS and 11.5 fF at FF. Size the
spine's driver for that load.

``make handoff`` times the routed layout at SS and FF on the hand-off SPEF,
checks these bounds, and writes the latency table (``nfu_clock_latency.csv``,
columns ``pin``, ``clock``, ``ss_latency_ps`` and ``ff_latency_ps``, after
one comment line). Its latency is the midpoint of the early and the late
arrival from the clock port, which takes the derates out, as the port budgets
do. The table holds 9,049 pins. The clock pins of the 50 spare flops and 50
spare clock gates are tied low, reached by no clock, and not in the table.

.. list-table:: Clock report of ``make handoff``
   :header-rows: 1

   * - Quantity
     - SS
     - FF
   * - ``clk`` arrival with the derates, earliest to latest
     - 216.2 to 296.3 ps
     - 127.9 to 169.7 ps
   * - ``clk`` skew over every flop and memory, midpoints
     - 43.9 ps
     - 22.8 ps
   * - ``clk`` port registers (3,358), worst from the mean
     - +13.3 ps
     - +8.1 ps
   * - ``csr_clk`` arrival with the derates, earliest to latest
     - 88.9 to 111.1 ps
     - 51.4 to 65.7 ps
   * - ``csr_clk`` skew, midpoints
     - 6.3 ps
     - 5.4 ps
   * - ``csr_clk`` port registers (58), worst from the mean
     - -4.3 ps
     - -3.0 ps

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
     - 249.0 to 274.1
     - 260.7
     - 141.8 to 158.8
     - 150.7
   * - ``clk``, memory clock pins
     - 9
     - 230.1 to 236.4
     - 232.3
     - 136.0 to 141.8
     - 138.0
   * - ``csr_clk``, flops
     - 72
     - 97.0 to 103.3
     - 101.4
     - 55.8 to 61.2
     - 58.8

The memory clock pins are clocked ahead of the flops on purpose, to give the
memories' inputs their hold time ("Arnica-NFU specification", section
"Clocks"). Their mean leads the mean flop arrival by 28.4 ps at SS and
12.7 ps at FF.

The port budgets count from the mean arrival at the block's flops of each
clock, which is 260.7 ps at SS and 150.7 ps at FF for ``clk``, and 101.4 ps
and 58.8 ps for ``csr_clk``. The comment in the standalone SDC averages the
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
The budgets are those of every release since 1.1, in picoseconds. Each
leaves the block its clock's period less the budget and the 27 ps of setup
uncertainty. The AXI inputs leave the least inside. Sign-off times every
interface in the functional mode at SS, TT and FF, with a ``BUFx4`` driver
on every input and 10 fF on every output. The second table below gives the
worst slack of each interface in the record run of release 2.2, read from
sign-off's timing of every endpoint.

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

.. list-table:: Worst slack of each interface, record run of release 2.2 (ps)
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at FF
   * - ``sched_*`` inputs
     - +28.6
     - +14.9
   * - ``sched_ready``
     - +122.4
     - +95.4
   * - ``box_*``
     - +86.6
     - +53.4
   * - ``tri_*``
     - +71.3
     - +53.3
   * - ``axi_*`` inputs
     - +8.3
     - +20.3
   * - ``axi_*`` outputs
     - +56.5
     - +61.0
   * - ``csr_*`` inputs
     - +1,298.4
     - +17.5
   * - ``csr_ack``, ``csr_rdata``
     - +1,698.7
     - +51.8
   * - ``scan_in`` in ``func``
     - +185.6
     - +13.2
   * - ``scan_out`` in ``func``
     - +88.3
     - +61.9

The whole block has +8.3 ps of setup at SS, on ``axi_rvalid`` into a miss
entry, and +3.8 ps of hold at FF, on a path inside it into the park
memory's write data.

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
     - y = 60.096 to 137.832 (0.30 to 0.70 of the edge)
     - M4 40, M6 15
   * - East
     - ``tri_*``
     - y = 2.016 to 89.064 (0.01 to 0.45)
     - M4 687, M6 496
   * - East
     - ``box_*``
     - y = 89.088 to 152.416 (0.45 to 0.77)
     - M4 501, M6 346
   * - North
     - ``axi_ar*`` (66), ``axi_rid``, ``axi_rlast``, ``axi_rready``,
       ``axi_rresp`` and ``axi_rvalid`` (9)
     - x = 1.664 to 19.704 (0.01 to 0.13)
     - M5 51, M7 24
   * - North
     - ``axi_rdata[255:0]``
     - x = 30.384 to 68.232, over channel A (39.292 to 59.292) and 9 um
       on each side of it
     - M5 178, M7 78
   * - North
     - ``axi_rdata[511:256]``
     - x = 84.032 to 121.896, over channel B (92.948 to 112.948) and 9 um
       on each side of it
     - M5 176, M7 80
   * - South
     - ``csr_*`` and ``csr_rst_n``, then ``clk``, ``csr_clk``, ``rst_n``,
       ``scan_en``, ``scan_in`` and ``scan_out``
     - x = 6.528 to 69.672, then 75.180, 77.148 and 83.196, then 84.960 to
       145.368
     - M5 114

The top 45.5 um of the east edge, beside the data macro D3, holds no pin,
and neither does the north edge east of x = 121.896 um, over D3 and the
strip beside it. The channels are the 20 um gaps between the data macros,
which stand against the north edge. The testers' pin rows must line up with
the east spans, with the triangle pins below the box pins, over 150.4 um
that hold 13.4 to 13.6 pins per um. The L1's pin rows must line up with the
three north groups: the AR and R controls at the north-west corner and each
half of the read data over its channel. At this density a row that is
offset from the block's pins needs a routing channel of its own between the
two.

Each pin is a rectangle at the outline, 24 by 84 nm on M4 and M5 and 32 by
70 nm on M6 and M7. The closest pins stand 96 nm apart on M4, 144 nm on M5
and 128 nm on M6 and M7, on the east and north edges. The block routes
signals on M2 to M7, and its grid uses every layer from the M1 rails to the
M9 mesh, so the abstract obstructs the whole outline on M1 to M9. Route no
top-level signal over the block, and run no top-level M8 or M9 grid across
it. The block's M2 and M3 reach within 31 and 36 nm of the outline, so leave
a placement halo of at least 1 um around it. The 34 inputs that the block
does not read (``sched_addr[5:0]``, ``axi_rlast``, ``axi_rresp[0]``,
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
mesh. The abstract gives the M9 straps, 1.6 um wide, as the supply pins (27
of ``VDD`` and 28 of ``VSS``), and the top level connects its bumps or its
own grid to them.

The block's drop analysis assumes bumps of 16 um on M9, 50 um apart on each
rail, with the two rails interleaved on a lattice of 25 um. ``VDD`` takes
the lattice points where both indices are even and ``VSS`` those where both
are odd. The lattice takes as many columns and rows as the die holds with a
full pad on it, and it is centred on the die. On this die that is 6 columns
and 8 rows, so each rail has 12 bumps. They stand where those of release
1.3 stand. Their centres, in um from the block's origin, are these:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - x
     - y
   * - ``VDD``
     - 12
     - 13.667, 63.667, 113.667
     - 11.455, 61.455, 111.455, 161.455
   * - ``VSS``
     - 12
     - 38.667, 88.667, 138.667
     - 36.455, 86.455, 136.455, 186.455

``make bumps`` writes the feed points of these bumps to
``build/nfu_dense/power_sources.toml``, 15 points under each pad along the
three M9 straps of its rail there, 180 on each rail. The sign-off
configuration holds a copy of them, and the drop run takes the bumps as
ideal sources.

Your chip's bump grid must put its bumps at these places. Each rail's
pattern repeats every 50 um in x and y, so place the block with its origin
13.667 um west and 11.455 um south of a ``VDD`` bump of the chip, give or
take whole multiples of 50 um, and with ``VSS`` bumps on the odd points
between them. The block's width and height are not multiples of 50 um, so
copies at the block's own pitch do not all see this phase. Give each copy
bumps at these positions, or rerun the block's drop analysis with the bumps
that it gets, because M9 is thin and a bump feeds the mesh over its width.

The static drop of the block is held within 2% of the supply on each rail
(12.6 mV), with 4 mW added to each of the four data macros and 1 mW to each
of the other five macros on top of their own models' power. The drops of the
two levels add at each cell in the block. Of sign-off's 5% for the supply,
the top level has the other 3% (18.9 mV), from the package down to the
block's M9 pins. In the record run of release 2.2 sign-off's drop check
reads 1.67% (10.5 mV) on ``VDD`` and 1.22% (7.7 mV) on ``VSS``, both at a
tag macro, and its power check reads 71.46 mW on the sustained workload of
the testbench at SS, 16.30 mW of it in the standard cells. Sign-off's power
counts the memories twice, because their Liberty models draw power and
sign-off adds the 21 mW that the specification states for them. The activity
comes from a zero-delay simulation, so glitch power is left out.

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
inverts. In the record run of release 2.2, ``make
scan-sim`` shifted a pattern through each chain of the final netlist with
no bit wrong and found the lengths and polarities above.

In shift, run both clocks at 10 ns (100 MHz) and hold ``scan_en`` at 1.
``scan_en`` opens every working clock gate in shift. In capture a gated flop
loads only where its functional enable is 1, so pattern generation must
model the gates ("Arnica-NFU interface", section "Scan"). After scan, reset
both domains as at power-up.

Two kinds of flop stay off the chains. The four port-hold flops of the reset
synchronizers are off them, because the kit has no scan flop with an
asynchronous clear. The 50 spare flops are off them too, because their
clocks are tied low and a spare flop on a chain would hold its bit and break
the shift. Pattern generation must take the spare flops as flops that never
load, and your scan insertion must not stitch them.

Spare cells
-----------

Spare cells let the block be fixed later in metal alone, with every cell of
the base layout kept in place. They stand in 50 groups. Forty-six stand on a
grid of 6 columns and 8 rows over the core, in grid cells of
25.03 x 24.40 um; the two grid cells over the data macros D1 and D2 (G5_2
and G5_3) have none. Each of these groups stands over three rows near the
centre of its grid cell and keeps 3 um clear of the macros' halos and the
channel blockages. The other four stand in the blocked parts of the two data
channels, two in each on the channel's centre line (C0_0 and C0_1 in channel
A, C1_0 and C1_1 in channel B), among the buffers at the memory pins
("Arnica-NFU specification", section "Spare cells"). Every placed cell has a
group within 17.5 um.

.. list-table:: Cells of one group, all LVT
   :header-rows: 1

   * - Kind
     - Masters
     - Per group
     - In all
   * - Inverters
     - ``INVx1``, ``INVx4``
     - 2, 1
     - 100, 50
   * - Buffers
     - ``BUFx2``
     - 1
     - 50
   * - Two-input gates
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 50 each
   * - Complex gates
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 50 each
   * - Exclusive gates
     - ``XOR2x2``
     - 1
     - 50
   * - Multiplexer
     - ``AO22x1``, since the kit has no MUX2
     - 1
     - 50
   * - Flops
     - ``SDFHx1``
     - 1
     - 50
   * - Clock gates
     - ``ICGx1``
     - 1
     - 50
   * - Tie cells
     - ``TIELOx1``
     - 2
     - 100

A group thus holds 12 spare cells and 2 tie cells, and the layout holds 700
cells of 83.1 um² in all, 1.32% of its 53,188 placed cells. Each tie cell
holds at most 14 inputs low. Every input of a spare cell, clocks included,
is tied low, and every output is open. The cells are named ``spare_`` with
their group, kind and index (``spare_G0_0_aoi21_0``, ``spare_C0_1_flop_0``),
and their tie nets ``spare_`` with the tie cell's name and ``_net``. They are
fixed and marked not to be touched, so the block's own repair, leakage
recovery and fill keep them in place and size. No spare cell is used in
release 2.2.

``views/nfu_spare_cells.csv`` lists every spare cell, tie cells included,
with its group, kind, master, place (``x_um`` and ``y_um`` from the block's
origin), orientation and, for a used spare, the net that it drives
(``drives``). ``make spare-list`` generates it from the final layout and
checks it against the floorplan's list, and sign-off holds the copy in
``views/`` to the one that it rebuilds. A fix in metal alone rewires cells
from this list on the block's own layout, and comes to you as a new set of
views with the same outline, pins and supply pins. Take every view of such
a fix together, because the timing models, the latency table and the SPEF
change with it.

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

After a register reset, ``CONFIG`` returns to its reset value, and the
register domain sends it to the core's copy before it serves any access.
Every access, including a read of ``ID`` or ``CONFIG`` that the register
domain answers alone, is acknowledged only once that reload has reached the
core, by the later of its own bound and 20 ``csr_clk`` cycles after
``csr_rst_n`` rises. The reload needs ``clk``, so keep ``clk`` running
while you use the register port (design review R67). Every request
accepted after that ``csr_ack`` therefore follows the reset value of
``CONFIG``, ``ARCACHE``, ``ARPROT`` and ``SERIAL_MISS`` included. You can
use the first access after a register reset to wait for this.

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
at most two reads, the lines of one triangle block, are outstanding. Hits
keep their latency, and come at one node every four cycles or one triangle
block every five. A core reset keeps the bit. A register reset clears it in
the register at once and in the core when the reset ends. Write 0x02 to
return to normal operation.

``ID`` reads 0x4E465531 in every release, because it names the block. You
can tell the releases of ``nfu_dense`` apart by their behaviour:

* Set the bit with the block idle and offer two node requests to lines that
  hit, back to back. Releases 2.1 and 2.2 accept the second four cycles
  after the first, and release 2.0 two cycles after it, because release 2.0
  takes a request offered two cycles after another before it knows whether
  the first missed.
* Set the bit, reset the register domain alone, read ``ID`` as soon as
  ``csr_rst_n`` rises, and offer node requests that hit, back to back, from
  the rise of ``csr_ack``. Release 2.2 accepts them two cycles apart.
  Release 2.1 acknowledges the read before the reload of ``CONFIG`` has
  reached the core, so for about seven core cycles after ``csr_ack`` it can
  still space them four cycles apart.

With the bit at 0 and no register reset, the three releases behave alike at
every port.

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

* Sign-off: the figures of these notes that only sign-off gives (slacks,
  drop and power) are those of the record run of release 2.2 (runs record
  "Outline of the requirements restored"), and the block is release 2.2
  only when the release run of that record passes.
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
* The scan shift simulation shifts one pattern through each chain and
  checks the shift alone. Capture is not simulated.
* The drop analysis takes the bumps as ideal sources, and the power is that
  of SS on the testbench's workload.
* The spare cells carry no function until a fix uses them, and no test
  exercises them. The scan shift simulation checks only that their inputs
  are tied.
* The block was not timed flat inside a top level, because no top level is
  part of this repository.
