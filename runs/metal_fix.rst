Metal-only fix of release 2.1
=============================

Release 2.1 closes design review R41 with a fix in metal alone on the
routed layout of release 2.0, which make rebuilds first from the RTL, the
testbench and the flow of release 2.0 (its ``final.def`` is 758cf3fa...,
as the stage checks). With ``CONFIG.SERIAL_MISS`` at 1, no request is now
accepted while an accepted request is undecided, so none is served under a
miss. The rule, the gates, the spares and the timing are in "Arnica-NFU
specification" at d8a6838, section "Metal-only fix of release 2.1". The fix connects
three spare cells and adds, removes, moves and resizes no cell.

.. image:: metal_fix.png
   :alt: The die with the spare groups in magenta and the three used spares of group G0_1 in green at the lower left, and beside it the area of the change with the nets that it routed in yellow

The die on the left, wires hidden, with the 40 spare groups in magenta and
the three used spares in green, south of the tag macros. On the right the
area of the change, with the nets of the change and the cells on them
(``make eco-record-picture``).

Steps
-----

#. The plan: the specification's section, the interface's "Serial misses"
   and the integration notes, reviewed with the trial of the stage at hand
   before the netlist change was committed (design review R60 to R65).
#. The RTL patch ``eco/serial_followers_rtl.patch`` and the bench patch
   ``eco/serial_followers_tb.patch``, which make applies to a copy in
   ``build/eco``, with the mutants of ``eco/mutants``. The reference model
   computes results only, not their timing, and the pipeline model already
   holds ``sched_ready`` low at will in any cycle (its ``_free_hold``
   runs), so neither takes a change.
#. The stage ``make eco-stage`` with ``eco/serial_followers.tcl`` on the
   routed database of release 2.0, then ``make eco-diff`` and ``make
   eco-paths``.
#. The views of the fix's layout, the record run and the release run
   below.

The new cases catch R41
-----------------------

The patched bench run once on release 2.0's RTL fails in every new case and
in ``serial_config_read_back``, whose misses the new port check now judges
(``test=serial``, seed 1):

.. code-block:: text

   ERROR @1397: SERIAL_MISS: ray 13 accepted 2 cycles after the miss of ray 12 accepted @1395
   ERROR @1595: SERIAL_MISS: 2 reads in flight, lines '{'h4040383, 'h40403d3}, more than the lines of one request
   ERROR @2180: node followers: 8 of 8 accepted while the read was held (...); 16 of 16 accepted before the miss was answered (...)
   test serial_node_follower: ... FAILED (4 errors)
   ERROR @2816: SERIAL_MISS: ray 49 accepted 2 cycles after the second-line miss of block ray 48 accepted @2814
   ERROR @4643: block followers: 8 of 8 accepted while the read was held (...); 32 of 32 accepted before the block was answered (...)
   test serial_block_followers: ... FAILED (4 errors)
   ERROR @15339: reads in flight: 0% blocks, SERIAL_MISS 1: 2 reads outstanding, 2 in flight at the ports, limit 1; 100% blocks, SERIAL_MISS 1: 4 reads outstanding, 4 in flight at the ports, limit 2; ...
   test serial_read_count: ... FAILED (4 errors)
   ERROR @16366: hit spacing: 117 of 156 gaps not as expected (first: SERIAL_MISS 1: ray 1321 accepted 2 cycles after node ray 1320 @15968, expected 4)
   test serial_hit_spacing: ... FAILED (4 errors)
   ERROR @18476: hits while SERIAL_MISS was written: 269 of 608 gaps not as expected (first: SERIAL_MISS 1: ray 1573 accepted 2 cycles after block ray 1572 @16900, expected 5)
   test serial_bit_under_hits: ... FAILED (2 errors)
   BENCH FAIL

On the patched copy every run of ``eco/design.json`` ends in ``BENCH
PASS``. The eleven runs other than ``test=serial`` print the same log as
release 2.0's RTL and bench, so the bit at 0 keeps every figure: 2.00
cycles a node, 4.00 triangles a cycle, a hit latency of 8 cycles alone and
with 16 reads outstanding. The serial run measures, with the bit at 1:

