import argparse
import collections
import json
import re
import sys
from pathlib import Path

MAX_LEVELS = 6
MAX_LEAVES = 12
SOURCE_LEVELS = 40
SOURCE_NODES = 20000


class InputError(Exception):
    pass


# liberty

def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise InputError(f"liberty function {text!r}: unknown characters")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        out = exclusive()
        while peek() in ("+", "|"):
            take()
            out = f"({out} | {exclusive()})"
        return out

    def exclusive():
        out = product()
        while peek() == "^":
            take()
            out = f"({out} ^ {product()})"
        return out

    def product():
        out = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            out = f"({out} & {factor()})"
        return out

    def factor():
        token = take()
        if token == "!":
            out = f"(full ^ {factor()})"
        elif token == "(":
            out = either()
            if take() != ")":
                raise InputError(f"liberty function {text!r}: unbalanced")
        elif token == "1":
            out = "full"
        elif token == "0":
            out = "0"
        elif re.match(r"[A-Za-z_]", token):
            out = f"pins['{token}']"
        else:
            raise InputError(f"liberty function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            out = f"(full ^ {out})"
        return out

    source = either()
    if position[0] != len(tokens):
        raise InputError(f"liberty function {text!r}: unparsed end")
    return compile(source, text, "eval")


def read_liberty(path):
    if not path.is_file():
        raise InputError(f"no liberty file {path}")
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
        if match and cell is None:
            cell = {"name": match.group(1), "area": None, "inputs": [], "outputs": {}, "sequential": False, "next_state": None}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
            if match and pin is None:
                pin = {"name": match.group(1), "direction": None, "function": None}
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell["sequential"] = True
            match = re.match(r"area\s*:\s*([\d.]+)", stripped)
            if match and pin is None:
                cell["area"] = float(match.group(1))
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
            if match:
                cell["next_state"] = match.group(1)
            if pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    pin["function"] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            pin = None
        if cell is not None and depth <= cell_depth:
            if cell["area"] is None:
                raise InputError(f"{path}:{number}: cell {cell['name']} has no area")
            cell = None
    if not cells:
        raise InputError(f"{path} holds no cells")
    for cell in cells.values():
        cell["code"] = {}
        if cell["sequential"]:
            continue
        for output, function in cell["outputs"].items():
            if function is None:
                raise InputError(f"{path}: cell {cell['name']} output {output} has no function")
            cell["code"][output] = liberty_expression(function)
    return cells


# netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "").strip()


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"no netlist {path}")
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:]
    if "endmodule" not in body:
        raise InputError(f"{path}: no endmodule")
    body = body[:body.rindex("endmodule")]
    ports = {"input": set(), "output": set()}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if match:
            direction, _, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                ports["input" if direction == "input" else "output"].add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["input" if direction == "input" else "output"].add(f"{name}[{bit}]")
            continue
        if re.match(r"wire\b", statement):
            continue
        if re.match(r"assign\b", statement):
            raise InputError(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement {statement[:120]!r}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net_name(net)
        instances.append((master, net_name(name), connections))
    if not instances:
        raise InputError(f"{path} holds no instances")
    return ports, instances


class Design:
    def __init__(self, cells, ports, instances):
        self.cells = cells
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.index = {}
        for number, (master, name, connections) in enumerate(instances):
            self.index[name] = number
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is None:
                    # a macro: outputs are named in the Liberty of the macro, which is not read; pins that no
                    # standard cell drives are taken as its outputs below
                    continue
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers")
                    self.driver[net] = (number, pin)
                else:
                    self.loads[net].append((number, pin))
        for number, (master, name, connections) in enumerate(instances):
            if master in cells:
                continue
            for pin, net in connections.items():
                if net not in self.driver and net not in ports["input"] and not constant(net):
                    self.driver[net] = (number, pin)
                else:
                    self.loads[net].append((number, pin))
        self.resolved = {}

    def master(self, number):
        return self.instances[number][0]

    def name(self, number):
        return self.instances[number][1]

    def kind(self, number):
        cell = self.cells.get(self.master(number))
        if cell is None:
            return "macro"
        if cell["sequential"]:
            return "register" if cell["next_state"] else "clock gate"
        if not cell["inputs"]:
            return "tie"
        if len(cell["inputs"]) == 1 and cell["outputs"]:
            function = next(iter(cell["outputs"].values())).replace(" ", "")
            if function in ("A", "(A)"):
                return "buffer"
            if function in ("!A", "!(A)", "A'"):
                return "inverter"
        return "logic"

    def resolve(self, net):
        # through buffers and inverters to the first net of a gate, register, port or constant
        if net in self.resolved:
            return self.resolved[net]
        inverted = False
        path = []
        current = net
        while True:
            found = self.driver.get(current)
            if found is None:
                break
            number, _ = found
            kind = self.kind(number)
            if kind not in ("buffer", "inverter"):
                break
            path.append(number)
            inverted ^= kind == "inverter"
            cell = self.cells[self.master(number)]
            current = self.instances[number][2].get(cell["inputs"][0])
            if current is None:
                raise InputError(f"{self.name(number)} has no input")
        self.resolved[net] = (current, inverted, tuple(path))
        return self.resolved[net]

    def source_kind(self, net):
        if constant(net):
            return "constant"
        if net in self.ports["input"]:
            return "port"
        found = self.driver.get(net)
        if found is None:
            return "undriven"
        kind = self.kind(found[0])
        return None if kind == "logic" else kind


def constant(net):
    return re.match(r"\d*'[bh][01xz]+$", net) is not None


# cones

VARIABLE_MASKS = {}


def variable_masks(count):
    if count not in VARIABLE_MASKS:
        size = 1 << count
        masks = []
        for variable in range(count):
            block = (1 << (1 << variable)) - 1
            period = 2 << variable
            mask = 0
            for start in range(1 << variable, size, period):
                mask |= block << start
            masks.append(mask)
        VARIABLE_MASKS[count] = (masks, (1 << size) - 1)
    return VARIABLE_MASKS[count]


class Cone:
    def __init__(self, design, q_net, targets, levels):
        self.design = design
        self.q_net = q_net
        self.targets = targets
        self.levels = levels
        self.leaves = []
        self.gates = []
        self.path_cells = set()
        self.memo = {}

    def distance(self, net, budget, nets):
        # fewest gate levels from net down to one of nets, or None beyond budget
        base, _, _ = self.design.resolve(net)
        if base in nets:
            return 0
        key = (base, budget, nets)
        if key in self.memo:
            return self.memo[key]
        result = None
        if budget > 0 and self.design.source_kind(base) is None:
            number, _ = self.design.driver[base]
            cell = self.design.cells[self.design.master(number)]
            for pin in cell["inputs"]:
                below = self.distance(self.design.instances[number][2][pin], budget - 1, nets)
                if below is not None and (result is None or below + 1 < result):
                    result = below + 1
        self.memo[key] = result
        return result

    def build(self, net, level):
        # gates on a path to the own Q are expanded, and so are gates that reconverge on the leaves
        # of the previous cut, so that an enable which also steers the data side is seen as one leaf
        base, inverted, through = self.design.resolve(net)
        budget = self.levels - level
        if base == self.q_net:
            node = ("leaf", self.leaf(base))
            self.path_cells.update(through)
        elif budget <= 0 or self.design.source_kind(base) is not None:
            node = ("leaf", self.leaf(base))
        else:
            on_path = self.distance(base, budget, frozenset([self.q_net])) is not None
            others = self.targets - {base}
            number, _ = self.design.driver[base]
            connections = self.design.instances[number][2]
            reconverges = on_path or any(self.distance(connections[name], budget - 1, others) is not None
                                         for name in self.design.cells[self.design.master(number)]["inputs"])
            if not reconverges:
                return ("not", ("leaf", self.leaf(base))) if inverted else ("leaf", self.leaf(base))
            number, pin = self.design.driver[base]
            cell = self.design.cells[self.design.master(number)]
            inputs = {name: self.build(self.design.instances[number][2][name], level + 1) for name in cell["inputs"]}
            node = ("gate", number, pin, inputs)
            self.gates.append(number)
            if on_path:
                self.path_cells.add(number)
                self.path_cells.update(through)
        return ("not", node) if inverted else node

    def leaf(self, net):
        if net not in self.leaves:
            self.leaves.append(net)
        return self.leaves.index(net)

    def evaluate(self, node, masks, full):
        if node[0] == "not":
            return full ^ self.evaluate(node[1], masks, full)
        if node[0] == "leaf":
            return masks[node[1]]
        _, number, pin, inputs = node
        values = {name: self.evaluate(child, masks, full) for name, child in inputs.items()}
        code = self.design.cells[self.design.master(number)]["code"][pin]
        return eval(code, {"full": full, "pins": values})


def hold_function(cone, function, masks, full):
    # every assignment of the other leaves either passes Q to D or loads a value that does not depend
    # on Q; an assignment that passes Q inverted is a counter or toggle, not a hold
    q_index = cone.leaves.index(cone.q_net)
    q_mask = masks[q_index]
    domain = full & ~q_mask
    low = function & domain
    high = (function & q_mask) >> (1 << q_index)
    follows = ~low & high & domain
    inverts = low & ~high & domain
    loads = ~(low ^ high) & domain
    if inverts:
        return "toggle", None
    if not follows or not loads:
        return None, None
    support = []
    for index, leaf in enumerate(cone.leaves):
        if index == q_index:
            continue
        shift = 1 << index
        upper = (loads & masks[index]) >> shift
        lower = loads & ~masks[index]
        if (upper ^ lower) & domain & ~masks[index]:
            support.append(leaf)
    support.sort()
    table = 0
    for row in range(1 << len(support)):
        position = sum(1 << cone.leaves.index(leaf) for bit, leaf in enumerate(support) if row >> bit & 1)
        table |= (loads >> position & 1) << row
    return "hold", (tuple(support), table)


def shared_fanin(design, leaves, q_net, levels):
    # nets in the fanin of two or more leaves, where a cut that keeps both leaves loses their correlation
    seen = collections.Counter()
    for leaf in leaves:
        if leaf == q_net:
            continue
        reached = set()
        frontier = [(leaf, 0)]
        while frontier:
            net, level = frontier.pop()
            base, _, _ = design.resolve(net)
            if base in reached:
                continue
            reached.add(base)
            if level >= levels or design.source_kind(base) is not None:
                continue
            number, _ = design.driver[base]
            connections = design.instances[number][2]
            for pin in design.cells[design.master(number)]["inputs"]:
                frontier.append((connections[pin], level + 1))
        seen.update(reached)
    return frozenset(net for net, count in seen.items() if count > 1)


def find_hold(design, d_net, q_net):
    # cuts of growing depth; of those that show a hold, the one with the fewest enable nets wins, and of
    # equal ones the deepest, because a shallow cut can stop at a gate that mixes the enable with data
    toggles = False
    best = None
    for levels in range(1, MAX_LEVELS + 1):
        targets = frozenset([q_net])
        for step in range(4):
            cone = Cone(design, q_net, targets, levels)
            tree = cone.build(d_net, 0)
            if len(cone.leaves) > MAX_LEAVES:
                break
            if q_net in cone.leaves:
                masks, full = variable_masks(len(cone.leaves))
                form, enable = hold_function(cone, cone.evaluate(tree, masks, full), masks, full)
                if form == "hold" and (best is None or len(enable[0]) <= len(best["enable"][0])):
                    best = {"levels": levels, "cone": cone, "enable": enable}
                toggles = toggles or form == "toggle"
            following = targets | frozenset(cone.leaves)
            if step:
                following |= shared_fanin(design, cone.leaves, q_net, 2)
            if following == targets:
                break
            targets = following
    if best is not None:
        return best
    return {"levels": None, "cone": None, "enable": None} if toggles else None


def exclusive_cells(design, cells, register):
    # cells of the cone whose every load is in the set or the register itself
    members = set(cells)
    changed = True
    while changed:
        changed = False
        for number in list(members):
            master, _, connections = design.instances[number]
            cell = design.cells[master]
            for pin in cell["outputs"]:
                net = connections.get(pin)
                if net is None:
                    continue
                if net in design.ports["output"] or any(load not in members and load != register
                                                        for load, _ in design.loads[net]):
                    members.discard(number)
                    changed = True
                    break
    return members


def trace_sources(design, nets):
    # registers, ports and macro pins behind a net, with the deepest and shallowest logic levels to them
    kinds = collections.Counter()
    names = collections.Counter()
    deepest = 0
    shallowest = None
    seen = {}
    frontier = [(net, 0) for net in nets]
    nodes = 0
    while frontier:
        current, level = frontier.pop()
        base, _, _ = design.resolve(current)
        if seen.get(base, -1) >= level:
            continue
        seen[base] = level
        nodes += 1
        if nodes > SOURCE_NODES or level > SOURCE_LEVELS:
            kinds["beyond limit"] += 1
            continue
        kind = design.source_kind(base)
        if kind is not None:
            kinds[kind] += 1
            if kind == "register":
                names[design.name(design.driver[base][0])] += 1
            elif kind == "macro":
                names[design.name(design.driver[base][0])] += 1
            elif kind == "port":
                names[base] += 1
            deepest = max(deepest, level)
            shallowest = level if shallowest is None else min(shallowest, level)
            continue
        number, _ = design.driver[base]
        cell = design.cells[design.master(number)]
        for pin in cell["inputs"]:
            frontier.append((design.instances[number][2][pin], level + 1))
    return {"kinds": dict(kinds), "deepest": deepest, "shallowest": shallowest,
            "examples": [name for name, _ in names.most_common(4)]}


SIGNATURE_LEVELS = 6
SIGNATURE_LEAVES = 14


def enable_label(support, table):
    if len(support) == 1:
        return support[0] if table == 0b10 else "!" + support[0]
    rows = [row for row in range(1 << len(support)) if table >> row & 1]
    if len(rows) == 1:
        return " & ".join(("" if rows[0] >> bit & 1 else "!") + net for bit, net in enumerate(support))
    missing = [row for row in range(1 << len(support)) if not table >> row & 1]
    if len(missing) == 1:
        return " | ".join(("!" if missing[0] >> bit & 1 else "") + net for bit, net in enumerate(support))
    return f"f{table:x}(" + ", ".join(support) + ")"


def enable_signature(design, support, table):
    # the load condition as a function of the registers, ports and macro pins behind it, so that
    # copies of one enable made by synthesis for fan-out fall into one group
    leaves = []

    def build(net, level):
        base, inverted, _ = design.resolve(net)
        if level >= SIGNATURE_LEVELS or design.source_kind(base) is not None:
            if base not in leaves:
                leaves.append(base)
            node = ("leaf", base)
        else:
            number, pin = design.driver[base]
            connections = design.instances[number][2]
            node = ("gate", number, pin, {name: build(connections[name], level + 1)
                                          for name in design.cells[design.master(number)]["inputs"]})
        return ("not", node) if inverted else node

    trees = []
    for net in support:
        trees.append(build(net, 0))
        if len(leaves) > SIGNATURE_LEAVES:
            return ("nets", support, table)
    order = sorted(leaves)
    masks, full = variable_masks(len(order))

    def evaluate(node):
        if node[0] == "not":
            return full ^ evaluate(node[1])
        if node[0] == "leaf":
            return masks[order.index(node[1])]
        _, number, pin, inputs = node
        values = {name: evaluate(child) for name, child in inputs.items()}
        return eval(design.cells[design.master(number)]["code"][pin], {"full": full, "pins": values})

    values = [evaluate(tree) for tree in trees]
    load = 0
    for row in range(1 << len(support)):
        if table >> row & 1:
            term = full
            for bit, value in enumerate(values):
                term &= value if row >> bit & 1 else full ^ value
            load |= term
    return ("function", tuple(order), load)


# units, clocks and rtl names

def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def unit_of(register):
    parts = register.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def clock_of(design, net):
    base, _, _ = design.resolve(net)
    if base in design.ports["input"]:
        return base
    found = design.driver.get(base)
    if found is None:
        return "undriven"
    name = design.name(found[0])
    return re.sub(r"\.u_cell$", "", name)


def read_survey(path):
    if not path.is_file():
        raise InputError(f"no survey {path}")
    text = path.read_text()
    bits = {}
    cells = re.findall(r'attribute \\src "([^"]*)"\n  cell (\$\w+) (\S+)\n(.*?)\n  end', text, re.S)
    if not cells:
        raise InputError(f"{path} holds no enable registers")
    for source, _, _, body in cells:
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        enable = re.search(r"connect \\EN (.*)", body).group(1).strip()
        polarity = re.search(r"parameter \\EN_POLARITY (\d)", body).group(1)
        q = re.search(r"connect \\Q (.*)", body).group(1).strip()
        enable = net_name(enable).replace(" ", "")
        if polarity == "0":
            enable = "!" + enable
        named = not re.match(r"[$]", enable.lstrip("!"))
        label = enable if named else f"logic at {source.split('|')[0].rsplit('.', 1)[0]}"
        for bit in survey_bits(q, width):
            bits[bit] = label
    return bits


def survey_bits(q, width):
    items = re.findall(r"\\(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?", q.strip("{} "))
    bits = []
    unknown = []
    for name, high, low in items:
        if not high:
            unknown.append(name)
            bits.append(None)
        elif not low:
            bits.append([f"{name}[{high}]"])
        else:
            bits.append([f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)])
    if len(unknown) == 1:
        rest = width - sum(len(item) for item in bits if item is not None)
        bits[bits.index(None)] = [f"{unknown[0]}[{bit}]" for bit in range(rest)] if rest > 1 else [unknown[0], f"{unknown[0]}[0]"]
    return [bit for item in bits if item is not None for bit in item]


