# Arnica-NFU

Arnica-NFU is the node fetch unit of a GPU ray-tracing core. It takes fetch
requests from the traversal scheduler, looks them up in a four-way 16 KB cache,
reads misses from the L1 over a 512-bit AXI4 read port, and answers with
dequantized binary32 child boxes for the box tester or gathered triangles for
the triangle tester. It is one flat ASAP7 hard macro with nine SRAM macros,
closed at 1.125 GHz (889 ps) at SS, 0.63 V and 100 C with 5% OCV.

The RTL was frozen and then changed once, for a triangle block that could go
unanswered under set conflicts (design review R11 and R13). The block is
signed off: a whole `make signoff` on a clean clone of commit c6e5160 ended
in `SIGNOFF PASS nfu: 28 passed`, and the project's own checks passed after
it.

<img src="doc/layout.png" alt="Routed layout: four data memories along the north edge, tag memories west of center, park memory south-west" width="300">

## Targets and results

Every figure below comes from that run, recorded in `runs/held_line.rst`,
except the bench figures, which come from the `signoff` testbench check of
the same run, and the clock report's insertion delay and skew, which come
from the project's checks after it.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS | 889 ps | +32.5 ps slack (func), +706.6 ps (shift) |
| Hold at SS, TT and FF, both modes | 0 ps or more | +27.8, +16.6, +10.0 ps |
| Register-port clock | 4.0 ns | met (sign-off slack, every mode and corner) |
| Clock insertion delay, every flop and memory pin | at most 350 ps | 207 to 288 ps at SS, 117 to 166 ps at FF |
| Clock skew | within 80 ps | 48.0 ps at SS, 30.9 ps at FF |
| Port registers from the mean clock arrival | within 35 ps | 14.0 ps at SS, 13.0 ps at FF |
| Clock slew at the registers, TT | under 60 ps | 25.0 ps |
| Port budgets (scheduler 400, box 320, triangle 355, AXI 480 ps, register port 2.0 ns) | as specified | met (sign-off sdc and slack) |
| Node hit latency | at most 9 cycles | 8 |
| Hit latency with 16 reads outstanding | at most 9 cycles | 8, with 16 outstanding |
| Node rate on hits | one every 2 cycles | one every 2 cycles |
| Triangles a cycle on hits | at least 4 | 4.0 |
| Children dequantized a cycle | 2 to 6 | 4 |
| SLVT share of cells | at most 32% | 9.4% |
| Outline | 1.3 tall as wide, 46% starting utilization | 150.174 x 195.210 um core (1.300), 46.02% at RTL freeze, 46.27% with the held line |
| Layers | signal M1 to M7, power M8 and M9 | met (sign-off routing) |
| Static IR drop | within 2% per rail | 1.60% VDD, 1.18% VSS |
| DRC, LVS | clean | clean |
| Size | about 50,000 placed cells | 52,236 placed before the clock tree, 59,845 at the end |

The run took 48.7 minutes on 8 threads. Its layout and figures equal those of
the run before it, on a clean clone of ed06562, which differed only in the
testbench, the Murphi models and the documents. `make ci` passed on a clean clone of c6e5160 with an empty HOME
(15 minutes 38 seconds, beside the sign-off run).

## Open items

- A parked triangle block waits for the turn of the held line behind up to
  63 others. The replays at the turn are bounded (four) and model-checked,
  but that wait is bounded only by reasoning, and no directed case times the
  turn's arrival within a replay (design review R16).
- `axi_arvalid` can stay high for up to three cycles after `rst_n` falls,
  while the link is in reset (design review R12).
- The memories have typical timing views only, so paths through them are
  estimates with a 10% derate.
- The DRC deck judged 64 of the die's 320 windows, as sign-off samples them.
- The sign-off bench's simulator build (Verilator 5.046 with timing) drops
  writes made inside a loop that waits on the clock and holds a `break`. The
  testbench no longer uses that pattern, and no earlier result was wrong, but
  a new case written with it would not test what it says.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout through placement, the early sign-off on the
placed design, the placed-design check and the equivalence check of the
placed netlist against the RTL.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds the block from the RTL to GDS, ECO included, runs `signoff run signoff/nfu.toml` and the project's own checks |
| `make checks` | scan shift simulation through all 17 chains, four-state simulation after reset, clock report with the per-pin latency table, Vt mix |
| `make handoff` | LEF, SS and FF Liberty, SPEF, SDC, routed netlist, GDS and clock latencies in `build/nfu/handoff` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI, about 24 minutes) |

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`, with OpenROAD, KLayout, Verilator
and rumur. Make `build/` a link to a folder outside the checkout before a long
run.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: units, pipeline, memories, floorplan, clocking, power, test |
| `doc/interface.rst` | ports, registers, formats and outcomes, enough to verify from |
| `doc/protocol.rst` | the model-checked miss, fill and replay rules |
| `doc/integration.rst` | notes for the top level |
| `doc/design_review.rst` | the review findings and the tests that cover them |
| `runs/` | the table of runs and a record of each run that decided something |
