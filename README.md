# Arnica-NFU

Arnica-NFU is the node fetch unit of a GPU ray-tracing core. It takes fetch
requests from the traversal scheduler, looks them up in a four-way 16 KB
cache, reads misses from the L1 over a 512-bit AXI4 read port, and answers
with dequantized binary32 child boxes for the box tester or gathered
triangles for the triangle tester. It is one flat ASAP7 hard macro with nine
SRAM macros, built for 1.2 GHz (833 ps) at SS, 0.63 V and 100 C with 5% OCV.

The head builds release 2.2 of the level `nfu_dense` in the outline of the
requirements, 46% starting utilization and 1.3 times as tall as wide, the
die of 152.334 x 197.910 um that releases 1.0 to 1.3 had. It is laid out
from its RTL, which holds the serial-miss rule of release 2.1 and a fix of
the register port after a register reset (design review R66), and it
carries 700 spare cells for a later fix in metal alone (runs record
"Outline of the requirements restored"). The record run, `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of be3f401 with `build/` linked to
an empty folder and only `PATH` and `HOME` in its environment,
ended in `SIGNOFF PASS nfu_dense: 30 passed`, and `make checks` passed
after it. The figures below come from that run. Release 2.2 is commit
937283b: `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it,
with `build/` linked to an empty folder, nothing pending, an empty `HOME`
and `PATH` alone in its environment, ended in `SIGNOFF PASS nfu_dense: 31
passed`. It rebuilt the record run's layout and views bit for bit, and `make
checks` passed after it.

<img src="doc/layout.png" alt="Final layout of nfu_dense with the wiring hidden: data memories along the north edge in the middle, the tag column west of centre below them, the park memory at the south-west, cells coloured by unit" width="300">

The layout of `nfu_dense`, wires hidden. Requests enter on the west edge,
the AXI controls at the north-west corner and the L1's lines over the two
channels between the data memories, where the fill buffer sits, and results
leave on the east edge, triangles below boxes. Cells are coloured by unit:
dequantizer green, triangle gather yellow, control cyan, data magenta, miss
entries red, park dark green, register port purple, tag blue, buffers, taps
and spare cells grey. A cell without a unit in its name takes the unit of
the register or memory that it feeds.

## Targets and results

The limits are the specification's and the goals those of the sign-off
configuration. The release 2.2 column comes from the record run of be3f401
and the clock report of `make checks` after it, and the release 2.1
column from its record run (runs records "Outline of the requirements
restored" and "Metal-only fix of release 2.1"). Power is that of the
standard cells, sign-off's `power_mw` less its macro power, because
`power_mw` counts the memories twice.

| Target | Limit or goal | Release 2.2 | Release 2.1 |
|---|---|---|---|
| Setup at SS, `func` and `shift` | 0 ps or more at 833 ps (889 ps in the limits) | +8.3 ps, +557.4 ps | +4.9 ps, +580.5 ps |
| Hold at SS, TT and FF, both modes | 0 ps or more | +24.1, +13.2, +3.8 ps | +24.7, +15.1, +5.2 ps |
| Register-port clock, port budgets | 4.0 ns, as specified | met | met |
| Clock insertion delay at SS and FF | at most 350 ps | 216.2 to 296.3 ps, 127.9 to 169.7 ps | 230.7 to 300.4 ps, 132.7 to 174.6 ps |
| Clock skew over flops and memories at SS and FF | within 80 ps | 43.9 ps, 22.8 ps | 31.9 ps, 19.0 ps |
| Port registers from the mean clock arrival, SS and FF | within 35 ps | 13.3 ps, 8.1 ps | 16.6 ps, 11.6 ps |
| Hit latency alone and with 16 reads outstanding, node rate, triangles and children a cycle on hits | at most 9 cycles, one node in 2 cycles, at least 4, 2 to 6 | 8, 8, met, 4.0, 4 | 8, 8, met, 4.0, 4 |
| Hits with `SERIAL_MISS` at 1 | none served under a miss | every 4 cycles a node, every 5 a triangle block, none under a miss | the same |
| First access after a register reset | every request accepted after `csr_ack` follows the reset value of `CONFIG` | met | missed for about one cycle after `csr_ack`, and seven under `SERIAL_MISS` |
| Full scan | every flop on a chain | 9,036 scan flops on 17 chains (not the 4 reset port holds and 50 spare flops) | the same, with 40 spare flops |
| SLVT share of cells | at most 32% | 6.4% | 6.5% |
| Outline | 1.3 tall as wide, 46% starting utilization, fixed at RTL freeze | die 152.334 x 197.910 um (30,148.4 um²), 46.35% | die 132.408 x 171.990 um (22,772.9 um²), 61.49%: not met |
| Layers | signal M1 to M7, power M8 and M9 | met | met |
| Static IR drop | within 2% per rail | 1.67% VDD, 1.22% VSS | 1.49% VDD, 1.74% VSS |
| DRC, LVS | clean | clean | clean |
| Standard-cell power at SS, sustained workload (goal) | at most 17.5 mW | 16.30 mW | 16.18 mW |
| Placed cells, hold buffers at the end (goals) | at most 57,500 and 4,700 | 53,188 (700 spare), 1,779 | 53,437 (560 spare, 3 of them used), 2,051 |
| Spare cells | about 1% of placed cells, a group within about 20 um | 700 (1.32%) in 50 groups, farthest cell 17.5 um from a group | 557 left of 560, farthest cell 16.3 um |
| Hand-off views | GDS, LEF, SS and FF Liberty, netlist, clock latencies | read back, models within 1.0 ps of flat timing | read back, models within 1.0 ps of flat timing |

## Earlier releases

Releases 2.0 and 2.1 are the level `nfu_dense` in an outline of their own at
62% starting utilization, which misses the outline of the requirements, and
every earlier release is the level `nfu` in the outline that release 2.2
has again. The figures come from each release's record or release run, and
the runs record of the release holds the rest.

| Release | Commit | Clock | Setup at SS | Standard-cell power | Placed cells | Die | Runs record |
|---|---|---|---|---|---|---|---|
| 2.1, the serial-miss rule in metal alone | d8a6838 | 833 ps | +4.9 ps | 16.18 mW | 53,437 | 22,773 um² | "Metal-only fix of release 2.1" |
| 2.0, `nfu_dense` with spare cells | efff314 | 833 ps | +4.9 ps | 16.18 mW | 53,437 | 22,773 um² | "Derivative in a denser outline" |
| 1.3, `CONFIG.SERIAL_MISS` as an ECO | beec76b | 833 ps | +3.0 ps | 16.86 mW | 53,773 | 30,148 um² | "Release 1.3" |
| 1.2, the 1.2 GHz grade | 807f38e | 833 ps | +1.3 ps | 16.85 mW | 53,739 | 30,148 um² | "Release 1.2" |
| 1.1, power and cell recovery | 255487e | 889 ps | +14.8 ps | 15.20 mW | 52,787 | 30,148 um² | "Release 1.1" |
| 1.0 | 81aa92c | 889 ps | +27.3 ps | 18.56 mW | 62,208 | 30,148 um² | "Release 1.0" |

The head no longer builds earlier releases. Each one builds from its own
commit. Release 2.1 builds from d8a6838 with `make signoff` on 4 threads,
which rebuilds the layout of release 2.0 and then makes the metal-only fix
with the scripts and patches that `eco/` still holds, and release 2.0 from
efff314 the same way, with `FLOW_HOME` set in the environment. Releases 1.0
to 1.3 build on the 8 threads that their layouts were made with. To rebuild
release 1.3, for example, check out beec76b and run `make signoff
NUM_THREADS=8` there, which rebuilds the layout of release 1.2 and then
runs the ECO. The repository carries no tags, so you mark the releases in a
clone with

    git tag -a v1.0 81aa92c -m "Arnica-NFU release 1.0, 1.125 GHz"
    git tag -a v1.1 255487e -m "Arnica-NFU release 1.1, 1.125 GHz"
    git tag -a v1.2 807f38e -m "Arnica-NFU release 1.2, 1.2 GHz"
    git tag -a v1.3 beec76b -m "Arnica-NFU release 1.3, 1.2 GHz with CONFIG.SERIAL_MISS"
    git tag -a v2.0 efff314 -m "Arnica-NFU release 2.0, nfu_dense with spare cells"
    git tag -a v2.1 d8a6838 -m "Arnica-NFU release 2.1, the metal-only fix of SERIAL_MISS"
    git tag -a v2.2 937283b -m "Arnica-NFU release 2.2, nfu_dense in the outline of the requirements"

## Open items

- The mutant `busy_ignores_park` survives the testbench. It differs only
  when the core's copy of `CONFIG` changes at the edge that takes the last
  replay, which the ports do not show, so its patch lists it as equivalent
  at the ports and the mutant run reports it without failing. The mutant
  `taken_ignores_high_bit` survives in the same way: two requests are
  unsettled at once only with the bit at 0, so it differs only in the edges
  after the core's copy turns to 1 under such traffic, which the interface
  leaves open until `csr_ack`. Both equivalences rest on reasoning, not on a
  proof.
- No bench case cuts a write of `CONFIG` with a register reset, after which
  the core's copy may hold the written value until the reset ends. The bench
  sees parked requests only until their line is filled.
- The bench never stops `clk`, so the hang of the register port after a
  register reset with `clk` stopped (design review R67) was seen only in a
  directed test of the register port. The interface now asks for `clk` to
  run.
- Global routing leaves 53 overflowing gcell edges, 45 of them near the
  east edge in the triangle pins' span. The detailed route has no
  violation. Spreading the east pins cleared them but missed timing on the
  AXI ID paths by 14.2 ps (design review R69).
- The pins are not those of releases 1.0 to 1.3, although the outline is
  (design review R70), and 947 of the fill buffer's 1,024 flops stand in
  the channel tops (R71).
- The handshake outputs fall asynchronously with a reset, so the scheduler,
  both testers, the L1 and the register-port master must be reset with the
  block (design review R18). Removal at the four port-hold flops is not
  checked, because their reset pins are asynchronous.
- `r15_fill_during_turn_replay` relies on the park reading the lowest filled
  entry first, an order that the protocol leaves free.
- Three sign-off mutants survive the testbench. They are equivalent at the
  ports ("Arnica-NFU specification", section "Verification").
- The memories have typical timing views only, so paths through them are
  estimates with a 10% derate. The kit has no layout of them, so the GDS
  holds them as empty cells.
- The kit has no LVS deck and no antenna rules, so sign-off traces the GDS's
  metal to the cells' pins. The DRC deck judged 64 of the die's 320
  windows, as sign-off samples them.
- The timing models carry the port-hold flops' recovery and removal arcs,
  which the constraints replace by a maximum delay and no removal check, as
  the integration notes do. The model check does not compare these arcs.
- The worst setup path is the AXI input `axi_rvalid` into the miss-entry
  flop `u_mshr.occupied[1]`, +8.3 ps at SS. The AXI inputs into the miss
  entries are the class that limits every layout of this block.
- The memory clock branch is padded in steps of about 22 ps, and the worst
  hold slack, +3.8 ps at FF, is at the park memory's inputs.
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

`make handoff-views` builds the views of the layout into
`build/nfu_dense/handoff`, `make checks` reads them back among the other
checks, and `make views` copies the small ones and the spare-cell list into
`views/`. Sign-off's rebuilt check holds each copy to the view that its run
rebuilds. "Arnica-NFU integration notes" tells you how to use the views.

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

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the hand-written mutants (`make -f scripts/mutants.mk
hand-mutants`), then synthesis, the layout through placement, `make early`
(sign-off on the placed design), `make check-floorplan` and `make
equivalence` (the placed netlist against the RTL).

| Command | What it does |
|---|---|
| `make signoff` | builds the layout to GDS, its views and spare list, runs `signoff run signoff/nfu_dense.toml`, then `make checks` |
| `make -f scripts/mutants.mk hand-mutants` | the hand-written mutants in `tests/mutants`, each on the bench runs that it names |
| `make record-picture` | the runs record's picture of the layout beside that of release 2.1 |
| `make spare-list` | the list of spare cells with kind and place, checked against the floorplan's |
| `make checks` | scan shift through every chain, four-state simulation after reset, clock report with per-pin latencies, Vt mix, `make spare-list` and `make handoff`, on `BUILD` |
| `make handoff`, `make views` | the hand-off views and their read-back, and the copy of the small ones into `views/` |
| `make bumps` | the bump lattice and feed points of the outline, for the sign-off configuration |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI, about 36 minutes) |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed design |
| `make cell-kinds` | the placed cells by kind, before the clock tree and at the end |
| `make power-breakdown` | the power of a sign-off run by part, clock gate and Vt flavour |
| `make path-classes` | setup endpoints at SS under a slack, by class, with each class's worst path |
| `make enable-duty` | each clock gate's enable duty in a sign-off run, with its break-even set size |
| `make picture-final`, `make readme-picture` | the layout picture, and its copy in `doc/layout.png` |

The metal-only stage of release 2.1 and its patches, mutants and netlist
edits stay in `eco/`, with the scripts that only it uses
(`scripts/eco_diff.py`, `scripts/eco_paths.tcl`, `scripts/eco_picture.tcl`),
outside the build and CI. They run at d8a6838, where `eco/eco.mk` is part
of the Makefile. A later fix in metal alone on this layout starts from
them and from the spare list in `views/`.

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
| `eco/` | the metal-only stage of release 2.1, its netlist edits, RTL and bench patches and mutants, as they ran at d8a6838 |
| `runs/` | the table of runs, a record of each run that decided something, and one record for each release |