# layout trees

def read_buffers(path):
    if not path.is_file():
        raise InputError(f"no buffer list {path}")
    by_input = collections.defaultdict(list)
    by_driver = collections.defaultdict(list)
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) not in (7, 8):
            raise InputError(f"{path}:{number}: unparsed line")
        name, master, net, driver, output = (net_name(word) for word in words[:5])
        loads = [net_name(load) for load in words[7].split(",")] if len(words) == 8 else []
        entry = {"name": name, "master": master, "net": net, "driver": driver, "output": output, "loads": loads}
        by_input[net].append(entry)
        by_driver[driver].append(entry)
        count += 1
    if not count:
        raise InputError(f"{path} lists no buffers")
    return by_input, by_driver


def tree_share(by_input, by_driver, driver, net, group_loads, cells):
    # buffers and inverters of the layout under one net, each weighted by the share of its end loads in the group
    roots = list(by_input.get(net, []))
    if not roots:
        roots = [entry for entry in by_driver.get(driver, [])]
    memo = {}

    def ends(entry):
        if entry["name"] in memo:
            return memo[entry["name"]]
        inside = total = 0
        shares = []
        for load in entry["loads"]:
            children = [child for child in by_input.get(entry["output"], []) if child["name"] == load]
            if children:
                child_inside, child_total, child_shares = ends(children[0])
                inside += child_inside
                total += child_total
                shares.extend(child_shares)
            else:
                total += 1
                inside += load in group_loads
        memo[entry["name"]] = (inside, total, shares + [(entry, inside, total)])
        return memo[entry["name"]]

    area = share = 0.0
    count = 0
    for root in roots:
        _, _, shares = ends(root)
        for entry, inside, total in shares:
            cell_area = cells[entry["master"]]["area"]
            area += cell_area
            if total:
                share += cell_area * inside / total
            count += 1
    return count, area, share


