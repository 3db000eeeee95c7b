Hand-off views checked against the layout
=========================================

The hand-off views were built with ``make handoff`` from the layout of the
fifth whole sign-off (commit bd02183, the same ``final.def`` and
``final.v``), and two new read-back checks were run on them before the
release: the abstract against the DEF and the GDS, and each timing model
against flat timing of the routed netlist. Both failed on their first run.

Pins without metal
------------------

The abstract check found 35 pins with a pin mark and a label in the GDS but
no metal under them::

    FAIL: drawn metal covers each signal pin in the GDS: 35 uncovered
    (sched_addr[0], sched_addr[2], sched_addr[4], axi_rlast, axi_rresp[0], ...),
    35 of them on nets without wires in the DEF

These are the inputs that the block does not read. The DEF reader of the GDS
merge writes a pin only on the pin datatype, and the metal of every other pin
comes from its wire. The merge now draws the pin shapes of unwired pins on
their metal layers, and it also drops the 249 unused library cells that stood
as extra top cells. Sign-off's drc and lvs checks (``--only drc,lvs``) passed
on the new GDS: 0 deck violations, 0 of 2,788 ports without their label on
their pin, no open and no short. The abstract check then passed.

Models against flat timing
--------------------------

The model check times each model in a wrapper and the flat netlist with the
hand-off SPEF under the model's boundary with zero port delays, and compares
every port within 2 ps or 2% of the flat figure. Its first run:

.. list-table:: Worst difference, model less flat (ps)
   :header-rows: 1

   * - Interface and figure
     - SS, first run
     - SS, after
     - FF, first run
     - FF, after
   * - Scheduler inputs, hold
     - +10.7 (13 ports fail)
     - 0.1
     - +5.9 (13 ports fail)
     - 0.1
   * - AXI inputs, setup
     - +3.8 (2 ports fail)
     - 0.2
     - 0.7
     - 0.1
   * - Register port inputs, setup
     - +7.6 (8 ports fail)
     - 1.7
     - 1.2
     - 0.5
   * - Outputs, clock-to-output
     - 30.0 (every output fails)
     - 1.2
     - not run without the derate
     - 0.7

Four causes were found by experiment:

* The clock-to-output arcs carry no OCV derate, while the setup and hold arcs
  of the inputs do. The check first left the derates out of the model's
  session. It now applies the 5% cell derate there, as the top level must,
  and the integration notes say so.
* The model's writer switched the inputs of a gate that share a net
  together, which sign-off does not. One gate on the ``sched_ray_id[5]`` hold
  path read 15.1 ps there against 25.5 ps alone. A hook of the tools now
  turns this off in the model session only.
* The writer times the input checks with every output at its
  ``max_capacitance`` (46 to 184 fF). The register port's read data flops
  read their own output nets, so ``csr_req`` setup read 220.2 ps at 10 fF and
  226.5 ps at the model's loads. The model is right for any load up to that
  limit, and the check now times the flat inputs at those loads.
* Unread inputs gave a zero slack in flat timing and none in the model. The
  check now skips an input that nothing reads.

After the changes both corners pass at every port. The largest difference
left is 2.1 ps, at the early clock-to-output of ``axi_arid[3]`` at SS,
against a tolerance of 6.8 ps. A model written from the constraints without
their port budgets had the same arcs, and the derate in the model's session
changed no input figure, so the input arcs depend on neither.

Clock report extraction
-----------------------

The clock report of ``make checks`` extracted the layout without the
platform's cut resistance, and the hand-off SPEF with it. On the same layout
the two gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock report's own extraction
     - Hand-off SPEF
   * - ``clk`` mean flop latency, SS / FF
     - 270.8 / 153.6 ps
     - 276.5 / 159.4 ps
   * - Skew, SS / FF
     - 36.1 / 21.9 ps
     - 35.7 / 22.9 ps
   * - Worst port register from the mean, SS / FF
     - 10.4 / 6.7 ps
     - 11.7 / 7.7 ps

Sign-off's own port register figures are 11.7 and 7.7 ps, so the clock
report now uses the hand-off extraction.

Not checked
-----------

The model check does not compare the models' recovery and removal arcs on
the resets, which the block's constraints replace, and there is no model of
the shift mode.
