Power of release 1.0
====================

Release 1.0 draws 50.48 mW in its cells and memory models at SS on the
sustained workload. Of this, 18.56 mW is in the 62,208 standard cells and
31.92 mW in the nine memory models. Sign-off reports 71.5 mW, for the reason
given in the next section. The release 1.1 goal is 15.6 mW in the standard
cells, so about 3.0 mW must come out of them.

Every figure below comes from sign-off's power check in the release 1.0 run
(a clean clone of 81aa92c, ``make signoff SIGNOFF_FLAGS=--release``, runs
record "Release 1.0"). That check wrote the power of every instance at SS on
the testbench's ``workload`` test. Its activity annotation comes from
sign-off's simulation of the final netlist over 8,188 cycles of ``clk`` and
covers every pin (246,892 of 246,892). The run's output was sorted by part with

.. code-block:: text

   make power-breakdown POWER_DIR=<the release run's sign-off power folder> POWER_NETLIST=<its build/nfu/final.v>

This command reads ``instances.tsv`` from the power folder, the final
netlist, and ``activity.tcl`` from the activity folder beside it. The
breakdown adds up to sign-off's own groups. Its flops give the 6.928 mW that
sign-off reports as sequential, its clock tree and gates the 2.456 mW
reported as clock, and its hold buffers and other logic the 9.173 mW
reported as combinational.

Sign-off's figure and the memories
----------------------------------

