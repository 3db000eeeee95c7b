Hold repair with delay cells
============================

Release 1.0 ended with 9,425 hold buffers, 15% of its 62,208 placed cells.
The layout kept out every xp cell, as the kit's flow does, and with them the
kit's delay cells ``HB1xp67`` to ``HB4xp67``, so hold was padded with
``BUFx2`` and ``BUFx4``. The clock tree and global routing stages repaired
hold to 10 ps on top of the 8 ps uncertainty and the derates, and the layout
tool also padded the ends that met that margin narrowly. The repair was free
to spend setup slack down to zero, and the worst setup path at SS ended in a
hold buffer (``8_eco.timing.rpt`` of the release):

.. code-block:: text

   8.2   30.3   42.7  858.5 v port_buffer521/Y (BUFx4_ASAP7_75t_L)
   ...
   1.3   16.3    9.8 1056.5 v _065221_/Y (NAND2x1_ASAP7_75t_SL)
   0.7   12.8   31.6 1088.1 v hold8706/Y (BUFx4_ASAP7_75t_L)
         12.8    0.0 1088.2 v u_mshr.g_slot[0].line_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       22.8   slack (MET)

The NAND2 is where the late path from ``axi_rid[2]`` meets the short paths
from the miss entries' line registers, so the buffer at the flop delayed
both. ``scripts/hold_on_setup_paths.tcl`` walks the worst setup path to each
of the 100 worst endpoints at SS, with the scan enable held low as in the
functional mode, and lists the hold cells on them. You run it on a stage
database with the layout tool, with ``STAGE_DB`` and ``STAGE_WIRES`` (the
SPEF of a routed stage, or ``placement`` or ``global_routing``). On the
release layout it gave:

.. code-block:: text

   hold_on_setup_paths: worst slack 22.8 ps, path 100 41.6 ps
   hold_on_setup_paths: 35 of 100 paths hold 33 hold cells, 836.3 ps of their delay

Changes
-------

The dont-use list of the layout now names each cell that it keeps out, with
its reason, and no longer bars the four LVT delay cells. Loaded in the
layout tool, the old patterns barred 145 cells and the new list 141, and the
four that differ are exactly ``HB1xp67`` to ``HB4xp67`` in LVT. The SLVT
delay cells stay out. Synthesis maps no delay cells, so its own list is
unchanged. The delay cells have LEF and GDS in the kit, with the same pin
shapes as ``BUFx2`` (four rectangles on A, three on Y), and are 4 to 7 sites
wide. The placer, the router (no violation) and sign-off's placement check
took them.

.. list-table:: Delay at FF for a 20 ps input slew and 1.44 fF, from the LVT libraries
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Area (um²)
     - Delay per area (ps/um²)
   * - ``HB1xp67``
     - 17.1
     - 0.058
     - 294
   * - ``HB2xp67``
     - 24.8
     - 0.073
     - 340
   * - ``HB3xp67``
     - 32.2
     - 0.087
     - 368
   * - ``HB4xp67``
     - 40.2
     - 0.102
     - 394
   * - ``BUFx2``
     - 19.9
     - 0.073
     - 273
   * - ``BUFx4``
     - 25.6
     - 0.102
     - 250

At SS each delay cell leaks 27 to 38% of what ``BUFx2`` does.

The hold margins were measured and set as "Arnica-NFU specification",
section "Hold repair", derives them: 0 ps after the clock tree, 7 ps at
global routing, and 7 ps for both the ECO's target and its margin, where
they were 10, 10, 5 and 8 ps. Every hold repair now leaves at least 80 ps of
setup slack at SS on a path that it pads (``hold_setup_margin``). An option
of the layout tool's own has hold repair pad only the endpoints under the
margin. It is set in the tool's hook for every layout stage (see
``tools/README.rst``), through ``hold_options`` of the settings.

The measurement is ``scripts/slack_estimate_error.tcl`` on the release
layout, at FF, over the endpoints that either side puts under 30 ps:

.. code-block:: text

   slack_estimate_error: placement, under 30.0 ps: 10623 endpoints, error mean -0.49, median -0.32, 90% 1.37,
     99% 11.92, 99.9% 17.46, most 40.00, least -48.38 ps
   slack_estimate_error: global_routing, under 30.0 ps: 10927 endpoints, error mean -1.27, median -0.34, 90% 1.61,
     99% 6.71, 99.9% 9.33, most 12.40, least -30.07 ps
   slack_estimate_error: build/nfu_1_0/8_eco.spef, under 30.0 ps: 10425 endpoints, error mean 0.58, median 0.50,
     90% 1.30, 99% 3.40, 99.9% 4.40, most 5.09, least -3.49 ps

