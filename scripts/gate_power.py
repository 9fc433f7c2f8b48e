#!/usr/bin/env python3
"""Activity of the block's clock gates and an estimate of the clock power that they save.

activity LOG STATUS
    Reads the log of the workload run with scripts/gate_activity.sv bound into every clock_gate. Prints, for
    each gate, the fraction of the block clock's edges that reach the gate's input (running) and the fraction
    that reach it with the enable low (saved). Fails on a failed run, a missing bench verdict, an unknown
    enable, or a gate count other than --gates.

estimate --activity TXT --netlist NEW.v --before-netlist OLD.v --before-power OLD.tsv [--after-power NEW.tsv]
    Estimates, gate by gate, the power that each new gate saves on the workload, from the power of the
    previous release's layout: every register below the gate (traced through clock buffers and inverters of
    the new netlist) saves its previous power in the share saved/running of its cycles, and so does its share
    of the leaf clock cell that drove it in the previous layout. The gate costs the internal power of the
    previous release's unit gates for each edge at its input. --packed names arrays that the previous
    release kept unpacked, whose register bits it named by entry and bit. With --after-power, the new layout's measured
    power of the same registers, the clock cells below each gate and the gate is printed beside the previous
    layout's power of those registers and their shares of its leaf cells.
"""
import argparse
import collections
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
REGISTER = re.compile(r"^sg13g2_s?dfrbp")
UNIT_GATES = re.compile(r"^(u_ingest_gate|u_spectrum_gate|g_lane\[\d\]\.u_lane_gate)\.u_cell$")


