Clock gate clones
=================

At 833 ps the AXI inputs have 833 - 480 - 27 = 326 ps inside the block, and
the miss slots' clock gates, each over 551 flops, were clocked about 180 ps
before the mean arrival that the input delays count from (runs record
"Release 1.1 timed at 833 ps"). The fix splits every gate over 32 flops
into clones by location, each placed among its flops with the gate's clock,
enable and test enable, so that the tree needs at most one buffer level
below a gate and reaches it later.

Two trial layouts were built from one synthesis of the frozen RTL at 833 ps,
with the delay cells barred from design repair and the setup margins of
release 1.1 (10 ps after the tree and at global routing). Trial A had no
clones. Trial B cloned the gates after global placement, 212 clones of 31
gates:

.. code-block:: text

   clock_gates_cloned 31 clones 212 limit 32

Both ran to global routing. ``scripts/path_classes.tcl`` then timed each
database on its global routes at SS with one corner loaded, as sign-off
does, and counted the endpoints under 30 ps:

.. list-table:: Global routing at 833 ps, trials A and B
   :header-rows: 1

   * - Figure
     - A, no clones
     - B, clones
   * - Port into a clock gate's enable (ends under 30 ps, worst)
     - 18, -6.8 ps
     - 52, +2.5 ps
   * - Port into a register
     - 96, -9.6 ps
     - 90, +1.3 ps
   * - Memory pins
     - 1, +25.9 ps
     - 1, +21.9 ps
   * - Dequantizer broadcast
     - 63, +11.6 ps
     - 218, +5.7 ps
   * - Remaining register to register
     - 18, +12.4 ps
     - 47, +4.8 ps
   * - Hold at FF (flow, after repair)
     - +3.4 ps
     - +5.5 ps
   * - Skew at SS (flow)
     - 57.8 ps
     - 41.0 ps
   * - SLVT share
     - 23.8%
     - 15.6%
   * - Cells
     - 53,608
     - 54,578

With clones the port classes closed at global routing and the tree's skew
fell by 17 ps, with 8 points less SLVT for 970 more cells. The register
classes came out closer to 0 ps, since repair now had no port path to work
on below them.

Trial B went on to GDS, and sign-off's slack, electrical and clocks groups
on it passed (``signoff run signoff/nfu.toml -D build=build/g_b --only
slack,clocks,electrical -j 4``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 480 s
   PASS  slack        42 of 42 items passed, 480 s
   PASS  clocks       16 of 16 items passed, 1615 s
   figures: period_ns=0.833 setup_slack_ns=0.004876 hold_slack_ns=0.004997

The clock figures were a mean arrival of 253.5 ps at SS, skew of 32.8 ps,
port registers within 17.7 ps of the mean and 24.0 ps of clock slew at TT.
The leakage recovery of that trial moved nothing to RVT (runs record
"Leakage recovery at 833 ps").

Costs
-----

``make cell-kinds`` on trial B's final layout counted 635 clock gates, 909
clock-tree cells and 3,231 hold buffers (1,575 in release 1.1). Of the hold
buffers, 1,753 sit in front of memory pins (367 in release 1.1): with the
faster flop tree, the memory branch led the mean flop arrival by 35.5 ps,
over its 32 ps bound, and one pad of about 39 ps left it 3.5 ps late
(design review R37). The goal of at most 4,700 hold buffers still holds.

The equivalence job of CI, on the placed netlist against the RTL with the
synthesis hints, had not ended after 10 minutes on trial B's placed netlist
with the clones, where the same job on trial A's took under a minute.
Sign-off's ``equiv`` and ``rtl`` checks proved the cloned final netlist of
the integrated layout in 55 and 163 s. The cloning therefore moved from the
placement stage to the start of the clock tree stage, which the clones
serve, with a legalization after it. CI's equivalence job checks the placed
netlist before any clone, and sign-off's checks prove the final one.

Not measured here: the power of the clones alone, which only the whole
sign-off of the release gives, with every other change of release 1.2.
