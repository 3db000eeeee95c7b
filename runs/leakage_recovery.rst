Leakage recovery with RVT
=========================

In release 1.0 the standard cells drew 18.56 mW at SS on the sustained
workload, 1.10 mW of it leakage (0.66 mW in LVT cells, 0.44 mW in SLVT).
At SS and 100 C an LVT cell of the kit leaks 6.8 times as much as its RVT
twin and an SLVT cell 6.4 times as much as its LVT twin (medians over the
kit's libraries), while RVT is 24 to 30% slower than LVT. Most paths of the
1.0 layout did not need their speed. Only 1,204 of its 20,989 setup
endpoints had less than 100 ps of slack at SS by the flow's timing.

Fix
---

A stage after the ECO, ``flow/recover.tcl`` (``make recover``, writing
``8_1_recover.odb``), moves cells with setup slack down one flavour, SLVT to
LVT and then LVT to RVT. The finish stage reads its database. The stage
works on the routed database with the ECO's extraction read at SS and FF.
Each round swaps every cell whose worst slack, over the paths that it
drives, launches or captures, is at least the margin plus a step, for steps
from 240 ps down to 0. It then times the design and takes back every swap
of the round that stands on, or up to six cells behind, a path that misses
10 ps of setup at SS or 8 ps of hold at SS or FF, and every swap that puts a
slew over 90% of the 320 ps limit or a load over its limit. Where the ECO
left less than a margin, the stage holds that slack instead. It stops with
an error if the margins are not met at its end. A flop's slack
includes the paths that it captures. Because a flop's flavour changes the
load on its clock net, a path that misses also takes back the swapped flops
on the clock nets of its own flops. Every swap is timed on the extracted
wires of the ECO, which the swaps leave as they are.

Three findings shaped the stage:

- The kit's RVT, LVT and SLVT cell LEFs hold the same 212 cells with the
  same sizes, pins and metal. They differ only in the names of the implant
  layers in each cell's obstructions (``RVTN``/``RVTP`` against
  ``LVTN``/``LVTP`` and ``SLVTN``/``SLVTP``). In the cell GDS, an LVT cell
  carries layer 98, an SLVT cell layer 97 and an RVT cell neither. A swap
  therefore needs no new routing, only new fill and a new GDS.
- The router's own power recovery was tried first. ``repair_timing
  -recover_power 100 -setup_margin 10`` on the routed ``8_eco.odb``, with
  the RVT views loaded and extracted wires read, ran only its setup table,
  changed no cell and left the leakage at 1.034 mW in 26 s, yet warned
  that it had removed the detailed wires of 46 nets. With
  ``-match_cell_footprint`` it did the same. The stage therefore swaps the
  cells itself.
- Read from the floorplan on, the RVT timing libraries changed the layout
  even with every RVT cell barred from use. The rebuilt layout had 59,320
  cells and 9.6 ps of setup slack after the ECO, against 62,208 and 22.8 ps.
  The RVT libraries are therefore read only by the recovery stage and by the
  readers of the final layout (``layout_libs`` in ``flow/settings.tcl``).
  With that, and the RVT LEF and fill read from the floorplan on, the rebuilt
  ``8_eco.def``, ``8_eco.v`` and ``8_eco.spef`` are identical to those of
  1.0, so the recovery is judged against 1.0 alone.

The margins come from timing the 1.0 layout endpoint by endpoint with the
flow's extraction and comparing with sign-off's. The flow read at most
8.2 ps more setup slack at SS than sign-off, and at most 7.1 ps more hold
slack at FF. On the recovered layout the same comparison gave at most 0.2 ps
more setup slack at the 1,705 endpoints under 50 ps, and sign-off's worst
setup slack is 2.5 ps above the flow's.

Clock gates and clock-tree buffers stay LVT, as the Vt plan in the
specification keeps them. They leak 0.024 mW in all, and their RVT twins
are about a quarter slower, which would take the insertion delay of up to
308 ps at SS close to its 350 ps limit. Flops do move. With flops held, the
flow's estimate of the cells' leakage at SS fell from 1.034 to 0.529 mW, and
with flops free to 0.384 mW, with 6,485 of the 9,035 flops in RVT. An RVT
flop loads its clock pin with 0.448 fF against 0.462, and the clock arrivals
at SS moved by under 0.5 ps (latency 251.2 to 289.5 ps and skew 38.3 ps,
against 251.2 to 289.8 and 38.7). The four port-hold flops of the resets
stay LVT.

