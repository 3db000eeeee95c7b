Derivative in a denser outline
==============================

The level ``nfu_dense`` is the block of release 1.3, with
``CONFIG.SERIAL_MISS`` folded into the RTL and the testbench, in an outline
sized at 62% starting utilization instead of 46%, at 833 ps. The plan and
the derived figures are in "Arnica-NFU specification", section "Derivative
in a denser outline". This record gives the floorplan trials that decided
the arrangement and sets the figures of the derivative against release 1.3.

Every trial ran the flow of the head at the time on the folded RTL
(synthesized at CPC = 4, 9,036 scan flops, 7,278.0 um² of scan-inserted
cells and 6,203.1 um² of macros) into a core of 627 rows by 2,412 sites
(130.248 x 169.290 um, die 132.408 x 171.990 um). The slacks below are the
flow's own at SS on its estimate after each stage. Global routing gave the
same figures at 4 and at 8 threads (trials 5a and 6), so a difference
between trials comes from what they changed.

Release 1.3 from its own commit
-------------------------------

The change of release 1.3 is now part of ``rtl/`` and ``tb/``, and the
head no longer holds its patches or its netlist change. A clean clone of
beec76b rebuilt release 1.3 there with ``make eco NUM_THREADS=8`` (the
layout of release 1.2, then the ECO) in 9 min 50 s beside other runs, and
its final.def came out as that of the release, 8c5c9bf5..., bit for bit.

Floorplan trials
----------------

.. list-table:: Floorplan trials, worst setup slack at SS in ps and overflowing gcell edges
   :header-rows: 1
   :widths: 6 40 14 8 20 12

   * - Trial
     - Change
     - Placement
     - Tree
     - Global routing
     - Result
   * - 1
     - The arrangement of release 1.2 in the new core: data group centred,
       20 um channels blocked over their whole height, east pins over 98% of
       the edge with the triangle pins above the box pins, AXI controls at
       the north-west corner
     - +19.6, 4,081
     - +12.8
     - failed (GRT-0116)
     - rejected
   * - 2
     - Data group flush with the west core edge, channel blockages stop
       14 um under the top, each half of the read data over its channel,
       east pins over 0.01 to 0.80 of the edge
     - +11.9, 945
     - not kept
     - +6.5, 1,201
     - rejected
   * - 3a
     - Trial 2 without channel blockages
     - +8.6, 1,238
     - -10.8
     - +7.4, 1,292
     - rejected
   * - 3b
     - Trial 2 with a partial blockage of 35% over each whole channel
     - failed
     -
     -
     - rejected
   * - 4
     - Channels of 16 um, open over their top 24 um, triangle pins over
       0.01 to 0.45 of the east edge below the box pins over 0.45 to 0.77,
       each pin on the layer whose next free track is nearest
     - +5.1, 25
     - -6.7
     - -6.4, 17
     - rejected
   * - 5a
     - Trial 4 with the AXI controls among the low read data over channel A
       and 9 um on each side
     - +7.1, 30
     - -37.1
     - +2.0, 15
     - kept
   * - 5b
     - Trial 5a with the data macros 8 um under the north edge
     - -13.6, 15
     - -20.1
     - -1.7, 24
     - rejected
   * - 6
     - Trial 5a to the end of the flow
     - +7.1, 30
     - -37.1
     - +2.0, 15
     - routed clean, +3.7 at the end
   * - 7
     - Channels open over their top 40 um, the high read data over channel B
       and 9 um on each side, the tag column 16 um under the data macros,
       the park at the west edge
     - +14.7, 6
     - -8.1
     - +4.8, 11
     - routed clean, +9.1 at the end, IR failed
   * - 8
     - Trial 7 with the memory clock branch tapped at the port and padded
       with BUFx12
     - +14.7, 6
     - -9.6
     - +1.6, 8
     - routed clean, +9.5 at the end
   * - 9
     - Trial 8 with the park at the south edge under the tag column
     - +7.8, 23
     - -6.5
     - +2.3, 14
     - routed clean, +8.5 at the end, kept
   * - 10
     - Trial 9 with the spare cells, the outline then fixed
     - +2.1, 8
     - -1.5
     - +13.7, 10
     - routed clean, +9.5 at the end, the head