The last line compares the flow's extraction of the final netlist with the
parasitics at FF of the release run's sign-off. The same script with
``SLACK_CHECK=setup`` found the global-route estimate of setup slack at SS up
to 15.7 ps too hopeful at the 1,292 endpoints under 100 ps.

Trials
------

Each trial ran the clock tree and global routing stages from the release
placement (``build/exp/e0`` to ``e6``), with a scratch copy of the stage
scripts whose repair lines took the trial's settings. Each row adds one
change to the row above it, except the last two. Slack is the flow's, at
global routing.

.. list-table:: Trials from the release placement, at global routing
   :header-rows: 1

   * - Trial
     - Hold cells after the tree
     - Hold cells
     - Placed cells
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Hold cells on the 100 worst setup paths
   * - Release settings
     - 6,635
     - 8,344
     - 61,127
     - +22.1
     - +24.2, +10.0
     - 34 on 32 paths
   * - LVT delay cells
     - 4,210
     - 6,544
     - 59,520
     - +24.7
     - +11.9, +10.0
     - 54 on 51 paths
   * - and margins of 0 and 7 ps
     - 2,512
     - 5,060
     - 58,156
     - +25.3
     - +18.1, +6.9
     - 21 on 22 paths
   * - and misses alone padded
     - 1,961
     - 3,501
     - 56,601
     - +11.0
     - +10.7, +7.0
     - 3 on 3 paths
   * - and 40 ps of setup kept
     - 1,961
     - 3,505
     - 56,605
     - +25.3
     - +10.7, +7.0
     - none
   * - as above, 7 ps after the tree too
     - 3,343
     - 4,076
     - 57,101
     - +23.2
     - +7.7, +6.3
     - none
   * - 0 and 7 ps, 80 ps of setup kept
     - 1,961
     - 3,507
     - 56,607
     - +25.3
     - +10.7, +7.0
     - none

The first trial gave the release's figures again, cell for cell. Most hold
cells after the tree come from the setup repair, which mends the hold that
its own moves break, so the margin there moves them little. Without the
setup floor the hold repair took the worst setup slack from +25.3 to
+11.0 ps. Setup at FF stayed between +166 and +177 ps in every trial. The
trials with 40 and 80 ps of setup kept, taken on through routing and the
ECO, ended with 3,745 and 3,721 hold cells, 56,845 and 56,821 placed cells,
+31.2 and +32.0 ps of setup at SS and +6.1 ps of hold at FF, with the
ECO at 6 ps. The 80 ps version was kept, since it cost nothing more.

Runs
----

The settings changed, so ``make gds NUM_THREADS=4`` rebuilt the layout from
the floorplan on the release netlist, in ``build/nfu`` of this run's
checkout. The placement changed too, because its repair may now buffer with
the delay cells (setup at SS after placement +12.7 ps against +39.6 ps).
``make cell-kinds`` counted the delay cells under "other" at first, because
its kinds took every buffer to be a ``BUF``. It now counts ``HB`` cells as
buffers.

The first whole run had the ECO's target and margin at 6 ps. It passed
sign-off's slack, clocks, electrical and placement checks with +4.6 ps of
hold at FF, where the flow had read +6.0 ps. On its layout the flow's
extraction read up to 6.4 ps more hold slack at FF than sign-off's did, at
the endpoints under 30 ps, which is more than the 5.1 ps of the release:

.. code-block:: text

   slack_estimate_error: build/nfu/8_eco.spef, under 30.0 ps: 10860 endpoints, error mean 0.62, median 0.51,
     90% 1.28, 99% 3.82, 99.9% 5.51, most 6.39, least -4.37 ps

The ECO's target and margin therefore went to 7 ps, and ``make gds`` ran
again. Every stage up to the ECO gave the same database as before. The
global-route estimate on this layout was as wide as on the release's at the
99th percentile and wider beyond it:

.. code-block:: text

   slack_estimate_error: global_routing, under 30.0 ps: 11056 endpoints, error mean -0.56, median -0.20, 90% 2.60,
     99% 6.84, 99.9% 12.94, most 26.67, least -24.25 ps
   slack_estimate_error: build/nfu/7_route.spef, 21022 of 30145 endpoints timed, worst -3.7 ps, 3 under 0, 143 under 6.0 ps