# analysis

def analyze(args):
    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)
    design = Design(cells, ports, instances)
    survey = read_survey(args.survey) if args.survey else {}
    by_input, by_driver = read_buffers(args.buffers) if args.buffers else ({}, {})

    registers = []
    for number, (master, name, connections) in enumerate(instances):
        cell = cells.get(master)
        if cell is None or not cell["sequential"] or not cell["next_state"]:
            continue
        data_pin = cell["next_state"].strip()
        if data_pin not in connections:
            raise InputError(f"register {name} has no {data_pin} pin")
        outputs = [connections[pin] for pin in cell["outputs"] if pin in connections]
        if len(outputs) != 1:
            raise InputError(f"register {name} has {len(outputs)} connected outputs")
        registers.append((number, connections[data_pin], outputs[0], connections.get("CLK", "")))
    if not registers:
        raise InputError("the netlist holds no registers")

    found = []
    toggles = []
    plain = 0
    for number, d_net, q_net, clock_net in registers:
        result = find_hold(design, d_net, q_net)
        if result is None:
            plain += 1
            continue
        if result["enable"] is None:
            toggles.append(design.name(number))
            continue
        cone = result["cone"]
        support, table = result["enable"]
        hold_cells = exclusive_cells(design, cone.path_cells, number)
        enable_loads = set()
        for gate in cone.gates:
            connections = design.instances[gate][2]
            if any(design.resolve(connections[pin])[0] in support for pin in cells[design.master(gate)]["inputs"]):
                enable_loads.add(design.name(gate))
        found.append({
            "name": register_name(design.name(number)),
            "instance": design.name(number),
            "levels": result["levels"],
            "support": support,
            "label": enable_label(support, table),
            "signature": enable_signature(design, support, table),
            "hold_cells": hold_cells,
            "hold_area": sum(cells[design.master(cell)]["area"] for cell in hold_cells),
            "enable_loads": enable_loads,
            "clock": clock_of(design, clock_net),
        })

    groups = collections.OrderedDict()
    for entry in sorted(found, key=lambda entry: entry["name"]):
        key = (unit_of(entry["name"]), entry["signature"], entry["clock"])
        groups.setdefault(key, []).append(entry)

    rows = []
    for (unit, _, clock), members in groups.items():
        rtl = collections.Counter(survey.get(member["name"], "") for member in members)
        rtl_name, rtl_count = rtl.most_common(1)[0]
        labels = collections.Counter(member["label"] for member in members)
        nets = sorted({net for member in members for net in member["support"]})
        group_loads = set().union(*(member["enable_loads"] for member in members))
        tree_count = 0
        tree_area = tree_share_area = 0.0
        for net in nets:
            driver = design.driver.get(net)
            driver_name = design.name(driver[0]) if driver else f"port:{net}"
            count, area, share = tree_share(by_input, by_driver, driver_name, net, group_loads, cells)
            tree_count += count
            tree_area += area
            tree_share_area += share
        sources = trace_sources(design, nets)
        rows.append({
            "unit": unit,
            "enable": labels.most_common(1)[0][0],
            "enable_nets": nets,
            "rtl_enable": rtl_name,
            "rtl_bits": rtl_count,
            "clock": clock,
            "registers": len(members),
            "hold_cells": sum(len(member["hold_cells"]) for member in members),
            "hold_area": round(sum(member["hold_area"] for member in members), 3),
            "tree_buffers": tree_count,
            "tree_area": round(tree_area, 3),
            "tree_share": round(tree_share_area, 3),
            "sources": sources,
            "members": [member["name"] for member in members],
        })
    rows.sort(key=lambda row: (-row["registers"], row["unit"], row["enable"]))

    summary = {
        "netlist": str(args.netlist),
        "registers": len(registers),
        "hold": len(found),
        "toggle_form": len(toggles),
        "plain": plain,
        "groups": len(rows),
        "hold_area": round(sum(row["hold_area"] for row in rows), 3),
        "tree_share": round(sum(row["tree_share"] for row in rows), 3),
        "toggle_examples": toggles[:10],
    }
    names = [design.name(number) for number, _, _, _ in registers]
    summary["named_enable_registers"] = sum(1 for name in names if "$_DFFE_" in name)
    hold_names = {entry["instance"] for entry in found}
    summary["named_enable_found"] = sum(1 for name in names if "$_DFFE_" in name and name in hold_names)
    summary["unnamed_found"] = sum(1 for name in hold_names if "$_DFFE_" not in name)
    return summary, rows