Sign-off's ``power_mw`` of 71.5 mW (71.476) is the sum of two figures. The
first is the 50.476 mW drawn by the cells and memory models. The second is
the 21 mW of memory power that the specification states, which is
``power.macro_mw`` in ``signoff/nfu.limits.toml``: 4 mW for each
``fakeram_256x128`` and 1 mW for each ``fakeram7_64x28`` and
``fakeregfile_64x64`` ("Arnica-NFU specification", section "Power grid and
IR drop"). The memory models already draw 31.918 mW of their own, so the
memories are counted twice. The 52.918 mW that sign-off reports for the
macros is 31.918 + 21 mW.

Sign-off's figure is kept here exactly as the tool reports it. The record
gives the cells' own power beside it, and the memories' stated 21 mW
separately:

==========================================  ==========
Figure                                      mW
==========================================  ==========
Sign-off ``power_mw``                       71.476
Standard cells                              18.558
Memory models                               31.918
Memories as stated in the specification     21.000
==========================================  ==========

Power by part
-------------

The clock-tree cells were found by tracing both clocks from their ports
through buffers, inverters and clock gates down to the flop and memory clock
pins. The trace found 521 cells, and these are exactly the 521 ``clkbuf_``
cells. The hold buffers are the cells that ``make cell-kinds`` counts as
hold buffers. Fill, decap and tap cells draw nothing.

===================================  ======  ========  =========  =======  ======  =========
Part                                 Cells   Internal  Switching  Leakage  Total   Of cells
===================================  ======  ========  =========  =======  ======  =========
Flops                                9,035   5.975     0.721      0.232    6.928   37.3%
Clock gates                          37      0.024     0.004      0.001    0.028   0.2%
Clock-tree buffers                   521     0.932     1.474      0.023    2.428   13.1%
Hold buffers                         9,425   1.046     0.276      0.102    1.423   7.7%
Rest of the logic                    43,190  2.651     4.352      0.746    7.750   41.8%
Fill, decap and tap cells            87,580  0         0          0        0       0
Standard cells                       62,208  10.628    6.826      1.104    18.558  100%
Memories (models)                    9       30.315    0.443      1.160    31.918
All cells and memories               62,217  40.943    7.268      2.264    50.476
===================================  ======  ========  =========  =======  ======  =========

Power is in mW. The rest of the logic is made up of 38,938 synthesized
cells (5.776 mW), 2,731 timing and design repair buffers (1.420 mW), 642
port buffers (0.422 mW), 775 cells rebuilt by timing repair (0.131 mW) and
104 tie cells (0). The memory models draw 13.089 mW in the four
``fakeram_256x128``, 12.646 mW in the four ``fakeram7_64x28`` and 6.183 mW
in the ``fakeregfile_64x64``. Internal power is most of each model's
total.

Clock gating
------------

All 37 clock gates are on ``clk`` and none sits behind another. Together
they gate 7,268 of the 9,035 flops (80.4%). The other 1,767 flops run free:
1,697 on ``clk`` and all 70 flops on ``csr_clk``.

=======================================  =====  ========  =========  =======  ======  ========
Flops                                    Count  Internal  Switching  Leakage  Total   uW each
=======================================  =====  ========  =========  =======  ======  ========
Behind a clock gate                      7,268  3.975     0.703      0.192    4.870   0.670
of them behind a gate open under 1%      608    0.021     0.000      0.015    0.036   0.060
Free-running                             1,767  2.001     0.017      0.040    2.058   1.165
of them with QN toggling under 1%        1,651  1.849     0.001      0.037    1.887   1.143
=======================================  =====  ========  =========  =======  ======  ========

A free-running flop whose output hardly moves still draws 1.14 uW, nearly
all of it internal power from its clock pin. A flop behind a gate that
stays shut draws 0.06 uW.

For every pin, the annotation records the share of time the pin is high
(its static probability) and its transitions a second. It does not record
the enable value that the gate latched on each cycle. The table therefore
gives two figures for each gate. "ENA high" is the share of time that
``ENA`` is high, and "ENA toggles" counts its transitions per ``clk``
cycle. "Opened" is the number of pulses on ``GCLK`` divided by the number of
``CLK`` cycles, which is the share of cycles in which the gate let the clock
through. ``SE`` is low for the whole workload on every gate (0% high, no
transitions), as expected with ``scan_en`` held at 0. Each gate draws
between 0.43 and 1.86 uW itself, 28 uW in all.

=======================================  =====  ========  ========  =======  ======
Gate                                     Flops  Flop mW   ENA high  ENA      Opened
                                                                    toggles
=======================================  =====  ========  ========  =======  ======
u_tri_gather.u_out_gate                  1,180  1.218     41.25%    0.0664   41.25%
u_dequant.u_add_gate                     1,040  0.772     41.59%    0.0701   41.59%
u_dequant.u_out_gate                     844    0.708     41.59%    0.0701   41.59%
u_mshr.g_slot[0].u_slot_gate             551    0.152     1.44%     0.0364   1.56%
u_mshr.g_slot[1].u_slot_gate             551    0.153     1.39%     0.0357   1.56%
u_tri_gather.u_first_gate                525    0.304     20.91%    0.4181   20.91%
u_data.u_line_gate                       512    0.687     62.33%    0.4370   62.33%
u_tri_gather.u_second_gate               297    0.162     20.63%    0.4125   20.63%
u_dequant.u_align_node_gate              294    0.130     20.80%    0.4159   20.80%
u_dequant.u_align_gate                   248    0.243     41.59%    0.0701   41.59%
u_dequant.u_add_node_gate                174    0.084     20.80%    0.4159   20.80%
u_dequant.u_node_gate                    142    0.078     20.80%    0.4159   20.80%
u_ctrl.u_s1_gate                         64     0.060     68.91%    0.4265   68.91%
u_ctrl.u_s0_gate                         59     0.041     47.18%    0.8597   47.20%
u_mshr.u_read_gate                       51     0.003     3.13%     0.0445   3.13%
u_mshr.g_entry[0].u_entry_gate           34     0.002     0.32%     0.0064   0.32%
u_mshr.g_entry[1].u_entry_gate           34     0.002     0.32%     0.0064   0.32%
u_mshr.g_entry[2].u_entry_gate           34     0.002     0.33%     0.0066   0.33%
u_mshr.g_entry[3].u_entry_gate           34     0.002     0.31%     0.0061   0.31%
u_mshr.g_entry[4].u_entry_gate           34     0.002     0.29%     0.0059   0.29%
u_mshr.g_entry[5].u_entry_gate           34     0.002     0.26%     0.0051   0.26%
u_mshr.g_entry[6].u_entry_gate           34     0.002     0.26%     0.0051   0.26%
u_mshr.g_entry[7].u_entry_gate           34     0.002     0.26%     0.0051   0.26%
u_mshr.g_entry[8].u_entry_gate           34     0.002     0.18%     0.0037   0.18%
u_mshr.g_entry[9].u_entry_gate           34     0.002     0.16%     0.0032   0.16%
u_mshr.g_entry[10].u_entry_gate          34     0.002     0.12%     0.0024   0.12%
u_mshr.g_entry[11].u_entry_gate          34     0.002     0.09%     0.0017   0.09%
u_mshr.g_entry[12].u_entry_gate          34     0.002     0.09%     0.0017   0.09%
u_mshr.g_entry[13].u_entry_gate          34     0.002     0.06%     0.0012   0.06%
u_mshr.g_entry[14].u_entry_gate          34     0.002     0.05%     0.0010   0.05%
u_mshr.g_entry[15].u_entry_gate          34     0.002     0.05%     0.0010   0.05%
u_csr.u_core.u_drops.u_gate              32     0.001     0.60%     0.0001   0.61%
u_csr.u_core.u_errors.u_gate             32     0.001     0.60%     0.0001   0.61%
u_csr.u_core.u_hits.u_gate               32     0.017     39.68%    0.7307   39.69%
u_csr.u_core.u_misses.u_gate             32     0.002     2.95%     0.0470   2.96%
u_csr.u_core.u_reads.u_gate              32     0.002     3.73%     0.0446   3.74%
u_csr.u_core.u_requests.u_gate           32     0.018     42.03%    0.8286   42.03%
=======================================  =====  ========  ========  =======  ======

Each gate instance is the ``u_icg`` cell inside the named wrapper.

Clock tree and hold buffers
---------------------------

The tree is made up of 236 ``BUFx12``, 222 ``BUFx8`` and 63 ``BUFx4``. Of
these cells, 515 are on ``clk`` and 6 on ``csr_clk``. The 153 cells ahead of
every gate run on every cycle and draw 1.329 mW. The 368 cells behind a
gate draw 1.099 mW.

====================================================================  =====  ======
Tree cells, by place and load                                         Cells  mW
====================================================================  =====  ======
Ahead of every gate, driving free-running flops                       74     0.720
Ahead of every gate, driving tree cells                               51     0.299
Ahead of every gate, driving memory clock pins                        10     0.165
Ahead of every gate, driving clock gates (9 also drive tree cells)    18     0.147
Behind a gate, driving gated flops                                    304    0.942
Behind a gate, driving tree cells                                     64     0.157
====================================================================  =====  ======

The hold buffers are sorted by the pins that their chains end on, and each
buffer is counted once:

=============================================  =======  ======  ========
Chain ends on                                  Buffers  mW      uW each
=============================================  =======  ======  ========
Flop data inputs                               2,295    0.684   0.298
Other pins                                     881      0.349   0.396
Scan inputs                                    4,180    0.276   0.066
Memory pins                                    1,899    0.075   0.039
Scan inputs and other pins                     170      0.038   0.224
=============================================  =======  ======  ========

When a buffer that feeds several kinds of pin is counted under each, as
``make cell-kinds`` counts, the totals are 4,350 at scan inputs, 2,295 at
flop data inputs, 1,899 at memory pins and 1,051 at other pins. These are
the release's figures.

Leakage by flavour
------------------

No RVT cells are used.

=========  ======  ============  ===========  ===========  ===========
Flavour    Cells   Leakage (mW)  Of leakage   nW a cell    Total (mW)
=========  ======  ============  ===========  ===========  ===========
LVT        54,466  0.663         60.0%        12.2         17.001
SLVT       7,742   0.441         40.0%        57.0         1.557
=========  ======  ============  ===========  ===========  ===========

Causes that a recovery pass can reduce
--------------------------------------

The three largest causes below can each be reduced without touching the
RTL or the testbench. Every saving in this section is an estimate made from
the figures above. No layout run has measured any of them.

**Free-running flops with an enable (estimate 0.7 to 2.0 mW).** The
register kind in their names shows that 1,624 of the free-running flops
have an enable, and together they draw 1.870 mW. Nearly all of them hold
their value on almost every cycle. The largest of these registers are
``u_park.wait_slot`` (384 flops, 0.457 mW), ``u_tag.valid`` and
``u_tag.poison`` (256 each, 0.305 and 0.303 mW), ``u_tag.plru`` (192,
0.211 mW) and ``u_park.head`` (96, 0.114 mW). A gated flop that stays shut
draws 0.06 uW in place of about 1.15 uW. The 74 leaf buffers that clock
free-running flops draw another 0.720 mW, and most of that would move
behind the new gates.

The RTL writes ``wait_slot`` and ``head`` six bits at a time and ``plru``
three bits at a time. Gating only these words saves about 0.7 mW after the
cost of about 144 new gates at roughly 0.45 uW each. ``valid``, ``poison``,
``free_map`` and ``tri_map`` are written one bit at a time, so each gate
would serve only a bit or two. Gating every enable register, and counting
most of the leaf buffers, reaches about 2.0 mW.

Synthesis can add these gates with its own clock gating. That option was
tried once at CPC 3, with at least 8 bits a gate, and it gated only 67
registers. It also tied the new gates' test enable low rather than to
``scan_en`` ("Tools", section "Clock gating"). Before this saving can be
counted, the new gates' test enables must be tied to ``scan_en``, the
minimum number of bits a gate must come down to three, and the extra gates
and tree branches must fit the limits on cell count, skew and insertion
delay.

**Hold buffers (estimate 0.35 to 0.6 mW).** The 4,180 buffers that lead
only to scan inputs draw only 0.276 mW, but they are 44% of the hold
buffers and stand in the way of the goal of 4,700. They are there because
the chains are stitched by location before the clock tree is built, so
neighbouring flops in a chain end up on different branches. Stitching or
reordering the chains by tree branch after the tree would remove most of
them, which saves up to about 0.25 mW. The 2,295 buffers on flop data
inputs and the 881 on other pins draw 1.033 mW and toggle with the data.
They are repaired with a 10 ps margin at the tree and global-routing stages
and 8 ps in the ECO, and the release still holds +9.8 ps at FF. A smaller
margin could remove part of them, about 0.1 to 0.3 mW, against the
sign-off hold limit of 0 ps.

**Clock-tree size (estimate 0.2 to 0.4 mW).** Of the 521 tree cells, 458
are ``BUFx8`` or ``BUFx12``. The tree is built to a 50 ps skew bound, and
the measured skew is 35.7 ps at SS against the specification's 80 ps. Of
the tree's 2.428 mW, 1.474 mW is switching, and this stays as long as the
wires and clock pins stay. The 0.932 mW of internal power grows with the
size and number of the buffers. Smaller leaf buffers, or a skew bound
closer to the budget, could remove about a quarter to two fifths of that
internal power. The insertion delay, now 236 to 308 ps at SS against
350 ps, and the port registers' 35 ps window limit how far this can go.

These three add up to 1.25 to 3.0 mW, so the goal of 15.6 mW is reached
only at the top of every range. The next cause is the leakage of the SLVT
cells, 0.441 mW in 7,742 cells at 57 nW each against 12 nW for an LVT cell.
Moving most of them back to LVT could save about 0.3 mW, but the setup
slack of +27.3 ps leaves little room, and the leakage-price trial at CPC 3
cost 2% more cells ("Tools", section "Synthesis"). The timing and design
repair buffers (1.420 mW) are as large a share as the hold buffers. They
are not counted here, because they serve setup and slew, and no estimate
of what could be taken out of them was made. The specification makes LVT
the base flavour, so RVT cells would first need a change to the
specification.

Not checked
-----------

The activity comes from a simulation without cell delays, so glitch power
is left out, as sign-off's own note says. The register kinds are read from
the names that synthesis gives its flops. The script reads the Verilog
netlist only, not the DEF. ``make power-breakdown`` was run on the release
run's folders with ``POWER_DIR`` and ``POWER_NETLIST`` given. Its defaults,
``build/signoff/nfu/power`` and ``build/nfu/final.v``, were not exercised,
because the build folder of the run held no sign-off output. The script
failed, as it should, on each bad input it was given:

- an ``instances.tsv`` cut in the middle of a line, and one cut after
  100,000 lines
- a missing ``instances.tsv``
- an ``activity.tcl`` cut in the middle of a line, one cut before the code
  that applies it, and one with a garbled line
- the placed netlist in place of the final one
