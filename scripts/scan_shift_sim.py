"""Scan shift simulation"""

import argparse
import fnmatch
import glob
import os
import re
import sys

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<mark>[()\[\]{},.;:=])",
    re.S,
)

CHAIN_COUNT = 17
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")


class CheckError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def read_netlist(path):
    """Return the top's ports, its instances and its assigns, from a flat structural netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    ports = {}
    instances = []
    aliases = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def reference():
        kind, value = take()
        if kind == "number":
            return value
        if kind == "mark" and value == "{":
            parts = []
            while peek() != ("mark", "}"):
                parts.append(reference())
                if peek() == ("mark", ","):
                    take()
            take()
            return parts
        if peek() == ("mark", "["):
            take()
            bit = take()[1]
            take()
            value = f"{value}[{bit}]"
        return value

    def skip_statement():
        while take() != ("mark", ";"):
            pass

    modules = 0
    while position < len(stream):
        kind, value = take()
        if value == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path} holds more than one module, the netlist must be flat")
            skip_statement()
        elif value in ("input", "output", "inout"):
            width = 1
            if peek() == ("mark", "["):
                take()
                high = int(take()[1])
                take()
                low = int(take()[1])
                take()
                width = abs(high - low) + 1
            while True:
                ports[take()[1]] = (value, width)
                if take() == ("mark", ";"):
                    break
        elif value in ("wire", "reg", "supply0", "supply1"):
            skip_statement()
        elif value == "assign":
            target = reference()
            take()
            source = reference()
            take()
            if isinstance(target, str) and isinstance(source, str):
                aliases[target] = source
        elif value == "endmodule":
            pass
        elif kind == "name":
            cell = value
            name = take()[1]
            pins = {}
            take()
            while peek() != ("mark", ")"):
                take()
                pin = take()[1]
                take()
                pins[pin] = reference() if peek() != ("mark", ")") else None
                take()
                if peek() == ("mark", ","):
                    take()
            take()
            take()
            instances.append((cell, name, pins))
        else:
            raise CheckError(f"{path}: cannot read the netlist at '{value}'")
    return ports, instances, aliases


def kit_cells(model_dir):
    """Return {cell: [(direction, pin)]} of the kit's RVT Verilog models."""
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files or not os.path.isfile(os.path.join(model_dir, "empty.v")):
        raise CheckError(f"no cell models in {model_dir}")

    # Tap, fill and decap cells have empty models of their own
    files.append(os.path.join(model_dir, "empty.v"))
    cells = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = []
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                pins += [(declaration.group(1), pin.strip()) for pin in declaration.group(2).split(",")]
            cells[name] = pins
    return files, cells


