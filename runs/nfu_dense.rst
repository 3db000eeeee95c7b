Derivative in a denser outline
==============================

The level ``nfu_dense`` is the block of release 1.3, with
``CONFIG.SERIAL_MISS`` folded into the RTL and the testbench, in an outline
sized at 62% starting utilization instead of 46%, at 833 ps. The plan and
the derived figures are in "Arnica-NFU specification" at efff314, section
"Derivative in a denser outline". This record gives the floorplan trials that decided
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
     - routed clean, +9.5 at the end, signed off and then replaced
   * - 11
     - Trial 10 with the spare grid laid for 18 um, two groups in each
       data channel and 14 cells a group
     - +13.2, 11
     - -11.3
     - -2.6, 16
     - routed clean, +3.2 at the end, the head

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

.. list-table:: Trials 9, 10 and 11, flow figures
   :header-rows: 1

   * - Figure
     - Trial 9
     - Trial 10
     - Trial 11
   * - Setup at SS at global routing, overflowing edges
     - +2.3 ps, 14
     - +13.7 ps, 10
     - -2.6 ps, 16
   * - Setup at SS and hold at FF at the end
     - +8.5, +7.6 ps
     - +9.5, +8.3 ps
     - +3.2, +7.3 ps
   * - Memory branch lead after the pads
     - 23.7 ps (two pads)
     - 31.4 ps (two pads)
     - 18.5 ps (three pads)
   * - Hold buffers, at memory pins
     - 1,945, 659
     - 1,762, 554
     - 2,051, 986
   * - Placed cells at the end
     - 52,968
     - 53,271 (725 spare)
     - 53,437 (560 spare)

Trial 10 thus missed the plan in two ways: 148 placed cells had no group
within 20 um, and the spare cells were a third more than the 1% asked for,
because every group kept two of several kinds. Trial 11 changes only the
spare cells. The grid is laid for 18 um, 2 um inside the reach that every
cell must meet, because the groups that the macros push off their cells'
centres reach further than the grid's own figure. Each data channel holds
two groups on its centre line, at a quarter and three quarters of its
blocked depth, 3 um clear of the macro halos: a group is 2.1 x 0.81 um and
wires only its tie nets on the lowest layers. A group keeps one cell of
each kind and a second small inverter, 12 cells with 2 tie cells of at most
14 inputs each. The floorplan report:

.. code-block:: text

   spare_plan groups 46 (6 by 7 and 4 in the channels) cells 644 area_um2 76.5
   utilization_pct 61.49
   spare_grid 6 by 7 cell_um 21.71 24.18 reach_um 16.25
   spare_groups 40 of 46 skipped G4_1,G4_3,G5_1,G5_3,G6_1,G6_3
   spare_cells 560
   spare_area_um2 66.5
   spare_reach_um outside 16.36 at 24.08 50.76
   spare_reach_um inside 12.04 at 80.50 108.54

``make spare-list`` on the routed layout found all 560 cells with the
master, place and orientation of the floorplan, 1.05% of the 53,437 placed
cells, the farthest placed cell 16.31 um from a group outside the channel
blockages and 12.46 um inside them, none beyond 20 um, and at most 14 pins
on a tie cell. ``make check-floorplan`` passed (100 checks), with the 40
spare flops off the chains and 61.44% utilization. Sign-off's timing on the
routed layout (``--only parasitics,slack,corners``) gave +4.9 ps of setup
and +5.2 ps of hold, and the record run below signed it off.


Record run
----------

The first record run signed off trial 10:
``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8 SIGNOFF_JOBS=12`` on a
clean clone of 38df341 ended in ``SIGNOFF PASS nfu_dense: 29 passed`` (the
clone stood outside the folder of the locked limits, so the lock check was
not applicable), with setup +7.5 ps at SS and hold +7.6 ps, in 55 min 34 s.
The release run that followed, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of 4cccaf2 under the folder of the locked limits, ended in
``SIGNOFF PASS nfu_dense: 31 passed`` with the lock and record checks
included, ``make checks`` passed, and it rebuilt the same final.def
(c4edb039...) and views, in 49 min 38 s. Its spare cells still missed the
plan's reach and size (see `Spare cells`_), so trial 11 replaced it before
the release.

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8 SIGNOFF_JOBS=12`` on a
clean clone of a7f18f2 (trial 11) under the folder of the locked limits,
with ``build/`` linked to an empty folder, rebuilt the layout (final.def
758cf3fa..., the same as the trial build), its views and the spare-cell
list, and ended in 61 min 5 s, beside other runs:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  ir           2 of 2 items passed, 1193 s
   SIGNOFF PASS nfu_dense: 30 passed; not applicable: frozen, antenna, levels, record
   checks: PASS

``make path-classes`` then timed the layout on the sign-off extraction at
SS with one corner loaded, ``make power-breakdown`` split sign-off's power,
and the project's checks gave the clock and Vt figures.

