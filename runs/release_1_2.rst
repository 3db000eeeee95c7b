Release 1.2
===========

Release 1.2 is the 1.2 GHz speed grade of the block: 833 ps at SS, 0.63 V
and 100 C with OCV, in the outline of release 1.1, from the same frozen RTL
and testbench, with every other limit unchanged. Release 1.2 is commit 807f38e, which added this record. The release run
below was made on a clean clone of it, and ``git tag -a v1.2 807f38e -m
"Arnica-NFU release 1.2, 1.2 GHz"`` marks it in a clone.

The clock tree stage clones the wide clock gates among their flops, setup
repair works to margins measured like the hold margins, the input ports get
SLVT buffers, the delay cells serve hold repair alone, the leakage recovery
holds each path to its own floor, and the scan enable is timed in the shift
mode.

Steps
-----

The release 1.1 layout timed at 833 ps had 1,071 endpoints under 0 ps, the
clock gates' AXI enables limited by their early clock and every other class
by cells (runs record "Release 1.1 timed at 833 ps"). Each step was judged
alone at global routing or on the routed layout before the next one joined
it, on trial layouts from one synthesis of the RTL at 833 ps.

.. list-table:: Trials at 833 ps, one-corner or sign-off timing at SS
   :header-rows: 1

   * - Layout
     - Worst setup at SS
     - Hold at FF
     - SLVT, RVT
     - Placed cells
     - Hold buffers
     - Standard cells
     - Runs record
   * - Release 1.1 at 833 ps
     - -42.6 ps (port into a register), -38.3 ps (port into a gate)
     - +7.1 ps
     - 3.8%, 42.8%
     - 52,787
     - 1,575
     - 15.20 mW at 1.125 GHz
     - "Release 1.1 timed at 833 ps"
   * - A, 833 ps, no clones, global routing
     - -9.6 ps (port into a register), -6.8 ps (port into a gate)
     - +3.4 ps (flow)
     - 23.8%, 0%
     - 53,608
     - not counted
     - not measured
     - "Clock gate clones"
   * - B, clones after global placement, routed
     - +4.9 ps (sign-off)
     - +5.0 ps (sign-off)
     - 6.5%, 0%
     - 54,633
     - 3,231
     - not measured
     - "Clock gate clones"
   * - C, B with 0 ps after the tree and 13 ps at global routing
     - -2.9 ps (port into a register)
     - +5.4 ps (flow)
     - 14.9%, 0%
     - 54,471
     - not counted
     - not measured
     - "Setup margins"
   * - D, C with the recovery's fixes, routed
     - +3.8 ps (sign-off)
     - +6.8 ps (sign-off)
     - 7.0%, 60.7%
     - 54,582
     - not counted
     - not measured
     - "Leakage recovery at 833 ps"
   * - E, clones at the tree stage, 10 and 13 ps, routed
     - +3.4 ps (sign-off)
     - +6.5 ps (sign-off)
     - 6.4%, 61.1%
     - 53,860
     - 2,545
     - 17.01 mW
     - "Leakage recovery at 833 ps"
   * - G, E with the constraints read on each stage's wires, a hold bound
       on ``scan_en`` and the reset buffers kept
     - -5.8 ps (flow, ``axi_rid[3]`` into ``u_mshr.occupied[1]``)
     - +7.5 ps (flow)
     - 20.7% before the recovery
     - 53,830
     - not counted
     - not measured
     - this record
   * - H, G with SLVT input port buffers, routed: the release layout
     - +1.3 ps (sign-off)
     - +7.6 ps (sign-off)
     - 6.5%, 61.3%
     - 53,739
     - 2,645
     - 16.85 mW
     - this record

Trial G ended the ECO at -5.8 ps in the flow on ``axi_rid[3]`` into
``u_mshr.occupied[1]``, a path of 11 levels that repair had made SLVT
throughout except its port buffer, which repair may not touch:

.. code-block:: text

     1    5.5   22.9    8.3  774.4 v axi_rid[3] (in)
     1    7.8   21.7   13.9  788.3 ^ rebuffer4543/Y (INVx6_ASAP7_75t_SL)
     1    5.7   14.9   11.8  800.1 v rebuffer4544/Y (INVx6_ASAP7_75t_SL)
     3    4.8   21.3   39.9  839.9 v port_buffer518/Y (BUFx4_ASAP7_75t_L)
     ...
                              -5.8   slack (VIOLATED)

