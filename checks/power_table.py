# ===========================================================================
# power_table.py - power by unit and class from sign-off's report
# ===========================================================================
"""Split sign-off's instance power of a layout by unit and by class.

The flat netlist keeps hierarchical names on registers and macros only, so
every other cell takes the unit of the nearest named cell that it feeds.
A register is gated when a clock gate stands between it and the clock port.
"""
import argparse
import collections
import re
import sys

from deflib import Def, Lef

CLASSES = ["gated flops", "free-running flops", "clock gates", "clock tree",
           "logic", "macros", "physical"]

UNITS = [
    ("update units", r"g_lane\[\d+\]\.u_lane\.u_update\."),
    ("lanes", r"g_lane\[\d+\]\.u_lane\."),
    ("u_vrf", r"u_vrf\."),
    ("u_seq", r"u_seq\."),
    ("u_regs", r"u_regs\."),
    ("u_apb", r"u_apb\."),
    ("u_coef", r"u_coef\."),
    ("u_param_in", r"u_param_in\."),
    ("u_sol_out", r"u_sol_out\."),
    ("u_param", r"u_param\."),
    ("u_solution", r"u_solution\."),
    ("spares", r"spare_"),
]

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
FLOP = re.compile(r"sg13g2_(s?df|dll|dlh)")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_")
MACRO = re.compile(r"RM_IHPSG13_")

# Register groups: bit indices and the synthesis suffix go
INDEX = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$_\w+$")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise ValueError(f"{path}:{number}: {len(words)} fields")
            power[words[0]] = (words[1], float(words[total]))
    if not power:
        raise ValueError(f"{path}: no instances")
    return power


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
def clock_network(layout, lef, ports):
    """Return {instance: gated} for every cell clocked from the ports."""
    drives = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            drives[inst].append((net, pin))

    clocked = {}
    gated_net = {}
    queue = collections.deque()
    for port in ports:
        nets = [net for net, pins in layout.nets.items() if ("PIN", port) in pins]
        if not nets:
            raise ValueError(f"no net on clock port {port}")
        for net in nets:
            gated_net[net] = False
            queue.append(net)

    while queue:
        net = queue.popleft()
        gated = gated_net[net]
        for inst, pin in layout.nets[net]:
            if inst == "PIN" or inst in clocked:
                continue
            master = layout.components[inst]["master"]
            outputs = lef.outputs.get(master, set())
            if pin in outputs:
                continue
            through_gate = bool(CLOCK_GATE.match(master)) and pin == "CLK"
            through_buffer = bool(CLOCK_BUFFER.match(master))
            clocked[inst] = gated
            if through_gate or through_buffer:
                for out_net, out_pin in drives[inst]:
                    if out_pin in outputs and out_net not in gated_net:
                        gated_net[out_net] = gated or through_gate
                        queue.append(out_net)
    return clocked


# ---------------------------------------------------------------------------
# Units of unnamed cells
# ---------------------------------------------------------------------------
def assign_units(layout, lef, names):
    """Give each unnamed cell the unit of the nearest named cell it feeds."""
    driver = {}
    inputs = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = layout.components[inst]["master"]
            if pin in lef.outputs.get(master, set()):
                driver[net] = inst
            else:
                inputs[inst].append(net)

    units = {}
    queue = collections.deque()
    for inst in layout.components:
        unit = unit_of(inst)
        if unit:
            units[inst] = unit
            queue.append(inst)
    for net, pins in layout.nets.items():
        if any(inst == "PIN" for inst, _ in pins) and net in driver:
            source = driver[net]
            if source not in units:
                units[source] = "ports"
                queue.append(source)

    while queue:
        inst = queue.popleft()
        for net in inputs[inst]:
            source = driver.get(net)
            if source and source not in units:
                units[source] = units[inst]
                queue.append(source)
    return units


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def classify(master, inst, clocked):
    if PHYSICAL.match(master):
        return "physical"
    if MACRO.match(master):
        return "macros"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        if inst not in clocked:
            raise ValueError(f"register {inst} is not on a clock net")
        return "gated flops" if clocked[inst] else "free-running flops"
    if CLOCK_BUFFER.match(master) and inst in clocked:
        return "clock tree"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("def_file", help="the final DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--groups", type=int, default=20, help="register groups to list")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    layout = Def(arguments.def_file)
    lef = Lef(arguments.lef)
    missing = [inst for inst in power if inst not in layout.components]
    if missing:
        raise ValueError(f"{len(missing)} instances of the power report are not in the DEF, first {missing[0]}")
    unknown = sorted({record["master"] for record in layout.components.values()} - set(lef.outputs) - set(lef.size))
    if unknown:
        raise ValueError(f"masters without LEF: {unknown[:5]}")

    clocked = clock_network(layout, lef, arguments.clock)
    units = assign_units(layout, lef, power)

    by_class = collections.Counter()
    counts = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: [0, 0.0, None])
    for inst, (master, watts) in power.items():
        kind = classify(master, inst, clocked)
        milliwatts = watts * 1e3
        by_class[kind] += milliwatts
        counts[kind] += 1
        unit = "clock tree" if kind == "clock tree" else units.get(inst, "unassigned")
        if kind == "physical":
            unit = "physical"
        by_unit[unit][kind] += milliwatts
        if kind.endswith("flops"):
            group = INDEX.sub("[*]", SUFFIX.sub("", inst))
            entry = groups[group]
            entry[0] += 1
            entry[1] += milliwatts
            entry[2] = "gated" if kind == "gated flops" else "free"

    total = sum(by_class.values())
    lines = [f"# Generated by checks/power_table.py from {arguments.instances}",
             f"# and {arguments.def_file}", "",
             f"total {total:.1f} mW", "", "By class", ""]
    lines.append(f"{'class':<22} {'cells':>8} {'mW':>8} {'share':>6}")
    for kind in CLASSES:
        lines.append(f"{kind:<22} {counts[kind]:>8} {by_class[kind]:>8.1f} {100 * by_class[kind] / total:>5.1f}%")

    lines += ["", "By unit", ""]
    short = ["gated", "free", "gates", "tree", "logic", "macros"]
    lines.append(f"{'unit':<14} " + " ".join(f"{name:>7}" for name in short) + f" {'total':>8}")
    order = [unit for unit, _ in UNITS] + ["ports", "clock tree", "unassigned"]
    for unit in order:
        row = by_unit.get(unit)
        if not row:
            continue
        values = [row[kind] for kind in CLASSES[:6]]
        lines.append(f"{unit:<14} " + " ".join(f"{value:>7.1f}" for value in values) + f" {sum(row.values()):>8.1f}")

    lines += ["", f"Register groups, the {arguments.groups} largest", ""]
    lines.append(f"{'group':<52} {'flops':>6} {'clock':>6} {'mW':>7} {'uW/flop':>8}")
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for group, (flops, milliwatts, clock) in ranked[:arguments.groups]:
        lines.append(f"{group:<52} {flops:>6} {clock:>6} {milliwatts:>7.2f} {1e3 * milliwatts / flops:>8.2f}")
    for clock in ("gated", "free"):
        flops = sum(entry[0] for entry in groups.values() if entry[2] == clock)
        milliwatts = sum(entry[1] for entry in groups.values() if entry[2] == clock)
        lines.append(f"all {clock} flops: {flops} flops, {milliwatts:.1f} mW")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"power table: {error}", file=sys.stderr)
        sys.exit(1)
