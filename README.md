# Arnica-NFU

Arnica-NFU is the node fetch unit of a GPU ray-tracing core. It takes fetch
requests from the traversal scheduler, looks them up in a four-way 16 KB cache,
reads misses from the L1 over a 512-bit AXI4 read port, and answers with
dequantized binary32 child boxes for the box tester or gathered triangles for
the triangle tester. It is one flat ASAP7 hard macro with nine SRAM macros,
closed at 1.2 GHz (833 ps) at SS, 0.63 V and 100 C with 5% OCV.

Release 1.3 adds `CONFIG.SERIAL_MISS`, a fallback bit that takes
hit-under-miss and miss merging out of service, as a functional ECO on the
routed layout of release 1.2. The RTL and flow of release 1.2 stay frozen
and rebuild its layout bit for bit. The RTL and testbench change are
patches in `eco/` that make applies to a copy, and a scripted stage adds
34 cells to the routed database, moves none of its cells, and routes and
repairs only what it touched. Release 1.3 is commit beec76b. A whole
`make signoff SIGNOFF_FLAGS=--record` on a clean clone ended in
`SIGNOFF PASS nfu: 31 passed`, with the goals of release 1.2 and of the ECO
met, and `make eco-checks` passed after it. A whole
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of beec76b then
ended in `SIGNOFF PASS nfu: 32 passed` with nothing pending, the same
layouts and the same checksums of every view, and `make eco-checks` passed
(`runs/release_1_3.rst`).

Release 1.2 is the 1.2 GHz speed grade of the block, in the same outline,
from the same frozen RTL and testbench, at every other limit of release 1.1.
The clock tree stage clones the wide clock gates among their flops, setup
repair works to margins measured like the hold margins, the input ports get
SLVT buffers, the delay cells serve hold repair alone, the leakage recovery
holds each path to its own floor, and the scan enable is timed in the shift
mode. Release 1.2 is commit 807f38e. A whole
`make signoff SIGNOFF_FLAGS=--record` ended in `SIGNOFF PASS nfu: 30 passed`
with the goals of the release met, and `make checks` passed after it. A
whole `make signoff SIGNOFF_FLAGS=--release` on a clean clone of 807f38e
then ended in `SIGNOFF PASS nfu: 31 passed` with nothing pending, the same
layout and the same checksums of every view, and `make checks` passed
(`runs/release_1_2.rst`).

Release 1.1 is commit 255487e, at 1.125 GHz (889 ps), signed off with
`SIGNOFF PASS nfu: 31 passed` on a clean clone (`runs/release_1_1.rst`).
Release 1.0 is commit 81aa92c, at the same clock, signed off the same way
(`runs/release_1_0.rst`). Each release builds from its own commit. The
repository carries no tags; to mark the releases in a clone, run

    git tag -a v1.0 81aa92c -m "Arnica-NFU release 1.0, 1.125 GHz"
    git tag -a v1.1 255487e -m "Arnica-NFU release 1.1, 1.125 GHz"
    git tag -a v1.2 807f38e -m "Arnica-NFU release 1.2, 1.2 GHz"
    git tag -a v1.3 beec76b -m "Arnica-NFU release 1.3, 1.2 GHz with CONFIG.SERIAL_MISS"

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

The release 1.3 figures come from the whole sign-off with `--record`
(`runs/signoff.csv`, `runs/release_1_3.rst`), its `make eco-checks` and
`make eco-cell-kinds`, and those of releases 1.2, 1.1 and 1.0 from their
record or release runs. The bench figures come from the sign-off testbench check, and the
clock insertion delay and skew from the clock report of `make checks`.