# gating rules

FEW_LEVELS = 5
SYNCHRONIZER = re.compile(r"(^|\.)\w*sync\w*\.|(^|\.)stage\d")
FRAME_BEAT = ("u_frame_ingest.head_", "u_frame_ingest.skid_", "u_map_dma_port.input_buffer.")
LANE_GATES = {f"g_lane[{lane}].u_lane_gate" for lane in range(4)}
GATES = LANE_GATES | {"u_ingest_gate", "u_spectrum_gate"}


def exclusion(row):
    kinds = row["sources"]["kinds"]
    if row["clock"] == "ring_clk":
        return "ring domain"
    if any(SYNCHRONIZER.search(member) for member in row["members"]):
        return "synchronizer"
    if any(member.startswith(FRAME_BEAT) for member in row["members"]):
        return "captures an input beat as it is accepted"
    if "port" in kinds:
        return "enable from a port"
    if "macro" in kinds:
        return "enable from an SRAM output"
    if "beyond limit" in kinds or "undriven" in kinds:
        return "enable source not traced"
    if row["sources"]["deepest"] > FEW_LEVELS:
        return f"enable {row['sources']['deepest']} levels deep"
    return ""


# activity

ACTIVITY_PROBES = {
    "clk": [f"g_lane[{lane}].u_warp_lane.advance" for lane in range(4)] + [
        "u_frame_ingest.frame_start", "u_tile_cache.stream_read[1]", "u_phase_correlator.read_pending_q[1]",
        "u_tile_sequencer.list_builder.start", "u_phase_correlator.u_pose.rotate_valid",
        "u_phase_correlator.u_pose.start_a", "u_phase_correlator.u_pose.start_b",
        "u_phase_correlator.u_pose.u_multiply_a.busy_q", "u_phase_correlator.u_pose.u_multiply_b.busy_q",
        "!u_map_dma_port.tile_req_tvalid"] + [f"u_tile_cache.lane_read[{4 + lane}]" for lane in range(4)] + [
        f"g_lane[{lane}].u_warp_lane.return_pending[{8 + slot}]" for lane in range(4) for slot in range(4)],
    "ring_clk": ["u_config_ring.load"],
}
ACTIVITY_LINE = re.compile(r"^ENABLE (\S+) (\d+) cycles (\d+) open (\d+) high (\d+) unknown (\d+)$")