Fill follows the flavour of the cell beside each gap, so the fill list now
holds the RVT fillers and decaps too. The recovery removes the fill and
places it again. Before the swaps, placing fill with the longer list gave a
DEF identical to 1.0's. The kit's design rule manual, section 3.7, gives the
LVT and SLVT layers the 108 nm minimum width of NSELECT, which the KLayout
deck does not check. ``make vt-mix`` now also measures every run of one
flavour along each row of ``final.def``. On a copy with one RVT half-site
filler turned into SLVT it failed with ``FAIL: SLVT run of 0.054 um at
(9.666, 1.350), under 0.108 um``.

The stage's rounds, from ``8_1_recover.rpt``:

.. code-block:: text

   recover SL_to_L above 240 ps: 149 tried, 0 taken back, setup 22.8 hold 10.2 ps, leakage 1.0287 mW
   recover SL_to_L above 45 ps: 1497 tried, 608 taken back, setup 11.1 hold 10.2 ps, leakage 0.8360 mW
   recover SL_to_L above 0 ps: 2109 tried, 2091 taken back, setup 10.1 hold 10.2 ps, leakage 0.7833 mW
   recover L_to_R above 240 ps: 18576 tried, 20 taken back, setup 10.2 hold 10.3 ps, leakage 0.6244 mW
   recover L_to_R above 110 ps: 6098 tried, 603 taken back, setup 10.1 hold 10.2 ps, leakage 0.4537 mW
   recover L_to_R above 0 ps: 14987 tried, 14920 taken back, setup 10.0 hold 10.3 ps, leakage 0.3836 mW
   recover_moves 50286

The leakage in these lines is the flow's, with its default activity, and
the stage took 2 minutes 16 seconds on 4 threads.

Results
-------

The layout was built with ``make gds`` in ``build/nfu`` of this checkout,
from the frozen netlist of 1.0. The sign-off command then ran as

.. code-block:: text

   signoff run signoff/nfu.toml --only slack,clocks,electrical,placement,power -j 4 --out /var/cache/nfu/so_leak
   signoff run signoff/nfu.toml --only drc,lvs -j 4 --out /var/cache/nfu/so_leak_drc

and read:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 49 s
   PASS  electrical   13 of 13 items passed, 629 s
   PASS  slack        42 of 42 items passed, 630 s
   PASS  power        4 of 4 items passed, 738 s
   PASS  clocks       16 of 16 items passed, 2057 s
   SIGNOFF PARTIAL nfu (not signed off): 5 passed; not run: ...
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  drc          3 of 3 items passed, 1571 s

   setup/func/SS: 0.012471 ns (at least 0), axi_rid[0] to u_mshr.state[3][2]$_SDFFE_PP0P_/D
   hold/func/FF: 0.009997 ns (at least 0), u_tri_gather.tri_vertex[54]$_DFF_P_/QN to u_tri_gather.tri_vertex[273]$_DFF_P_/SI
   slew/func/SS: 0 pins over; worst hold7046/A 0.2769 ns (at most 0.32)

The power by kind and by part is summed from sign-off's
``power/instances.tsv`` of each run, by the instance names and masters that
``make cell-kinds`` uses. The 1.0 column is the release run's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (SS, sustained workload)
     - 1.0
     - With recovery
   * - Total power, with the 21 mW stated for the memories
     - 71.48 mW
     - 69.56 mW
   * - Standard cells, total
     - 18.56 mW
     - 16.65 mW
   * - Standard cells, leakage
     - 1.104 mW
     - 0.398 mW
   * - Standard cells, internal
     - 10.63 mW
     - 9.50 mW
   * - Standard cells, switching
     - 6.83 mW
     - 6.75 mW
   * - Logic, 43,190 cells (leakage)
     - 7.75 mW (0.746)
     - 6.61 mW (0.267)
   * - Flops, 9,035 (leakage)
     - 6.93 mW (0.232)
     - 6.43 mW (0.089)
   * - Clock-tree buffers, 521 (leakage)
     - 2.43 mW (0.023)
     - 2.41 mW (0.023)
   * - Hold buffers, 9,425 (leakage)
     - 1.42 mW (0.102)
     - 1.16 mW (0.018)
   * - Clock gates, 37 (leakage)
     - 0.028 mW (0.001)
     - 0.028 mW (0.001)
   * - Memories, without the stated 21 mW (leakage)
     - 31.92 mW (1.160)
     - 31.92 mW (1.160)
   * - Leakage of LVT / SLVT / RVT cells
     - 0.663 / 0.441 / none
     - 0.200 / 0.123 / 0.075 mW
   * - LVT / SLVT / RVT cells
     - 54,466 / 7,742 / 0 (87.6 / 12.4 / 0%)
     - 15,482 / 2,091 / 44,635 (24.9 / 3.4 / 71.8%)
   * - Setup slack, func, SS / TT / FF
     - +27.3 / +126.7 / +177.1 ps
     - +12.5 / +117.2 / +171.1 ps
   * - Setup slack, shift, SS / TT / FF
     - +689.6 / +754.7 / +788.7 ps
     - +594.7 / +700.5 / +758.8 ps
   * - Hold slack, both modes, SS / TT / FF
     - +28.8 / +16.7 / +9.8 ps
     - +31.5 / +18.4 / +10.0 ps
   * - Worst slew at SS (limit 320 ps)
     - 241 ps
     - 277 ps
   * - Mean clk arrival at SS, skew, worst port register from the mean
     - 276.6, 21.6, 11.7 ps
     - 276.4, 21.7, 11.7 ps
   * - Clock slew at the registers, TT (limit 60 ps)
     - 30.2 ps
     - 29.7 ps
   * - Placed cells, without taps, fill and decaps
     - 62,208
     - 62,208
   * - Fillers and decaps (LVT / SLVT / RVT)
     - 30,123 and 52,629 (L and SL only)
     - 8,635 / 831 / 20,657 fillers, 24,037 / 803 / 27,789 decaps