The ECO ran one round, rerouted 450 nets with no router violation and added
225 cells, and the flow's timing at the end read +29.9 ps of setup at SS and
+7.1 ps of hold at FF. ``signoff run signoff/nfu.toml --only
slack,clocks,electrical,placement -j 4 --out /var/cache/nfu/so_hold``
passed every item:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  electrical   13 of 13 items passed, 677 s
   PASS  slack        42 of 42 items passed, 679 s
   PASS  clocks       16 of 16 items passed, 1862 s
   figures: die_area_um2=30148 core_area_um2=29315 cell_area_um2=8048.6 period_ns=0.889 setup_slack_ns=0.027392 hold_slack_ns=0.005689

The worst hold at FF is on a scan input, from
``u_mshr.g_slot[0].data_q[326]`` to ``u_mshr.g_slot[1].data_q[316]/SI``. The
worst slew is at a delay cell's input, ``hold7539/A`` (270 ps at SS, at most
320). ``signoff run signoff/nfu.toml --only power,ir -j 4 --out
/var/cache/nfu/so_hold_power`` passed both checks, with 70.2 mW at SS on
the workload and a static drop of 1.60% on VDD and 1.18% on VSS.
The table sorts sign-off's per-instance power by kind, with hold buffers and clock-tree cells told by the names that the layout gives them.

.. list-table:: Release 1.0 against this run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Power at SS on the workload (mW)
     - 71.5
     - 70.2
   * - Standard cells (mW)
     - 18.56
     - 17.29
   * - Logic and other buffers (mW)
     - 7.75
     - 7.76
   * - Flops (mW)
     - 6.93
     - 6.93
   * - Clock-tree buffers (mW)
     - 2.43
     - 2.35
   * - Hold buffers (mW)
     - 1.42
     - 0.23
   * - Clock gates (mW)
     - 0.03
     - 0.03
   * - Hold buffers at the end
     - 9,425
     - 3,438
   * - ending on scan inputs (SI)
     - 4,350
     - 1,960
   * - ending on flop data inputs (D)
     - 2,295
     - 664
   * - ending on memory pins
     - 1,899
     - 487
   * - ending on other pins
     - 1,051
     - 329
   * - Placed cells before the tree, at the end
     - 52,470, 62,208
     - 53,124, 57,085
   * - Cell area (um²), utilization
     - 8,536.4, 50.8%
     - 8,048.6, 49.1%
   * - Setup slack SS, TT, FF, functional (ps)
     - +27.3, +126.7, +177.1
     - +27.4, +126.0, +175.8
   * - Hold slack SS, TT, FF, both modes (ps)
     - +28.8, +16.7, +9.8
     - +19.0, +11.6, +5.7
   * - Hold cells on the 100 worst setup paths at SS
     - 33 on 35 paths
     - none (worst +29.9 ps, 100th +45.3 ps)
   * - Clock skew, port registers from the mean, clock slew at TT
     - 21.6 ps, 11.7 ps, 30.2 ps
     - 20.6 ps, 10.2 ps, 28.6 ps
   * - ``clk`` insertion at SS, the flow's midpoints
     - 251.2 to 289.8 ps
     - 256.9 to 293.2 ps
   * - SLVT share
     - 12.4%
     - 13.0%
   * - Static IR drop, VDD and VSS
     - 1.61%, 1.18%
     - 1.60%, 1.18%

The release figures are those of its sign-off (runs record "Release 1.0"),
its ``make cell-kinds``, and the hold path script on its ``8_eco`` database
with its SPEF. This run's come from the same commands on its own layout.
Setup and hold slack are sign-off's, and the insertion delay is the ECO
stage report's.

Variant not kept
----------------

The layout tool can also reserve cells for hold repair. With the delay cells
reserved so (a trial hook in place of the committed one, ``build/h2``), the
placement stayed the release's and the layout ended with 56,127 placed
cells, but with 19.7% SLVT cells and +23.3 ps of setup at SS (flow's
timing). The layout tool's power report at SS, with its default activity,
put the standard cells at 41.7 mW there, against 39.9 mW for the first
layout of this run and 42.3 mW for the release, so the variant was
dropped. Its SLVT share came
from the repairs at global routing, as in the trials from the release
placement, which also ended near 19.7%. The cause of that share was not
found.

Not checked
-----------

- The margins rest on the errors of two layouts, the release's and the
  first of this run. Beyond the 99th percentile the global-route estimate
  was wider on the new layout (largest 26.7 ps against 12.4 ps), which the
  ECO repaired.
- The SLVT share moved with the placement, between 13.0% and 19.7%, and
  its cause in the repairs at global routing was not found.
- A stage's hash did not cover the layout tool's hooks, so a change to
  ``tools/hooks/constraints.tcl`` alone did not rerun the stages. The stages
  now hash the hooks.