def read_activity(log_path, status_path):
    if not log_path.is_file() or not status_path.is_file():
        raise InputError(f"no activity log {log_path} or status {status_path}")
    status = status_path.read_text().strip()
    if status != "0":
        raise InputError(f"the workload run ended with status {status}")
    lines = log_path.read_text(errors="replace").splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines):
        raise InputError(f"{log_path}: the workload run did not pass")
    found = {}
    for line in lines:
        if not line.startswith("ENABLE "):
            continue
        match = ACTIVITY_LINE.match(line.strip())
        if not match:
            raise InputError(f"{log_path}: unparsed line {line.strip()!r}")
        domain, index, cycles, opened, high, unknown = match.groups()
        names = ACTIVITY_PROBES.get(domain)
        if names is None or int(index) >= len(names):
            raise InputError(f"{log_path}: no probe {domain} {index}")
        if int(unknown):
            raise InputError(f"{log_path}: {names[int(index)]} was unknown in {unknown} open cycles")
        found[names[int(index)]] = {"domain": domain, "cycles": int(cycles), "open": int(opened), "high": int(high)}
    missing = [name for names in ACTIVITY_PROBES.values() for name in names if name not in found]
    if missing:
        raise InputError(f"{log_path}: no count for {', '.join(missing)}")
    if any(entry["cycles"] == 0 for entry in found.values()):
        raise InputError(f"{log_path}: a domain counted no cycles")
    return found