| Target | Limit | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|
| Core clock, setup at SS | 833 ps (1.3, 1.2); 889 ps (1.1, 1.0) | +3.0 ps (func), +538.1 ps (shift) | +1.3 ps (func), +538.9 ps (shift) | +14.8 ps (func), +557.8 ps (shift) | +27.3 ps (func), +689.6 ps (shift) |
| Hold at SS, TT and FF, both modes | 0 ps or more | +21.0, +12.8, +7.6 ps | +21.0, +12.8, +7.6 ps | +24.4, +13.5, +7.1 ps | +28.8, +16.7, +9.8 ps |
| Register-port clock | 4.0 ns | met (sign-off slack, every mode and corner) | met | met | met |
| Clock insertion delay, every flop and memory pin | at most 350 ps | 216.5 to 285.5 ps at SS, 124.3 to 165.8 ps at FF | 216.5 to 285.5 ps at SS, 124.3 to 165.8 ps at FF | 239.8 to 318.0 ps at SS, 138.2 to 184.3 ps at FF | 235.9 to 307.6 ps at SS, 135.4 to 178.7 ps at FF |
| Clock skew | within 80 ps | 35.4 ps at SS, 22.6 ps at FF | 35.4 ps at SS, 22.6 ps at FF | 42.3 ps at SS, 25.8 ps at FF | 35.7 ps at SS, 22.9 ps at FF |
| Port registers from the mean clock arrival | within 35 ps | 13.2 ps at SS, 11.1 ps at FF | 13.2 ps at SS, 11.1 ps at FF | 9.1 ps at SS, 7.1 ps at FF | 11.7 ps at SS, 7.7 ps at FF |
| Clock slew at the registers, TT | under 60 ps | 24.8 ps | 24.8 ps | 24.0 ps | 30.2 ps |
| Port budgets (scheduler 400, box 320, triangle 355, AXI 480 ps, register port 2.0 ns) | as specified | met (sign-off sdc and slack) | met | met | met |
| Handshakes in reset | low while the logic behind them is in reset | low from the fall of each reset until the domain has left it (bench check in every run) | same | same | same |
| Node hit latency | at most 9 cycles | 8 | 8 | 8 | 8 |
| Hit latency with 16 reads outstanding | at most 9 cycles | 8, with 16 outstanding | 8, with 16 outstanding | 8 | 8 |
| Node rate on hits | one every 2 cycles | same | one every 2 cycles | same | same |
| Triangles a cycle on hits | at least 4 | 4.0 | 4.0 | 4.0 | 4.0 |
| Children dequantized a cycle | 2 to 6 | 4 | 4 | 4 | 4 |
| Full scan and clock gating | every flop on a chain | 9,036 scan flops on 17 chains; the 4 reset port-hold flops off them; 635 clock gates, every test enable on `scan_en`, which the shift mode times | 9,031 scan flops on 17 chains; the 4 reset port-hold flops off them; 635 clock gates (423 of the netlist and 212 clones), every test enable on `scan_en`, which the shift mode times | 9,031 scan flops; 423 clock gates | 9,031 scan flops; 37 clock gates |
| SLVT share of cells | at most 32% | 6.5% (LVT 32.2%, RVT 61.3%) | 6.5% (LVT 32.2%, RVT 61.3%) | 3.8% (LVT 53.4%, RVT 42.8%) | 12.4% (LVT 87.6%) |
| Outline | 1.3 tall as wide, 46% starting utilization, die 30,100 to 30,200 um² | same outline and cells of release 1.2, 48.93% at the end | 150.174 x 195.210 um core (1.300), die 30,148 um², 45.94% starting, 48.92% at the end | same outline, 45.91% starting, 48.37% at the end | same outline, 46.02% starting, 50.76% at the end |
| Layers | signal M1 to M7, power M8 and M9 | met (sign-off routing) | met | met | met |
| Static IR drop | within 2% per rail | 1.68% VDD, 1.23% VSS | 1.68% VDD, 1.23% VSS | 1.59% VDD, 1.17% VSS | 1.61% VDD, 1.18% VSS |
| DRC, LVS | clean | clean | clean | clean | clean |
| Size | about 50,000 placed cells | 53,773 at the end, 34 of them added by the ECO | 50,097 placed before the clock tree, 53,739 at the end | 50,543 and 52,787 | 52,470 and 62,208 |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, clock latencies | built and read back; the models within 1.7 ps of flat timing at every port | within 1.7 ps | within 2.0 ps | within 2.1 ps |

The goals of each release are in the sign-off configuration as goals,
beside the limits. Sign-off's `power_mw` adds the power of the cells, that
of the memories' Liberty models and the 21 mW that the specification states
for the memories, so the memories count twice in it. The standard cells' own
power is `power_mw` less sign-off's macro power (`runs/power_1_0.rst`).

| Goal, at SS on the sustained workload | Release 1.3 goal | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|
| Period of `clk` with setup met at SS (`period_ns`) | at most 0.833 ns | 0.833 ns | 0.833 ns | 0.889 ns | 0.889 ns |
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 17.5 mW at 1.2 GHz | 16.86 mW | 16.85 mW | 15.20 mW at 1.125 GHz | 18.56 mW |
| `power_mw` (sign-off), recorded | | 71.84 mW | 71.83 mW | 68.12 mW | 71.48 mW |
| of it in the memory models, and as the specification states | | 33.99 and 21 mW | 33.99 and 21 mW | 31.93 and 21 mW | 31.92 and 21 mW |
| Hold buffers at the end (`make cell-kinds`, `make eco-cell-kinds`) | at most 4,700 | 2,645 | 2,645 | 1,575 | 9,425 |
| Placed cells at the end, without macros, taps, fill and decaps | at most 57,500 | 53,773 | 53,739 | 52,787 | 62,208 |
| Cells added by the ECO (`cells_added`) | at most 68, twice the plan | 34 | | | |
| Cells of the start moved (`cells_moved`), removed or resized | none | none | | | |
| Nets rerouted by the ECO (`nets_rerouted`), recorded | | 98 | | | |

