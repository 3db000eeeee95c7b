Scan chains and memory clocks by clock branch
=============================================

Release 1.0 ends with 9,425 hold buffers, 15% of its 62,208 placed cells.
Counted by the pins that each buffer's chain ends on, 4,350 lead to scan
inputs and 1,899 to memory pins. This run removes most of both kinds at their
cause and leaves hold repair itself as it was.

Cause
-----

The chains were stitched by location after the first placement, before the
tree existed. Neighbours in a chain were clocked from different leaf buffers
or clock gates, and a link between branches needs the skew between them and
the derates on the unshared part of the tree as hold margin. Each chain
carried 4 to 474 buffers.

The memories' Liberty views (``fakeram_256x128``, ``fakeram7_64x28`` and
``fakeregfile_64x64``) give every input a setup and a hold time of 50 ps,
flat over slew, and a clock-to-output of 218 ps. There is one typical view,
which both corners read. The tree builder balanced the memory clock pins
against the flops. For the data memories on the north edge it laid a chain
of five buffers along the edge to delay them to the flops' latency. On
``5_cts.odb`` of release 1.0, ``report_arrival`` put the memory clock pins at
273 to 291 ps (SS, late) and their launch flops at 296 to 314 ps. In the hold
check the memory's late arrival meets the launch flop's early one, and at FF
the data memory of this path came 17 ps after its launch flop:

.. code-block:: text

   155.3  155.3   clock network delay (propagated)
    35.0  190.4 ^ u_mshr.g_slot[0].data_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    11.3  201.7 v _048664_/Y (OAI22x1_ASAP7_75t_L)
    14.8  216.5 v hold7111/Y (BUFx2_ASAP7_75t_L)
          ... four more hold buffers
           261.2   data arrival time
   172.5  172.5   clock network delay (propagated)
     8.0  180.5   clock uncertainty
    -4.4  176.1   clock reconvergence pessimism
    50.0  226.1   library hold time

Before hold repair, 506 of the 773 memory inputs were under the 10 ps hold
margin, the worst at -21.8 ps, with 9,515 ps missing in all. Of them, 488 are
write data inputs of the data memories, such as the one above, which a
slot's data register drives through one gate.

Fix
---

The clock tree stage (``flow/cts.tcl``) now takes the memory clock pins off
the clock net before the tree is built. After the tree, it hangs them on a
net of their own, driven by a ``BUFx12`` from the output of the root buffer,
and has the tree builder build that net alone (``-clk_nets``). The branch
reaches the memories 29 to 33 ps ahead of the mean flop arrival at SS. An
advance of some 55 ps would leave no memory input short of hold before
repair, but it would bring the skew over flops and memories near its 80 ps
limit, so the root buffer's output is the tap. Built without the memories,
the flop tree came out about 25 ps earlier.

The same stage then orders the chains again (``flow/scan_order.tcl``) before
timing repair. A chain takes the flops of one branch in a row, nearest first,
and runs up the branches of the west half of its column and down those of
the east half. The columns are cut from the branches in order of their
centres, with equal flop counts. The chain ports, scan output buffers,
clocks, lengths and synchronizers are as before. The stage writes
``5_cts.chains``, which ``make scan-sim`` and the fault ``scan_chain_link``
now read. A first form ordered each branch by its rows and made 28.5 mm of
chain links (run in ``build/v_both`` up to routing, with the same hold
buffers at global route within 4). The nearest-flop order makes 19.7 mm,
against 19.0 mm for the order of release 1.0, by the distance between
neighbours at the tree.

The placed-design check (``scripts/check_floorplan.tcl``) traces the chains
in the placed DEF and reads no chain list, so it stays as it is and checks
the order that placement stitched. Run by hand on the final DEF of this run,
it passed all 100 items, among them every chain's ports, length, clock and
synchronizers.

Runs at the tree and at global route
------------------------------------

