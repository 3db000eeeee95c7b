Release 1.1 timed at 833 ps
===========================

Before any change for the 1.2 GHz grade, the routed layout of release 1.1
(commit 255487e, the layout of the runs record "Release 1.1") was timed at
833 ps at SS on the parasitics of its own sign-off run, with one corner
loaded as sign-off times it. The constraints were those of release 1.1 with
the period and the one-period bounds of the crossings and resets set to
833 ps in a scratch copy. ``scripts/path_classes.tcl`` (``make
path-classes``, with ``SDC`` naming the scratch copy) sorts every endpoint
under 0 ps into a class by its start and end, and splits the worst path of
each class into the launch clock's arrival, the input delay of a port, the
cells, the wires and the capture clock's arrival:

.. code-block:: text

   path_classes: 1071 endpoints under 0 ps
   class                             endpoints worst_ps launch  input  cells wires capture levels dominant
   port into a clock gate's enable          17    -38.3  286.0  509.2   88.0  15.3   107.7      5 clocks
   port into a register                     74    -42.6  286.0  508.8  274.4  17.3   263.1     11 cells
   memory pins                               9    -21.6  400.2    0.0  618.8   9.6   243.0     17 cells
   dequantizer origin and exponent broadcast 786  -40.3  370.2    0.0  726.9   6.5   264.2     25 cells
   triangle gather                           7    -20.5  381.2    0.0  657.8  33.5   267.2      9 cells
   register into a clock gate's enable       1    -31.0  388.5    0.0  639.1  21.6   249.9     19 cells
   remaining register-to-register paths    177    -39.5  372.8    0.0  709.2  11.1   263.7     27 cells

No endpoint of the data memories' converging line and no output port was
under 0 ps. The classes are tested in the order of the table, so a port
path ends in a port class and a path that starts at a broadcast register is
a broadcast path, whatever register it ends at.

.. list-table:: Classes at 833 ps on the 1.1 layout, and the fix named for each
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - What dominates the worst path
     - Fix
   * - Port into a clock gate's enable
     - 17
     - -38.3
     - Clocks. The miss slot's gate is clocked at 107.7 ps, 178 ps before
       the mean arrival that the AXI input delay counts from, while its
       enable logic takes 103 ps.
     - Clone each gate over more than 32 flops and place the clones among
       their flops, so that the tree reaches them later.
   * - Port into a register
     - 74
     - -42.6
     - Cells. ``axi_rid`` selects the line address of one of 16 entries
       into the slot (274 ps in 11 levels, 6 of 10 cells SLVT).
     - Repair at the new period. If that is not enough, this is the class
       where the RTL would move the line lookup, at the same cycle count.
   * - Memory pins
     - 9
     - -21.6
     - Cells (619 ps in 17 levels into the park's write data, 3 of 17 cells
       SLVT).
     - Repair at the new period, with SLVT.
   * - Dequantizer broadcast
     - 786
     - -40.3
     - Cells (727 ps in 25 levels, 10 of 25 SLVT); the wire is 6.5 ps, so
       the broadcast's fan-out is not the limit.
     - Repair at the new period, with SLVT. The broadcast registers are
       duplicated only if a report shows their fan-out.
   * - Triangle gather
     - 7
     - -20.5
     - Cells, 5 of 9 of them RVT from the leakage recovery of release 1.1.
     - Repair at the new period.
   * - Register into a clock gate's enable
     - 1
     - -31.0
     - Cells (639 ps in 19 levels).
     - Repair at the new period; the clones also give such gates a later
       clock.
   * - Remaining register-to-register
     - 177
     - -39.5
     - Cells, inside the dequantizer lanes (709 ps in 27 levels).
     - Repair at the new period, with SLVT.

Every class but the clock gates' is limited by cell delay on paths that
release 1.1 left mostly in LVT, with SLVT at 3.8% of the cells and RVT at
42.8%: the 1.1 flow repaired to 889 ps and its recovery then gave back every
picosecond above its margin. The broadcast's wires take under 7 ps, so the
broadcast registers need no duplication on this evidence, and no class
showed a logic depth or fan-out that sizing could not address. The fixes
were therefore a layout at the new period, with the clock gates cloned, and
the RTL was left as it is (runs record "Clock gate clones").
