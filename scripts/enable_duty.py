"""Enable duty of the clock gates"""

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import CheckError, read_netlist
from power_breakdown import connections, read_activity, trace_clocks

# Break-even model of the specification, section "Clock gates", in fJ a cycle at SS
FLOP_CLOCK = 1.34
GATE_CLOSED = 1.38
GATE_OPENING = 0.83

BANDS = [(0.0, 0.01), (0.01, 0.05), (0.05, 0.10), (0.10, 0.30), (0.30, 0.50), (0.50, 0.90), (0.90, 1.0)]


def break_even(duty):
    """Return the set size above which a gate saves energy, or None when no size does."""
    if duty >= 1.0:
        return None
    return (GATE_CLOSED + GATE_OPENING * duty) / (FLOP_CLOCK * (1.0 - duty))


def saving(bits, duty):
    """Return the energy that a gate saves a cycle over its flops clocked free, in fJ."""
    return FLOP_CLOCK * bits * (1.0 - duty) - (GATE_CLOSED + GATE_OPENING * duty)


def band_of(duty):
    for low, high in BANDS:
        if duty < high or high == 1.0:
            return f"{100 * low:g}% to {100 * high:g}%"
    raise CheckError(f"duty {duty} in no band")


def origin_of(gate):
    # A clone that layout makes of a wide gate has the gate's origin
    gate = re.sub(r"_clone[0-9]+$", "", gate)
    if gate.endswith(".u_icg"):
        return "RTL"
    if gate.startswith("clockgate$"):
        return "synthesis"
    raise CheckError(f"clock gate {gate} is named neither *.u_icg (RTL) nor clockgate$* (synthesis)")