.. code-block:: text

   serial_hit_spacing: 156 gaps, each exactly 4 after a node and 5 after a block, 2 with the bit clear
   serial_hit_rate: 3.99 cycles per node, 1.60 triangles a cycle, every hit at the isolated latency
   serial_read_count: SERIAL_MISS clear 11 reads outstanding; set, nodes alone 1 (limit 1), blocks alone 2, mixed 2 (limit 2)

Changes to the testbench
------------------------

``eco/serial_followers_tb.patch`` is the whole change of ``tb/`` against
release 2.0 (efff314). It adds the five cases of the serial run named in
the specification's "Verification" table, a port check that holds
``sched_ready`` low while an earlier request is undecided, and one of the
reads in flight once the block has drained with the bit set. These lines
of release 2.0's bench change:

.. list-table::
   :header-rows: 1

   * - Line of ``tb/nfu_tb.sv`` in efff314
     - Release 2.0
     - Release 2.1
     - Reason
   * - 621, 622
     - ``int serial_faults [5]``, ``bit serial_reported [5]``
     - ``[SERIAL_CHECKS]``
     - room for the two new port checks
   * - 671, 6856
     - ``for (int k = 0; k < 5; k++)``
     - ``k < SERIAL_CHECKS``
     - the same
   * - 1309 to 1311
     - the follow check passes an acceptance 2 cycles after a miss, and 4
       after a second-line miss
     - every acceptance during a miss's hold is a fault
     - the exception for followers is gone
   * - 6242, 6243
     - in ``serial_hit_under_miss``, the comment and
       ``allowed = (r % 4 == 2) ? 2 : 1``: the followers in the lookup
       shadow come at once
     - ``allowed = 0``: every queued request comes after the drain
     - the same
   * - 6269
     - the case's summary names the followers at *t* + 2 and *t* + 4
     - the summary names none
     - the same
   * - 6291, 6292, 6313, 6315
     - in ``serial_hit_rate``, hits with the bit at 1 take 2 cycles a node
       and 2 a block
     - 4 cycles a node and 5 a block after the first
     - 2 cycles held only because requests were taken before their lookup
       decided
   * - 6696, 6697
     - the run's summary gives the latest acceptance after a miss, with
       *t* + 2 and *t* + 4 allowed
     - it prints none allowed
     - the same

Every other line of the patch is added. The changed checks are stricter
than those of release 2.0 and none of them was dropped.

Mutants
-------

``make eco-mutants`` runs the hand-written mutants against the patched
copy: those of ``tests/mutants``, with four rewritten for the changed line
in ``eco/mutants`` and ``lookup_takes_second_half`` dropped, because it
changes ``serial_lookup`` alone, which ``serial_taken`` now covers. It
ended ``mutants: 18 mutants, 16 killed, 0 survived, 2 listed as equivalent,
0 errors``. The new ones are ``taken_ignores_bit`` (killed by
``serial_hit_spacing``, the gaps with the bit at 0), ``taken_ignores_low_bit``
and ``taken_counts_first_lines`` (killed by the reads check and all five new
cases) and ``taken_ignores_high_bit``, which survives. It makes the term
``in_flight[0]`` alone, and two requests are unsettled at once only with the
bit at 0, so it differs only in the edges after the core's copy turns to 1
under such traffic, which the interface leaves open until ``csr_ack``. Its
patch lists it as equivalent at the ports, by that reasoning and not by a
proof, beside ``busy_ignores_park`` of release 1.3. Sign-off's own mutants
of the patched RTL caught 28 of 30, and 19 of 20 in the control logic, with
the three survivors of release 2.0, and its coverage check counted 909 of
909 lines and 308 of 308 branches of the patched RTL, the new term's among
them.

The stage
---------

