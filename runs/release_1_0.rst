Release 1.0
===========

Release 1.0 is commit 81aa92c, tagged ``v1.0``. It was built and signed off
from a clean clone of that commit, with ``build/`` a link to an empty folder,
on 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8 SIGNOFF_JOBS=8

The run ended in ``SIGNOFF PASS nfu: 31 passed; not applicable: frozen,
antenna, levels``, with nothing pending, and ``make checks`` passed after it.
``make handoff`` was then run on its own in the same clone and passed (4 min
17 s, the views up to date and read back).
``make ci`` passed on another clean clone of the same commit with an empty
HOME, in 13 minutes 7 seconds.

The first call gave ``SIGNOFF_FLAGS="--record --release"``, and the sign-off
command refused it after the layout and the views were built::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That call was stopped during ``make checks``, and ``make signoff`` was called
again in the same clone with ``--release`` alone. The layout stages and the
views were up to date, so the second call ran the sign-off command and the
checks. The record check compared the run's figures with
``runs/signoff.csv`` of the fifth whole sign-off and passed (22 of 22).

Verdict
-------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 11 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  slack        42 of 42 items passed, 584 s
   PASS  clocks       16 of 16 items passed, 2191 s
   PASS  faults       12 of 12 items passed, 449 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nfu: 31 passed; not applicable: frozen, antenna, levels

The rebuilt check found every view in ``views/`` equal to the one that the
run rebuilt. The twelve faults include the two of the new hand-off checks.

The layout is the fifth whole sign-off's: ``final.def`` and ``final.v`` are
identical, and 106 of sign-off's 107 figures are equal (the other is the
RTL simulation's run time). The GDS differs from that run's, because the
merge now draws the metal of the unread inputs' pins and drops the unused
library cells (runs record "Hand-off views checked against the layout"), and
the release run's DRC and LVS judged it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup slack at SS, ``func`` and ``shift``
     - +27.3 ps, +689.6 ps
   * - Hold slack at SS, TT and FF
     - +28.8, +16.7, +9.8 ps
   * - Port registers from the mean arrival (sign-off)
     - 11.7 ps at SS, 7.7 ps at FF
   * - ``clk`` insertion delay, late arrival (clock report)
     - 235.9 to 307.6 ps at SS, 135.4 to 178.7 ps at FF
   * - ``clk`` skew (clock report)
     - 35.7 ps at SS, 22.9 ps at FF
   * - Static IR drop
     - 1.61% on ``VDD``, 1.18% on ``VSS``
   * - Power on the sustained workload
     - 71.5 mW
   * - Die area
     - 30,148 um2
   * - Timing models against flat timing (``make handoff``)
     - every port within tolerance, largest difference 2.1 ps
   * - Project checks
     - scan shift through 17 chains, four-state simulation (3,288 checks on
       the RTL and the netlist), clock report, Vt mix 12.4% SLVT, hand-off
       read-back: all pass
   * - Clock slew at the registers, TT
     - 30.2 ps
   * - Register-port clock, port budgets, layers
     - met (sign-off)
   * - Hit latency alone and with 16 reads outstanding
     - 8 and 8 cycles
   * - Node rate, triangles and children a cycle on hits
     - one node every 2 cycles, 4.0, 4
   * - Handshakes in reset
     - low from the fall of each reset until the domain has left it (bench
       check in every run)
   * - Scan flops, clock gates
     - 9,031, 37
   * - Vt shares
     - LVT 87.6%, SLVT 12.4%
   * - Utilization, at the start and at the end
     - 46.02%, 50.76%
   * - Placed cells before the clock tree, at the end
     - 52,470, 62,208
   * - Standard cells and memory models in ``power_mw`` (71.48 mW)
     - 18.56 mW, 31.92 mW, and the 21 mW that the specification states
   * - Hold buffers at the end
     - 9,425

The standard cells' power is ``power_mw`` less sign-off's macro power
(runs record "Power of release 1.0").

Placed cells by kind
--------------------

``make cell-kinds`` on the release layout counts these cells at the end,
without macros, taps, fill and decaps. The clock gates are counted with the
logic.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - logic, of them 9,031 scan flops and 37 clock gates
     - 48,010
   * - logic rebuilt by timing repair
     - 775
   * - timing and design repair buffers
     - 2,731
   * - hold buffers
     - 9,425
   * - clock tree
     - 521
   * - port buffers
     - 642
   * - tie cells
     - 104
   * - total
     - 62,208

Time of each step
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 26 s
   * - Layout, floorplan to the finished database
     - 3 min 6 s
   * - GDS merge
     - 58 s
   * - Hand-off views
     - 1 min 26 s
   * - Sign-off command (second call)
     - 44 min 15 s
   * - ``make checks`` after it
     - 3 min 27 s
   * - Second call of ``make signoff`` in all
     - 47 min 42 s

Checksums
---------

The sha256 of every hand-off view of the release run, as
``build/nfu/handoff/nfu.sha256`` holds them:

.. code-block:: text

   a271ccac42fb221e24e2503c86c841f90243a21236b3ea6ab475c201def1bfec  nfu.gds
   d9f05bc9fcb19fcac86c86319e99edac60a2142af9bfcc65aeea9ff201b675d7  nfu.lef
   ea4ed4b1b4117637c7cc9d6be6b856fe68da34c03bb441bafbb1a50414ad0322  nfu_ss.lib
   be9d95072f249b05bce476a5297bfa1183983c564c33d7b764b5cda2f56a8e0b  nfu_ff.lib
   2cef5b3f0651c477ac6466cd9b1e678e9310b568a43934ed5cd25b609ac8686e  nfu.v
   949353ea6e416f370748ab7087c44f966bd6e78a9edf5163bb2a658253693b03  nfu.spef
   2635273fe88d940e7d25baebbd69edb5786787f3279f75551be31edb0ea8d53b  nfu.sdc
   bd2d5c099aa86f2fa504840e2091f2c9a8527c891e75b9c5100a1e132ded6d03  nfu_clock_latency.csv

The five views in ``views/`` have the same checksums.

Not run or open
---------------

DRC judged 64 of the die's 320 windows, as sign-off samples them. The kit
has no antenna rules and no LVS deck. The memories have typical-only timing
views and no layout. The timing models' reset arcs are not compared with
flat timing. The other open items are listed in the README.