Trial 1 failed global routing. The router reported::

   [WARNING GRT-1285] 1479 nets must cross the edge of the area from (119.1, 87.2) to (132.4, 172.0) um,
   but at these settings the router counts 1049 tracks across it, so the route can't finish.
   Macros there: u_data.g_quarter\[3\].u_ram.u_ram.

The centred data group left 11.5 um on each side. The pins on the north
half of the east edge, beside D3, served logic below the macros and reached
it only through that strip or across D3 on M6. Moving the group against
the west edge and narrowing the channels to 16 um widened the east strip to
31.2 um.

In trial 2 the congestion stayed east of D3. The gather's output registers
had followed the triangle pins into the strip, and read data nets crossed
D3 horizontally to fill-buffer flops east of it (one net in ten in the overflowing
gcells over D3 after placement was an ``axi_rdata`` net). Putting the triangle pins on the south part
of the edge, next to the gather, and the box pins above them brought the
overflow after placement from 945 to 25 edges (trial 4). Trial 3a showed
that the channels still need their blockage: without it 1,238 edges
overflowed. A partial blockage (trial 3b) stopped detailed placement,
because the taps and end caps in the channels stood under it.

Trial 4 left the AXI controls at the north-west corner, which is now over
D0, 85 um of wire from their logic, and its ports into the miss slots
missed by 8.5 ps at global routing (``make path-classes``). Trial 5a put
them among the low read data over channel A, and the port classes came to
-1.5 and -1.3 ps at global routing. A band of 8 um above the data macros
(trial 5b) made the tree and global routing worse.

Trial 6 was the first routed layout. Sign-off's timing on it (placement,
electrical, parasitics and slack checks alone) passed, and its worst setup
path was the class that limited release 1.3, the AXI ID into the miss
slots: ``axi_rid[1]`` into ``u_mshr.axi_rready`` at +4.2 ps at SS, with
``u_mshr.occupied[1]`` at +5.4 ps and ``u_mshr.g_slot[1].line_q[33]`` at
+5.7 ps behind it (release 1.3: +3.0 ps on the same class).

A review of the plan (design review, R49 to R59) then found that the open
channel tops were too small for the fill buffer (in trial 6 they held 655
of its 1,024 flops, and 206 more stood east of D3), that the tag
column and the park closed channel A's mouth, and that the drop on the
west rails was underestimated. Trial 7 opened the channels over their top
40 um, which took all 1,024 flops, spread the high read data over channel B
as the low half is spread over channel A, and lowered the tag column. Its
port classes came to +2.4 and +1.1 ps at global routing, and sign-off's
timing on its routed layout passed with +10.1 ps of setup at SS and +6.4 ps
of hold at FF. Its IR check failed on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 918 s
           fail drop/VSS: 2.4656 % (at most 2), 15.5 mV at u_park.u_ram.u_ram (9.256, 35.232)

The even bump lattice of release 1.2 gives this die 6 bumps a rail, and
the nearest VSS bumps stood 44 um from the park at the west edge. The bump
lattice now takes as many rows and columns as the die holds, 12 VDD and 6
VSS bumps, and sign-off's power and IR checks on the same layout then read
1.52% on VDD and 1.81% on VSS, both at the tag column.