.. code-block:: text

   eco: build/nfu_dense/final.def is the layout of release 2.0 (758cf3fa84a5bde0...)
   eco: ready gate _079681_, serial term _057249_ (OA331x1_ASAP7_75t_R), C1 on _019035_
   eco_spare spare_G0_1_aoi21_0 AOI21x1_ASAP7_75t_L G0_1 at 35.48 13.23 for serial_taken, 9.25 um from the mean of its pins at 34.66 21.60
   eco_spare spare_G0_1_inv_1 INVx1_ASAP7_75t_L G0_1 at 36.34 13.50 for serial_other_n, 5.91 um from the mean of its pins at 35.56 18.64
   eco_spare spare_G0_1_nor2_0 NOR2x1_ASAP7_75t_L G0_1 at 36.02 13.50 for serial_ready_term, 4.41 um from the mean of its pins at 35.35 17.15
   eco_nets_routed 8
   drc_violations 0
   eco_start_cells_moved 0
   eco_cells_added 0

The stage ran in 22 s on 4 threads. ``make eco-diff`` found 9 nets with
other wires: the 8 of the change (the three new nets, the QN nets of
``in_flight[0]``, ``in_flight[1]`` and ``cfg_serial_miss``, the old C1 net
``_019035_`` and the tie net ``spare_G0_1_tie_0_net``) and ``net1952``, a
net of 29 loads from ``rebuffer1952`` beside the new route, which the
detailed route moved to clear the one V4 cut spacing marker of its first
pass. The total wire grew by 54 um to 440,773 um.

.. list-table:: Layers of the GDS, release 2.1 against release 2.0 (``make eco-diff``)
   :header-rows: 1

   * - Layer
     - Pieces removed and added
   * - M2, V1
     - 9 and 13, 10 and 13
   * - V2, M3
     - 12 and 16, 6 and 15
   * - V3, M4
     - 3 and 14, 2 and 12
   * - V4, M5
     - 1 and 11, 1 and 5
   * - V0, M1, V5 to M9, pins, labels
     - none

So the fix changes eight masks, M2 to M5 and V1 to V4.

Two trials of the routing settings failed and were not kept. With the
detailed route held to M2 to M4 as well, it found no access to the block's
pins on the higher layers and stopped (``[ERROR DRT-0073] No access point
for PIN/axi_araddr[16]. 747 pins have none``). With the global route held
to M2 and M3, the detailed route took ``eco_serial_ready_term`` up to M6
and M7. The global route on M2 to M4 gave the layers above.

One mishap of the scripts is recorded as design review R62: ``make
eco-views``, through ``spare-list``, once ran the flow's stages in the
fix's folder and wrote release 2.0's layout there. The stage ran again
afterwards and wrote the same ``final.def`` (1b62063f...), and
``eco-guard`` now stops such a run.

Timing of the changed cone
--------------------------

``make eco-paths`` timed every path through the 9 nets whose wires changed,
at SS and at FF in a session each, on the stage's own extraction, and the
same nets of release 2.0's layout extracted the same way
(``ECO_PATHS_SPEF=extract``):

.. list-table:: Worst slack through each changed net, in ps
   :header-rows: 1

   * - Net
     - Setup at SS, 2.0
     - Setup at SS, 2.1
     - Hold at FF, 2.0
     - Hold at FF, 2.1
   * - ``_007845_``, QN of ``in_flight[0]``
     - +87.7
     - +64.1
     - +31.4
     - +39.2
   * - ``_007846_``, QN of ``in_flight[1]``
     - +87.1
     - +58.2
     - +35.6
     - +45.9
   * - ``_008934_``, QN of ``cfg_serial_miss``
     - +509.3
     - +447.8
     - +29.0
     - +36.5
   * - ``_019035_``, the old C1
     - +191.0
     - +138.3
     - +84.4
     - +106.1
   * - ``eco_serial_other_n``, ``eco_serial_ready_term``
     - none
     - +138.3
     - none
     - +106.1, +88.0
   * - ``eco_serial_taken``
     - none
     - +427.3
     - none
     - +88.0
   * - ``net1952``
     - +47.7
     - +47.1
     - +149.2
     - +149.4

