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