The input ports therefore got SLVT buffers (trial H), which the recovery
moves back where the slack allows. Trial E, without G's changes, had closed
with 2.1 ps more setup than H at sign-off, while G missed by 5.8 ps in the
flow, so the margin of the worst class at 833 ps is of the order of the
differences between runs, and H was kept because it carries the fixes of G
and meets every limit. No class showed a logic depth or fan-out that
placement and sizing could not address: the worst paths of H are the AXI ID
inputs into the miss slots' occupancy, ready and line registers, at 11
levels, and they meet 833 ps. The RTL therefore stayed as it is, and no
equivalence or mutant run beyond those of sign-off and CI was needed.

Whole sign-off
--------------

The layout was built from a clean clone of commit be1e575 with ``build/``
a link to an empty folder under ``/var/cache``, with

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8 SIGNOFF_JOBS=8

The first call built the layout and its views, whose rebuilt check found
them equal to the views in ``views/``, made from trial H: the flow repeats
exactly at 8 threads. Its sign-off failed one check, crossings, in the
shift mode, which now times ``scan_en`` and so is searched too:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 232 s
         fail unlisted/shift: 5 crossings with no [[crossing]] entry: csr_rst_n (asynchronous) to
         u_csr.u_csr_reset_sync.hold_stage2 (csr_clk), rst_n (asynchronous) to u_reset_sync.hold_stage2 (clk), ...

The three reset entries of the sign-off configuration now name both modes
(commit be1e575), and the call was repeated on the same layout, which no
stage rebuilt. It ended in 54 minutes, ``make checks`` included:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 474 s
   PASS  clocks       16 of 16 items passed, 2162 s
   PASS  power        4 of 4 items passed, 2098 s
   PASS  ir           2 of 2 items passed, 2517 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       13 of 13 items passed, 452 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7996.5 wire_length_um=4.9868e+05 power_mw=71.832 period_ns=0.833
            setup_slack_ns=0.001326 hold_slack_ns=0.007584 ... standard_cell_power_mw=16.847
   SIGNOFF PASS nfu: 30 passed; not applicable: frozen, antenna, levels, record
   checks: PASS

.. list-table:: Release 1.2 against release 1.1, from the record runs
   :header-rows: 1

   * - Figure
     - Release 1.1, 889 ps
     - Release 1.2, 833 ps
     - Limit or goal
   * - Setup at SS, func and shift
     - +14.8, +557.8 ps
     - +1.3, +538.9 ps
     - at least 0
   * - Hold at SS, TT and FF
     - +24.4, +13.5, +7.1 ps
     - +21.0, +12.8, +7.6 ps
     - at least 0
   * - Standard-cell power at SS
     - 15.20 mW
     - 16.85 mW
     - at most 17.5 mW
   * - ``power_mw``, of it memory models
     - 68.12, 31.93 mW
     - 71.83, 33.99 mW
     -
   * - Placed cells, hold buffers
     - 52,787, 1,575
     - 53,739, 2,645
     - at most 57,500 and 4,700
   * - LVT, SLVT, RVT
     - 53.4, 3.8, 42.8%
     - 32.2, 6.5, 61.3%
     - SLVT at most 32%
   * - Insertion delay at SS and FF
     - 239.8 to 318.0, 138.2 to 184.3 ps
     - 216.5 to 285.5, 124.3 to 165.8 ps
     - at most 350 ps
   * - Skew at SS and FF (clock report)
     - 42.3, 25.8 ps
     - 35.4, 22.6 ps
     - at most 80 ps
   * - Port registers from the mean at SS and FF
     - 9.1, 7.1 ps
     - 13.2, 11.1 ps
     - within 35 ps
   * - Clock slew at TT
     - 24.0 ps
     - 24.8 ps
     - under 60 ps
   * - Static IR drop, VDD and VSS
     - 1.59, 1.17%
     - 1.68, 1.23%
     - at most 2%
   * - Reset recovery slack at SS
     - 778.8 ps against 889 ps
     - 783.2 ps against 833 ps
     -
   * - Utilization, at the start and at the end
     - 45.91%, 48.37%
     - 45.94%, 48.92%
     - 46% at the start
   * - Placed cells before the clock tree
     - 50,543
     - 50,097
     - about 50,000
   * - Scan flops, clock gates
     - 9,031, 423
     - 9,031 on 17 chains, 635 (423 of the netlist and 212 clones)
     - every flop on a chain
   * - Bench: hit latency alone and with 16 reads outstanding, node rate,
       triangles and children a cycle
     - 8 and 8 cycles, one node every 2 cycles, 4.0, 4
     - the same
     - at most 9 cycles, one node every 2 cycles, at least 4, 2 to 6
   * - Register-port clock, port budgets, layers, handshakes in reset, DRC
       and LVS
     - met, clean
     - met, clean
     - as specified