The leakage of the standard cells at SS by Vt flavour, from `make
power-breakdown` on the record run of release 1.3:

| Flavour | Cells | Leakage | Share of the leakage | A cell |
|---|---|---|---|---|
| LVT | 17,319 | 0.241 mW | 46.7% | 13.9 nW |
| SLVT | 3,485 | 0.218 mW | 42.2% | 62.4 nW |
| RVT | 32,969 | 0.058 mW | 11.2% | 1.75 nW |

| Placed cells by kind (`make cell-kinds`, `make eco-cell-kinds`) | 1.2 before the tree | 1.3 at the end | 1.2 at the end | 1.1 at the end | 1.0 at the end |
|---|---|---|---|---|---|
| logic, of them 9,031 scan flops (9,036 in 1.3) | 45,704 | 45,517 | 45,512 | 45,903 | 48,010 (with the 37 clock gates) |
| cells of the functional ECO | 0 | 28 | 0 | 0 | 0 |
| clock gates | 423 | 635 | 635 | 423 | 37 |
| logic rebuilt by timing repair | 196 | 367 | 367 | 453 | 775 |
| timing and design repair buffers | 3,004 | 2,990 | 2,989 | 2,927 | 2,731 |
| hold buffers | 27 | 2,645 | 2,645 | 1,575 | 9,425 |
| clock tree | 0 | 848 | 848 | 759 | 521 |
| port buffers | 638 | 638 | 638 | 642 | 642 |
| tie cells | 105 | 105 | 105 | 105 | 104 |
| total, without macros, taps, fill and decaps | 50,097 | 53,773 | 53,739 | 52,787 | 62,208 |

Counted by the pins that each hold buffer's chain ends on, 238 lead to scan
inputs, 632 to flop data inputs, 1,031 to memory pins and 746 to other pins,
in release 1.2 and unchanged by the ECO (225, 664, 367 and 319 in release
1.1). The ECO's five flops and one repair buffer count as logic and a repair
buffer, and its other 28 cells as cells of the functional ECO. The 4,828 taps
and end caps, the 9 macros, 28,464 fillers and 54,250 decaps (28,462 and
54,258 in release 1.2) are not counted. No delay cell stands anywhere but in a
hold buffer, where release 1.1 had 862 of them on paths as setup or slew
buffers (`runs/delay_cells.rst`).

## Open items

- With `SERIAL_MISS` at 1, the request accepted two cycles after a missing
  one, and two after a triangle block whose second line alone misses, is
  taken before the miss is known and can still hit or merge under it
  (design review R41). Closing that window means parking those requests for
  a replay after the drain, a change of the miss rules and their models that
  the ECO on the routed layout does not take.
- The ECO's own mutant `busy_ignores_park` survives the testbench. It
  differs from the design only when the core's copy of `CONFIG` changes at
  the edge that takes the last replay, which the ports do not show, so its
  patch lists it as equivalent at the ports and CI reports it without
  failing.
- No testbench case cuts a write of `CONFIG` with a register reset, after
  which the core's copy may hold the written value until the reset ends.
  The bench sees parked requests only until their line is filled.
- CI proves the ECO's netlist with sign-off's `equiv` check alone; the
  `rtl` check of the same netlist against the patched RTL (222 s) runs in
  `make signoff`. With the layout run on through the ECO, `make ci` takes
  about 21 minutes, against its aim of 20.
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
- Release 1.3 meets setup at 833 ps with +3.0 ps at SS, against +1.3 ps in
  release 1.2. No path got faster: the ECO's flops and rerouted leaf nets
  moved the mean clock arrival that the port budgets count from by 1.7 ps.
  The worst paths are still the AXI ID inputs into the miss slots'
  occupancy, ready and line registers: 11 levels after an SLVT port buffer,
  all but the flop SLVT (runs record "Release 1.1 timed at 833 ps" names the
  classes). The specification, section "Functional ECO of release 1.3",
  gives what a register stage on the R channel would gain and cost.
- With the clones the flop tree is faster, so the memory branch leads the
  mean flop arrival at SS by 16.0 to 20.6 ps instead of about 30 ps, and
  1,031 of the hold buffers stand at memory pins (367 in release 1.1, design
  review R37). The ECO added no hold buffer.
