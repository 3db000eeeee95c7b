Clock gating inferred by synthesis
==================================

In release 1.0 the RTL's 37 clock gates covered 7,268 of the 9,035 flops,
and 1,767 flops ran free (1,697 on ``clk`` and 70 on ``csr_clk``). The 1.0
sign-off power table gives a free-running flop 1.17 uW and a flop behind a
gate that almost never opens 0.04 uW, so these flops spent about 2 mW of the
18.6 mW in standard cells on their clock alone. Synthesis had its own gating
off, because a trial at CPC 3 with at least 8 bits a gate had added only ten
gates and tied their test enable low.

Most enables that the RTL leaves ungated are small. In a trial synthesis at
CPC 4 with at least 8 bits a gate, synthesis put in 11 gates for 75 bits and
left 1,127 bits in smaller sets ungated.

Fix
---

Synthesis now gates every set of at least two register bits that shares an
enable, with ``ICGx1``, and puts no gate behind a gate of the RTL
(``SYN_CLOCK_GATING=1`` and ``SYN_CLOCK_GATE_BITS=2`` by default). Two bits is
the break-even size that "Arnica-NFU specification", section "Clock gates",
derives from the Liberty energies and the enable duties. The duties come
from ``make enable-duty`` on the 1.1 sign-off run's activity, which is the
testbench's ``workload`` test, the one that the power check runs, on the
final netlist. Of the 386 gates that synthesis infers, 383 have an enable
that is high less than 5% of the time, and 384 save power on this workload.
Two lose 2.3 uW together:

.. code-block:: text

   summary: loses clockgate$_384 (synthesis, u_csr.u_regs.count_at_start[]), 2 bits on csr_clk, ENA high 94.0%, N(d) 26.92, loss 0.50 uW
   summary: loses clockgate$_20 (synthesis, u_ctrl.drain[]), 4 bits on clk, ENA high 90.1%, N(d) 16.03, loss 1.80 uW
   summary: 2 sets lose, 2 of them inferred, 2.30 uW together

The target reads the share of time that each enable pin is high. It differs
from the share of cycles in which the gate let the clock through by at most
0.78 points. The 11 bits that synthesis leaves in sets of one have no gate
and so no enable pin, and their duties are not measured.

The layout's scan stage moves the test enable of every gate that synthesis
tied low to ``scan_en``, and fails if any gate is left without it. The
register policy ``keep`` stays. It does not stop gating, and a trial under
the policy ``free`` gated fewer bits (685), since it merged and dropped
registers first. The default build has 386 new gates over 1,166 bits, no
gated enable keeps its multiplexer, and 11 bits in sets of one stay
ungated. The scan stage notes what it moved:

.. code-block:: text

   clock_gate_test_enables_moved 386 ties_removed 0
   clock_gates_on_scan_enable 423

The layout ran from the synthesized netlist through ``make finish gds`` in
7 minutes on 4 threads, with the outline and every setting of release 1.0.
Sign-off ran the groups ``slack``, ``clocks``, ``electrical``, ``placement``
and ``power`` on it (33 minutes on 4 threads), and all five passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 56 s
   PASS  electrical   13 of 13 items passed, 689 s
   PASS  slack        42 of 42 items passed, 691 s
   PASS  power        4 of 4 items passed, 902 s
   PASS  clocks       16 of 16 items passed, 1987 s
   figures: die_area_um2=30148 core_area_um2=29315 cell_area_um2=8380.6 power_mw=70.401
            period_ns=0.889 setup_slack_ns=0.02264 hold_slack_ns=0.009812

Results
-------

The power by part comes from the per-instance table of each sign-off power
check, with the cells sorted by kind as ``make cell-kinds`` sorts them. The
clock figures come from ``make clock-report``, the gating slacks from the
routed layout after the ECO (``8_eco``) with its extracted parasitics.

==========================================  ===================  ===================
Figure                                      Release 1.0          Inferred gating
==========================================  ===================  ===================
power (sign-off, mW)                        71.5                 70.4
standard cells (mW)                         18.56                17.48
flops (mW)                                  6.93                 5.57
clock-tree buffers (mW)                     2.43 (521)           2.50 (716)
clock gates (mW)                            0.03 (37)            0.23 (423)
hold buffers (mW)                           1.42 (9,425)         1.06 (8,292)
logic and repair buffers (mW)               7.75 (43,190)        8.12 (40,337)
flops behind a gate                         7,268 (80.4%)        8,434 (93.3%)
synthesized cells                           49,345               47,110
placed cells before the tree                52,470               49,996
placed cells at the end                     62,208               58,803
hold buffers at scan inputs                 4,350                4,288
hold buffers at flop data inputs            2,295                1,191
hold buffers at memory pins                 1,899                1,813
SLVT share                                  12.4%                18.9%
setup slack, SS (sign-off, ps)              +27.3                +22.6
hold slack, SS, TT, FF (sign-off, ps)       +28.8, +16.7, +9.8   +27.4, +16.7, +9.8
worst setup path after the ECO (ps)         +22.8, a data path   +22.3, an RTL gate
worst gating check, RTL gates (ps)          +32.5                +22.3
worst gating check, inferred gates (ps)     none                 +32.1
clk insertion, SS (ps)                      235.9 to 307.6       201.8 to 285.6
clk insertion, FF (ps)                      135.4 to 178.7       116.7 to 164.4
clk skew, SS (ps)                           35.7                 48.5
port registers from the mean, SS (ps)       11.7                 15.8
==========================================  ===================  ===================

