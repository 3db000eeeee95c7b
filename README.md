# Arnica-NFU

Arnica-NFU is the node fetch unit of a GPU ray-tracing core. It takes fetch
requests from the traversal scheduler, looks them up in a four-way 16 KB cache,
reads misses from the L1 over a 512-bit AXI4 read port, and answers with
dequantized binary32 child boxes for the box tester or gathered triangles for
the triangle tester. It is one flat ASAP7 hard macro with nine SRAM macros,
closed at 1.125 GHz (889 ps) at SS, 0.63 V and 100 C with 5% OCV.

Release 1.0 is commit 81aa92c, tagged `v1.0`: the RTL, its testbench, the
constraints, the layout flow, the sign-off configuration, and the hand-off
views in `views/`. A whole `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of that commit ended in `SIGNOFF PASS nfu: 31 passed` with nothing
pending, the committed views equal to the rebuilt ones and the project's
faults judged, and `make checks` and `make handoff` passed after it
(`runs/release_1_0.rst`, which also holds the checksums of every view). The
layout is that of the fifth whole sign-off, rebuilt bit for bit, and its
figures are the same.

<img src="doc/layout.png" alt="Final layout with the wiring hidden: data memories along the north edge, the tag memories west of centre, the park memory south-west, cells coloured by unit" width="300">

The final layout with its wires hidden. Scheduler requests enter on the west
edge, lines come from the four data memories along the north edge to the
centre, and box and triangle results leave on the east edge. Cells and pins
are coloured by unit: dequantizer green, triangle gather yellow, control
cyan, data magenta (its memories dark purple), miss entries red, park dark
green, register port purple and tag blue (its memories dark blue). Clock-tree,
hold and port buffers, taps and end caps are grey. The unit of a cell without
a unit in its name is that of the register or memory it feeds.

## Targets and results

Every figure below comes from the release run, recorded in
`runs/release_1_0.rst` and `runs/signoff.csv`. The bench figures come from
its `signoff` testbench check, and the clock insertion delay and skew from
the clock report of `make checks` after it.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS | 889 ps | +27.3 ps slack (func), +689.6 ps (shift) |
| Hold at SS, TT and FF, both modes | 0 ps or more | +28.8, +16.7, +9.8 ps |
| Register-port clock | 4.0 ns | met (sign-off slack, every mode and corner) |
| Clock insertion delay, every flop and memory pin | at most 350 ps | 235.9 to 307.6 ps at SS, 135.4 to 178.7 ps at FF |
| Clock skew | within 80 ps | 35.7 ps at SS, 22.9 ps at FF |
| Port registers from the mean clock arrival | within 35 ps | 11.7 ps at SS, 7.7 ps at FF |
| Clock slew at the registers, TT | under 60 ps | 30.2 ps |
| Port budgets (scheduler 400, box 320, triangle 355, AXI 480 ps, register port 2.0 ns) | as specified | met (sign-off sdc and slack) |
| Handshakes in reset | low while the logic behind them is in reset | low from the fall of each reset until the domain has left it, for a pulse of any length (bench check in every run) |
| Node hit latency | at most 9 cycles | 8 |
| Hit latency with 16 reads outstanding | at most 9 cycles | 8, with 16 outstanding |
| Node rate on hits | one every 2 cycles | one every 2 cycles |
| Triangles a cycle on hits | at least 4 | 4.0 |
| Children dequantized a cycle | 2 to 6 | 4 |
| Full scan and clock gating | every flop on a chain | 9,031 scan flops on 17 chains; the 4 reset port-hold flops off them (no scan flop in the kit has an asynchronous clear) |
| SLVT share of cells | at most 32% | 12.4% |
| Outline | 1.3 tall as wide, 46% starting utilization, die 30,100 to 30,200 um² | 150.174 x 195.210 um core (1.300), die 30,148 um², 46.02% at RTL freeze, 46.29% now |
| Layers | signal M1 to M7, power M8 and M9 | met (sign-off routing) |
| Static IR drop | within 2% per rail | 1.61% VDD, 1.18% VSS |
| Power at SS on the sustained workload | no limit | 71.5 mW by sign-off: 18.6 mW in the standard cells, 31.9 mW in the memory models and the 21 mW that the specification states for the memories, so the memories count twice (`runs/power_1_0.rst`) |
| DRC, LVS | clean | clean |
| Size | about 50,000 placed cells | 52,470 placed before the clock tree, 62,208 at the end (table below) |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, clock latencies | built and read back; the models within 2.1 ps of flat timing at every port |

| Placed cells by kind (`make cell-kinds`) | before the tree | at the end |
|---|---|---|
| logic, of them 9,031 scan flops | 48,271 | 48,010 |
| logic rebuilt by timing repair | 582 | 775 |
| timing and design repair buffers | 2,852 | 2,731 |
| hold buffers | 19 | 9,425 |
| clock tree | 0 | 521 |
| port buffers | 642 | 642 |
| tie cells | 104 | 104 |
| total, without macros, taps, fill and decaps | 52,470 | 62,208 |

The hold buffers are most of the growth. Counted by the pins that each
buffer's chain ends on (a buffer that feeds several kinds counts under each),
4,350 lead to scan inputs, where a chain links neighbouring flops, 2,295 to
flop data inputs, 1,899 to memory pins and 1,051 to other pins. The 4,828
taps and end caps, the 9 macros and, at the end, 30,123 fillers and 52,629
decaps are not counted.

The sign-off command took 44 minutes on 8 threads, and the whole flow from
the RTL to GDS and the views about 6 minutes. `make ci` passed on a clean
clone of 81aa92c with an empty HOME (13 minutes 7 seconds, beside the
release run).

## Open items

- The handshake outputs fall asynchronously when a reset falls, so the
  scheduler, both testers, the L1 and the register-port master must be reset
  with the block (design review R18). Removal at the four port-hold flops is
  not checked, since the reset pins are asynchronous.
- `r15_fill_during_turn_replay` relies on the park reading the lowest filled
  entry first, an order that the protocol leaves free.
- Three mutants survive the testbench. They are equivalent at the ports, as
  "Arnica-NFU specification", section "Verification", shows.
- The memories have typical timing views only, so paths through them are
  estimates with a 10% derate. The kit has no layout of them, so the GDS
  holds them as empty cells.
- The DRC deck judged 64 of the die's 320 windows, as sign-off samples them.
  The kit has no LVS deck and no antenna rules: sign-off traces the GDS's
  metal to the cells' pins.
- The timing models carry the port-hold flops' recovery and removal arcs on
  the two resets, which the block's constraints replace by a maximum delay
  and no removal check. The integration notes give the top level the same
  exceptions. The model check does not compare these arcs.
- The sign-off bench's simulator build (Verilator 5.046 with timing) drops
  writes made inside a loop that waits on the clock and holds a `break`. The
  testbench does not use that pattern, but a new case written with it would
  not test what it says.

## Hand-off views

`make handoff` builds the views from the routed layout into
`build/nfu/handoff` and reads them back, and `make views` copies the small
ones into `views/`. Sign-off's rebuilt check holds each copy to the view
that its run rebuilds. "Arnica-NFU integration notes" (`doc/integration.rst`)
tells you how to use them.

| View | File | In `views/` |
|---|---|---|
| GDS, the routed block with the kit's cell layouts | `nfu.gds` | no (103 MB) |
| LEF abstract | `nfu.lef` | yes |
| Liberty timing models at SS and FF | `nfu_ss.lib`, `nfu_ff.lib` | yes |
| Routed netlist | `nfu.v` | no (11 MB) |
| SPEF, extracted with the kit's rules | `nfu.spef` | no (110 MB) |
| Standalone SDC of the functional mode | `nfu.sdc` | yes |
| Clock latency of every flop and memory pin | `nfu_clock_latency.csv` | yes |

The read-back checks the abstract against the netlist, the DEF and the GDS,
the SDC and SPEF against the routed netlist, and each timing model against
flat timing of the routed netlist at every port, at SS and FF.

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
| `make checks` | scan shift simulation through all 17 chains, four-state simulation after reset, clock report with the per-pin latency table, Vt mix, and `make handoff` |
| `make handoff` | the hand-off views in `build/nfu/handoff`, and their read-back |
| `make views` | `make handoff`, then the copy of the kept views into `views/` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI, about 24 minutes) |
| `make check-floorplan` | the placed-design check of CI: outline, utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `make cell-kinds` | the placed cells by kind, before the clock tree and at the end |
| `make picture-final`, `make readme-picture` | the layout picture, and the README's reduced copy of it in `doc/layout.png` |

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`, with OpenROAD, KLayout, Verilator,
ImageMagick and rumur. Make `build/` a link to a folder outside the checkout before a long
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