.. list-table:: Release 1.3 and the derivative, sign-off figures of their record runs
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial 10 (38df341)
     - ``nfu_dense`` (trial 11, a7f18f2)
   * - Die, core
     - 30,148.4 um², 29,315.5 um²
     - 22,772.9 um², 22,049.7 um²
     - 22,772.9 um², 22,049.7 um² (24.5% and 24.8% less than release 1.3)
   * - Cell area, utilization by sign-off's measure
     - 8,000.9 um², 48.9%
     - 7,997.6 um², 64.9%
     - 7,993.1 um², 64.9%
   * - Placed cells (goal at most 57,500)
     - 53,773
     - 53,271, 725 of them spare
     - 53,437, 560 of them spare
   * - Setup at SS, ``func`` and ``shift``
     - +3.0 ps, +538.1 ps
     - +7.5 ps, +581.3 ps
     - +4.9 ps, +580.5 ps
   * - Hold at SS, TT, FF
     - +21.0, +12.8, +7.6 ps
     - +26.1, +15.6, +7.6 ps
     - +24.7, +15.1, +5.2 ps
   * - Power, of it standard cells (goal at most 17.5 mW)
     - 71.84 mW, 16.86 mW
     - 71.47 mW, 16.38 mW
     - 71.26 mW, 16.18 mW
   * - Leakage, clock tree, switching power
     - 1.68, 3.77, 7.92 mW
     - 1.65, 3.79, 7.86 mW
     - 1.67, 3.58, 7.81 mW
   * - Wire length, vias, wire capacitance at SS
     - 499,161 um, 620,622, 86.9 pF
     - 441,271 um, 614,005, 77.5 pF
     - 440,719 um, 610,719, 77.3 pF
   * - Static drop, worst rail (limit 2%)
     - 1.68% (VDD)
     - 1.74% (VSS), 1.49% VDD
     - 1.74% (VSS), 1.49% VDD
   * - Clock insertion at SS and FF (project's report, limit 350 ps)
     - 216.5 to 285.5, 124.3 to 165.8 ps
     - 213.3 to 292.6, 126.0 to 168.5 ps
     - 230.7 to 300.4, 132.7 to 174.6 ps
   * - Skew over flops and memories at SS and FF (limit 80 ps)
     - 35.4, 22.6 ps
     - 46.2, 23.7 ps
     - 31.9, 19.0 ps
   * - Port registers from the mean at SS and FF (limit 35 ps)
     - 13.2, 11.1 ps
     - 13.8, 7.8 ps
     - 16.6, 11.6 ps
   * - SLVT share of cells (limit 32%)
     - 6.5%
     - 5.9%
     - 6.5%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

In trial 11 the memory branch took three pads, since two left it 40.7 ps
ahead of the mean flop arrival, over the 32 ps of the plan, and three
brought it to 18.5 ps (``5_cts.rpt``). A pad moves the lead by about 22 ps,
so the lead lands anywhere between 10 and 32 ps; at 18.5 ps the memories
lead the flops by 14.6 ps at SS on the final layout, the skew over flops
and memories fell from 46.2 to 31.9 ps, and 986 hold buffers stand at the
memory pins against 554. The skew that sign-off's clocks check
measures over the registers alone is 28.1 ps (25.5 ps in trial 10, 28.7 ps
in release 1.3).

.. list-table:: Placed cells by kind at the end (make cell-kinds)
   :header-rows: 1

   * - Kind
     - Release 1.3
     - ``nfu_dense``
   * - Logic, of it scan flops
     - 45,517, 9,036
     - 45,845, 9,036
   * - Clock tree, clock gates
     - 848, 635
     - 657, 637
   * - Hold buffers, of them at memory pins (goal at most 4,700)
     - 2,645, 1,031
     - 2,051, 986
   * - Timing and design repair buffers, rebuilt logic
     - 2,990, 367
     - 2,349, 595
   * - Port buffers, tie cells
     - 638, 105
     - 638, 105
   * - Cells of release 1.3's ECO, spare cells
     - 28, none
     - none, 560
   * - Taps and end caps, fillers, decaps
     - 4,828, 28,464, 54,250
     - 3,709, 26,900, 31,351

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
     - 46
     - 6.5
   * - port into a register
     - 102
     - 3.9
     - 128
     - 5.9
   * - register into an output port
     - 2
     - 15.7
     - 2
     - 23.8
   * - memory pins
     - 10
     - 19.9
     - 14
     - 20.3
   * - dequantizer origin and exponent broadcast
     - 596
     - 13.4
     - 610
     - 12.6
   * - triangle gather
     - 13
     - 22.0
     - 4
     - 27.5
   * - register into a clock gate's enable
     - 9
     - 21.2
     - 1
     - 28.4
   * - remaining register-to-register paths
     - 167
     - 10.0
     - 147
     - 11.3

Sign-off's worst setup path is ``axi_rid[1]`` into the enable of
``clockgate$_9`` at +4.9 ps, a port path that the classes count 1.6 ps
better. The port classes, the class that limited release 1.3, are still
the nearest. Against trial 10 their worst paths run through more cells
(``make path-classes``: into a register 233.2 ps in 12 levels against
195.2 ps in 8, into a gate's enable 187.9 ps in 11 against 131.1 ps in 6),
which later capture clocks (253.5 against 229.2 ps, 215.8 against
160.2 ps) only partly make up: +5.9 and +6.5 ps against +9.0 and +14.2 ps.
The worst path's cells stand at channel A's top, at its mouth and at the
miss slots, and its wire passes over channel A's spare groups on the upper
layers, which the groups leave free. The placement differs from trial 10
from the floorplan on, and which change of it lengthened these paths was not
traced. The other classes gained or held their slack against release 1.3,
although the cells are packed a third closer, and the wires are 12%
shorter. The dequantizer broadcast and the gather, the densest logic, kept
their margins.

.. image:: nfu_dense.png
   :alt: The layout of release 1.3 on the left and that of nfu_dense on the right, at the same scale, wires hidden, cells coloured by unit

Release 1.3 on the left and ``nfu_dense`` on the right, at the same scale
(``make record-picture``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8 SIGNOFF_JOBS=12`` on a
clean clone of efff314 under the folder of the locked limits, with
``build/`` linked to an empty folder and no pending row, rebuilt the layout
and ended in 64 min 44 s, with ``make checks`` inside it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 15 s
   PASS  faults       14 of 14 items passed, 566 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nfu_dense: 31 passed; not applicable: frozen, antenna, levels
   checks: PASS

Its final.def (758cf3fa...) and the checksums of its views
(``handoff/nfu.sha256``) are those of the record run above, and the record
check passed its 23 figures against the record in ``runs/signoff.csv``. A
second ``make checks`` on the same build afterwards passed too, in 5 min
20 s.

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
     - 30.5 / 146.8 / 209.0
     - 48.9 / 28.5 / 16.4
   * - ``sched_ready``
     - 59.6 / 175.5 / 241.1
     - 235.2 / 158.1 / 115.7
   * - ``box_*``
     - 70.6 / 206.1 / 277.7
     - 110.3 / 74.9 / 55.6
   * - ``tri_*``
     - 101.3 / 220.9 / 279.4
     - 109.4 / 73.1 / 52.7
   * - ``axi_*`` inputs
     - 4.9 / 90.1 / 132.2
     - 36.3 / 30.3 / 18.5
   * - ``axi_*`` outputs
     - 52.0 / 132.7 / 179.2
     - 125.6 / 86.1 / 64.6
   * - ``csr_*`` inputs
     - 1,366.0 / 1,572.6 / 1,683.1
     - 43.7 / 25.0 / 16.4
   * - ``csr_ack``, ``csr_rdata``
     - 1,593.8 / 1,728.0 / 1,804.7
     - 121.7 / 79.4 / 56.4

The recovery slack of the port-hold flops at SS is 828.7 ps on ``rst_n``
and 829.1 ps on ``csr_rst_n``, against the bound of one core period
(833 ps). The block therefore takes 4.3 ps of the bound on ``rst_n`` (61.0 ps
in trial 10, 49.8 ps in release 1.3), and the top level gets 825 ps. The
placer put the two port-hold flops of ``rst_n`` 6 to 7 um from the south
edge, where the pin is, and trial 10 had put them 36 and 64 um up.

The views of the record run (``build/nfu_dense/handoff/nfu.sha256``), which
the release run must rebuild to the same checksums:

.. code-block:: text

   fa90e47edea146376e0beaf46961470ec0edae086c5cdf546e5f11dd435da6d8  nfu.gds
   c6e3f4a9a0dfd64b70d7b16556618a26af8c8fc624fd815550b0eb331b9a6630  nfu.lef
   4a0216006496caacb460880bfce96fe3c85e0d2ab585c90076e96dabc797011c  nfu_ss.lib
   8c1b791cbcbb45409f9bc9884d488f72206080cf9eeb9485b11b042eaa5973ed  nfu_ff.lib
   966d17abee92391607089f19305fb132c14b184be0d2c9cd37ec9666552cfc96  nfu.v
   27811f1487229f99c2a73907ac38dc4c27bd675fe142bfd59fa20fd794893071  nfu.spef
   c23d5a3eb5f6eacee5ef20480c268f2234283d9d01a91c2179ed9f68a753bbcd  nfu.sdc
   ef58c7d94f86f03ae6f68840390431ca99b8bc495b271fa5363c816a9ffef1da  nfu_clock_latency.csv

Not checked or open
-------------------

* The memory clock branch is padded in steps of about 22 ps, one BUFx12 a
  step, so its lead over the mean flop arrival lands between 10 and 32 ps.
  Trial 11's 18.5 ps came with 986 hold buffers at the memory pins,
  against 554 at trial 10's 31.4 ps, and its worst hold slack, +5.2 ps at FF, is at the park memory's
  write data. A slower last pad would put the lead nearer 32 ps; it was not
  tried.
* No metal-only fix has been made with the spare cells: the ECO stage adds
  new cells and does not yet connect spares.
* The DRC deck ran on 51 of the die's 252 windows, as sign-off samples
  them (64 of 320 in releases 1.0 to 1.3).
