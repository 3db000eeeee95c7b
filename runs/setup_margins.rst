Setup margins
=============

The flow repaired setup to 10 ps after the clock tree and at global
routing, a figure set without a measurement, while the global-route
estimate of setup slack at SS had been up to 15.7 ps too hopeful on the
release 1.0 layout. The setup margins are now derived as the hold margins
are, from the error of each estimate against the extraction of the same
netlist ("Arnica-NFU specification", section "Setup repair").

Measurement
-----------

``scripts/slack_estimate_error.tcl`` with ``SLACK_CHECK=setup`` and
``SLACK_WINDOW=100`` took the setup slack at SS of every endpoint on the
ECO database, once with each estimate and once with the flow's extraction,
and counted the endpoints that either side puts under 100 ps. The script
now loads the RVT views too, so that it can also time a recovered netlist.

.. code-block:: text

   release 1.1, 8_eco.odb, constraints at 889 ps
   slack_estimate_error: placement, under 100 ps: 1083 endpoints, error mean 2.26, median 3.53, 90% 10.28,
     99% 35.43, 99.9% 50.19, most 51.14, least -41.65 ps
   slack_estimate_error: global_routing, under 100 ps: 1115 endpoints, error mean -2.35, median -2.38, 90% 0.73,
     99% 12.40, 99.9% 16.90, most 20.19, least -130.83 ps

   trial B of runs record "Clock gate clones", 8_eco.odb, 833 ps
   slack_estimate_error: placement, under 100 ps: 1763 endpoints, error mean 0.96, median 2.77, 90% 9.58,
     99% 17.92, 99.9% 63.17, most 87.28, least -52.04 ps
   slack_estimate_error: global_routing, under 100 ps: 1751 endpoints, error mean -2.04, median -1.93, 90% 1.85,
     99% 10.87, 99.9% 28.65, most 33.29, least -37.95 ps

   release 1.1, final netlist, flow's extraction against sign-off's SS parasitics, 833 ps
   slack_estimate_error: build/nfu/8_eco.spef, under 100 ps: 3680 endpoints, error mean -9.64, median -8.97,
     90% -3.26, 99% 0.59, 99.9% 2.03, most 2.70, least -29.38 ps
   slack_estimate_error: build/nfu/8_eco.spef, all: 21427 endpoints, error mean -4.66, median -2.91,
     90% -0.67, 99% 3.18, 99.9% 4.57, most 8.26, least -29.38 ps

The global-route margin takes the 99th percentile, 13 ps over 12.4 and
10.9 ps, as the hold margin does. The ECO's target of 5 ps covers the
largest amount by which the flow's extraction read above sign-off's among
the endpoints under 100 ps (2.7 ps), and the recovery's margin of 10 ps the
largest over every endpoint (8.3 ps), so both stay.

Trial without a margin after the tree
-------------------------------------

The tree stage first took no margin, on the reasoning that the repair at
global routing follows on better wires, as for hold. Trial C ran trial B's
flow to global routing with 0 ps after the tree and 13 ps at global
routing. ``scripts/path_classes.tcl`` on the global routes, endpoints under
30 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - B, 10 and 10 ps
     - C, 0 and 13 ps
   * - Port into a clock gate's enable
     - 52, +2.5 ps
     - 52, +0.6 ps
   * - Port into a register
     - 90, +1.3 ps
     - 95, -2.9 ps
   * - Dequantizer broadcast
     - 218, +5.7 ps
     - 268, +5.6 ps
   * - Remaining register to register
     - 47, +4.8 ps
     - 44, +6.9 ps
   * - SLVT share, cells
     - 15.6%, 54,578
     - 14.9%, 54,471

Repair at global routing has less room than after the tree, where cells
still move, and the port paths, whose 13 levels are already nearly all SLVT,
came out 4 ps worse. The tree stage therefore keeps 10 ps, which is the
placement estimate's 90th percentile (10.3 and 9.6 ps). Its 99th percentile
(17.9 to 35.4 ps) would upsize and swap paths that the global routes then
show to have the slack.