- CI's equivalence job proves the placed netlist of release 1.2, before the
  clock tree stage clones the gates. The clones are proven by sign-off's
  `equiv` and `rtl` checks on the final netlist (runs record "Clock gate
  clones").
- The reset's recovery slack at SS is 783.2 ps against the bound of one
  period, 833 ps: the block takes 71.8 ps from `rst_n` to the port-hold flops
  through a slew buffer and the port buffer, which now keep their flavour,
  against 110.2 ps in release 1.1, where a delay cell stood on the path
  (`runs/delay_cells.rst`).
- Clock gating rests on the sustained workload: the two-bit minimum pays
  where an enable is high in under about half of the cycles. Two small sets
  open most of the time cost 2.3 uW (design review R34).
- The pattern generation for capture must model the clock gates (interface,
  section "Scan"). The `scan_en` tree is timed in the shift mode, and the
  layout flow gives it a hold bound only, so its setup is seen first at
  sign-off.
- The sign-off bench's simulator build (Verilator 5.046 with timing) drops
  writes made inside a loop that waits on the clock and holds a `break`. The
  testbench does not use that pattern, but a new case written with it would
  not test what it says.

## Hand-off views

`make eco-handoff-views` builds the views of release 1.3 from the ECO's
layout into `build/nfu_eco/handoff`, `make eco-checks` reads them back with
the other checks, and `make eco-views` copies the small ones into `views/`
(`make handoff` and `make views` do the same for the layout in `BUILD`). Sign-off's rebuilt check holds each copy to the view
that its run rebuilds. "Arnica-NFU integration notes" (`doc/integration.rst`)
tells you how to use them.

| View | File | In `views/` |
|---|---|---|
| GDS, the routed block with the kit's cell layouts | `nfu.gds` | no (99 MB) |
| LEF abstract | `nfu.lef` | yes |
| Liberty timing models at SS and FF | `nfu_ss.lib`, `nfu_ff.lib` | yes |
| Routed netlist | `nfu.v` | no (11 MB) |
| SPEF, extracted with the kit's rules | `nfu.spef` | no (104 MB) |
| Standalone SDC of the functional mode | `nfu.sdc` | yes |
| Clock latency of every flop and memory pin | `nfu_clock_latency.csv` | yes |

The read-back checks the abstract against the netlist, the DEF and the GDS,
the SDC and SPEF against the routed netlist, and each timing model against
flat timing of the routed netlist at every port, at SS and FF.

## Using the repository

The test command, which CI runs, is

    make ci

It patches the copy of the ECO (`make eco-sources`), runs the sign-off
command's lock, design, bench, coverage and mutant checks on it and the
ECO's own mutants, then synthesis of the frozen RTL, the layout through
placement, the early sign-off on the placed design, the placed-design check
and the equivalence check of the placed netlist against the frozen RTL. It
then runs the layout on through the ECO, on eight threads as the release
does, and proves the ECO's netlist against the patched RTL with sign-off's
`equiv` check.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds the layout of release 1.2 from the frozen RTL, runs the ECO of release 1.3 on it, builds its views, runs `signoff run signoff/nfu.toml` and the project's own checks on the ECO's layout |
| `make eco-sources`, `make eco-synth` | the patched copy of the RTL and testbench in `build/eco`, and its synthesis, the reference of equivalence |
| `make eco`, `make eco-gds` | the ECO stage on `build/nfu/9_finish.odb` into `build/nfu_eco`, and its GDS |
| `make eco-checks`, `make eco-views` | `make checks` and `make views` on the ECO's layout |
| `make -f scripts/eco_mutants.mk eco-mutants MUTANT_SOURCE=build/eco` | the ECO's mutants of the new logic, each run on the serial run of the testbench |
| `make eco-cell-kinds`, `make eco-picture` | the placed cells by kind before the tree and after the ECO, and the pictures of the ECO's cells |
| `make checks` | scan shift simulation through all 17 chains, four-state simulation after reset, clock report with the per-pin latency table, Vt mix, and `make handoff`, on `BUILD` |
| `make handoff` | the hand-off views in `build/nfu/handoff`, and their read-back |
| `make views` | `make handoff`, then the copy of the kept views into `views/` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI, about 36 minutes) |
| `make check-floorplan` | the placed-design check of CI: outline, utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `make cell-kinds` | the placed cells by kind, before the clock tree and at the end |
| `make power-breakdown` | the power of a sign-off run by part, clock gate and Vt flavour |
| `make path-classes` | the setup endpoints at SS under a slack by class, with what makes up each class's worst path |
| `make enable-duty` | the enable duty of every clock gate in a sign-off run's activity, with its break-even set size and the sets that lose |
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
| `eco/` | the functional ECO of release 1.3: the RTL and testbench patches, the design file of the patched copy, the stage and its netlist change |
| `runs/` | the table of runs and a record of each run that decided something |
