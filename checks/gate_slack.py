# ===========================================================================
# gate_slack.py - clock gate enable slack from sign-off's timing
# ===========================================================================
"""List the setup slack at the slow corner and the hold slack at the fast
corner of every clock gate's enable pin, from the endpoint tables that the
sign-off run wrote for one mode, and each gate group's place in the clock
tree: tree stages above the gate and below it, and the clock arrival at its
registers against the mean of all registers of the clock."""
import argparse
import collections
import pathlib
import re
import statistics
import sys

from deflib import Def, Lef

BUFFER = re.compile(r"sg13g2_(buf|inv)_")
GATE_CELL = re.compile(r"sg13g2_s?lgcp")

GATE_PIN = re.compile(r"^(?P<gate>.+)/GATE$")

# Gate groups: the lane and update unit's datapath gates by their name, the
# older row state, bank write and p word gates as they are
GROUP = re.compile(r"(u_gate_[a-z]+)")


def endpoints(path, kind, check):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) < 6:
                raise ValueError(f"{path}:{number}: short slack row")
            if words[1] != kind or words[2] != check:
                continue
            match = GATE_PIN.match(words[5])
            if not match:
                continue
            value = float(words[4])
            gate = match.group("gate")
            slack[gate] = min(value, slack.get(gate, value))
    return slack


def arrivals(path, clock):
    """Clock arrival at each register clock pin, by instance"""
    result = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sink" and words[1] == clock:
                result[words[2].rsplit("/", 1)[0]] = float(words[3])
    if not result:
        raise ValueError(f"{path}: no clock arrivals of {clock}")
    return result


def tree_places(def_path, lefs, gates):
    """Tree stages above each gate, and its registers with stages below it"""
    layout = Def(def_path)
    lef = Lef(lefs)
    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in lef.outputs.get(layout.components[inst]["master"], set()):
                driver[net] = inst
            else:
                loads[net].append(inst)
    nets_of = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            nets_of[inst].append((net, pin))

    places = {}
    for gate in gates:
        if gate not in layout.components:
            raise ValueError(f"gate {gate} is not in {def_path}")
        pins = dict((pin, net) for net, pin in nets_of[gate])
        above = 0
        net = pins.get("CLK")
        while net in driver and BUFFER.match(layout.components[driver[net]]["master"]):
            above += 1
            net = dict((pin, n) for n, pin in nets_of[driver[net]]).get("A")
        registers = {}
        frontier = [(pins.get("GCLK"), 0)]
        while frontier:
            net, depth = frontier.pop()
            for inst in loads.get(net, []):
                master = layout.components[inst]["master"]
                if BUFFER.match(master):
                    frontier += [(n, depth + 1) for n, pin in nets_of[inst] if pin in lef.outputs.get(master, set())]
                elif not GATE_CELL.match(master):
                    registers[inst] = depth
        places[gate] = (above, registers)
    return places


def corner_table(run, mode, corner):
    folders = sorted((pathlib.Path(run) / "timing" / mode).glob(f"{corner}_*"))
    if len(folders) != 1:
        raise ValueError(f"{run}: expected one {corner} corner of mode {mode}, found {len(folders)}")
    path = folders[0] / "sta.tsv"
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off output folder with timing/")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--def", dest="def_file", help="the DEF of the same run, for the tree places")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    setup = endpoints(corner_table(arguments.run, arguments.mode, "slow"), "max", "setup")
    hold = endpoints(corner_table(arguments.run, arguments.mode, "fast"), "min", "hold")
    if not setup or not hold:
        raise ValueError("no clock gate enable among the timed endpoints")
    if set(setup) != set(hold):
        raise ValueError(f"{len(set(setup) ^ set(hold))} gates are timed at one corner only")

    groups = collections.defaultdict(list)
    for gate in setup:
        match = GROUP.search(gate)
        groups[match.group(1) if match else "p words"].append(gate)

    lines = [f"# Generated by checks/gate_slack.py from {arguments.run}, mode {arguments.mode}", "",
             f"{'gate group':<18} {'gates':>5} {'setup slow':>11} {'hold fast':>10}  worst setup gate"]
    for group in sorted(groups, key=lambda name: min(setup[gate] for gate in groups[name])):
        gates = groups[group]
        worst = min(gates, key=lambda gate: setup[gate])
        lines.append(f"{group:<18} {len(gates):>5} {setup[worst]:>+11.3f} {min(hold[gate] for gate in gates):>+10.3f}  {worst}")
    if arguments.def_file:
        slow_table = corner_table(arguments.run, arguments.mode, "slow")
        arrival = arrivals(slow_table, "clk")
        mean = statistics.mean(arrival.values())
        places = tree_places(arguments.def_file, arguments.lef, setup)
        lines += ["", f"Tree places at the slow corner; mean clk arrival of all {len(arrival)} registers {mean:.3f} ns", "",
                  f"{'gate group':<18} {'stages above':>12} {'below':>6} {'registers':>9} {'arrival - mean':>16}"]
        for group in sorted(groups):
            gates = groups[group]
            above = [places[gate][0] for gate in gates]
            below = [depth for gate in gates for depth in places[gate][1].values()]
            late = [arrival[name] - mean for gate in gates for name in places[gate][1] if name in arrival]
            if not late:
                raise ValueError(f"no timed register below the gates of {group}")
            lines.append(f"{group:<18} {min(above):>5} to {max(above):<4} {min(below)} to {max(below):<2} {len(late):>9} "
                         f"{min(late):>+7.3f} {max(late):>+7.3f}")
    lines += ["", f"{'gate':<60} {'setup slow':>11} {'hold fast':>10}"]
    for gate in sorted(setup):
        lines.append(f"{gate:<60} {setup[gate]:>+11.4f} {hold[gate]:>+10.4f}")
    failed = [gate for gate in setup if setup[gate] < 0 or hold[gate] < 0]
    lines.append("")
    lines.append(f"gate slack: {len(setup)} gates, worst setup {min(setup.values()):+.4f} ns, "
                 f"worst hold {min(hold.values()):+.4f} ns, {len(failed)} negative")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("g_lane", "u_vrf"))))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"gate slack: {error}", file=sys.stderr)
        sys.exit(1)