Each change was judged alone and together against release 1.0. The chains
alone ran in ``build/v_chain``, the memory branch alone in ``build/v_macro``,
and both in ``build/nfu``, each from the placement of release 1.0. The
release column was measured on the release layout's own stage databases in
``build/nfu``, before this run replaced them. Hold buffers are counted by ``scripts/cell_kinds.tcl`` on each stage's DEF (the
global route database written out as DEF). Slack and clock figures are those
of the stage reports, and clock arrivals there are midpoints of early and
late arrival.

==============================  ================  ================  ================  ================
Clock tree stage                release 1.0       chains            memory            both
                                                  alone             branch alone
==============================  ================  ================  ================  ================
hold buffers                    6,635             3,953             5,184             3,086
ending at scan inputs           2,938             201               2,196             212
ending at flop data inputs      1,108             1,150             1,262             1,087
ending at memory pins           1,837             1,841             1,129             1,127
ending at other pins            843               764               602               660
clock tree buffers              521               521               651               651
placed cells                    59,307            56,664            58,033            55,899
setup WNS, SS / FF (ps)         +2.2 / +157.1     +4.7 / +156.4     +10.8 / +160.0    +11.9 / +156.5
hold WNS, SS / FF (ps)          +15.8 / +10.0     +15.2 / +10.0     +15.8 / +10.0     +15.2 / +10.0
clk arrival, SS (ps)            258 to 295        258 to 295        228 to 271        228 to 271
clk skew, SS / FF (ps)          36.9 / 25.6       36.9 / 25.6       42.4 / 27.7       42.4 / 27.7
==============================  ================  ================  ================  ================

==============================  ================  ================  ================  ================
Global route                    release 1.0       chains            memory            both
                                                  alone             branch alone
==============================  ================  ================  ================  ================
hold buffers                    8,344             5,384             6,892             4,505
ending at scan inputs           3,590             266               2,899             350
ending at flop data inputs      1,996             2,384             2,284             2,298
ending at memory pins           1,898             1,871             1,074             1,127
ending at other pins            1,016             867               702               742
placed cells                    61,127            58,174            59,911            57,323
setup WNS, SS / FF (ps)         +22.1 / +174.4    +20.2 / +167.5    +19.8 / +173.5    +22.4 / +175.4
hold WNS, SS / FF (ps)          +24.2 / +10.0     +24.5 / +10.3     +19.8 / +7.0      +20.2 / +10.1
clk skew, SS / FF (ps)          45.5 / 32.2       42.1 / 31.6       63.7 / 39.3       68.9 / 42.9
port registers, SS (ps)         16.3              13.1              15.0              19.5
==============================  ================  ================  ================  ================

The two changes add up, so both went on to GDS. The skew at global route is
an estimate. The flop tree built without the memories drives some clock
gates' subtrees from one buffer each, such as ``clknet_0__009758_`` with 26
leaf buffers over 60 by 49 um. Global routes gave that net 51 fF of wire
against 32 fF by the placement estimate, and its flops came 25 ps later.
Routed and extracted, the skew fell back to 54.2 ps at SS in the flow.

Result
------

``make cts groute route eco finish gds`` in ``build/nfu`` (with ``-o`` on the
synthesized netlist of release 1.0, so that only the clock tree stage and
those after it ran), then ``make cell-kinds``, ``make scan-sim``,
``make clock-report`` and ``signoff run signoff/nfu.toml --only
slack,clocks,electrical,placement -j 4 --out /var/cache/nfu/so_chains``. The
sign-off took 30 minutes:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  electrical   13 of 13 items passed, 622 s
   PASS  slack        42 of 42 items passed, 623 s
   PASS  clocks       16 of 16 items passed, 1808 s
   SIGNOFF PARTIAL nfu (not signed off): 4 passed; not run: lock, design, ...

The clock report of ``make clock-report`` read:

.. code-block:: text

   pass: clk insertion delay at most 350 ps: latest 295.4 ps at u_tri_gather.first_line[506]$_DFF_P_/CLK,
         earliest 209.6 ps at u_data.g_quarter[1].u_ram.u_ram/clk
   pass: clk skew within 80 ps over flops and macros: 52.2 ps, from 222.8 ps at
         u_data.g_quarter[1].u_ram.u_ram/clk to 275.0 ps at u_tri_gather.first_line[506]$_DFF_P_/CLK
   pass: clk registers on port paths within 35 ps of the mean: 3361 registers, 0 outside, worst -8.6 ps

==========================================  ====================  ====================
Figure                                      release 1.0           this run
==========================================  ====================  ====================
hold buffers at the end                     9,425                 5,329
ending at scan inputs                       4,350                 469
ending at flop data inputs                  2,295                 2,938
ending at memory pins                       1,899                 1,171
ending at other pins                        1,051                 764
clock tree buffers                          521                   651
placed cells at the end                     62,208                58,148
cell area (um2)                             8,536.4               8,234.8
buffers on a chain                          4 to 474              4 to 59
setup slack, func, SS / TT / FF (ps)        +27.3 / not recorded  +29.7 / +129.3 /
                                            / not recorded        +180.6
setup slack, shift, SS (ps)                 +689.6                +731.2
hold slack, SS / TT / FF (ps)               +28.8 / +16.7 / +9.8  +29.8 / +16.7 / +12.3
clk insertion, SS (ps)                      235.9 to 307.6        209.6 to 295.4
clk insertion, FF (ps)                      135.4 to 178.7        121.5 to 169.6
clk skew over flops and memories, SS / FF   35.7 / 22.9           52.2 / 29.4
port registers from the mean, SS / FF (ps)  11.7 / 7.7            8.6 / 8.3
clock slew at the registers, TT (ps)        30.2                  25.4
==========================================  ====================  ====================

Slack comes from sign-off's slack check, insertion, skew and port registers
from the clock report, and slew from sign-off's clocks check. The hold
buffers are those of ``make cell-kinds`` on ``final.def``. The placement is
that of release 1.0, so the 52,470 cells before the tree are unchanged.

``make scan-sim`` passed on the final netlist: the 17 chains match
``5_cts.chains``, with the same lengths and polarity as in release 1.0, and
every chain shifted 1,138 cycles with no bit wrong. The fault's build line,
run on copies of ``final.v`` and ``5_cts.chains`` in
``build/fault_copy``, made the same target fail:

.. code-block:: text

   break scan link: u_park.wait_slot[2][3]$_DFFE_PP_ SI from _002287_ to _002293_, so
     u_park.wait_slot[62][4]$_DFFE_PP_ leaves chain 0
   FAIL: chain 0 (clk): the netlist has 560 flops, the list 561; first difference at stage 1: ...
   netlist and chain list: FAIL

The clock tree stage was run once more after its commands were tidied, and
``5_cts.def``, ``final.def``, ``final.v`` and ``final.gds`` came out the same
bit for bit.

Open points
-----------

- Hold buffers at flop data inputs rose from 2,295 to 2,938. Each change
  alone raised them at global route too, by 388 and 288 (table above), and
  the cause was not isolated.
- The clock tree has 130 more buffers (651 against 521): 14 on the memory
  branch, and more and smaller leaves in the flop tree. Power was not
  measured.
- 1,171 hold buffers still end at memory pins. Before repair, the inputs
  still short of hold were all write data, 255 of 325 at
  ``u_data.g_quarter[0]`` and ``[3]``.
- The clock report and the hand-off latency table list 9 memory clock pins.
  The park memory's write clock ``wclk`` is not among them, in release 1.0
  too, since no output is timed from it. It is on the memory branch, which
  the tree builder balanced to 5.7 ps.
- Not run: the whole sign-off (power, IR drop, crossings, equivalence, gate
  simulation, DRC, LVS, faults and the rebuilt views), ``make handoff`` and
  ``make views``. The committed views in ``views/`` are those of release 1.0,
  so sign-off's rebuilt check needs ``make views`` on this layout.
