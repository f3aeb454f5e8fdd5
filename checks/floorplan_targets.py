#!/usr/bin/env python3
# ===========================================================================
# floorplan_targets.py - floorplan, pin and scan targets of a layout
# ===========================================================================
import argparse
import math
import re
import sys

import numpy

from deflib import Def, Lef

BANK = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]\.u_bank\.u_macro$")
SYNC = re.compile(r"\.(meta_q|sync_q)(\[|\$|$)")
EDGE_UM = 0.5


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<26} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
def check_outline(layout, report, area_file):
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    ratio = width / height
    report.item("outline", 1.5 <= ratio <= 1.7 and width > height and width * height < 7.0e6,
                f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, ratio {ratio:.3f}")
    if not area_file:
        return
    figures = {}
    for line in open(area_file):
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            figures[words[0]] = float(words[2])
    for key in ("cells", "macros"):
        if key not in figures:
            raise ValueError(f"{area_file}: no figure {key}")
    rows = layout.rows
    if not rows:
        raise ValueError("no ROW statements")
    core_x0 = min(row[1] for row in rows)
    core_y0 = min(row[2] for row in rows)
    core_x1 = max(row[1] + row[3] * row[4] for row in rows)
    core_y1 = max(row[2] for row in rows) + 3.78
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = (figures["cells"] + figures["macros"]) / core
    report.item("utilization", 0.545 <= utilization <= 0.575,
                f"synthesized cells and macros over the core: {100 * utilization:.1f}% (target 56%)")


# ---------------------------------------------------------------------------
# Macros: columns, facing pairs, orientation, keep-outs
# ---------------------------------------------------------------------------
def check_macros(layout, lef, report, core):
    core_x0, core_y0, core_x1, core_y1 = core
    banks = {}
    others = {}
    for name, record in layout.components.items():
        if lef.cls.get(record["master"], "").startswith("BLOCK"):
            match = BANK.match(name)
            if match:
                banks[int(match.group(1)) * 2 + int(match.group(2))] = (name, record)
            else:
                others[name] = record
    report.item("macro count", len(banks) == 16 and len(others) == 2,
                f"{len(banks)} coefficient banks, {len(others)} other macros")

    faults = []
    for column, (edge, lower, upper) in enumerate((("west", "FS", "N"), ("east", "S", "FN"))):
        members = sorted((record["placed"][1], name, record) for name, record in
                         (banks[key] for key in banks if (key // 2 < 8) == (column == 0)))
        for index, (y, name, record) in enumerate(members):
            width = lef.size[record["master"]][0]
            x = record["placed"][0]
            flush = abs(x - core_x0) < EDGE_UM if edge == "west" else abs(x + width - core_x1) < EDGE_UM
            wanted = lower if index % 2 == 0 else upper
            if not flush:
                faults.append(f"{name} not flush with the {edge} core edge")
            if record["orient"] != wanted:
                faults.append(f"{name} is {record['orient']}, wanted {wanted}")
    for name, record in others.items():
        if record["orient"] != "FS" or abs(record["placed"][1] - core_y0) > EDGE_UM:
            faults.append(f"{name} is {record['orient']} at y {record['placed'][1]}, wanted FS at the south core edge")
    report.item("macro placement", not faults, "; ".join(faults[:4]) or "columns flush, facing pairs, spine banks flipped")

    boxes = []
    for name, record in list(banks.values()) + list(others.items()):
        width, height = lef.size[record["master"]]
        if record["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = record["placed"]
        boxes.append((name, x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0))
    intrusions = 0
    for name, record in layout.components.items():
        master = record["master"]
        if record["placed"] is None or lef.cls.get(master, "").startswith("BLOCK") or master not in lef.size:
            continue
        x, y = record["placed"]
        width, height = lef.size[master]
        for _, bx0, by0, bx1, by1 in boxes:
            if x < bx1 and x + width > bx0 and y < by1 and y + height > by0:
                intrusions += 1
                break
    report.item("keep-outs", intrusions == 0, f"{intrusions} cells within 1 um of a macro")
    return banks


# ---------------------------------------------------------------------------
# Pins: sides, order and layers
# ---------------------------------------------------------------------------
def check_pins(layout, report, banks, lef):
    x0, y0, x1, y1 = layout.die
    north = (bus("s_coef_tdata", 64) + ["s_coef_tvalid", "s_coef_tlast", "s_coef_tready"]
             + bus("s_param_tdata", 64) + ["s_param_tvalid", "s_param_tlast", "s_param_tready"]
             + bus("m_sol_tdata", 48) + ["m_sol_tvalid", "m_sol_tlast", "m_sol_tready"])
    west = (["clk", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "pready", "pslverr", "scan_en"]
            + bus("paddr", 12) + bus("pwdata", 32) + bus("prdata", 32) + bus("scan_in", 20) + bus("scan_out", 20))
    missing = [pin for pin in north + west if pin not in layout.pins or layout.pins[pin]["at"] is None]
    signals = [pin for pin in layout.pins if pin not in ("VDD", "VSS")]
    report.item("pin count", not missing and len(signals) == len(north) + len(west),
                f"{len(signals)} signal pins, {len(missing)} of the interface missing or unplaced")
    if missing:
        return

    off_edge = [pin for pin in north if abs(layout.pins[pin]["at"][1] - y1) > EDGE_UM]
    order = [layout.pins[pin]["at"][0] for pin in north]
    ordered = all(a < b for a, b in zip(order, order[1:]))
    report.item("north pins", not off_edge and ordered,
                f"{len(off_edge)} off the north edge; west to east order {'kept' if ordered else 'broken'}")

    west_spans = []
    for name, record in banks.values():
        if abs(record["placed"][0] - x0) < 20.0:
            height = lef.size[record["master"]][1]
            west_spans.append((record["placed"][1], record["placed"][1] + height))
    off_edge = [pin for pin in west if abs(layout.pins[pin]["at"][0] - x0) > EDGE_UM]
    blocked = [pin for pin in west
               if any(low <= layout.pins[pin]["at"][1] <= high for low, high in west_spans)]
    report.item("west pins", not off_edge and not blocked,
                f"{len(off_edge)} off the west edge, {len(blocked)} facing a bank instead of a channel")

    layers = sorted({layout.pins[pin]["layer"] for pin in north + west})
    report.item("pin layers", all(layer in ("Metal2", "Metal3", "Metal4", "Metal5") for layer in layers),
                f"pins on {', '.join(str(layer) for layer in layers)}")


# ---------------------------------------------------------------------------
# North edge against a reference layout
# ---------------------------------------------------------------------------
def check_north_edge(layout, report, reference_file):
    reference = Def(reference_file)
    width = layout.die[2] - layout.die[0]
    reference_width = reference.die[2] - reference.die[0]
    top = layout.die[3]
    reference_top = reference.die[3]
    north = [pin for pin, record in reference.pins.items()
             if record["at"] is not None and abs(record["at"][1] - reference_top) <= EDGE_UM]
    if not north:
        raise ValueError(f"{reference_file}: no pin on the north edge")
    moved = []
    for pin in north:
        record = layout.pins.get(pin)
        if record is None or record["at"] is None:
            moved.append(f"{pin} missing")
            continue
        if (abs(record["at"][0] - reference.pins[pin]["at"][0]) > 0.005 or abs(record["at"][1] - top) > EDGE_UM
                or record["layer"] != reference.pins[pin]["layer"]):
            moved.append(f"{pin} at {record['at'][0]:.3f} on {record['layer']}")
    report.item("north edge", not moved and abs(width - reference_width) < 0.005,
                f"die width {width:.2f} um against {reference_width:.2f}, {len(north)} north pins, "
                f"{len(moved)} moved" + (f": {'; '.join(moved[:3])}" if moved else ""))


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
def check_settings(config, report):
    text = open(config).read()
    top = re.search(r"^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    bottom = re.search(r"^export\s+MIN_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    good = top is not None and top.group(1) == "Metal5" and bottom is not None and bottom.group(1) in ("Metal1", "Metal2")
    report.item("routing layers", good,
                f"signals from {bottom.group(1) if bottom else 'unset'} to {top.group(1) if top else 'unset'}")


# ---------------------------------------------------------------------------
# Scan: swapped flops and chains traced through the nets
# ---------------------------------------------------------------------------
def check_scan(layout, lef, report):
    plain = [name for name, record in layout.components.items()
             if re.match(r"sg13g2_dfrbp", record["master"]) and not SYNC.search(name)]
    synchronizers = [name for name in layout.components if SYNC.search(name)]
    scanned = [name for name, record in layout.components.items() if record["master"].startswith("sg13g2_sdf")]
    scanned_sync = [name for name in synchronizers if layout.components[name]["master"].startswith("sg13g2_sdf")]
    report.item("scan flops", not plain and not scanned_sync and scanned,
                f"{len(scanned)} scan flops, {len(plain)} plain flops outside synchronizers, "
                f"{len(scanned_sync)} synchronizer flops swapped")

    driver = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = layout.components.get(inst, {}).get("master")
            if master and pin in lef.outputs.get(master, ()):
                driver[net] = (inst, pin)
        for inst, pin in pins:
            if inst == "PIN" and any(other[0] != "PIN" for other in pins):
                driver.setdefault(net, ("PIN", pin))
    input_net = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            input_net[(inst, pin)] = net
    port_net = {pin: net for net, pins in layout.nets.items() for inst, pin in pins if inst == "PIN"}

    lengths = []
    faults = []
    chain_of = {}
    for chain in range(20):
        net = port_net.get(f"scan_out[{chain}]")
        length = 0
        members = []
        for _ in range(100000):
            if net is None or net not in driver:
                faults.append(f"chain {chain} broken after {length} flops")
                break
            inst, pin = driver[net]
            if inst == "PIN":
                if pin != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at {pin}")
                break
            master = layout.components[inst]["master"]
            if master.startswith("sg13g2_sdf"):
                length += 1
                members.append(inst)
                net = input_net.get((inst, "SCD"))
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                net = input_net.get((inst, "A"))
            else:
                faults.append(f"chain {chain} passes {master} {inst}")
                break
        lengths.append(length)
        for member in members:
            chain_of[member] = chain
    core = lengths[:19]
    spread = (max(core) - min(core)) / max(core) if max(core) else 1.0
    unchained = [name for name in scanned if name not in chain_of]
    report.item("scan chains", not faults and spread <= 0.10 and not unchained,
                f"clk chains {min(core)} to {max(core)} flops (spread {100 * spread:.1f}%), chain 19 "
                f"{lengths[19]}, {len(unchained)} scan flops in no chain" + ("; " + "; ".join(faults[:3]) if faults else ""))
    outside = [name for name, chain in chain_of.items() if chain == 19 and not name.startswith("u_apb.")]
    inside = [name for name, chain in chain_of.items() if chain != 19 and name.startswith("u_apb.")]
    report.item("pclk chain", lengths[19] > 0 and not outside and not inside,
                f"{len(outside)} clk flops on chain 19, {len(inside)} pclk flops elsewhere")


# ---------------------------------------------------------------------------
# Free area for ECO cells at the narrowing stage and the register file
# ---------------------------------------------------------------------------
FREE_GROUPS = (("narrowing stage", re.compile(r"^u_vrf\.(collect_q|bcast_q|src_q)\[")),
               ("u_regs", re.compile(r"^u_regs\.")))
FREE_WINDOW_UM = 20.0
FREE_MIN = 0.30


def paint(grid, x0, y0, x1, y1):
    for row in range(max(0, math.floor(y0)), min(grid.shape[0], math.ceil(y1))):
        height = min(y1, row + 1) - max(y0, row)
        left = max(0, math.floor(x0))
        right = min(grid.shape[1], math.ceil(x1))
        if height <= 0 or right <= left:
            continue
        grid[row, left:right] += height
        grid[row, left] -= height * (x0 - left)
        grid[row, right - 1] -= height * (right - x1)


def check_free_area(layout, lef, report):
    x0, y0, x1, y1 = layout.die
    shape = (math.ceil(y1 - y0), math.ceil(x1 - x0))
    rows = numpy.zeros(shape)
    for _, row_x, row_y, count, step in layout.rows:
        paint(rows, row_x - x0, row_y - y0, row_x + count * step - x0, row_y + 3.78 - y0)
    cells = numpy.zeros(shape)
    members = {name: [] for name, _ in FREE_GROUPS}
    for name, record in layout.components.items():
        master = record["master"]
        if record["placed"] is None or lef.cls.get(master, "").startswith("BLOCK"):
            continue
        if master not in lef.size:
            raise ValueError(f"no LEF size for {master}")
        if master.startswith("sg13g2_fill"):
            continue
        width, height = lef.size[master]
        cell_x, cell_y = record["placed"][0] - x0, record["placed"][1] - y0
        paint(cells, cell_x, cell_y, cell_x + width, cell_y + height)
        for group, pattern in FREE_GROUPS:
            if pattern.match(name):
                members[group].append((cell_x + width / 2, cell_y + height / 2))
    for group, _ in FREE_GROUPS:
        if not members[group]:
            report.item(f"free area {group}", False, "no registers found")
            continue
        mask = numpy.zeros(shape, dtype=bool)
        for centre_x, centre_y in members[group]:
            mask[max(0, round(centre_y - FREE_WINDOW_UM)):round(centre_y + FREE_WINDOW_UM),
                 max(0, round(centre_x - FREE_WINDOW_UM)):round(centre_x + FREE_WINDOW_UM)] = True
        row_area = rows[mask].sum()
        free = 1.0 - cells[mask].sum() / row_area if row_area > 0 else 0.0
        report.item(f"free area {group}", free >= FREE_MIN,
                    f"{100 * free:.1f}% of {row_area:,.0f} um2 of rows within {FREE_WINDOW_UM:.0f} um of its "
                    f"{len(members[group])} registers is free (at least {100 * FREE_MIN:.0f}%)")


# ---------------------------------------------------------------------------
# Collection path: all 24 bits live (design review DR-3)
# ---------------------------------------------------------------------------
def check_collection(layout, report, lanes, rows):
    flops = {re.sub(r"\$.*$", "", name) for name, record in layout.components.items()
             if record["master"].startswith(("sg13g2_sdf", "sg13g2_df"))}
    missing = []
    for lane in range(lanes):
        for row in range(rows):
            for bit in range(24):
                name = f"g_lane[{lane}].u_lane.u_update.g_result[{row}].result_q[{bit}]"
                if name not in flops:
                    missing.append(name)
    for bit in range(24):
        if f"u_vrf.collect_q[{bit}]" not in flops:
            missing.append(f"u_vrf.collect_q[{bit}]")
    report.item("collection bits", not missing,
                f"{lanes * rows * 24 + 24 - len(missing)} of {lanes * rows * 24 + 24} lane result and VRF input bits present"
                + (f"; missing {missing[0]}" if missing else ""))


# ---------------------------------------------------------------------------
# Clock leaves: free sink slots for later flops (design review DR-5)
# ---------------------------------------------------------------------------
# A report with a clock column marks each leaf running or gated. Only the
# free slots of running leaves count, since an ECO flop on a gated leaf would
# stop with its gate.
def check_leaves(path, report, clocks=False, max_sinks=6):
    leaves = []
    clock_column = False
    for line in open(path):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "leaf_net":
            clock_column = words[4:5] == ["clock"]
            continue
        if len(words) < 5 + clock_column or not words[2].isdigit() or not words[3].isdigit():
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        running = True
        if clock_column:
            if words[4] not in ("running", "gated"):
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            running = words[4] == "running"
        leaves.append((words[0], int(words[2]), int(words[3]) if running else 0, words[4 + clock_column:]))
    if not leaves:
        raise ValueError(f"{path}: no clock leaves")
    if clocks and not clock_column:
        raise ValueError(f"{path}: no clock column, so gated leaves cannot be told apart")
    full = [leaf for leaf in leaves if leaf[1] > max_sinks]
    regs_free = sum(leaf[2] for leaf in leaves if any(name.startswith("u_regs.") for name in leaf[3]))
    kind = "free-running leaves" if clock_column else "leaves"
    report.item("clock leaves", not full and regs_free >= 4,
                f"{len(leaves)} leaves at the narrowing stage, u_regs and u_seq, {len(full)} over {max_sinks} sinks; "
                f"{regs_free} free slots on {kind} serving u_regs (at least 4)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--area")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--leaves")
    parser.add_argument("--leaf-sinks", type=int, default=6,
                        help="most sinks a leaf may carry: 6 at netlist freeze, 8 after an ECO")
    parser.add_argument("--leaf-clocks", action="store_true",
                        help="the leaf report must mark each leaf running or gated")
    parser.add_argument("--north-reference", metavar="DEF",
                        help="layout whose die width and north pins this one must keep")
    arguments = parser.parse_args()

    layout = Def(arguments.def_file)
    lef = Lef(arguments.lef)
    report = Report()
    rows = layout.rows
    if not rows:
        raise ValueError("no ROW statements in the DEF")
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows) + 3.78)

    check_outline(layout, report, arguments.area)
    banks = check_macros(layout, lef, report, core)
    check_pins(layout, report, banks, lef)
    if arguments.north_reference:
        check_north_edge(layout, report, arguments.north_reference)
    check_settings(arguments.config, report)
    check_scan(layout, lef, report)
    check_collection(layout, report, arguments.lanes, 32 // arguments.lanes)
    if arguments.leaves:
        check_leaves(arguments.leaves, report, arguments.leaf_clocks, arguments.leaf_sinks)
        check_free_area(layout, lef, report)

    print(f"targets: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
