Release 1.3
===========

Release 1.3 is release 1.2 with ``CONFIG.SERIAL_MISS``, added as a
functional ECO on its routed layout (runs record "Functional ECO of
CONFIG.SERIAL_MISS"). Every cell of release 1.2 keeps its place, the
outline, pins and limits are the same, and the clock stays at 833 ps.
Release 1.3 is commit beec76b, which added this record. The release run
below was made on a clean clone of it, and ``git tag -a v1.3 beec76b -m
"Arnica-NFU release 1.3, 1.2 GHz with CONFIG.SERIAL_MISS"`` marks it in a
clone.

Steps
-----

#. The plan: the interface's subsection "Serial misses", and the
   specification's sections "Serial misses" and "Functional ECO of release
   1.3", reviewed before the RTL was final (design review R41 to R48).
#. The RTL change and the testbench as patches in ``eco/``, which make
   applies to a copy of the frozen RTL and testbench in ``build/eco``.
#. The ECO stage on the routed database of release 1.2, which make rebuilds
   from the frozen RTL and flow first.
#. The free hold of ``sched_ready`` in the pipeline model, checked by
   ``make model`` ("Miss, fill and replay protocol", section "Model
   check").
#. The views of the ECO's layout, the record run and the release run below.

Changes to the testbench
------------------------

``eco/serial_miss_tb.patch`` is the whole change of ``tb/`` against
release 1.2 (807f38e). It adds the run ``test=serial``, the case
``both_resets_core_first`` of ``test=reset``, and a port checker of the
rule in every run. The reference model, ``tb/nfu_ref.sv``, does not change.
These lines of the release 1.2 bench change, all for bit 7 of ``CONFIG``:

.. list-table::
   :header-rows: 1

   * - Line of ``tb/nfu_tb.sv`` in 807f38e
     - Release 1.2
     - Release 1.3
     - Reason
   * - 17
     - ``logic [6:0] CONFIG_RESET = 7'h02``
     - ``logic [7:0] CONFIG_RESET = 8'h02``, with the field mask and the
       bit of ``SERIAL_MISS`` beside it
     - ``CONFIG`` has 8 bits
   * - 532
     - comment ``{ARPROT, ARCACHE}``
     - ``{SERIAL_MISS, ARPROT, ARCACHE}``
     - the same
   * - 533, 534
     - ``logic [6:0] cfg_now``, ``cfg_alt``
     - ``logic [7:0]``
     - the same
   * - 1222
     - the AR attributes compared with ``cfg_now`` and ``cfg_alt``
     - compared with ``cfg_now[6:0]`` and ``cfg_alt[6:0]``
     - AR carries bits 6 to 0 alone
   * - 1729
     - ``cfg_now = value[6:0]``
     - ``cfg_now = value[7:0]``
     - the bench keeps bit 7
   * - 2511
     - ``CONFIG`` expected 0x7F after the write of all ones
     - 0xFF
     - bit 7 reads back
   * - 2513
     - label "read with CONFIG 0x7F"
     - "read with CONFIG 0xFF"
     - the label names the value

Every other line of the patch is added. ``design.json`` of release 1.2
keeps its eleven runs, and ``eco/design.json`` lists the twelve of the
patched copy.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8 SIGNOFF_JOBS=8`` ran on
a clean clone of f74c36f, with ``build/`` linked to an empty folder, in
66 minutes. It rebuilt the layout of release 1.2 with the same
``final.def`` (3b4cdedd...), ran the ECO to ``build/nfu_eco/final.def``
(8c5c9bf5...), whose views equal the committed ones, and ended in:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 434 s
   PASS  goals        14 of 14 items passed, 0 s
           note: nets_rerouted = 98, with no bound
   PASS  faults       13 of 13 items passed, 600 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nfu: 31 passed; not applicable: antenna, levels, record
   checks: PASS

.. list-table:: Figures of the record run against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, ``func`` and ``shift``
     - +1.3 ps, +538.9 ps
     - +3.0 ps, +538.1 ps
   * - Hold at SS, TT and FF
     - +21.0, +12.8, +7.6 ps
     - +21.0, +12.8, +7.6 ps
   * - Recovery of the resets at SS
     - 783.2 ps
     - 783.2 ps
   * - Clock insertion at SS and FF, skew, port registers
     - 216.5 to 285.5 and 124.3 to 165.8 ps, 35.4 and 22.6 ps, 13.2 and
       11.1 ps
     - the same
   * - Clock slew at TT
     - 24.8 ps
     - 24.8 ps
   * - Static IR drop
     - 1.68% VDD, 1.23% VSS
     - 1.68% VDD, 1.23% VSS
   * - ``power_mw``, standard cells
     - 71.83, 16.85 mW
     - 71.84, 16.86 mW
   * - Placed cells, SLVT share
     - 53,739, 6.5%
     - 53,773, 6.5%
   * - Scan flops, chains
     - 9,031 on 17 chains
     - 9,036 on 17 chains (chain 0 563, chain 3 561, chain 16 70 flops)
   * - Testbench, coverage, mutants
     - 11 runs; 894 lines and 306 branches; 28 of 30, 19 of 20
     - 12 runs; 908 lines and 308 branches, all; 28 of 30, 19 of 20
   * - Bench figures
     - node cycles 2, 4 triangles a cycle, hit latency 8, 8 with 16 outstanding
     - the same

The setup slack rose by 1.7 ps without a faster path (runs record
"Functional ECO of CONFIG.SERIAL_MISS", section "Path classes").
``make eco-checks`` passed: every chain shifts, with chain 3 now inverting,
no control output is unknown after reset on the patched RTL and its
synthesis, the clock report and the Vt mix pass, and the views read back
with the models within 1.7 ps of flat timing.

Goals and targets
-----------------

Sign-off's goals check judged these goals in the record run (14 of 14),
and ``make eco-cell-kinds`` counted the hold buffers, which have no sign-off
figure.

.. list-table:: Goals of the record run, power at SS on the sustained workload
   :header-rows: 1

   * - Goal
     - Bound
     - Release 1.3
   * - Period of ``clk`` with setup met (``period_ns``)
     - at most 0.833 ns
     - 0.833 ns
   * - Standard-cell power (``power_mw`` less ``macro_power_mw``)
     - at most 17.5 mW
     - 16.86 mW
   * - ``power_mw``, of it in the memory models
     - recorded
     - 71.84 mW, 33.99 mW, with the 21 mW that the specification states
       added on top
   * - Hold buffers at the end
     - at most 4,700
     - 2,645
   * - Placed cells at the end, without macros, taps, fill and decaps
     - at most 57,500
     - 53,773
   * - Cells added by the ECO (``cells_added``)
     - at most 68, twice the plan
     - 34
   * - Cells of the start moved (``cells_moved``), removed or resized
     - none
     - none
   * - Nets rerouted by the ECO (``nets_rerouted``)
     - recorded
     - 98

The record run also met the other targets of the specification: the
register-port clock, the port budgets, the layers (signal on M1 to M7,
power on M8 and M9), DRC and LVS, and the handshakes, which stay low from
the fall of each reset until the domain has left it in every bench run.
The Vt shares are LVT 32.2%, SLVT 6.5% and RVT 61.3%. The 4 reset port-hold
flops stay off the chains, and the 635 clock gates have their test enable
on ``scan_en``. The ECO keeps the outline and cells of release 1.2, at
48.93% utilization at the end.

Placed cells and leakage
------------------------

``make eco-cell-kinds`` counts the placed cells by kind at the end of the
ECO. The ECO's five flops and one repair buffer count as logic and a repair
buffer, and its other 28 cells as cells of the functional ECO.

.. list-table:: Placed cells by kind at the end, without macros, taps, fill and decaps
   :header-rows: 1

   * - Kind
     - Cells
   * - logic, of them 9,036 scan flops
     - 45,517
   * - cells of the functional ECO
     - 28
   * - clock gates
     - 635
   * - logic rebuilt by timing repair
     - 367
   * - timing and design repair buffers
     - 2,990
   * - hold buffers
     - 2,645
   * - clock tree
     - 848
   * - port buffers
     - 638
   * - tie cells
     - 105
   * - total
     - 53,773

The hold buffers' chains end on the same pins as in release 1.2. The 4,828
taps and end caps, the 9 macros, 28,464 fillers and 54,250 decaps are not
counted.

``make power-breakdown`` on the record run gives the leakage of the
standard cells at SS by Vt flavour:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Leakage
     - Share of the leakage
     - A cell
   * - LVT
     - 17,319
     - 0.241 mW
     - 46.7%
     - 13.9 nW
   * - SLVT
     - 3,485
     - 0.218 mW
     - 42.2%
     - 62.4 nW
   * - RVT
     - 32,969
     - 0.058 mW
     - 11.2%
     - 1.75 nW

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8 SIGNOFF_JOBS=8`` ran on
a clean clone of beec76b, with ``build/`` linked to an empty folder, in 68
minutes, with nothing pending:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 17 s
   PASS  frozen       5 of 5 items passed, 532 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       13 of 13 items passed, 496 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nfu: 32 passed; not applicable: antenna, levels
   checks: PASS

The layout of release 1.2 came out with the same ``final.def``
(3b4cdedd...), the ECO's with the same ``final.def`` (8c5c9bf5...) as the
record run, and all eight views with the same checksums (GDS d70c84c6...,
netlist 920e944f..., SPEF 3ce79537...).

A clean clone of 807f38e, release 1.2, still rebuilds its ``final.def``
bit for bit with ``make finish NUM_THREADS=8`` (3b4cdedd..., 6 minutes 25
seconds).

``make ci`` ran on clean clones of beec76b with an empty ``HOME``. It
rebuilt the ECO's ``final.def`` (8c5c9bf5...) and passed sign-off's
``equiv`` on it (66 s). Alone on the machine it took 20 minutes 52 seconds,
against CI's aim of 20 minutes and 10 minutes 53 seconds for release 1.2,
whose CI stopped at placement. Beside the release run it took 27 minutes
36 seconds.
