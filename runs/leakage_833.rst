Leakage recovery at 833 ps
==========================

The leakage recovery of release 1.1 (runs record "Leakage recovery after
the ECO") kept none of its LVT to RVT swaps on the first 833 ps layout,
trial B of runs record "Clock gate clones":

.. code-block:: text

   recover L_to_R above 240 ps: 10448 tried, 10448 taken back, setup 3.7 hold 7.1 ps, leakage 0.8249 mW
   recover: no swap found near the paths that miss, so the whole round is taken back
   ...
   cells_L 51072 (93.5%)
   cells_SL 3561 (6.5%)

The ECO had left that layout under the recovery's margins (setup 3.7 ps
against 10, hold 7.1 ps at FF against 8), so each margin was held just
under the ECO's worst slack, and any end that moved below it took back the
round. A debug print in a scratch copy of the stage showed what moved:

* a triangle output port (``tri_vertex[1131]``) over its slew limit after its port buffer
  went to RVT. The take-back looked for the swap among the cells of the
  port's name, found none and took back the whole round;
* the hold of the miss slot's data inputs at FF, 0.2 ps lower after swaps of
  flops on the clock net of the register that the port delays count from,
  far from the path.

The design review of the speed-grade plan also found that a floor taken
from the worst slack lets every other end fall to it (R35, R36).

Fix
---

* A port over its slew limit takes back the swap of the cell that drives
  it.
* The flops on the clock net of each reference register of the port delays
  keep their flavour (24 cells), and so do the cells between the reset
  ports and the port-hold flops.
* Each end has its own floor: the margin, or its own slack where the ECO
  left it under the margin, less a tolerance of 0.5 ps for the drift that a
  swapped flop causes through its clock net.

The stage was run alone on copies of trial B's ECO database and SPEF after
each change:

.. list-table::
   :header-rows: 1

   * - Recovery
     - LVT to RVT rounds kept
     - RVT share
     - Leakage at SS
   * - Release 1.1's
     - none
     - 0%
     - 0.825 mW
   * - Port drivers and reference neighbours
     - the first (above 240 ps)
     - 18.9%
     - 0.719 mW
   * - Also the floor of each end
     - all
     - about 60%
     - 0.523 mW (round above 7 ps)

On the integrated trial layout at 833 ps (``build/g_e``), the stage took
standard-cell leakage at SS from 1.266 to 0.503 mW, with RVT at 61.1%, LVT
32.5% and SLVT 6.4% of the cells, and held the ends under 10 ps:

.. code-block:: text

   recover_held max slow under 10 ps: 65 ends, ...
   recover_leakage_before_mw 1.2659
   recover_leakage_after_mw 0.5031

``scripts/path_classes.tcl`` on sign-off's SS parasitics counted 27 ends
under 10 ps after the ECO and 19 after the recovery, all of them port
paths, where the trial of the review had counted 15 before and 189 after.
Sign-off's slack, electrical and power groups on that layout passed, with
setup +3.4 ps at SS, hold +6.5 ps at FF and ``power_mw`` 71.99 of which
54.98 mW in the memories, so the standard cells drew 17.01 mW against the
goal of 17.5 mW:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 522 s
   PASS  slack        42 of 42 items passed, 524 s
   PASS  power        4 of 4 items passed, 798 s
   figures: power_mw=71.986 period_ns=0.833 setup_slack_ns=0.003419 hold_slack_ns=0.006532