def activity_main(args):
    try:
        found = read_activity(args.log, args.status)
    except (InputError, OSError) as error:
        print(f"enable activity: {error}", file=sys.stderr)
        return 1
    print("| enable | clock | cycles | gate open | open, enable low | open, enable high |")
    for name, entry in found.items():
        cycles = entry["cycles"]
        print(f"| {name} | {entry['domain']} | {cycles} | {entry['open'] / cycles:.3f} | "
              f"{(entry['open'] - entry['high']) / cycles:.3f} | {entry['high'] / cycles:.3f} |")
    return 0


def print_table(summary, rows, limit):
    print(f"enable groups: {summary['registers']} registers, {summary['hold']} behind a hold multiplexer in "
          f"{summary['groups']} groups, {summary['toggle_form']} hold only in toggle form, {summary['plain']} without")
    print(f"enable groups: hold cells {summary['hold_area']:.1f} um2, enable trees' share {summary['tree_share']:.1f} um2")
    print(f"enable groups: {summary.get('qualifying_groups', 0)} groups qualify with "
          f"{summary.get('qualifying_registers', 0)} registers, hold cells {summary.get('qualifying_hold_area', 0):.1f} um2, "
          f"enable trees' share {summary.get('qualifying_tree_share', 0):.1f} um2")
    print("| registers | unit | enable | rtl enable | clock | hold cells um2 | tree share um2 | source | open low | open high | excluded |")
    for row in rows[:limit]:
        sources = row["sources"]
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(sources["kinds"].items()))
        activity = row.get("activity")
        low = high = ""
        if activity:
            low = f"{(activity['open'] - activity['high']) / activity['cycles']:.3f}"
            high = f"{activity['high'] / activity['cycles']:.3f}"
        print(f"| {row['registers']} | {row['unit']} | {row['enable']} | {row['rtl_enable']} | {row['clock']} | "
              f"{row['hold_area']:.1f} | {row['tree_share']:.1f} | {kinds}; levels {sources['shallowest']}-{sources['deepest']} | "
              f"{low} | {high} | {row.get('excluded', '')} |")