def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def write_cell_models(instances, model_dir, path):
    """Map every LVT and SLVT cell of the netlist onto the kit's RVT model of the same function."""
    files, cells = kit_cells(model_dir)
    used = sorted({cell for cell, _, _ in instances if re.search(r"_ASAP7_75t_(L|SL)$", cell)})
    missing = [cell for cell in used if rvt_name(cell) not in cells]
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing)}")
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift_sim.py: kit RVT models under the LVT and SLVT names\n\n")
        out.write("`timescale 1ns/1ps\n\n")
        for cell in used:
            pins = cells[rvt_name(cell)]
            names = ", ".join(pin for _, pin in pins)
            out.write(f"module {cell} ({names});\n")
            for direction, pin in pins:
                out.write(f"  {direction} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for _, pin in pins)
            out.write(f"  {rvt_name(cell)} model ({connections});\n")
            out.write("endmodule\n\n")
    print(f"cell models: {len(used)} LVT and SLVT cells mapped onto the kit's RVT models in {path}")
    return files, cells


def read_chain_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = re.findall(r"\{([^}]*)\}|(\S+)", line)
            words = [braced or bare for braced, bare in fields]
            if len(words) < 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
                raise CheckError(f"{path}:{number}: cannot read the line")
            flops = [word.replace("\\[", "[").replace("\\]", "]") for word in words[4:]]
            if len(flops) != int(words[3]):
                raise CheckError(f"{path}:{number}: chain {words[1]} lists {len(flops)} flops, not {words[3]}")
            chains[int(words[1])] = (words[2], flops)
    return chains


def trace_chains(instances, aliases, cells):
    """Follow each scan_out back to its scan_in, through flops, buffers and inverters."""
    drivers = {}
    by_name = {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        outputs = {pin for direction, pin in cells.get(rvt_name(cell), []) if direction == "output"}
        for pin, net in pins.items():
            if pin in outputs and isinstance(net, str):
                drivers[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    traced = {}
    for chain in range(CHAIN_COUNT):
        port_in = f"scan_in[{chain}]"
        net = resolve(f"scan_out[{chain}]")
        flops = []
        inverters = 0
        buffers = 0
        while net != port_in:
            if net not in drivers:
                raise CheckError(f"chain {chain}: net {net} has no driver on the way to {port_in}")
            name, pin = drivers[net]
            cell, pins = by_name[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                net = resolve(pins.get("SI"))
            elif INVERTER.match(cell) or BUFFER.match(cell):
                inputs = [value for key, value in pins.items() if key != pin]
                if len(inputs) != 1:
                    raise CheckError(f"chain {chain}: {name} ({cell}) has {len(inputs)} inputs")
                if INVERTER.match(cell):
                    inverters += 1
                else:
                    buffers += 1
                net = resolve(inputs[0])
            else:
                raise CheckError(f"chain {chain}: {name} ({cell}) sits on the chain")
            if len(flops) > len(instances):
                raise CheckError(f"chain {chain} loops")
        flops.reverse()
        traced[chain] = (flops, inverters, buffers)
    return traced


def check_off_chain(instances, aliases, cells, traced, patterns):
    """Every scan flop is on a chain, but the listed ones, whose scan and clock inputs are tied."""
    if not patterns:
        raise CheckError("no pattern of flops that stay off the chains was given (--off-chain)")
    is_tied = tie_nets(instances, aliases)
    chained = {flop for flops, _, _ in traced.values() for flop in flops}
    listed = []
    unchained = []
    on_chain = []
    untied = []
    for cell, name, pins in instances:
        if not SCAN_FLOP.match(cell):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            listed.append(name)
            if name in chained:
                on_chain.append(name)
            if not all(is_tied(pins.get(pin)) for pin in ("CLK", "D", "SI", "SE")):
                untied.append(name)
        elif name not in chained:
            unchained.append(name)
    failures = 0
    if unchained:
        print(f"FAIL: {len(unchained)} scan flops are on no chain and not listed off it: {', '.join(unchained[:5])}")
        failures += 1
    if on_chain:
        print(f"FAIL: {len(on_chain)} flops listed off the chains are on one: {', '.join(on_chain[:5])}")
        failures += 1
    if untied:
        print(f"FAIL: {len(untied)} flops listed off the chains have a clock, data, scan or enable input that is not "
              f"tied: {', '.join(untied[:5])}")
        failures += 1
    if not failures:
        print(f"pass: {len(listed)} scan flops stay off the chains as listed ({' '.join(patterns)}), each with its "
              f"clock, data, scan and enable inputs tied, and every other scan flop is on a chain")
    return failures, len(listed)


def tie_nets(instances, aliases):
    """Return a test of whether a net is driven by a tie cell."""
    tied = set()
    for cell, name, pins in instances:
        if cell.startswith("TIE"):
            tied.update(net for pin, net in pins.items() if isinstance(net, str))

    def is_tied(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net in tied

    return is_tied


def spare_gates(instances, aliases, patterns):
    """Split the spare clock gates off, and fail on one whose inputs are not all tied."""
    if not patterns:
        raise CheckError("no pattern of spare cells was given (--spare)")
    is_tied = tie_nets(instances, aliases)
    spares = []
    untied = []
    for cell, name, pins in instances:
        if cell.startswith("ICG") and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            spares.append(name)
            if not all(is_tied(pins.get(pin)) for pin in ("CLK", "ENA", "SE")):
                untied.append(name)
    if untied:
        print(f"FAIL: {len(untied)} spare clock gates have a clock or enable that is not tied: {', '.join(untied[:5])}")
    else:
        print(f"pass: the {len(spares)} spare clock gates have their clock and enables tied, and are left out below")
    return set(spares), 1 if untied else 0


def check_clock_gates(instances, aliases, cells, spares):
    """Each clock gate's SE must come from scan_en, and its CLK from a clock port, through buffers alone."""
    drivers = {}
    for cell, name, pins in instances:
        outputs = {pin for direction, pin in cells.get(rvt_name(cell), []) if direction == "output"}
        for pin, net in pins.items():
            if pin in outputs and isinstance(net, str):
                drivers[net] = (cell, name, pin, pins)

    def source(net):
        """Follow a net back through buffers to a port or the first other cell."""
        seen = set()
        while True:
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            if net not in drivers:
                return ("port", net)
            cell, name, pin, pins = drivers[net]
            if not BUFFER.match(cell):
                return (cell, name)
            if net in seen:
                return ("loop", net)
            seen.add(net)
            net = pins.get("A")

    gates = [(name, pins) for cell, name, pins in instances if cell.startswith("ICG") and name not in spares]
    wrong_enable = [name for name, pins in gates if source(pins.get("SE")) != ("port", "scan_en")]
    wrong_clock = [name for name, pins in gates if source(pins.get("CLK")) not in (("port", "clk"), ("port", "csr_clk"))]
    failures = 0
    if wrong_enable:
        print(f"FAIL: {len(wrong_enable)} of {len(gates)} clock gates have a test enable that is not scan_en: "
              f"{', '.join(wrong_enable[:5])}")
        failures += 1
    else:
        print(f"pass: the test enable of all {len(gates)} clock gates comes from scan_en through buffers")
    if wrong_clock:
        print(f"FAIL: {len(wrong_clock)} clock gates are not clocked from a clock port through buffers alone: "
              f"{', '.join(wrong_clock[:5])}")
        failures += 1
    else:
        print(f"pass: every clock gate is clocked from clk or csr_clk through buffers alone, so none is behind another")
    if not gates:
        print("FAIL: the netlist has no clock gate")
        failures += 1
    return failures


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)

    print(f"reading netlist {arguments.netlist}")
    ports, instances, aliases = read_netlist(arguments.netlist)
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            raise CheckError(f"the netlist has no port {port}")
    if ports["scan_in"][1] != CHAIN_COUNT:
        raise CheckError(f"the netlist has {ports['scan_in'][1]} chains, not {CHAIN_COUNT}")
    cell_file = os.path.join(arguments.out, "cells.v")
    model_files, cells = write_cell_models(instances, arguments.models, cell_file)

    # Compare the chains of the netlist with the chain list
    print(f"reading chain list {arguments.chains}")
    listed = read_chain_list(arguments.chains)
    if sorted(listed) != list(range(CHAIN_COUNT)):
        raise CheckError(f"the chain list has chains {sorted(listed)}, not 0 to {CHAIN_COUNT - 1}")
    traced = trace_chains(instances, aliases, cells)
    failures = 0
    table = []
    for chain in range(CHAIN_COUNT):
        clock, names = listed[chain]
        flops, inverters, buffers = traced[chain]
        invert = (len(flops) + inverters) % 2
        if flops == names:
            print(f"pass: chain {chain} ({clock}) of the netlist matches the list: {len(flops)} flops, "
                  f"{buffers} buffers, {inverters} inverters, {'inverting' if invert else 'non-inverting'}")
        else:
            first = next((i for i, pair in enumerate(zip(flops, names)) if pair[0] != pair[1]),
                         min(len(flops), len(names)))
            print(f"FAIL: chain {chain} ({clock}): the netlist has {len(flops)} flops, the list {len(names)}; "
                  f"first difference at stage {first}: netlist "
                  f"{flops[first] if first < len(flops) else '(end)'}, list "
                  f"{names[first] if first < len(names) else '(end)'}")
            failures += 1
        table.append((chain, clock, len(flops), buffers, inverters, invert))
    flop_count = sum(1 for cell, _, _ in instances if SCAN_FLOP.match(cell))
    off_chain = [name for cell, name, _ in instances if cell.startswith("DFF")]
    print(f"off the chains: {len(off_chain)} flops without a scan twin ({', '.join(off_chain) or 'none'})")
    listed_failures, listed = check_off_chain(instances, aliases, cells, traced, arguments.off_chain)
    failures += listed_failures
    chained = sum(row[2] for row in table)
    if chained == flop_count - listed:
        print(f"pass: the chains hold all {chained} scan flops that are not listed off them")
    else:
        print(f"FAIL: the chains hold {chained} of {flop_count - listed} scan flops that are not listed off them")
        failures += 1

    # Check the clock gates' test enables and depth
    # Equivalence holds scan_en at 0 and cannot see a gate's SE, and shift clocks a gated flop only while SE is 1.
    spares, spare_failures = spare_gates(instances, aliases, arguments.spare)
    failures += spare_failures + check_clock_gates(instances, aliases, cells, spares)

    # Write the chain table and the testbench's view of it
    with open(os.path.join(arguments.out, "chains.csv"), "w") as out:
        out.write("chain,clock,flops,buffers,inverters,inverting\n")
        for row in table:
            out.write(",".join(str(value) for value in row) + "\n")
    children = ports["box_lo_x"][1] // 32 if "box_lo_x" in ports else 0
    with open(os.path.join(arguments.out, "nfu_scan_chains.sv"), "w") as out:
        out.write("// Generated by scripts/scan_shift_sim.py from the netlist and its chain list\n\n")
        out.write("package nfu_scan_chains;\n")
        out.write(f"  localparam int CHAINS = {CHAIN_COUNT};\n")
        out.write(f"  localparam int CHILDREN_PER_CYCLE = {children};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(row[2]) for row in table)}}};\n")
        out.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(row[5]) for row in table)}}};\n")
        out.write("endpackage\n")

    # List the sources of the simulation
    macros = sorted({cell for cell, _, _ in instances if not re.search(r"_ASAP7_75t_(L|SL|R)$", cell)})
    sources = list(model_files) + [cell_file]
    for macro in macros:
        model = os.path.join(arguments.macro_models, f"{macro}.sv")
        if not os.path.isfile(model):
            raise CheckError(f"no model for macro {macro} in {arguments.macro_models}")
        sources.append(model)
    sources += [os.path.join(arguments.out, "nfu_scan_chains.sv"), arguments.netlist, arguments.testbench]
    with open(os.path.join(arguments.out, "files.f"), "w") as out:
        out.write("\n".join(sources) + "\n")
    print(f"sources: {len(sources)} files in {os.path.join(arguments.out, 'files.f')}")
    return failures