``make checks`` passed the scan shift through all 17 chains, the four-state
simulation, the clock report at SS and FF, the Vt mix (LVT 17,319, SLVT
3,484, RVT 32,936 cells) and the hand-off read-back, in which the timing
models came within 1.7 ps of flat timing at every port. ``make cell-kinds``
gave the table below. ``make ci`` passed on a clean clone of commit
4c50d55, with an empty HOME, in 11 minutes 40 seconds.

The core is 150.174 x 195.210 um (1.300 tall as wide) and the die
30,148 um². The 4 reset port-hold flops stay off the chains, and every
clock gate's test enable is on ``scan_en``, which the shift mode times.
The memory models draw 33.99 mW of ``power_mw``, and sign-off adds the
21 mW that the specification states for the memories.

.. list-table:: Placed cells by kind, without macros, taps, fill and decaps
   :header-rows: 1

   * - Kind
     - Before the clock tree
     - At the end
   * - logic, of them 9,031 scan flops
     - 45,704
     - 45,512
   * - clock gates
     - 423
     - 635
   * - logic rebuilt by timing repair
     - 196
     - 367
   * - timing and design repair buffers
     - 3,004
     - 2,989
   * - hold buffers
     - 27
     - 2,645
   * - clock tree
     - 0
     - 848
   * - port buffers
     - 638
     - 638
   * - tie cells
     - 105
     - 105
   * - total
     - 50,097
     - 53,739

Counted by the pins that each hold buffer's chain ends on, 238 lead to scan
inputs, 632 to flop data inputs, 1,031 to memory pins and 746 to other
pins. No delay cell stands anywhere but in a hold buffer. The 4,828 taps and
end caps, the 9 macros, 28,462 fillers and 54,258 decaps are not counted.

Release run
-----------

On a clean clone of 807f38e with ``build/`` a link to an empty folder,

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8 SIGNOFF_JOBS=8

rebuilt the block from the RTL and ended in ``SIGNOFF PASS nfu: 31 passed;
not applicable: frozen, antenna, levels``, with nothing pending, and
``make checks`` passed after it. The whole call took 65 minutes 30 seconds,
with ``make ci`` and a rebuild of release 1.1 running beside it for part of
the time:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 13 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       13 of 13 items passed, 555 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nfu: 31 passed; not applicable: frozen, antenna, levels
   checks: PASS

Its ``final.def`` is that of the record run (sha256 3b4cdedd...), and so is
the checksum of every hand-off view, the GDS and the SPEF included:

.. code-block:: text

   474d67aa3f33f704a281237edca2bad6232881fb17ce1d6e26b6d2379ff27630  nfu.gds
   ebe97105df598832e272ca6fd679ced09d914d54bf39b9537270a7aba303986f  nfu.lef
   46bba8d29c85c7b3366ca16dbc3f6f8ff4946c8065f1b77371dce739005e5701  nfu_ss.lib
   4b20e170c0f0e1f1c1faf680b89b98552852adc7f22248d919050ca1b37d445c  nfu_ff.lib
   e46ce756fbd5a08945ae8e68e822a1218dcfd903d46860f3e7ad0789a6a62248  nfu.v
   e4c155e700e75beb60410e3ab8363c091fdd94a6eec3e27077ab807e42747559  nfu.spef
   15bd566d2e94dcb0bee416c7f564ff143b1b4b13e1d7a4f0ffd860605cd73815  nfu.sdc
   958b5167c28014d3e9ecad14784aca50e599f59293a9a93482eaaf860788afad  nfu_clock_latency.csv

``make ci`` passed on a clean clone of 807f38e with an empty HOME in 10
minutes 53 seconds. Release 1.1 still builds as it did: ``make gds
NUM_THREADS=8`` on a clean clone of 255487e gave the ``final.def``
(d795f5ba...) and GDS (3e9b661b...) of the release 1.1 record.

Not run or open
---------------

- The setup slack at SS is +1.3 ps, on the AXI ID inputs. A change of the
  layout that moves these paths needs a whole run.
- The power of each step alone was measured only where the table gives it.
- The memory models have typical timing views only, so paths through them
  are estimates, and the DRC deck judged 64 of the 320 windows, as in
  release 1.1.