The QN nets of ``in_flight`` lost 23.6 and 28.9 ps of setup on their paths
into ``clockgate$_52``, for the load of the AOI21 9 um away, and kept 58 ps.
Every hold in the cone rose, since the new wires add delay. The tie net is
constant. The whole block read +3.3 ps of setup at SS before the fix and
+2.4 ps after it on this extraction, and +7.3 ps of hold at FF both times;
sign-off's own figures follow.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of f3abf71, with
``build/`` linked to an empty folder, rebuilt the layout of release 2.0
(its ``final.def`` 758cf3fa..., as the stage checked), ran the fix and its
views, and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 16 s
   PASS  frozen       16 of 16 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  slack        42 of 42 items passed, 1318 s
   PASS  rtl          6 of 6 items passed, 1432 s
   PASS  bench        16 of 16 items passed, 1902 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       14 of 14 items passed, 580 s
   SIGNOFF PASS nfu_dense: 31 passed; not applicable: antenna, levels, record
   checks: PASS

It took 91 min 26 s, the layout of release 2.0 and ``make eco-checks``
included, and wrote ``final.def`` 1b62063f..., the same as the trial of the
stage. The other 22 checks passed too, and ``record`` wrote the figures to
``runs/signoff.csv``. The trial of the same sources in the working tree,
before the views were committed, had ended in ``SIGNOFF PASS nfu_dense: 32
passed`` (``record`` compared there) with the same figures.

The release run must rebuild the layout and the views bit for bit. These
are their checksums from the record run (``build/nfu_dense_eco/handoff/nfu.sha256``):

.. code-block:: text

   1b62063ffe2b69076487017ce2d89253ed08935e003a41821885a26bb3dcbea5  final.def
   cb7e759ad647d1d8e8285a1e538dfd1455afd151db614bb399d7f0993c065fb3  nfu.gds
   c6e3f4a9a0dfd64b70d7b16556618a26af8c8fc624fd815550b0eb331b9a6630  nfu.lef
   f0b1ffc833ebcd1cea787a931cf0998891da0508c6c6f77fe675ce4e286a1f3c  nfu_ss.lib
   85118506d423e8671a317e206090f6620b35f2363571760808299769b267677f  nfu_ff.lib
   9dca705c9b7e47d6c4fed1e27c92b2a89d8ffa25ab960307e03690302fcb7c11  nfu.v
   db9756767a6bd74efb0e503e0b70128b0a8e8a0e9476e794065a72649529d496  nfu.spef
   c23d5a3eb5f6eacee5ef20480c268f2234283d9d01a91c2179ed9f68a753bbcd  nfu.sdc
   23cc377ce329743685a4e0e7354b629041c12accb116769b12169f0394dcf1a7  nfu_clock_latency.csv

.. list-table:: Sign-off figures, release 2.0 (record run of a7f18f2) and release 2.1 (record run of f3abf71)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS, ``func`` (``axi_rid[1]`` to ``clockgate$_9/ENA``)
     - +4.904 ps
     - +4.905 ps
   * - Setup at SS, ``shift``
     - +580.5 ps
     - +580.5 ps
   * - Hold at SS, TT and FF (FF: ``u_ctrl.s1_line[10]`` to the park
       memory's ``wdata_in[22]``)
     - +24.7, +15.1, +5.192 ps
     - +24.7, +15.1, +5.193 ps
   * - Standard-cell power at SS on the workload
     - 16.1798 mW
     - 16.1804 mW
   * - Wire, vias
     - 440,719 um
     - 440,774 um, 610,747 vias
   * - Static IR drop
     - 1.49% VDD, 1.74% VSS
     - 1.49% VDD, 1.74% VSS
   * - Placed cells, cells added, removed, moved, resized
     - 53,437
     - 53,437; 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 9
   * - Clock insertion at SS and FF, skew, port registers
     - 230.7 to 300.4 ps, 132.7 to 174.6 ps; 31.9, 19.0 ps; 16.6, 11.6 ps
     - the same (``make eco-checks``)

The worst path of each class is where it was. ``make path-classes``
(``PATH_SLACK=30``) on each layout with its sign-off extraction at SS found
952 endpoints under 30 ps in both, and the same worst path in every class:
the port into a clock gate's enable (46 endpoints, ``axi_rid[1]`` to
``clockgate$_9/ENA``), the port into a register (128), the output ports
(2), the memory pins (14), the dequantizer broadcast (610), the triangle
gather (4), the register into a gate's enable (1) and the remaining
register paths (147). The fix's paths, in the control unit, have over 47 ps
and are in none of them. The worst hold at FF stays at the park memory, at
+5.2 ps, 0.001 ps better.