In trial 7 the memory clock branch, tapped behind the root buffer, reached
the memories 16.6 ps after the mean flop arrival, because the flop tree of
the smaller die is shorter, and 1,116 hold buffers stood at memory pins.
Trial 8 taps the branch at the clock port and pads it with BUFx12, which
brought the lead to +11.8 ps and the hold buffers at memory pins to 678.
Trial 9 moved the park from the west edge to the south edge under the tag
column, nearer the bumps of both rails. Its branch needed two pads for a
lead of 23.7 ps, and it ended with 1,945 hold buffers, 659 of them at
memory pins.

Spare cells
-----------

Trial 10 added the spare cells to trial 9. The floorplan stage puts a group
of 21 cells and 4 tie cells near the centre of each cell of a 5 by 6 grid
of 26.05 x 28.21 um, 3 um clear of macro halos and channel blockages, and
counts the planned groups in the cell area that sizes the core. The core
stayed at 627 rows (ideal 624.7 with the spare cells, 622.7 without), and
the outline is now fixed there. One grid cell, over the data macros, has
no room, so 29 groups stand, 5 of them in the channels' open tops:

.. code-block:: text

   spare_plan groups 30 (5 by 6) cells 750 area_um2 88.8
   utilization_pct 61.54
   spare_grid 5 by 6 cell_um 26.05 28.21 reach_um 19.20
   spare_groups 29 of 30 skipped G5_1
   spare_cells 725
   spare_area_um2 85.8
   spare_reach_um 21.33 at 49.20 56.97

``make spare-list`` on the final layout found every spare cell with the
master, place and orientation of the floorplan, 725 cells or 1.36% of the
53,271 placed cells, the farthest placed cell 21.33 um from a group outside
the channel blockages (79 cells beyond 20 um) and 29.53 um inside them (69
cells, repair and hold buffers at the memory pins), and at most 12 pins on
a tie cell. Sign-off's structure, equiv, rtl, crossings and electrical
checks passed on the layout with no entry for the spare cells. The clock
report and the placed-design check first stopped on the spare flops, which
no clock reaches, and now count them apart.

.. list-table:: Trial 9 against trial 10, flow figures
   :header-rows: 1

   * - Figure
     - Trial 9
     - Trial 10
   * - Setup at SS at global routing, overflowing edges
     - +2.3 ps, 14
     - +13.7 ps, 10
   * - Setup at SS and hold at FF at the end
     - +8.5, +7.6 ps
     - +9.5, +8.3 ps
   * - Memory branch lead after the pads
     - 23.7 ps (two pads)
     - 31.4 ps (two pads)
   * - Hold buffers, at memory pins
     - 1,945, 659
     - 1,762, 554
   * - Placed cells at the end
     - 52,968
     - 53,271 (725 spare)


