Release 1.1
===========

Release 1.1 is commit 255487e, tagged ``v1.1``. It is the first recovery
pass of the block. It keeps the RTL, the
testbench, the outline and every limit of release 1.0, and takes power and
cells out of the same function. Each change was first judged alone against
release 1.0, in the runs records named below, and the four were then put
together on 8 threads.

Changes judged alone
--------------------

.. list-table:: Each change alone against release 1.0, sign-off figures where measured
   :header-rows: 1

   * - Layout
     - Standard cells (mW)
     - Hold buffers
     - Placed cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Runs record
   * - Release 1.0
     - 18.56
     - 9,425
     - 62,208
     - +27.3
     - +9.8
     - "Power of release 1.0"
   * - Clock gates of synthesis
     - 17.48
     - 8,292
     - 58,803
     - +22.6
     - +9.8
     - "Clock gating inferred by synthesis"
   * - Chains by clock branch, memory branch
     - not measured
     - 5,329
     - 58,148
     - +29.7
     - +12.3
     - "Scan chains and memory clocks by clock branch"
   * - Hold repair with delay cells
     - 17.29
     - 3,438
     - 57,085
     - +27.4
     - +5.7
     - "Hold repair with delay cells"
   * - Leakage recovery with RVT
     - 16.65
     - 9,425
     - 62,208
     - +12.5
     - +10.0
     - "Leakage recovery with RVT"
   * - Release 1.1, all four
     - 15.20
     - 1,575
     - 52,787
     - +14.8
     - +7.1
     - this record

Putting them together
---------------------

Clock gating and the chain order together ended the ECO with +9.4 ps of
setup at SS by the router's extraction and 55,321 placed cells. The worst
paths were the AXI inputs into the miss slots' clock gates
(``axi_rvalid`` to ``u_mshr.g_slot[1].u_slot_gate.u_icg``), whose clock the
tree takes straight from near the root, about 200 ps before the flops.

With the hold repair added, the clock tree stage reported a skew of 73.6 ps
over flops and memories at SS, and the route 80.9 ps, over the 80 ps limit.
The flop tree, now with 423 gates, came out about 25 ps later than in
release 1.0, while the memory branch, tapped behind the root buffer, stayed
where it was, so the memories led the mean flop arrival by 62 ps:

.. code-block:: text

   clock clk slow pins 8974 latency 222.9 to 296.5 mean 286.6 skew 73.6 port_offset 9.8
   clock clk slow pins 8974 latency 214.6 to 295.5 mean 283.0 skew 80.9 port_offset 10.6

The stage now pads the memory branch at its root, a ``BUFx4`` at a time,
until the memories lead the mean flop arrival at SS by at most 32 ps, the
lead of the design in runs record "Scan chains and memory clocks by clock
branch". One buffer took the lead from 61.9 to 26.3 ps and the skew at the
tree to 37.9 ps:

.. code-block:: text

   macro_clock_lead clk pads 0 lead 61.9
   macro_clock_lead clk pads 1 lead 26.3
   clock clk slow pins 8974 latency 258.6 to 296.5 mean 286.7 skew 37.9 port_offset 9.8

The leakage recovery then ran on the routed layout and took leakage of the
standard cells in the flow's estimate from 1.07 to 0.48 mW. It moved 30,525
cells, and took back every LVT to RVT round below 110 ps of slack, because
the swaps slowed paths that then missed its 10 ps setup margin.

The 100 worst setup paths at SS of the ECO database hold no hold cell
(``scripts/hold_on_setup_paths.tcl`` on ``8_eco.odb`` with its SPEF, worst
+12.3 ps, the hundredth +37.3 ps), against 33 hold cells on 35 of them in
release 1.0.

Whole sign-off
--------------

The layout was built in the working tree at commit fe36d7c (``build/`` a
link to a folder under ``/var/cache``), and then

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8 SIGNOFF_JOBS=8

ended in ``SIGNOFF PASS nfu: 30 passed; not applicable: frozen, antenna,
levels, record``, with the rebuilt views, the 13 faults and the 12 goals
judged. ``make checks`` passed after it. The record is ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       13 of 13 items passed, 397 s
   figures: ... synth_cells=47110 ... cell_area_um2=7836.2 wire_length_um=4.989e+05 power_mw=68.121
   period_ns=0.889 setup_slack_ns=0.014846 hold_slack_ns=0.007077 ... standard_cell_power_mw=15.196

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack at SS, ``func`` and ``shift``
     - +14.8 ps, +557.8 ps
     - +27.3 ps, +689.6 ps
   * - Hold slack at SS, TT and FF
     - +24.4, +13.5, +7.1 ps
     - +28.8, +16.7, +9.8 ps
   * - Port registers from the mean arrival (sign-off)
     - 9.1 ps at SS, 7.1 ps at FF
     - 11.7 ps at SS, 7.7 ps at FF
   * - ``clk`` insertion delay, late arrival (clock report)
     - 239.8 to 318.0 ps at SS, 138.2 to 184.3 ps at FF
     - 235.9 to 307.6 ps at SS, 135.4 to 178.7 ps at FF
   * - ``clk`` skew (clock report)
     - 42.3 ps at SS, 25.8 ps at FF
     - 35.7 ps at SS, 22.9 ps at FF
   * - Static IR drop
     - 1.59% on ``VDD``, 1.17% on ``VSS``
     - 1.61%, 1.18%
   * - ``power_mw`` at SS on the sustained workload
     - 68.12 mW
     - 71.48 mW
   * - Standard cells, memory models
     - 15.20 mW, 31.93 mW
     - 18.56 mW, 31.92 mW
   * - Placed cells, hold buffers, clock gates
     - 52,787, 1,575, 423
     - 62,208, 9,425, 37
   * - Cell area, utilization at the end
     - 7,836.2 um², 48.4%
     - 8,536.4 um², 50.8%
   * - Vt shares
     - LVT 53.4%, SLVT 3.8%, RVT 42.8%
     - LVT 87.6%, SLVT 12.4%
   * - Timing models against flat timing (``make handoff``)
     - every port within tolerance, largest difference 2.0 ps
     - 2.1 ps
   * - Clock slew at the registers, TT
     - 24.0 ps
     - 30.2 ps
   * - Utilization, at the start and at the end
     - 45.91%, 48.37%
     - 46.02%, 50.76%
   * - Placed cells before the clock tree
     - 50,543
     - 52,470
   * - Scan flops
     - 9,031
     - 9,031
   * - Hit latency alone and with 16 reads outstanding, node rate,
       triangles and children a cycle on hits
     - 8 and 8 cycles, one node every 2 cycles, 4.0, 4
     - the same
   * - Register-port clock, port budgets, layers, handshakes in reset, DRC
       and LVS
     - met, clean
     - met, clean