The goals were met: die area, 833 ps, 16.18 mW of the 17.5 mW goal,
53,437 of 57,500 placed cells, cells added, removed, moved and resized 0
each, and ``nets_rerouted`` recorded at 9. ``make cell-kinds`` counts 2,051
hold buffers at the end, as in release 2.0 (goal 4,700), since no cell
changed.

Sign-off's ``frozen`` check held ports, placement, base layers, pins, pin
order, outline, clock tree and the layers V0 and V5 to M9 against release
2.0's ``final.def`` (16 of 16 in the record run). A first configuration that also held M1
failed it, with 8 changes that are the new V1 vias on the spares' and the
nets' pins (``VIA12 new at 35.775 13.383`` and so on), while the GDS's M1
shapes did not change, so M1 is held by ``make eco-diff`` alone.

Views
-----

The SS and FF timing models and the clock latency table changed. The new
wires' coupling moves a few arrivals and arcs by rounding: the latency
table differs at 144 of its 9,049 pins, by at most 0.1 ps. The abstract
(``nfu.lef``) and the SDC did not change, because the outline, the pins,
the obstructions and the constraints are those of release 2.0. The spare
list gains the column ``drives`` and names the three used spares. The
model check held both timing models within 1.0 ps of flat timing at every
port.

CI
--

``.ci/run`` on a clean clone of 69810c9, with ``PATH`` alone and an empty
``HOME`` in its environment, passed in 14 min 41 s: the patched copy's lock,
design, bench, coverage and mutants checks,
the hand-written mutants against it (16 killed, 2 listed as equivalent),
and release 2.0's synthesis, placement, ``--early`` sign-off, placed-design
check and equivalence.

Not run or open
---------------

* CI does not run the metal-only stage; ``make signoff`` does.
* The equivalence of ``taken_ignores_high_bit`` and ``busy_ignores_park``
  at the ports rests on reasoning.
* Shift-mode timing of the rerouted nets is sign-off's alone; ``make
  eco-paths`` times the functional mode.
* The memories' typical-only timing, the sampled DRC (51 of 252 windows),
  the kit's missing LVS deck and antenna rules, R18, the r15 park order, the
  one-bit enable duties and the 22 ps step of the memory branch's pads stay
  as in release 2.0.

Release run
-----------

Release 2.1 is commit d8a6838, which added this record and the README's
figures. ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it,
with ``build/`` linked to an empty folder, nothing pending, an empty
``HOME`` and ``PATH`` alone in its environment (``env -i``), ended in
``SIGNOFF PASS nfu_dense: 32 passed`` (``lock``, ``rebuilt`` and
``record`` included) in 89 min 10 s, the layout of release 2.0 and
``make eco-checks`` included. It rebuilt release 2.0's ``final.def``
(758cf3fa...) and the fix's (1b62063f...), and the GDS, netlist, SPEF and
the views with the checksums above, bit for bit. ``make eco-checks``, run
again after it in the same environment, passed. ``git tag -a v2.1 d8a6838
-m "Arnica-NFU release 2.1, the metal-only fix of SERIAL_MISS"`` marks it in
a clone.

``.ci/run`` on a clean clone of d8a6838 with ``PATH`` alone and an empty
``HOME``, beside the release run, passed in 16 min 11 s.