The internal power fell by 1.13 mW as well, since the RVT views give less
internal energy a transition, and the switching power fell a little with
their lower pin capacitance. Every sign-off figure of the clocks stayed
within 0.5 ps of 1.0. The swaps cost 14.8 ps of the worst setup slack at SS.
No cell was added, moved or resized.

The DRC deck ran on 64 of the die's 320 windows, the same sample as in
1.0, and judged no marker. Its 153,654 markers in the 13 rules that stock
blocks break are, rule by rule, the same counts as 1.0's. The deck's only
rule on the threshold layers is VT.AUX.2 (LVT, SLVT and SRAMVT may not
overlap), and it found nothing. The cells of each window's GDS were matched
to ``final.def``. In 33 windows RVT cells abut both LVT and SLVT cells
(windows 9 to 14, 16, 17, 20 to 23, 26, 28 to 35, 37 to 39, 41 to 44, 48,
50, 56, 57 and 60, 916 RVT-SLVT and 9,769 RVT-LVT abutments in all), in 29
they abut LVT cells only, and windows 62 and 63 hold a single LVT cell each.
LVS passed: no open of 63,869 nets, no short, every port labelled, and each
n-well reaching a tap.

Project checks
--------------

The stage's end check was run in a separate session on the recovered
layout with the one LVT cell of its worst path swapped to RVT (setup
-2.6 ps), and stopped with ``recover: setup slack at slow is under 9.96 ps
after the swaps``. The check inside the stage did not fire in these runs.

``make scan-sim`` passed on the final netlist, all 17 chains. ``make
vt-mix`` passed, with the narrowest LVT run 0.108 um (a tap) and the
narrowest SLVT run 0.162 um. ``make handoff`` passed (5 minutes 29 seconds),
with the models within the check's 2 ps of flat timing at SS and FF. Its
clock report read 235.9 to 307.5 ps of insertion delay and 35.5 ps of skew
at SS (1.0: 235.9 to 307.6 and 35.7), and 135.4 to 178.6 ps and 22.9 ps at
FF. ``make xprop-sim`` was not run, since it reads the synthesized netlist,
which the recovery does not change.

Every view of the hand-off now differs from its copy in ``views/``. The
timing models and the latency table differ by the new cell delays, and the
abstract by an RVTN and an RVTP obstruction over the whole block. Sign-off's
rebuilt check will fail until ``make views`` renews the copies, which this
run did not do.

Not checked
-----------

- Static IR drop was not run. The cells draw 1.9 mW less, so the drop
  should not rise above the 1.61% of 1.0, but it was not measured.
- The equivalence of the final netlist to the RTL was not run, because the
  equivalence job reads the SS libraries of synthesis, which have no RVT
  cell. A swap keeps each cell's function, and sign-off's equivalence check
  was not part of these runs.
- The flow times hold at SS and FF only. Sign-off read hold at TT 1.7 ps
  better than in 1.0.
- With both corners loaded, the flow links each cell to its SS view. The FF
  RVT view of XOR2 and XNOR2 has a non-unate arc from A to Y that the SS
  view lacks, and the flow's hold timing at FF leaves it out. Sign-off times
  each corner with its own views and read 10.0 ps of hold at FF.
- The DRC deck does not judge the width of the threshold layers, and
  ``make vt-mix`` judges it only along the rows, from the DEF.
- The standard cells now draw 16.65 mW at SS, still 1.05 mW over the 15.6 mW
  of the release 1.1 goal.