def check(arguments):
    """Read the simulation log back, so that a run that stops early or skips a chain fails."""
    lengths = {}
    with open(os.path.join(arguments.out, "chains.csv")) as handle:
        next(handle)
        for line in handle:
            fields = line.strip().split(",")
            lengths[int(fields[0])] = int(fields[2])
    if not os.path.isfile(arguments.log):
        raise CheckError(f"no simulation log {arguments.log}")
    with open(arguments.log) as handle:
        text = handle.read()
    failures = 0
    cycles = re.search(r"^scan shift: (\d+) cycles", text, re.M)
    if not cycles:
        raise CheckError(f"{arguments.log} has no cycle count")
    for chain, length in sorted(lengths.items()):
        result = re.search(rf"^chain {chain}: (\d+) bits out, (\d+) wrong", text, re.M)
        expected = int(cycles.group(1)) - length + 1
        if not result:
            print(f"FAIL: chain {chain}: no result in the log")
            failures += 1
        elif int(result.group(1)) != expected or int(result.group(2)):
            print(f"FAIL: chain {chain}: {result.group(1)} bits out of {expected}, {result.group(2)} wrong")
            failures += 1
        else:
            print(f"pass: chain {chain}: {expected} bits out, none wrong")
    if not re.search(r"^scan shift: PASS", text, re.M):
        print("FAIL: the testbench did not report a pass")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-models", default="models")
    parser.add_argument("--testbench", default="tests/scan/nfu_scan_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--off-chain", action="append", default=[],
                        help="name pattern of scan flops that stay off the chains")
    parser.add_argument("--spare", action="append", default=[], help="name pattern of spare cells")
    parser.add_argument("--log")
    arguments = parser.parse_args()
    try:
        failures = prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        failures = 1
    step = "netlist and chain list" if arguments.step == "prepare" else "scan shift simulation"
    print(f"{step}: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
