"""Power breakdown"""

import argparse
import collections
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import CheckError, read_netlist

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MEMORY = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER_KIND = re.compile(r"\$_([A-Z0-9]+)_[A-Z0-9]*_?$")

# Hold buffers, named as scripts/cell_kinds.tcl counts them
HOLD_NAME = re.compile(r"^hold[0-9]+$")

# Kinds of the rest of the logic, by the names that the layout steps give their cells
LOGIC_KINDS = [
    ("port buffers", re.compile(r"^(port_buffer[0-9]*|scan_out_buffer_[0-9]+)$"), re.compile(r"^BUF")),
    ("timing and design repair buffers", re.compile(r"^(rebuffer|load_slew|wire)[0-9]+$"),
     re.compile(r"^(BUF|INV|CKINV)")),
    ("logic rebuilt by timing repair", re.compile(r"^remap[0-9]+$"), re.compile(r"")),
    ("tie cells", re.compile(r""), re.compile(r"^TIE(HI|LO)")),
    ("synthesized logic", re.compile(r"^(_[0-9]+_|u_[a-z_]+\..+)$"), re.compile(r"")),
]

PARTS = ["memories", "flops", "clock gates", "clock-tree buffers and inverters", "hold buffers", "rest of the logic",
         "fill, decap and tap cells"]