def registers_of(flops):
    """Return the registers of a set of flops, with bit and word indices taken out of their names."""
    names = sorted({re.sub(r"\[[0-9]+\]", "[]", flop.split("$")[0]) for flop in flops})
    return " ".join(names) if len(names) <= 2 else f"{names[0]} and {len(names) - 1} more"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist (.v)")
    parser.add_argument("activity", help="activity annotation of the sign-off power run (activity.tcl)")
    parser.add_argument("--clocks", default="clk csr_clk", help="clock ports, separated by spaces")
    arguments = parser.parse_args()
    clocks = arguments.clocks.split()

    try:
        # Read the netlist and the activity
        if not arguments.netlist.endswith(".v"):
            raise CheckError(f"{arguments.netlist} is not a Verilog netlist (.v)")
        if not os.path.isfile(arguments.activity):
            raise CheckError(f"no activity annotation {arguments.activity}")
        print(f"enable duty: reading {arguments.netlist}")
        ports, instances, aliases = read_netlist(arguments.netlist)
        masters = {name: cell for cell, name, _ in instances}
        pins_of = {name: pins for _, name, pins in instances}
        print(f"enable duty: {len(masters):,} instances, {len(ports)} ports")
        print(f"enable duty: reading {arguments.activity}")
        activity, _ = read_activity(arguments.activity)
        print(f"enable duty: {len(activity):,} pins and ports annotated")

        # Trace the clocks to the gates and their flops
        for clock in clocks:
            if ports.get(clock, ("", 0))[0] != "input":
                raise CheckError(f"the netlist has no clock input {clock}")
            if clock not in activity or not activity[clock][0]:
                raise CheckError(f"the annotation has no activity on the clock port {clock}")
        nets = connections(instances, aliases)
        _, gates, clocked, _, _ = trace_clocks(clocks, masters, pins_of, nets)
        stray = sorted(name for name, master in masters.items() if master.startswith("ICG") and name not in gates)
        if stray:
            raise CheckError(f"{len(stray)} clock gates on no clock, first {stray[0]}")
        nested = sorted(gate for gate, (_, upstream) in gates.items() if upstream)
        if nested:
            raise CheckError(f"{len(nested)} clock gates sit behind another gate, first {nested[0]}")
        behind = collections.defaultdict(list)
        for flop, (_, gate) in clocked.items():
            if gate:
                behind[gate].append(flop)
        print(f"enable duty: {len(gates)} clock gates over {sum(len(flops) for flops in behind.values()):,} of "
              f"{len(clocked):,} flops")

        # Take each clock's frequency from its port, which toggles twice a cycle
        gigahertz = {clock: activity[clock][0] / 2e9 for clock in clocks}
        for clock in clocks:
            print(f"enable duty: {clock} at {gigahertz[clock]:.4g} GHz")

        # Rate every gate
        rows = []
        for gate, (clock, _) in gates.items():
            enable = pins_of[gate].get("ENA")
            if not isinstance(enable, str):
                raise CheckError(f"clock gate {gate} has no enable net")
            for pin in ("ENA", "CLK", "GCLK"):
                if f"{gate}.{pin}" not in activity:
                    raise CheckError(f"the annotation has no activity on {gate}.{pin} (net {pins_of[gate].get(pin)})")
            duty = activity[f"{gate}.ENA"][1]
            opened = activity[f"{gate}.GCLK"][0] / activity[f"{gate}.CLK"][0] if activity[f"{gate}.CLK"][0] else 0.0
            bits = len(behind[gate])
            if not bits:
                raise CheckError(f"clock gate {gate} drives no flop")
            rows.append({"gate": gate, "origin": origin_of(gate), "clock": clock, "bits": bits, "duty": duty,
                         "opened": opened, "even": break_even(duty), "saving": saving(bits, duty),
                         "uw": saving(bits, duty) * gigahertz[clock], "registers": registers_of(behind[gate])})

        # List the gates
        print()
        print("clock gates: origin, clock, bits behind the gate, share of time ENA is high, share of cycles the gate "
              "opened, break-even bits N(d), saving (uW)")
        rows.sort(key=lambda row: (row["origin"], -row["duty"], row["gate"]))
        for row in rows:
            even = "never" if row["even"] is None else f"{row['even']:.2f}"
            mark = "  LOSES" if row["saving"] <= 0 else ""
            print(f"  {row['gate']:<38} {row['origin']:<9} {row['clock']:<7} {row['bits']:>5}  "
                  f"{100 * row['duty']:6.2f}%  {100 * row['opened']:6.2f}%  {even:>6}  {row['uw']:+8.3f}  "
                  f"{row['registers']}{mark}")

        # Count the gates by duty band
        print()
        print("summary: gates (bits) by ENA duty band")
        for low, high in BANDS:
            label = band_of(low)
            parts = []
            for origin in ("RTL", "synthesis"):
                group = [row for row in rows if row["origin"] == origin and band_of(row["duty"]) == label]
                parts.append(f"{origin} {len(group)} ({sum(row['bits'] for row in group):,})")
            print(f"summary: {label:<12} {', '.join(parts)}")

        # Total the inferred sets, and list the ones that lose
        inferred = [row for row in rows if row["origin"] == "synthesis"]
        losers = [row for row in rows if row["saving"] <= 0]
        spread = max(abs(row["duty"] - row["opened"]) for row in rows)
        print(f"summary: {len(inferred)} inferred gates over {sum(row['bits'] for row in inferred):,} bits, "
              f"{sum(1 for row in inferred if row['duty'] < 0.05)} of them with ENA high under 5% of the time, "
              f"net saving {sum(row['uw'] for row in inferred):.1f} uW")
        print(f"summary: largest gap between ENA duty and the share of cycles opened {100 * spread:.2f} points")
        for row in losers:
            print(f"summary: loses {row['gate']} ({row['origin']}, {row['registers']}), {row['bits']} bits on "
                  f"{row['clock']}, ENA high {100 * row['duty']:.1f}%, N(d) "
                  f"{'never' if row['even'] is None else format(row['even'], '.2f')}, loss {-row['uw']:.2f} uW")
        print(f"summary: {len(losers)} sets lose, {sum(1 for row in losers if row['origin'] == 'synthesis')} of "
              f"them inferred, {-sum(row['uw'] for row in losers):.2f} uW together")
        print("summary: not measured: flops that synthesis left in sets of one bit, which have no gate and so no "
              "ENA pin")
    except (OSError, CheckError) as error:
        print(f"enable duty: FAIL: {error}")
        sys.exit(1)
    print("enable duty: done")


if __name__ == "__main__":
    main()