def fail(message):
    print(f"gate power: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity_log(log_path, status_path, gates):
    status = open(status_path).read().strip()
    if status != "0":
        fail(f"the workload run ended with status {status}")
    lines = open(log_path).read().splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail("the workload run has no BENCH PASS")
    clock = None
    found = {}
    for line in lines:
        match = re.match(r"^CLOCK \S+ edges (\d+)$", line)
        if match:
            clock = int(match.group(1))
            continue
        match = re.match(r"^GATE (\S+) edges (\d+) high (\d+) unknown (\d+)$", line)
        if match:
            path, edges, high, unknown = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
            name = re.sub(r"^\w+\.(u_)?dut\.", "", path)
            name = re.sub(r"\.u_gate_activity$", "", name)
            if unknown:
                fail(f"{name} saw an unknown enable at {unknown} edges")
            found[name] = (edges, high)
        elif line.startswith("GATE ") or line.startswith("CLOCK "):
            fail(f"unparsed line: {line}")
    if clock is None or clock == 0:
        fail("no count of the block clock")
    if len(found) != gates:
        fail(f"expected {gates} gates, found {len(found)}")
    return clock, found


def activity_main(args):
    clock, found = read_activity_log(args.log, args.status, args.gates)
    print(f"clock edges {clock}")
    print("gate running saved")
    for name in sorted(found):
        edges, high = found[name]
        print(f"{name} {edges / clock:.4f} {(edges - high) / clock:.4f}")


def read_activity_table(path):
    table = {}
    for line in open(path):
        parts = line.split()
        if len(parts) == 3 and parts[0] not in ("gate", "clock"):
            table[parts[0]] = (float(parts[1]), float(parts[2]))
    if not table:
        fail(f"no gate in {path}")
    return table


def read_netlist(path):
    """cells by name, each (cell type, {pin: net}); names without escapes"""
    text = open(path).read()
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+|)\s*\)")
    for match in statement.finditer(text):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(body)}
        cells[name.lstrip("\\")] = (kind, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def loads_by_net(cells):
    loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin_name, net in pins.items():
            if pin_name not in ("X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO") and net:
                loads[net].append((name, pin_name))
    return loads


def output_net(kind, pins):
    for pin_name in ("X", "Y", "GCLK"):
        if pin_name in pins:
            return pins[pin_name]
    return None


def registers_below(gate, cells, loads):
    """registers clocked by the gate through clock buffers and inverters, with the cells passed"""
    registers, passed = [], []
    stack = [cells[gate][1]["GCLK"]]
    while stack:
        net = stack.pop()
        for name, pin_name in loads.get(net, []):
            kind, pins = cells[name]
            if REGISTER.match(kind) and pin_name == "CLK":
                registers.append(name)
            elif CLOCK_PASS.match(kind):
                passed.append(name)
                stack.append(output_net(kind, pins))
            elif kind == GATE_CELL:
                fail(f"gate {gate} drives gate {name}")
    return registers, passed


def base_name(register):
    return register.split("$_", 1)[0]


def unpacked_name(name, packed):
    """the previous release's name of a bit of an array that this release packs (ascending range): bit k of
    NAME with ENTRIES entries of WIDTH bits is bit k % WIDTH of entry ENTRIES - 1 - k // WIDTH"""
    for array, (entries, width) in packed.items():
        match = re.match(r"^(.*\.%s)\[(\d+)\]$" % re.escape(array), name)
        if match:
            bit = int(match.group(2))
            return f"{match.group(1)}[{entries - 1 - bit // width}][{bit % width}]"
    return name


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            power[parts[0]] = (parts[1], float(parts[2]), float(parts[5]))
    return power


def group_of(gate):
    name = re.sub(r"\[\d+\]", "[*]", gate)
    return re.sub(r"\.u_cell$", "", name)


def estimate_main(args):
    activity = read_activity_table(args.activity)
    new_cells = read_netlist(args.netlist)
    new_loads = loads_by_net(new_cells)
    old_cells = read_netlist(args.before_netlist)
    old_loads = loads_by_net(old_cells)
    old_power = read_power(args.before_power)
    packed = {}
    for rule in args.packed:
        array, entries, width = rule.split(":")
        packed[array] = (int(entries), int(width))
    new_power = read_power(args.after_power) if args.after_power else None

    old_by_base = {}
    for name, (kind, _) in old_cells.items():
        if REGISTER.match(kind):
            old_by_base[base_name(name)] = name
    # the leaf clock cell of each register in the previous layout, with its count of register loads
    old_leaf = {}
    leaf_sinks = collections.Counter()
    for name, (kind, pins) in old_cells.items():
        if REGISTER.match(kind):
            net = pins.get("CLK")
            old_leaf[name] = net
    driver_of = {}
    for name, (kind, pins) in old_cells.items():
        net = output_net(kind, pins)
        if net and (CLOCK_PASS.match(kind) or kind == GATE_CELL):
            driver_of[net] = name
    for register, net in old_leaf.items():
        leaf_sinks[net] += 1

    # the unit gates' internal power for each edge at their input: their inputs run on the free clock
    unit = [old_power[name][1] for name in old_power if UNIT_GATES.match(name)]
    if len(unit) != 6:
        fail(f"expected the 6 unit gates of the previous release, found {len(unit)}")
    gate_cost_w = sum(unit) / len(unit)

    new_gates = sorted(name for name, (kind, _) in new_cells.items()
                       if kind == GATE_CELL and not UNIT_GATES.match(name))
    rows = collections.OrderedDict()
    unmatched = 0
    for gate in new_gates:
        key = re.sub(r"\.u_cell$", "", gate)
        if key not in activity:
            fail(f"no activity for {key}")
        running, saved = activity[key]
        registers, passed = registers_below(gate, new_cells, new_loads)
        if not registers:
            fail(f"gate {gate} clocks no register")
        share = saved / running if running else 0.0
        register_w = leaf_w = before_w = 0.0
        for register in registers:
            old = old_by_base.get(unpacked_name(base_name(register), packed))
            if old is None or old not in old_power:
                unmatched += 1
                continue
            register_w += old_power[old][2] * share
            before_w += old_power[old][2]
            net = old_leaf[old]
            leaf = driver_of.get(net)
            if leaf and leaf in old_power:
                leaf_w += old_power[leaf][2] / leaf_sinks[net] * share
                before_w += old_power[leaf][2] / leaf_sinks[net]
        cost_w = gate_cost_w * running
        measured = None
        if new_power:
            measured = sum(new_power[r][2] for r in registers if r in new_power) \
                + sum(new_power[c][2] for c in passed if c in new_power) + new_power.get(gate, (0, 0, 0))[2]
        group = group_of(gate)
        row = rows.setdefault(group, dict(gates=0, registers=0, running=0.0, saved=0.0, register_w=0.0,
                                          leaf_w=0.0, cost_w=0.0, measured_w=0.0, before_w=0.0))
        row["gates"] += 1
        row["registers"] += len(registers)
        row["running"] += running
        row["saved"] += saved
        row["register_w"] += register_w
        row["leaf_w"] += leaf_w
        row["cost_w"] += cost_w
        row["measured_w"] += measured or 0.0
        row["before_w"] += before_w
    if unmatched:
        fail(f"{unmatched} registers below the new gates have no register of the same name in the previous layout")

    print(f"unit gate internal power for each running cycle: {gate_cost_w * 1e6:.3f} uW")
    header = "group gates registers running saved registers_mW leaf_mW gates_mW net_mW"
    if new_power:
        header += " before_mW after_mW"
    print(header)
    total = collections.Counter()
    for group, row in rows.items():
        net = row["register_w"] + row["leaf_w"] - row["cost_w"]
        fields = [group, row["gates"], row["registers"], f"{row['running'] / row['gates']:.3f}",
                  f"{row['saved'] / row['gates']:.3f}", f"{row['register_w'] * 1e3:.3f}", f"{row['leaf_w'] * 1e3:.3f}",
                  f"{row['cost_w'] * 1e3:.3f}", f"{net * 1e3:.3f}"]
        if new_power:
            fields.append(f"{row['before_w'] * 1e3:.3f}")
            fields.append(f"{row['measured_w'] * 1e3:.3f}")
        print(" ".join(str(f) for f in fields))
        for key in ("gates", "registers", "register_w", "leaf_w", "cost_w", "measured_w", "before_w"):
            total[key] += row[key]
    net = total["register_w"] + total["leaf_w"] - total["cost_w"]
    fields = ["total", total["gates"], total["registers"], "-", "-", f"{total['register_w'] * 1e3:.3f}",
              f"{total['leaf_w'] * 1e3:.3f}", f"{total['cost_w'] * 1e3:.3f}", f"{net * 1e3:.3f}"]
    if new_power:
        fields.append(f"{total['before_w'] * 1e3:.3f}")
        fields.append(f"{total['measured_w'] * 1e3:.3f}")
    print(" ".join(str(f) for f in fields))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity")
    activity.add_argument("log")
    activity.add_argument("status")
    activity.add_argument("--gates", type=int, default=104)
    estimate = commands.add_parser("estimate")
    estimate.add_argument("--activity", required=True)
    estimate.add_argument("--netlist", required=True)
    estimate.add_argument("--before-netlist", required=True)
    estimate.add_argument("--before-power", required=True)
    estimate.add_argument("--after-power")
    estimate.add_argument("--packed", action="append", default=[], metavar="ARRAY:ENTRIES:WIDTH",
                          help="an array that the previous release kept unpacked")
    args = parser.parse_args()
    if args.command == "activity":
        activity_main(args)
    else:
        estimate_main(args)


if __name__ == "__main__":
    main()