def milliwatts(values):
    return [1e3 * value for value in values]


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def read_instances(path):
    """Return {instance: (cell, [internal, switching, leakage, total] in W)} of sign-off's table."""
    if not os.path.isfile(path):
        raise CheckError(f"no power table {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CheckError(f"{path}:1: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise CheckError(f"{path}:{number}: the last line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the power figures") from None
            finite = all(math.isfinite(value) for value in values)
            if not finite or min(values) < 0 or abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise CheckError(f"{path}:{number}: the figures are negative or do not add up to the total")
            if fields[0] in power:
                raise CheckError(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise CheckError(f"{path} lists no instances")
    return power


def read_activity(path):
    """Return {pin or port: (transitions per second, share of time high)} of the annotation."""
    if not os.path.isfile(path):
        raise CheckError(f"no activity annotation {path}")
    activity = {}
    code = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and code:
                raise CheckError(f"{path}:{number}: the table goes on after the code that applies it")
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot read the activity of {name}") from None
                if density < 0 or not 0 <= duty <= 1:
                    raise CheckError(f"{path}:{number}: activity of {name} out of range")
                activity[name] = (density, duty)
            elif '"::so::activity(' in line or re.match(r'^\s*set\s+"', line):
                raise CheckError(f"{path}:{number}: cannot read the line")
            else:
                code.append(line)

    # Check what the two figures mean
    # The annotation applies its table with the setter behind set_power_activity -density -duty, whose arguments
    # are transitions per second and the static probability. Any other setter leaves the figures unknown.
    setters = set(re.findall(r"sta::set_power_\w+", "\n".join(code)))
    if setters != {"sta::set_power_pin_activity", "sta::set_power_input_port_activity"}:
        raise CheckError(f"{path}: the table is applied by {sorted(setters) or 'nothing'}, not by the pin and port "
                         "density setters")
    if not activity:
        raise CheckError(f"{path} annotates nothing")
    return activity, len(code)


def connections(instances, aliases):
    """Return {net: [(instance, pin)]}, with assigned nets joined."""
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    nets = collections.defaultdict(list)
    for _, name, pins in instances:
        for pin, reference in pins.items():
            for net in reference if isinstance(reference, list) else [reference]:
                if isinstance(net, str) and not re.match(r"^\d", net):
                    nets[resolve(net)].append((name, pin))
    return nets


def trace_clocks(clocks, masters, pins_of, nets):
    """Follow each clock from its port through buffers, inverters and clock gates to the sinks."""
    tree = {}
    gates = {}
    flops = {}
    memory_pins = []
    others = []
    reached = {}
    stack = [(clock, clock, None, None) for clock in clocks]
    while stack:
        net, clock, gate, driver = stack.pop()
        if net in reached:
            raise CheckError(f"clock net {net} is reached from {reached[net]} and again from {clock}")
        reached[net] = clock
        for name, pin in nets.get(net, []):
            if (name, pin) == driver:
                continue
            master = masters[name]
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                tree[name] = (clock, gate)
                output = pins_of[name].get("Y")
                if isinstance(output, str):
                    stack.append((output, clock, gate, (name, "Y")))
            elif GATE.match(master) and pin == "CLK":
                gates[name] = (clock, gate)
                output = pins_of[name].get("GCLK")
                if isinstance(output, str):
                    stack.append((output, clock, name, (name, "GCLK")))
            elif FLOP.match(master) and pin == "CLK":
                flops[name] = (clock, gate)
            elif MEMORY.match(master):
                memory_pins.append((name, pin, clock))
            else:
                others.append((name, pin, clock))
    return tree, gates, flops, memory_pins, others


def hold_sinks(name, pins_of, masters, nets, seen=None):
    """Return the kinds of pin that a hold buffer's chain ends on, as scripts/cell_kinds.tcl sorts them."""
    seen = seen or set()
    seen.add(name)
    kinds = set()
    net = pins_of[name].get("Y")
    if not isinstance(net, str):
        return {"other pins"}
    for load, pin in nets.get(net, []):
        if (load, pin) == (name, "Y"):
            continue
        master = masters[load]
        if HOLD_NAME.match(load) and BUFFER.match(master) and load not in seen:
            kinds |= hold_sinks(load, pins_of, masters, nets, seen)
        elif MEMORY.match(master):
            kinds.add("memory pins")
        elif pin == "SI":
            kinds.add("scan inputs")
        elif master.startswith("SDFH") and pin == "D":
            kinds.add("flop data inputs")
        else:
            kinds.add("other pins")
    return kinds


def table(title, columns, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    for row in [columns] + rows:
        cells = [str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                 for index, cell in enumerate(row)]
        print("  " + "  ".join(cells))


def power_row(label, count, values, reference=None):
    row = [label, f"{count:,}"] + [f"{value:.3f}" for value in milliwatts(values)]
    if reference is not None:
        row.append(f"{100.0 * values[3] / reference:.1f}%" if reference else "-")
    return row


def register_kind(name):
    match = REGISTER_KIND.search(name)
    if not match:
        return "no kind in the name"
    return "with enable" if match.group(1).endswith("E") else "without enable"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="sign-off power folder, holding instances.tsv")
    parser.add_argument("netlist", help="final netlist (.v)")
    parser.add_argument("--activity", help="activity annotation of the power run (default: ../activity/activity.tcl "
                                           "beside the power folder)")
    parser.add_argument("--clocks", default="clk csr_clk", help="clock ports, separated by spaces")
    arguments = parser.parse_args()
    activity_path = arguments.activity or os.path.join(arguments.power, os.pardir, "activity", "activity.tcl")
    clocks = arguments.clocks.split()

    try:
        # Read the power table, the netlist and the activity
        instances_path = os.path.join(arguments.power, "instances.tsv")
        print(f"power breakdown: reading {instances_path}")
        power = read_instances(instances_path)
        print(f"power breakdown: {len(power):,} instances")

        if not arguments.netlist.endswith(".v"):
            raise CheckError(f"{arguments.netlist} is not a Verilog netlist (.v)")
        print(f"power breakdown: reading {arguments.netlist}")
        ports, instances, aliases = read_netlist(arguments.netlist)
        masters = {name: cell for cell, name, _ in instances}
        pins_of = {name: pins for _, name, pins in instances}
        print(f"power breakdown: {len(masters):,} instances, {len(ports)} ports")

        print(f"power breakdown: reading {activity_path}")
        activity, code_lines = read_activity(activity_path)
        print(f"power breakdown: {len(activity):,} pins and ports annotated, {code_lines} lines apply them")

        # Match the table to the netlist
        missing = sorted(set(masters) - set(power))
        extra = sorted(set(power) - set(masters))
        if missing or extra:
            raise CheckError(f"{len(missing)} netlist instances are not in the power table (first: "
                             f"{missing[:3]}), {len(extra)} table rows are not in the netlist (first: {extra[:3]})")
        wrong = [name for name, (cell, _) in power.items() if masters[name] != cell]
        if wrong:
            raise CheckError(f"{len(wrong)} instances have another cell in the netlist, first {wrong[0]}")
        unknown = sorted({master for master in masters.values()
                          if not MEMORY.match(master) and not STANDARD.search(master)})
        if unknown:
            raise CheckError(f"cells that are neither memories nor kit cells: {' '.join(unknown)}")

        # Trace the clocks
        for clock in clocks:
            if ports.get(clock, ("", 0))[0] != "input":
                raise CheckError(f"the netlist has no clock input {clock}")
        print(f"power breakdown: tracing {', '.join(clocks)}")
        nets = connections(instances, aliases)
        tree, gates, clocked, memory_pins, others = trace_clocks(clocks, masters, pins_of, nets)
        print(f"power breakdown: {len(tree)} tree cells, {len(gates)} clock gates, {len(clocked):,} flops, "
              f"{len(memory_pins)} memory pins, {len(others)} other loads on the clock nets")

        # Take each clock's period from its port, which toggles twice a cycle
        periods = {}
        for clock in clocks:
            if clock not in activity or not activity[clock][0]:
                raise CheckError(f"the annotation has no activity on the clock port {clock}")
            periods[clock] = 2.0 / activity[clock][0]

        # Sort every instance into its part
        part_of = {}
        for name, master in masters.items():
            if MEMORY.match(master):
                part_of[name] = "memories"
            elif PHYSICAL.match(master):
                part_of[name] = "fill, decap and tap cells"
            elif FLOP.match(master):
                part_of[name] = "flops"
            elif GATE.match(master):
                part_of[name] = "clock gates"
            elif name in tree:
                part_of[name] = "clock-tree buffers and inverters"
            elif HOLD_NAME.match(name) and BUFFER.match(master):
                part_of[name] = "hold buffers"
            else:
                part_of[name] = "rest of the logic"

        physical_power = sum(power[name][1][3] for name, part in part_of.items() if part == "fill, decap and tap cells")
        if physical_power:
            raise CheckError(f"fill, decap and tap cells draw {1e3 * physical_power:.6f} mW, not zero")
        unclocked = sorted(name for name, part in part_of.items() if part == "flops" and name not in clocked)
        ungated = sorted(name for name, part in part_of.items() if part == "clock gates" and name not in gates)

        # Sum the power by part
        sums = {part: [0.0] * 4 for part in PARTS}
        counts = collections.Counter()
        for name, part in part_of.items():
            add(sums[part], power[name][1])
            counts[part] += 1
        everything = [sum(sums[part][index] for part in PARTS) for index in range(4)]
        standard = [everything[index] - sums["memories"][index] for index in range(4)]
        standard_count = len(masters) - counts["memories"] - counts["fill, decap and tap cells"]
        rows = [power_row(part, counts[part], sums[part], standard[3]) for part in PARTS if part != "memories"]
        rows.append(power_row("standard cells", standard_count, standard, standard[3]))
        rows.append(power_row("memories", counts["memories"], sums["memories"]) + ["-"])
        rows.append(power_row("all cells and memories", standard_count + counts["memories"], everything) + ["-"])
        table("power by part (mW; share of the standard cells)",
              ["part", "cells", "internal", "switching", "leakage", "total", "share"], rows)

        # Split the rest of the logic by kind
        logic = collections.OrderedDict((kind, [0, [0.0] * 4]) for kind, _, _ in LOGIC_KINDS + [("other", 0, 0)])
        for name, part in part_of.items():
            if part != "rest of the logic":
                continue
            kind = next((kind for kind, name_rule, master_rule in LOGIC_KINDS
                         if name_rule.search(name) and master_rule.search(masters[name])), "other")
            logic[kind][0] += 1
            add(logic[kind][1], power[name][1])
        table("rest of the logic by kind (mW)", ["kind", "cells", "internal", "switching", "leakage", "total"],
              [power_row(kind, count, values) for kind, (count, values) in logic.items()])

        # Total the power by kind
        table("totals by kind (mW)", ["group", "cells", "internal", "switching", "leakage", "total"],
              [power_row("all cells and memories", standard_count + counts["memories"], everything),
               power_row("standard cells", standard_count, standard),
               power_row("memories (their models)", counts["memories"], sums["memories"])])
        memories = collections.defaultdict(lambda: [0, [0.0] * 4])
        for name, part in part_of.items():
            if part == "memories":
                memories[masters[name]][0] += 1
                add(memories[masters[name]][1], power[name][1])
        table("memories by model (mW)", ["memory", "macros", "internal", "switching", "leakage", "total"],
              [power_row(master, count, values) for master, (count, values) in sorted(memories.items())])

        # Compare the traced tree with the names, and split it at the gates
        named = {name for name in masters if name.startswith("clkbuf_")}
        print()
        print("clock tree")
        for clock in clocks:
            cells = [name for name, (source, _) in tree.items() if source == clock]
            flops = [name for name, (source, _) in clocked.items() if source == clock]
            print(f"  {clock}: {len(cells)} buffers and inverters, {len(flops):,} flops, "
                  f"{sum(1 for _, (source, _) in gates.items() if source == clock)} clock gates, "
                  f"{sum(1 for _, _, source in memory_pins if source == clock)} memory pins")
        print(f"  traced tree cells not named clkbuf_: {len(set(tree) - named)} "
              f"{' '.join(sorted(set(tree) - named)[:5])}")
        print(f"  clkbuf_ cells not on a traced tree: {len(named - set(tree))} "
              f"{' '.join(sorted(named - set(tree))[:5])}")
        print(f"  traced tree cells that the hold rule would also take: "
              f"{sum(1 for name in tree if HOLD_NAME.match(name))}")
        for name, pin, clock in sorted(memory_pins):
            print(f"  memory pin {name}.{pin} on {clock}")
        for name, pin, clock in sorted(others):
            print(f"  other load {name}.{pin} ({masters[name]}) on {clock}")
        print(f"  flops on no clock: {len(unclocked)} {' '.join(unclocked[:5])}")
        print(f"  clock gates on no clock: {len(ungated)} {' '.join(ungated)}")
        split = {"ahead of every gate": [0, [0.0] * 4], "behind a gate": [0, [0.0] * 4]}
        for name, (_, gate) in tree.items():
            place = "behind a gate" if gate else "ahead of every gate"
            split[place][0] += 1
            add(split[place][1], power[name][1])
        table("clock-tree buffers and inverters by place (mW)",
              ["place", "cells", "internal", "switching", "leakage", "total"],
              [power_row(place, count, values) for place, (count, values) in split.items()])

        # Group the tree cells by what they drive
        loads = collections.defaultdict(lambda: [0, [0.0] * 4])
        for name, (_, gate) in tree.items():
            kinds = set()
            for load, pin in nets.get(pins_of[name].get("Y"), []):
                if (load, pin) == (name, "Y"):
                    continue
                if load in tree:
                    kinds.add("tree cells")
                elif load in gates:
                    kinds.add("clock gates")
                elif load in clocked:
                    kinds.add("gated flops" if clocked[load][1] else "free-running flops")
                else:
                    kinds.add("memory pins" if MEMORY.match(masters[load]) else "other pins")
            label = ("behind a gate, " if gate else "ahead of every gate, ") + " and ".join(sorted(kinds))
            loads[label][0] += 1
            add(loads[label][1], power[name][1])
        table("clock-tree buffers and inverters by what they drive (mW)",
              ["place and loads", "cells", "internal", "switching", "leakage", "total"],
              [power_row(label, count, values) for label, (count, values) in sorted(loads.items())])
        masters_in_tree = collections.Counter(masters[name] for name in tree)
        print("  cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters_in_tree.items())))

        # Sort the hold buffers by the pins that their chains end on
        hold = collections.defaultdict(lambda: [0, [0.0] * 4])
        each = collections.Counter()
        for name, part in part_of.items():
            if part != "hold buffers":
                continue
            kinds = hold_sinks(name, pins_of, masters, nets)
            each.update(kinds)
            label = " and ".join(sorted(kinds))
            hold[label][0] += 1
            add(hold[label][1], power[name][1])
        table("hold buffers by the pins that their chains end on (mW; each buffer once)",
              ["pins", "buffers", "internal", "switching", "leakage", "total"],
              [power_row(label, count, values) for label, (count, values) in
               sorted(hold.items(), key=lambda item: -item[1][1][3])])
        print("  counted under each kind, as make cell-kinds does: "
              + ", ".join(f"{kind} {each[kind]:,}" for kind in
                          ("scan inputs", "flop data inputs", "memory pins", "other pins")))

        # Compare gated and free-running flops
        flop_names = [name for name, part in part_of.items() if part == "flops"]
        gated = [name for name in flop_names if name in clocked and clocked[name][1]]
        free = [name for name in flop_names if name not in gated]

        # Count a flop as quiet when its gate opens, or its output toggles, in under 1% of the cycles
        def per_cycle(key, clock):
            if key not in activity:
                raise CheckError(f"the annotation has no activity on {key}")
            return activity[key][0] * periods[clock]

        shut = [name for name in gated if per_cycle(f"{clocked[name][1]}.GCLK", clocked[name][0]) / 2 < 0.01]
        idle = [name for name in free if name in clocked and per_cycle(f"{name}.QN", clocked[name][0]) < 0.01]
        rows = []
        for label, group in (("behind a clock gate", gated), ("  of them behind a gate open under 1%", shut),
                             ("free-running", free), ("  of them QN toggling under 1%", idle)):
            values = [0.0] * 4
            for name in group:
                add(values, power[name][1])
            per_flop = 1e6 * values[3] / len(group) if group else 0.0
            rows.append(power_row(label, len(group), values) + [f"{per_flop:.3f}"])
        table(f"flops: {len(gated):,} of {len(flop_names):,} ({100.0 * len(gated) / len(flop_names):.1f}%) behind a "
              "clock gate (mW; uW a flop)",
              ["flops", "count", "internal", "switching", "leakage", "total", "uW each"], rows)
        rows = []
        for label, group in (("behind a clock gate", gated), ("free-running", free)):
            kinds = collections.defaultdict(lambda: [0, [0.0] * 4])
            for name in group:
                kind = register_kind(name)
                kinds[kind][0] += 1
                add(kinds[kind][1], power[name][1])
            rows += [power_row(f"{label}, {kind}", count, values) for kind, (count, values) in sorted(kinds.items())]
        table("flops by the register kind in their names (mW)",
              ["flops", "count", "internal", "switching", "leakage", "total"], rows)

        # Rank the free-running registers, with bit and word indices taken out of their names
        registers = collections.defaultdict(lambda: [0, [0.0] * 4])
        for name in free:
            register = re.sub(r"\[[0-9]+\]", "[]", name.split("$")[0])
            registers[f"{register} ({register_kind(name)})"][0] += 1
            add(registers[f"{register} ({register_kind(name)})"][1], power[name][1])
        ranked = sorted(registers.items(), key=lambda item: -item[1][1][3])
        table(f"free-running registers, the 12 largest of {len(ranked)} (mW)",
              ["register", "flops", "internal", "switching", "leakage", "total"],
              [power_row(register, count, values) for register, (count, values) in ranked[:12]])

        # List the clock gates and their enables
        # The annotation gives each pin's share of time high and its transitions a second, not the value that the
        # gate latched each cycle. The gated clock's pulses a cycle are the share of cycles in which the gate opened.
        driven = collections.Counter(gate for _, gate in clocked.values() if gate)
        flop_power = collections.defaultdict(float)
        for name in gated:
            flop_power[clocked[name][1]] += power[name][1][3]
        rows = []
        for gate in sorted(gates, key=lambda gate: (-driven[gate], gate)):
            clock, upstream = gates[gate]
            figures = []
            for pin in ("ENA", "SE", "CLK", "GCLK"):
                key = f"{gate}.{pin}"
                if key not in activity:
                    raise CheckError(f"the annotation has no activity on {key}")
                figures.append(activity[key])
            (ena_rate, ena_high), (se_rate, se_high), (clk_rate, _), (gclk_rate, _) = figures
            opened = gclk_rate / clk_rate if clk_rate else 0.0
            rows.append([gate + (f" (behind {upstream})" if upstream else ""), clock, f"{driven[gate]:,}",
                         f"{1e3 * flop_power[gate]:.3f}", f"{100.0 * ena_high:.2f}%",
                         f"{ena_rate * periods[clock]:.4f}", f"{100.0 * se_high:.2f}%",
                         f"{se_rate * periods[clock]:.4f}", f"{100.0 * opened:.2f}%",
                         f"{1e6 * power[gate][1][3]:.2f}"])
        table("clock gates: ENA and SE share of time high and toggles a cycle of their clock, gated clock pulses a "
              "cycle, flops driven and their power (mW), gate power (uW)",
              ["gate", "clock", "flops", "flops mW", "ENA high", "ENA toggles", "SE high", "SE toggles",
               "opened", "gate uW"], rows)
        print("  The annotation records each pin's share of time high and transitions a second, not the enable as "
              "latched each cycle.")
        print("  'opened' is the gated clock's pulses over the input clock's, the share of cycles the gate let "
              "through.")
        for clock in clocks:
            print(f"  {clock}: {activity[clock][0]:.6g} transitions a second, so {1e9 * periods[clock]:.4f} ns a "
                  "cycle")

        # Sum the leakage by flavour
        flavours = collections.defaultdict(lambda: [0, [0.0] * 4])
        for name, part in part_of.items():
            if part in ("memories", "fill, decap and tap cells"):
                continue
            flavour = STANDARD.search(masters[name]).group(1)
            flavours[flavour][0] += 1
            add(flavours[flavour][1], power[name][1])
        rows = []
        for flavour, label in FLAVOURS.items():
            count, values = flavours[flavour]
            share = 100.0 * values[2] / standard[2] if standard[2] else 0.0
            each_nw = 1e9 * values[2] / count if count else 0.0
            rows.append([label, f"{count:,}", f"{1e3 * values[2]:.3f}", f"{share:.1f}%", f"{each_nw:.2f}",
                         f"{1e3 * values[3]:.3f}"])
        table("standard cells by Vt flavour, without fill, decap and taps (leakage and total in mW; nW a cell)",
              ["flavour", "cells", "leakage", "of leakage", "nW each", "total"], rows)

    except (OSError, CheckError) as error:
        print(f"FAIL: {error}")
        print("power breakdown: FAIL")
        sys.exit(1)
    print()
    print("power breakdown: done")


if __name__ == "__main__":
    main()