Record run
----------

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8 SIGNOFF_JOBS=12`` on a
clean clone of 38df341, with ``build/`` linked to an empty folder, rebuilt
the layout (final.def c4edb039..., the same as the head's build), its views
and the spare-cell list, and ended in 55 min 34 s:

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       14 of 14 items passed, 488 s
   SIGNOFF PASS nfu_dense: 29 passed; not applicable: lock, frozen, antenna, levels, record
   checks: PASS

The clone stood outside the folder that holds the locked limits, so the lock
check had nothing to compare; ``signoff lock`` passes at the head, and the
release run compares the lock itself. ``make path-classes`` then timed the
layout on the sign-off extraction at SS with one corner loaded, and the
project's checks gave the clock and Vt figures.

.. list-table:: Release 1.3 and the derivative, sign-off figures of their record runs
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``nfu_dense``
   * - Die, core
     - 30,148.4 um², 29,315.5 um²
     - 22,772.9 um², 22,049.7 um² (24.5% and 24.8% less)
   * - Cell area, utilization by sign-off's measure
     - 8,000.9 um², 48.9%
     - 7,997.6 um², 64.9%
   * - Placed cells (goal at most 57,500)
     - 53,773
     - 53,271, 725 of them spare
   * - Setup at SS, ``func`` and ``shift``
     - +3.0 ps, +538.1 ps
     - +7.5 ps, +581.3 ps
   * - Hold at SS, TT, FF
     - +21.0, +12.8, +7.6 ps
     - +26.1, +15.6, +7.6 ps
   * - Power, of it standard cells (goal at most 17.5 mW)
     - 71.84 mW, 16.86 mW
     - 71.47 mW, 16.38 mW
   * - Leakage, clock tree, switching power
     - 1.68, 3.77, 7.92 mW
     - 1.65, 3.79, 7.86 mW
   * - Wire length, vias, wire capacitance at SS
     - 499,161 um, 620,622, 86.9 pF
     - 441,271 um, 614,005, 77.5 pF
   * - Static drop, worst rail (limit 2%)
     - 1.68% (VDD)
     - 1.74% (VSS), 1.49% VDD
   * - Clock insertion at SS and FF (project's report, limit 350 ps)
     - 216.5 to 285.5, 124.3 to 165.8 ps
     - 213.3 to 292.6, 126.0 to 168.5 ps
   * - Skew over flops and memories at SS and FF (limit 80 ps)
     - 35.4, 22.6 ps
     - 46.2, 23.7 ps
   * - Port registers from the mean at SS and FF (limit 35 ps)
     - 13.2, 11.1 ps
     - 13.8, 7.8 ps
   * - SLVT share of cells (limit 32%)
     - 6.5%
     - 5.9%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The skew at SS is larger because the memory branch now leads the mean flop
arrival by 30 ps (trial 10), where release 1.3's led by 16 to 21 ps. The
skew that sign-off's clocks check measures over the registers alone is
25.5 ps (28.7 ps in release 1.3).

.. list-table:: Placed cells by kind at the end (make cell-kinds)
   :header-rows: 1

   * - Kind
     - Release 1.3
     - ``nfu_dense``
   * - Logic, of it scan flops
     - 45,517, 9,036
     - 45,769, 9,036
   * - Clock tree, clock gates
     - 848, 635
     - 710, 637
   * - Hold buffers, of them at memory pins (goal at most 4,700)
     - 2,645, 1,031
     - 1,762, 554
   * - Timing and design repair buffers, rebuilt logic
     - 2,990, 367
     - 2,145, 779
   * - Port buffers, tie cells
     - 638, 105
     - 638, 106
   * - Cells of release 1.3's ECO, spare cells
     - 28, none
     - none, 725
   * - Taps and end caps, fillers, decaps
     - 4,828, 28,464, 54,250
     - 3,709, 27,634, 31,868

.. list-table:: Setup endpoints under 30 ps at SS on the sign-off extraction (make path-classes), worst slack in ps
   :header-rows: 1

   * - Class
     - Release 1.3, endpoints
     - Release 1.3, worst
     - ``nfu_dense``, endpoints
     - ``nfu_dense``, worst
   * - port into a clock gate's enable
     - 35
     - 11.2
     - 34
     - 14.2
   * - port into a register
     - 102
     - 3.9
     - 112
     - 9.0
   * - register into an output port
     - 2
     - 15.7
     - 3
     - 16.7
   * - memory pins
     - 10
     - 19.9
     - 8
     - 21.7
   * - dequantizer origin and exponent broadcast
     - 596
     - 13.4
     - 603
     - 13.9
   * - triangle gather
     - 13
     - 22.0
     - 14
     - 24.6
   * - register into a clock gate's enable
     - 9
     - 21.2
     - 0
     -
   * - remaining register-to-register paths
     - 167
     - 10.0
     - 153
     - 12.4

Sign-off's worst setup path is ``axi_arready`` into ``u_mshr.axi_arvalid``
at +7.5 ps, a port path that the classes count 1.5 ps better. Every class
gained or held its slack, although the cells are packed a third closer.
The wires are 12% shorter, and the port classes gained most because the
AXI controls now enter over channel A, beside their logic. The dequantizer
broadcast and the gather, the densest logic, kept their margins.

.. image:: nfu_dense.png
   :alt: The layout of release 1.3 on the left and that of nfu_dense on the right, at the same scale, wires hidden, cells coloured by unit

Release 1.3 on the left and ``nfu_dense`` on the right, at the same scale
(``make record-picture``).

Interfaces, resets and views
----------------------------

The worst slack of each interface in the functional mode, read from the
per-endpoint slacks of sign-off's timing at each corner in the record run
(``timing/func/CORNER/sta.tsv``):

.. list-table:: Interface slacks of the record run, ps
   :header-rows: 1

   * - Interface
     - Setup, SS / TT / FF
     - Hold, SS / TT / FF
   * - ``sched_*`` inputs
     - 32.9 / 152.3 / 212.7
     - 34.4 / 19.7 / 12.4
   * - ``sched_ready``
     - 98.7 / 195.8 / 248.9
     - 227.1 / 157.0 / 111.3
   * - ``box_*``
     - 52.2 / 190.6 / 271.7
     - 108.5 / 72.3 / 52.4
   * - ``tri_*``
     - 59.2 / 181.6 / 251.7
     - 111.0 / 73.8 / 51.6
   * - ``axi_*`` inputs
     - 7.5 / 95.7 / 139.9
     - 31.4 / 23.4 / 16.6
   * - ``axi_*`` outputs
     - 45.7 / 136.0 / 188.3
     - 128.6 / 90.1 / 68.0
   * - ``csr_*`` inputs
     - 1,367.0 / 1,570.7 / 1,682.7
     - 43.2 / 24.6 / 16.7
   * - ``csr_ack``, ``csr_rdata``
     - 1,676.0 / 1,779.3 / 1,836.4
     - 136.2 / 88.1 / 60.6

The recovery slack of the port-hold flops at SS is 772.0 ps on ``rst_n``
and 827.6 ps on ``csr_rst_n``, against the bound of one core period
(833 ps). The block therefore takes 61.0 ps of the bound on ``rst_n``
(49.8 ps in release 1.3), and the top level gets 770 ps.

The views of the record run (``build/nfu_dense/handoff/nfu.sha256``), which
the release run must rebuild to the same checksums:

.. code-block:: text

   0fd2753952fa0935147c04137a82fe6327c9c66aef809cf61be99a7b3c916747  nfu.gds
   c6e3f4a9a0dfd64b70d7b16556618a26af8c8fc624fd815550b0eb331b9a6630  nfu.lef
   43dcd7ef8d1bcf81aae2680fbfac23e4c263bdd7ded50461f4abb2c9a8d6732c  nfu_ss.lib
   0b0ac1e2d54bc74672763ec736b1b79c051ad13740d5ea5e466ea1b0677ba5fd  nfu_ff.lib
   4fe694b03cd94f223d2142858a04b903475ee4d02f641271c448ab5c000c0318  nfu.v
   bff227ea735fd36faeb86e7f01236201d5fdb3e5029bda4d82dee8ef9a905657  nfu.spef
   8b3fa64cbf44d08aa50702e238f02d9ad770533fcee9975a51cc0cab9f74c5a2  nfu.sdc
   fa01f651bfb23a3bcce8e13c2a52320d31cd293f235cd2ae0fbd1ca8661d2096  nfu_clock_latency.csv

Not checked or open
-------------------

* The farthest placed cell is 21.3 um from a spare group outside the
  channel blockages (79 cells beyond 20 um) and 29.5 um inside them (69
  repair and hold buffers at the memory pins).
* The spare cells are 1.36% of the placed cells, against the plan's "about
  1%", because every group keeps the whole mix.
* No metal-only fix has been made with the spare cells: the ECO stage adds
  new cells and does not yet connect spares.
* The DRC deck ran on 51 of the die's 252 windows, as sign-off samples
  them (64 of 320 in releases 1.0 to 1.3).
