Functional ECO of CONFIG.SERIAL_MISS
====================================

Release 1.3 adds ``CONFIG.SERIAL_MISS`` to the routed layout of release 1.2
as a functional ECO, by the plan in "Arnica-NFU specification" at beec76b,
section "Functional ECO of release 1.3". The start is the layout that make builds
from the frozen RTL and flow, ``build/nfu/9_finish.odb``, whose DEF is the
``final.def`` of release 1.2 (sha256 3b4cdedd...). The stage is
``eco/eco.tcl`` with the netlist change ``eco/serial_miss.tcl``, and it
writes ``build/nfu_eco``.

Trials
------

Each trial ran the whole stage on the start and timed the result on the
stage's own extraction at SS and FF, as the flow's ECO does.

The first trial put the hold term in series in front of the ready
register's data pin. It cost 31 ps on the path from ``sched_valid``, which
release 1.2 closes with 15 ps:

.. code-block:: text

   sched_valid (in) -> port_buffer621 -> remap4974 -> rebuffer5761 -> _071042_ (OR3)
     -> _075565_ (AND5) -> _082061_ (OA211) -> _082062_ (AND2) -> eco_serial_ready (AND2)
     -> u_ctrl.sched_ready/D                                    slack -16.5 ps (VIOLATED)

The ready register's last gate has a second input, which carries the
slot's other terms and has 108 ps of slack. The term now joins that input,
chosen by structure as the input that ``sched_valid`` does not reach.

The second trial met that path, but the flow's worst setup slack at SS fell
from 2.1 to 0.8 ps on ``u_ctrl.s0_valid`` to ``u_tag.set_poison[3]``. The
new AND gate on ``s0_valid``'s QN loads a net on that path. The stage's
repair, which may change only the cells on paths through the nets that the
change made or joined, added one buffer there and brought the slack back to
2.1 ps. It first took an RVT delay cell as that buffer. The flow bars delay
cells from everything but hold repair, but only in the flavours that it
loads, and the stage loads the RVT views that the layout's cells need. The
stage now bars the RVT delay cells as well, and the buffer is a BUFx3 SLVT.

The plan's review then added the block term and the park term (design
review R41 and R44), which took the change from 27 to 33 cells. The third
trial is the layout of the release.

Stage figures
-------------

.. list-table:: The ECO's layout against its start
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Cells added
     - 34: 33 of the netlist change and one repair buffer
     - the stage's report ``10_eco.rpt``
   * - Cells of the start moved, removed or resized
     - none
     - the stage's report, sign-off's ``frozen`` check
   * - Nets routed by the stage
     - 89 (88 with the change and 2 in the repair round, one of them a net of the change)
     - the stage's report
   * - Router violations
     - 0 after each detailed route
     - the stage's report
   * - Setup at SS, flow
     - 2.0 ps, against 2.1 ps at the start
     - the stage's report
   * - Hold at FF, flow
     - 7.9 ps, as at the start
     - the stage's report
   * - Cells added, moved, removed, resized; nets rerouted
     - 34, 0, 0, 0; 98
     - sign-off's ``frozen`` figures in the record run
   * - Setup at SS, sign-off
     - +3.0 ps (func), +538.1 ps (shift), against +1.3 and +538.9 ps
     - the record run
   * - Hold at SS, TT and FF, sign-off
     - +21.0, +12.8 and +7.6 ps, as in release 1.2
     - the record run
   * - Scan chains
     - 0 to 563 flops, 3 to 561, 16 to 70
     - ``make scan-sim BUILD=build/nfu_eco``

The new cells lie within 1.9 um of the mean place of the cells that they
meet. The five flops sit beside their sibling registers, on the siblings'
leaf clock nets: the clock gates of ``config_value`` and ``xfer_data`` and
the leaf buffers of ``command_data[6]``, ``cfg_arprot[2]`` and
``sched_ready``.

.. image:: eco_serial_miss.png
   :alt: The ECO's cells marked green on the whole die, left, and near them, right
   :width: 600

The ECO's cells are marked green: on the whole die on the left, and in the
area that holds them on the right, where the register port's cells sit in
the south-west corner and the cache control's cells north of the park
memory.

Sign-off counts 98 nets rerouted against the 89 that the stage unrouted,
because the detailed router also moves the wires of neighbours to make way.

Path classes
------------

``make path-classes`` with ``PATH_SLACK=30`` timed the start on the
sign-off extraction of the release 1.2 run and the ECO's layout on that of
the record run, at SS with one corner loaded:

.. list-table:: Setup endpoints under 30 ps at SS, worst slack in ps
   :header-rows: 1

   * - Class
     - Start, endpoints
     - Start, worst
     - ECO, endpoints
     - ECO, worst
   * - port into a clock gate's enable
     - 37
     - 9.3
     - 35
     - 11.2
   * - port into a register
     - 109
     - 2.0
     - 102
     - 3.9
   * - register into an output port
     - 5
     - 13.7
     - 2
     - 15.7
   * - memory pins
     - 8
     - 22.4
     - 10
     - 19.9
   * - dequantizer origin and exponent broadcast
     - 596
     - 13.4
     - 596
     - 13.4
   * - triangle gather
     - 13
     - 22.0
     - 13
     - 22.0
   * - register into a clock gate's enable
     - 3
     - 21.7
     - 9
     - 21.2
   * - remaining register-to-register paths
     - 160
     - 10.2
     - 167
     - 10.0
   * - all
     - 931
     - 2.0
     - 934
     - 3.9

The port classes moved by 1.9 ps, inputs up and outputs down, because the
input delays count from the mean clock arrival at the flops, which the five
new flops and the rerouted leaf nets moved (the input column of the table
went from 508.3 to 506.4 ps). No cell on those paths changed. The ECO's own
paths do not reach 30 ps: the hold and block terms into ``sched_ready`` keep
over 100 ps, and the register port's paths run on the 4 ns clock.

Power
-----

.. list-table:: Power at SS on the sustained workload, from sign-off
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - ``power_mw``
     - 71.83 mW
     - 71.84 mW
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - 16.85 mW
     - 16.86 mW
   * - Leakage of the standard cells (``make power-breakdown``)
     - 0.517 mW
     - 0.516 mW

The workload runs with ``SERIAL_MISS`` at 0, so the new logic hardly
switches, and the standard cells draw 9 uW more (16.847 against
16.856 mW).

Hold buffers
------------

The ECO added no hold buffer. ``make eco-cell-kinds`` counts 2,645, of them
1,031 with chains that end on memory pins, as in release 1.2 (design review
R37).

Not done
--------

* The netlist change is written by hand, since no tool computes it.
  Sign-off's ``equiv`` and ``rtl`` checks prove the ECO's netlist against the
  patched RTL, and CI runs ``equiv`` on it (tools/README.rst).
* The layout tool has no scan commands, so the database edits of the stage
  chain the new flops.
