Second whole sign-off
=====================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on ``build/nfu``,
built from the synthesized netlist with the port buffers of
``first_signoff.rst``, the grid of ``power_grid.rst`` and one ECO round for hold.
It ended in ``SIGNOFF PASS nfu: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable, and the project's own checks (scan
shift, four-state simulation, clock report and Vt mix) passed after it. The
run wrote ``runs/signoff.csv``. The layout took 4.4 minutes and the sign-off
with the checks 44.8 minutes, at most 8.0 GB in one process.

==================================  =============  =============  =============
Figure                              SS             TT             FF
==================================  =============  =============  =============
setup slack, func (ps)              +41.1          +135.5         +182.7
setup slack, shift (ps)             +701.4         +759.3         +791.7
hold slack, func and shift (ps)     +24.4          +16.1          +10.3
clk mean arrival (ps)               275            202            160
worst port register off the mean    10.3           5.7            6.3
==================================  =============  =============  =============

The project's clock report gave 221 to 298 ps of insertion delay and 42.8 ps of
skew at SS over every flop and memory clock pin of ``clk`` (128 to 172 ps and
25.6 ps at FF), and 72 to 83 ps for ``csr_clk``. Clock slew at the registers
was 25.1 ps at TT. The static drop was 1.61% on VDD and 1.19% on VSS, at the
tag memories, for 71.3 mW. The layout has 60,725 placed cells and 8,396.9 um2
of cell area, 50.3% utilization, 14.1% SLVT cells, no router or DRC violation
and no antenna finding.

==========================  ===============  ===============
Figure                      First run        This run
==========================  ===============  ===============
setup slack, SS (ps)        +46.6            +41.1
hold slack, FF (ps)         +6.9             +10.3
static drop VDD / VSS       5.62% / 5.49%    1.61% / 1.19%
unbuffered ports            65               0
placed cells                59,635           60,725
cell area (um2)             8,266.7          8,396.9
checks failed               5                0
==========================  ===============  ===============

What was not checked: the DRC deck ran on 64 of the die's 320 windows, and the
deck's rules that stock blocks break (151,592 markers in 15 rules) are not
judged. The kit has no antenna rules. The memories are black boxes with
typical timing views, so paths through them are estimates. Routing uses M2 to
M7, since M1 holds the cells' pins and rails.