def groups_main(args):
    try:
        summary, rows = analyze(args)
        activity = read_activity(args.activity, args.activity_status) if args.activity else {}
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"enable groups: {error}", file=sys.stderr)
        return 1
    for row in rows:
        row["excluded"] = exclusion(row)
        probe = activity.get(row["rtl_enable"]) or activity.get(row["enable"])
        if probe:
            row["activity"] = {"cycles": probe["cycles"], "open": probe["open"], "high": probe["high"]}
    qualifying = [row for row in rows if row["registers"] >= args.smallest and not row["excluded"]]
    summary["qualifying_groups"] = len(qualifying)
    summary["qualifying_registers"] = sum(row["registers"] for row in qualifying)
    summary["qualifying_hold_area"] = round(sum(row["hold_area"] for row in qualifying), 3)
    summary["qualifying_tree_share"] = round(sum(row["tree_share"] for row in qualifying), 3)
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "groups.json").write_text(json.dumps({"summary": summary, "groups": rows}, indent=1))
    print_table(summary, rows, args.rows)
    if args.expect:
        holds, groups = (int(value) for value in args.expect.split(","))
        if (summary["hold"], summary["groups"]) != (holds, groups):
            print(f"enable groups: expected {holds} hold registers in {groups} groups, found "
                  f"{summary['hold']} in {summary['groups']}", file=sys.stderr)
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups", help="hold multiplexers of a netlist, grouped by unit and enable")
    groups.add_argument("netlist", type=Path)
    groups.add_argument("--liberty", type=Path, required=True)
    groups.add_argument("--buffers", type=Path, help="buffer list of the final layout, as buffer_nets.tcl writes it")
    groups.add_argument("--survey", type=Path, help="enable registers of the RTL, as opt_dff dumps them")
    groups.add_argument("--activity", type=Path, help="log of the workload run with enable_activity.sv bound in")
    groups.add_argument("--activity-status", type=Path)
    groups.add_argument("--out", type=Path, help="folder for groups.json")
    groups.add_argument("--rows", type=int, default=40)
    groups.add_argument("--smallest", type=int, default=16, help="fewest registers a group needs to be gated")
    groups.add_argument("--expect", help="hold registers and groups that must be found, as H,G")
    activity = commands.add_parser("activity", help="enable counts of the workload run")
    activity.add_argument("log", type=Path)
    activity.add_argument("status", type=Path)
    args = parser.parse_args()
    return groups_main(args) if args.command == "groups" else activity_main(args)


if __name__ == "__main__":
    sys.exit(main())
