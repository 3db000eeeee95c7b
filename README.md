# Arnica-NFU

Arnica-NFU is the node fetch unit of a GPU ray-tracing core. It takes fetch
requests from the traversal scheduler, looks them up in a four-way 16 KB
cache, reads misses from the L1 over a 512-bit AXI4 read port, and answers
with dequantized binary32 child boxes for the box tester or gathered
triangles for the triangle tester. It is one flat ASAP7 hard macro with nine
SRAM macros, built for 1.2 GHz (833 ps) at SS, 0.63 V and 100 C with 5% OCV.

The head builds release 2.1 of the level `nfu_dense`: the layout of
release 2.0, the block of release 1.3 in an outline a quarter smaller with
560 spare cells, and on it a fix in metal alone that closes design review
R41. With `CONFIG.SERIAL_MISS` at 1, no request is now accepted while an
earlier one is undecided, so none is served under a miss. The fix connects
three spare cells and routes nine nets again, and every cell, its place and
the fill stay those of release 2.0 (runs record "Metal-only fix of release
2.1"). A whole `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
f3abf71 ended in `SIGNOFF PASS nfu_dense: 31 passed`, and `make
eco-checks` passed after it. Release 2.1 is commit d8a6838: `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of it, with `build/`
linked to an empty folder, nothing pending, an empty `HOME` and `PATH`
alone in its environment, ended in `SIGNOFF PASS nfu_dense: 32 passed`
and rebuilt the record run's layout and views bit for bit, and `make
eco-checks` passed after it.

<img src="doc/layout.png" alt="Final layout of nfu_dense with the wiring hidden: data memories along the north edge flush west, the tag and park memories south-west, cells coloured by unit" width="300">

The layout of `nfu_dense`, wires hidden. Requests enter on the west edge,
the L1's lines over the two channels between the data memories, where the
fill buffer sits, and results leave on the east edge, triangles below boxes.
Cells are coloured by unit: dequantizer green, triangle gather yellow,
control cyan, data magenta, miss entries red, park dark green, register
port purple, tag blue, buffers, taps and spare cells grey. A cell without a
unit in its name takes the unit of the register or memory that it feeds.
The fix of release 2.1 changes no cell, so the picture is that of both
releases; `runs/metal_fix.png` marks the three spares that it used.

## Targets and results

The limits are the specification's and the goals those of the sign-off
configuration. Both columns come from the record runs (runs records
"Metal-only fix of release 2.1" and "Derivative in a denser outline"), with
the clock figures from the project's clock report after them. Power is
that of the standard cells, sign-off's `power_mw` less its macro power,
because `power_mw` counts the memories twice.

| Target | Limit or goal | Release 2.1 | Release 2.0 |
|---|---|---|---|
| Setup at SS, `func` and `shift` | 0 ps or more at 833 ps | +4.9 ps, +580.5 ps | +4.9 ps, +580.5 ps |
| Hold at SS, TT and FF, both modes | 0 ps or more | +24.7, +15.1, +5.2 ps | +24.7, +15.1, +5.2 ps |
| Register-port clock, port budgets | 4.0 ns, as specified | met | met |
| Clock insertion delay at SS and FF | at most 350 ps | 230.7 to 300.4 ps, 132.7 to 174.6 ps | 230.7 to 300.4 ps, 132.7 to 174.6 ps |
| Clock skew over flops and memories at SS and FF | within 80 ps | 31.9 ps, 19.0 ps | 31.9 ps, 19.0 ps |
| Port registers from the mean clock arrival, SS and FF | within 35 ps | 16.6 ps, 11.6 ps | 16.6 ps, 11.6 ps |
| Hit latency alone and with 16 reads outstanding, node rate, triangles and children a cycle on hits | at most 9 cycles, one node in 2 cycles, at least 4, 2 to 6 | 8, 8, met, 4.0, 4 | 8, 8, met, 4.0, 4 |
| Hits with `SERIAL_MISS` at 1 | none served under a miss | every 4 cycles a node, every 5 a triangle block, none under a miss | every 2 cycles, a follower at *t* + 2 (and *t* + 4) served under a miss |
| Full scan | every flop on a chain | 9,036 scan flops on 17 chains (not the 4 reset port holds and 40 spare flops) | the same |
| SLVT share of cells | at most 32% | 6.5% | 6.5% |
| Outline | 1.3 tall as wide, 62% starting utilization | die 132.408 x 171.990 um (22,772.9 um²), 61.49% | the same |
| Layers | signal M1 to M7, power M8 and M9 | met; the fix changes M2 to M5 and V1 to V4 | met |
| Static IR drop | within 2% per rail | 1.49% VDD, 1.74% VSS | 1.49% VDD, 1.74% VSS |
| DRC, LVS | clean | clean | clean |
| Standard-cell power at SS, sustained workload (goal) | at most 17.5 mW | 16.18 mW | 16.18 mW |
| Placed cells, hold buffers at the end (goals) | at most 57,500 and 4,700 | 53,437 (560 spare, 3 of them used), 2,051 | 53,437 (560 spare), 2,051 |
| Cells added, removed, moved, resized; nets rerouted (goals of the fix) | 0 each; recorded | 0, 0, 0, 0; 9 | not applicable |
| Spare cells | about 1% of placed cells, a group within about 20 um | 557 left of 560, farthest cell 16.3 um from a group | 560 (1.05%), farthest cell 16.3 um (12.5 um inside the channel blockages) |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, clock latencies | read back, models within 1.0 ps of flat timing | read back, models within 1.0 ps of flat timing |

## Earlier releases

Release 2.0 is the level `nfu_dense`, and every earlier release the level
`nfu` in the outline of release 1.0. The figures come from each release's
record or release run, and the runs record of the release holds the rest.

| Release | Commit | Clock | Setup at SS | Standard-cell power | Placed cells | Die | Runs record |
|---|---|---|---|---|---|---|---|
| 2.0, `nfu_dense` with spare cells | efff314 | 833 ps | +4.9 ps | 16.18 mW | 53,437 | 22,773 um² | "Derivative in a denser outline" |
| 1.3, `CONFIG.SERIAL_MISS` as an ECO | beec76b | 833 ps | +3.0 ps | 16.86 mW | 53,773 | 30,148 um² | "Release 1.3" |
| 1.2, the 1.2 GHz grade | 807f38e | 833 ps | +1.3 ps | 16.85 mW | 53,739 | 30,148 um² | "Release 1.2" |
| 1.1, power and cell recovery | 255487e | 889 ps | +14.8 ps | 15.20 mW | 52,787 | 30,148 um² | "Release 1.1" |
| 1.0 | 81aa92c | 889 ps | +27.3 ps | 18.56 mW | 62,208 | 30,148 um² | "Release 1.0" |

The head builds the layout of release 2.0 as the start of the fix, and
release 2.0 as a whole builds from efff314 with `make signoff` on its 4
threads, with `FLOW_HOME` set in the environment. The head no longer builds
releases 1.0 to 1.3. Each one builds from its own commit, on the 8 threads
that its layout was made with. To rebuild release
1.3, for example, check out beec76b and run `make signoff NUM_THREADS=8`
there, which rebuilds the layout of release 1.2 and then runs the ECO.
After the change of release 1.3 was folded into the sources, a clean clone
of beec76b still rebuilt the ECO's final.def (8c5c9bf5...) bit for bit with
`make eco NUM_THREADS=8`. Releases 1.2, 1.1 and 1.0 rebuild the same way
from their commits. The repository carries no tags, so you mark the
releases in a clone with

    git tag -a v1.0 81aa92c -m "Arnica-NFU release 1.0, 1.125 GHz"
    git tag -a v1.1 255487e -m "Arnica-NFU release 1.1, 1.125 GHz"
    git tag -a v1.2 807f38e -m "Arnica-NFU release 1.2, 1.2 GHz"
    git tag -a v1.3 beec76b -m "Arnica-NFU release 1.3, 1.2 GHz with CONFIG.SERIAL_MISS"
    git tag -a v2.0 efff314 -m "Arnica-NFU release 2.0, nfu_dense with spare cells"
    git tag -a v2.1 d8a6838 -m "Arnica-NFU release 2.1, the metal-only fix of SERIAL_MISS"

## Open items

- The mutant `busy_ignores_park` survives the testbench. It differs only
  when the core's copy of `CONFIG` changes at the edge that takes the last
  replay, which the ports do not show, so its patch lists it as equivalent
  at the ports and the mutant run reports it without failing. The mutant
  `taken_ignores_high_bit` of release 2.1 survives in the same way: two
  requests are unsettled at once only with the bit at 0, so it differs only
  in the edges after the core's copy turns to 1 under such traffic, which
  the interface leaves open until `csr_ack`. Both equivalences rest on
  reasoning, not on a proof.
- No bench case cuts a write of `CONFIG` with a register reset, after which
  the core's copy may hold the written value until the reset ends. The bench
  sees parked requests only until their line is filled.
- CI does not run the metal-only stage (`make eco-stage`), which only
  `make signoff` runs, after the whole layout of release 2.0.
- The fix of release 2.1 changes eight masks, M2 to M5 and V1 to V4. Its
  global route was held to M2 to M4, but the detailed route needs the whole
  range to reach the block's pins, and it took M5 for four nets, one of
  them `net1952`, which is not a net of the change (design review R60 and
  R61). Sign-off's `frozen` check holds V0 and V5 to M9. It counts the new
  V1 vias as changes of M1, so M1, unchanged in the GDS, is held by `make
  eco-diff` alone.
- The handshake outputs fall asynchronously with a reset, so the scheduler,
  both testers, the L1 and the register-port master must be reset with the
  block (design review R18). Removal at the four port-hold flops is not
  checked, because their reset pins are asynchronous.
- `r15_fill_during_turn_replay` relies on the park reading the lowest filled
  entry first, an order that the protocol leaves free.
- Three mutants survive the testbench. They are equivalent at the ports
  ("Arnica-NFU specification", section "Verification").
- The memories have typical timing views only, so paths through them are
  estimates with a 10% derate. The kit has no layout of them, so the GDS
  holds them as empty cells.
- The kit has no LVS deck and no antenna rules, so sign-off traces the GDS's
  metal to the cells' pins. The DRC deck judged 51 of the die's 252 windows,
  as sign-off samples them (64 of 320 in releases 1.0 to 1.3).
- The timing models carry the port-hold flops' recovery and removal arcs,
  which the constraints replace by a maximum delay and no removal check, as
  the integration notes do. The model check does not compare these arcs.
- The worst setup path is the AXI input `axi_rid[1]` into the enable of a
  miss-slot clock gate, +4.9 ps at SS in releases 2.0 and 2.1, 1.9 ps more
  than in release 1.3 and 2.6 ps less than the first layout of the
  derivative, whose spare cells missed their reach (runs record
  "Derivative in a denser outline").
- The memory clock branch is padded in steps of about 22 ps, so its lead
  over the mean flop arrival lands between 10 and 32 ps. At the 18.5 ps of
  the tree stage (14.6 ps on the final layout), 986 hold buffers stand at
  memory pins, against 554 at 31.4 ps in the first layout and 1,031 in
  release 1.3 (design review R37), and the worst hold slack, +5.2 ps at FF,
  is at the park memory. A slower last pad was not tried.
- CI proves the placed netlist, before the clock gates are cloned. Only
  sign-off's `equiv` and `rtl` checks prove the clones (runs record "Clock
  gate clones").
- Clock gating rests on the sustained workload. The two-bit minimum pays
  where an enable is high in under about half of the cycles, and two small
  sets that are open most of the time cost 2.3 uW (design review R34).
- Pattern generation for capture must model the clock gates (interface,
  section "Scan"). The layout flow gives `scan_en` a hold bound only, so its
  setup is first seen at sign-off.
- The sign-off bench's simulator build (Verilator 5.046 with timing) drops
  writes made inside a loop that waits on the clock and holds a `break`. The
  testbench does not use that pattern, but a new case written with it would
  not test what it says.

## Hand-off views

`make eco-handoff-views` builds the views of the fix's layout into
`build/nfu_dense_eco/handoff`, `make eco-checks` reads them back among the
other checks, and `make eco-views` copies the small ones and the spare-cell
list into `views/`. Sign-off's rebuilt
check holds each copy to the view that its run rebuilds. "Arnica-NFU
integration notes" tells you how to use the views.

| View | File | In `views/` |
|---|---|---|
| GDS, the routed block with the kit's cell layouts | `nfu.gds` | no |
| LEF abstract | `nfu.lef` | yes |
| Liberty timing models at SS and FF | `nfu_ss.lib`, `nfu_ff.lib` | yes |
| Routed netlist | `nfu.v` | no |
| SPEF, extracted with the kit's rules | `nfu.spef` | no |
| Standalone SDC of the functional mode | `nfu.sdc` | yes |
| Clock latency of every flop and memory pin | `nfu_clock_latency.csv` | yes |
| Spare cells with group, kind, master, place and, if used, the net driven (`make spare-list`) | `nfu_spare_cells.csv` | yes |

The read-back checks the abstract against the netlist, DEF and GDS, the SDC
and SPEF against the netlist, and each timing model against flat timing at
every port, at SS and FF. The GDS, netlist and SPEF are too large to keep
and are rebuilt exactly from a checkout: the runs record of the release
gives their checksums.

## Using the repository

The test command, which CI runs, is

    make ci

It patches a copy of the RTL, testbench and mutants for release 2.1
(`make eco-sources`), runs the sign-off command's lock, design, bench,
coverage and mutants checks on it, and the hand-written mutants against it
(`make eco-mutants`), then synthesis of release 2.0's RTL, its layout
through placement, `make early` (sign-off on the placed design), `make
check-floorplan` and `make equivalence` (the placed netlist against the
RTL).

| Command | What it does |
|---|---|
| `make signoff` | builds the layout of release 2.0, the fix, its views and spare list, runs `signoff run signoff/nfu_dense.toml`, then `make eco-checks` |
| `make -f scripts/mutants.mk hand-mutants` | the hand-written mutants in `tests/mutants` against release 2.0's RTL, each on the bench runs that it names |
| `make eco-sources`, `make eco-mutants`, `make eco-synth` | the patched copy in `build/eco`, its hand-written mutants, and its synthesis, the reference of the fix's equivalence |
| `make eco-stage`, `make eco-gds` | the metal-only stage with `eco/serial_followers.tcl` (or `ECO_CHANGE=FILE`) on release 2.0's layout, and its GDS |
| `make eco-diff`, `make eco-paths` | the nets and GDS layers that the fix changed, and the timing of every changed net at SS and FF |
| `make eco-checks`, `make eco-views`, `make eco-record-picture` | `make checks` on the fix's layout, the copy of its views, and the runs record's picture |
| `make record-picture` | the runs record's picture of the layout beside that of release 1.3 |
| `make spare-list` | the list of spare cells with kind and place, checked against the floorplan's |
| `make checks` | scan shift through every chain, four-state simulation after reset, clock report with per-pin latencies, Vt mix, `make spare-list` and `make handoff`, on `BUILD` |
| `make handoff`, `make views` | the hand-off views and their read-back, and the copy of the small ones into `views/` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI, about 36 minutes) |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed design |
| `make cell-kinds` | the placed cells by kind, before the clock tree and at the end |
| `make power-breakdown` | the power of a sign-off run by part, clock gate and Vt flavour |
| `make path-classes` | setup endpoints at SS under a slack, by class, with each class's worst path |
| `make enable-duty` | each clock gate's enable duty in a sign-off run, with its break-even set size |
| `make picture-final`, `make readme-picture` | the layout picture, and its copy in `doc/layout.png` |

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in `tools/README.rst`, with OpenROAD, KLayout,
Verilator, ImageMagick and rumur. Make `build/` a link to a folder outside
the checkout before a long run.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: units, pipeline, memories, floorplan, clocking, power, test |
| `doc/interface.rst` | ports, registers, formats and outcomes, enough to verify from |
| `doc/protocol.rst` | the model-checked miss, fill and replay rules |
| `doc/integration.rst` | notes for the top level |
| `doc/design_review.rst` | the review findings and the tests that cover them |
| `eco/` | the metal-only stage, its netlist edits and the change of release 2.1, with the RTL and bench patches and mutants of that release |
| `runs/` | the table of runs, a record of each run that decided something, and one record for each release |