Sign-off's ``power_mw`` adds the 21 mW that the specification states for
the memories to the power of their Liberty models, so the memories count
twice in it. The standard cells' own power is ``power_mw`` less sign-off's
macro power.

``make cell-kinds`` counts these cells at the end, without macros, taps,
fill and decaps:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - logic, of them 9,031 scan flops
     - 45,903
   * - clock gates
     - 423
   * - logic rebuilt by timing repair
     - 453
   * - timing and design repair buffers
     - 2,927
   * - hold buffers
     - 1,575
   * - clock tree
     - 759
   * - port buffers
     - 642
   * - tie cells
     - 105
   * - total
     - 52,787

Counted by the pins that each hold buffer's chain ends on, 225 lead to scan
inputs, 664 to flop data inputs, 367 to memory pins and 319 to other pins.
Besides the hold buffers, 862 delay cells stand on paths as setup or slew
buffers (runs record "Delay cells for hold repair alone").

Release run
-----------

A clean clone of 255487e, with ``build/`` a link to an empty folder, was
built and signed off on 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8 SIGNOFF_JOBS=8

The run ended in ``SIGNOFF PASS nfu: 31 passed; not applicable: frozen,
antenna, levels``, with nothing pending, and ``make checks`` passed after
it. The rebuilt check found the five views in ``views/`` equal to the ones
that the run built, the 13 faults and the 12 goals were judged, and the
record check found all 23 figures within 2% of ``runs/signoff.csv``. The
layout is the record run's: ``final.def`` is identical, and so is the
checksum of every hand-off view, the GDS and the SPEF included. The whole
call took 51 minutes 48 seconds, and ``make ci`` on a clean clone of the
same commit with an empty HOME passed in 12 minutes 55 seconds.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 18 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       13 of 13 items passed, 400 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nfu: 31 passed; not applicable: frozen, antenna, levels

Checksums
---------

The sha256 of every hand-off view of the record run and of the release
run, as ``build/nfu/handoff/nfu.sha256`` holds them. The GDS is written without
time stamps and the SPEF with a fixed date line, so a rebuild of the same
layout gives the same checksums.

.. code-block:: text

   3e9b661bb113e0bd68051e0139a67934edd8723a0d98bfaadb2edd627694827a  nfu.gds
   ebe97105df598832e272ca6fd679ced09d914d54bf39b9537270a7aba303986f  nfu.lef
   3c3b53b200f9607e2e712230106dc8ceed65d4233f424c6e7c39ea1cf77f7a52  nfu_ss.lib
   99ae281ea4acbae94fe0d649852eae7aad97cd373ad896e00400bcd54c053a50  nfu_ff.lib
   3976d6c293d8344e4f829db47a0f301e070a620c1f043c0751cccb913833bd18  nfu.v
   b7fa0f78dc4179c30cd0b0559d494b547545314c9ab6bf207a60ee24d0c2726a  nfu.spef
   25e81af3a0e68df33f072bb52041f7104b50d4275b5ed0d1cd5c829f75de4939  nfu.sdc
   2cfcce0f57e3b83f33b9350b628e56f8c869c39d4f333e3e0b4d389a3a47043c  nfu_clock_latency.csv

The GDS (99 MB), the netlist (11 MB) and the SPEF (104 MB) are not copied
into ``views/``.

Release 1.0 still builds as it did: ``make gds NUM_THREADS=8`` on a clean
clone of the tag ``v1.0`` gave a ``final.def`` with the checksum of the 1.0
release record's (``9accaf92...``). Its GDS carries the time of the run,
since the fixed write time came with release 1.1. ``make ci`` passed on a
clean clone of d8c5416, the commit that records this release, with an empty
HOME in 10 minutes 27 seconds.

Not run or open
---------------

The power of the chain order and memory branch alone was not measured.
DRC judged 64 of the die's 320 windows, as sign-off samples them. The kit
has no antenna rules and no LVS deck. The memories have typical-only timing
views and no layout. The other open items are listed in the README.