The flops save 1.35 mW, and the new gates and the larger tree cost
0.27 mW. The net 1.09 mW is close to the 1.12 mW that the break-even model
predicted for the gated sets. The hold buffers save 0.36 mW and the logic
spends 0.37 mW more, so standard cells fall by 1.08 mW in all. Synthesis
builds 2,235 fewer cells, mostly because the gated registers lose their
hold multiplexers. The hold buffers fall by 1,133, most of them at flop
data inputs. The cause of that fall was not analysed.

The inferred gates do not set the critical path. Their worst setup check
is +32.1 ps at SS (``clockgate$_10``, which gates ``u_mshr.state[11]``, from
``axi_rid[1]``), and their worst hold check +41.4 ps at FF. The worst setup
path after the ECO is the gating check of an RTL gate,
``u_mshr.g_slot[0].u_slot_gate``, from ``axi_rvalid``. It had +32.5 ps in
1.0:

=============================================  ===========  ===============
Gating check of the slot gate, SS, after ECO   Release 1.0  Inferred gating
=============================================  ===========  ===============
clock at the port budget's reference (ps)      299.4        272.3
clock at the gate (ps)                         110.3        82.5
loads on the buffer before the gate            4, 24.1 fF   10, 49.7 fF
clock slew at the gate (ps)                    33.1         84.8
setup time of the gate (ps)                    51.0         59.9
slack (ps)                                     +32.5        +22.3
=============================================  ===========  ===============

The gate's clock and the arrival from which the port budget counts both
came about 27 ps earlier, so the time between them stayed (189.8 ps
against 189.1 ps). The tree now hangs this gate straight from its root
buffer, which drives more loads, so the clock reaches the gate with a
slower edge and the gate's setup time grows by 8.9 ps. The tree came out
earlier overall, with 22 ps less insertion delay at SS and 13 ps more skew,
and every clock figure stays within its limit.

``make equivalence`` passed on the synthesized netlist and on the placed
one (exit 0, in 26 s and 30 s), with the gates read as cells and
``scan_en`` held at 0 ("Tools", section "Equivalence").

Sign-off's logic groups (``equiv``, ``rtl``, ``crossings`` and
``structure``) passed on the same layout in 4 minutes on 4 threads. The RTL
check proved every register's clock and edge equal to the RTL's with the
inferred gates in place:

.. code-block:: text

   rtl clocks | 9035 of 9035 registers' clocks and edges proved equal to the RTL
   crossings qualified/u_csr.u_core.xfer_rdata | 32 crossings
   SIGNOFF PARTIAL nfu (not signed off): 4 passed

The register-port read data (``u_csr.u_core.xfer_rdata``) now sits behind
five inferred gates on ``clk``, and its crossing into ``csr_clk`` is still
judged qualified.

The steps of ``make ci`` that the change touches passed too: the placed
design check (``make check-floorplan``, 100 passed) and the early sign-off
on the placed design (``make early``, 4 passed).

``make scan-sim`` passed on the final netlist, with every chain shifted
without a wrong bit, and so did ``make xprop-sim`` (3,288 checks, no unknown
output) and ``make vt-mix``. Each new check was seen to fail on a bad input:

- The scan stage, with the move of the test enables taken out, stopped
  with ``clock gates without the scan enable: {clockgate$_1} ...``.
- ``make scan-sim`` on the final netlist with the test enable of the 386
  inferred gates tied to 0 failed with 5,122 wrong bits on chains 0 to 6
  and 16.
- The equivalence job, with the enable of one inferred gate moved to the
  enable net of another, ended ``NOT-EQUIVALENT`` (exit 1).
- ``make enable-duty`` on the activity with the line of
  ``clockgate$_20.ENA`` taken out stopped with ``the annotation has no
  activity on clockgate$_20.ENA (net _011020_)`` (exit 2 from make).

The scan stage also removes a tie cell that the move leaves without loads.
That does not happen in this netlist, where the tie also drives ten
constant flops. On the same floorplan with those ten loads taken off, the
stage removed the tie and its net (``ties_removed 1``).

Open points
-----------

- The logic and repair buffers spend 0.37 mW more than in 1.0, and the SLVT
  share rose from 12.4% to 18.9% (limit 32%). The rise comes from the
  sizing before detailed routing (6,049 SLVT cells after placement, 11,134
  after the repair on the global routes in ``6_groute``). The larger skew may make more paths late, but this was
  not shown.
- The setup slack at SS fell from +27.3 to +22.6 ps. The worst path is the
  RTL gate above, not an inferred one, and its loss comes from the slew at
  the root buffer of the tree.
- ``make cell-kinds`` counts the 386 inferred gates as ``other``, because
  synthesis names them ``clockgate$_N``.
- The duties, and so the choice of two bits, rest on the one sustained
  workload. A workload that holds the gated enables high would save less.
- The duties of the 11 bits in sets of one are not measured, because they
  have no gate. The final netlist has no multiplexer cells, since synthesis
  merges each hold multiplexer into the AO and OA cells in front of the
  flop's data pin, so there is no select net to read. The names do not
  single out the 11 bits either, because 458 free-running flops carry an
  enable in their register kind.
- Not run on this layout: the whole sign-off with its IR drop, DRC, LVS,
  routing, gate-level bench, coverage and mutant checks, ``make handoff`` and
  ``make views``. The views in ``views/`` are those of release 1.0 and would
  differ from this layout.
