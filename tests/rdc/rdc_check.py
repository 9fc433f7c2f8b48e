#!/usr/bin/env python3
"""Reset-domain crossing check on the block's RTL as Yosys reads it (word-level JSON, flattened).

A register with an asynchronous reset changes between clock edges when its reset is asserted. This check
finds every register whose data, enable or synchronous-reset input depends, through logic alone, on a
register of another reset domain, and fails unless the register that takes it is a synchronizer first stage.

- The reset domain of a register with an asynchronous reset is the set of input ports that its reset reaches
  back to, through logic and through the asynchronous resets of the registers on the way (the core's reset
  synchronizer output belongs to rst_n).
- Registers without a reset are judged only where the rules name them, with the domain that they belong
  to: they keep their state across a reset of another domain, so a reset of that domain must not reach them.
  The others hold data that a reset of their own domain abandons, and are counted as not judged.
- A clock gate's enable and test-enable pins are judged with the domains of the registers that it clocks.
- Each cell's output bits are taken to depend on all of its input bits, so the check may report a crossing
  that the bit-level logic does not have, never the reverse.

Anything that the check cannot read (an unknown register type, a rule that matches nothing, a missing
section) fails it.
"""

import argparse
import collections
import fnmatch
import json
import sys
import tomllib

# register cells of Yosys's internal library after proc, opt and memory: (asynchronous reset port, inputs judged)
REGISTERS = {
    "$dff": (None, ["D"]),
    "$dffe": (None, ["D", "EN"]),
    "$sdff": (None, ["D", "SRST"]),
    "$sdffe": (None, ["D", "SRST", "EN"]),
    "$sdffce": (None, ["D", "SRST", "EN"]),
    "$adff": ("ARST", ["D"]),
    "$adffe": ("ARST", ["D", "EN"]),
}
CLOCK_GATE = "sg13g2_slgcp_1"
GATE_INPUTS = ["GATE", "SCE"]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
UNSUPPORTED = {"$dlatch", "$adlatch", "$sr", "$dffsr", "$dffsre", "$aldff", "$aldffe", "$mem", "$mem_v2",
               "$memrd", "$memwr", "$memrd_v2", "$memwr_v2", "$meminit", "$meminit_v2"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the flattened block")
    parser.add_argument("rules", help="TOML: top, judged registers without reset, synchronizer first stages")
    args = parser.parse_args()

    with open(args.rules, "rb") as file:
        rules = tomllib.load(file)
    for key in ("top", "prefix", "retained", "first_stage"):
        if key not in rules:
            fail(f"rules: no '{key}'")
    with open(args.netlist) as file:
        netlist = json.load(file)
    if rules["top"] not in netlist.get("modules", {}):
        fail(f"netlist: no module {rules['top']}")
    top = netlist["modules"][rules["top"]]
    prefix = rules["prefix"]

    # names of bits and of whole nets, visible names first, then the deepest in the hierarchy, then the shortest
    def preference(item):
        return (item[1].get("hide_name", 0), -item[0].count("."), len(item[0]), item[0])

    bit_name = {}
    net_name = {}
    for name, net in sorted(top["netnames"].items(), key=preference):
        net_name.setdefault(tuple(net["bits"]), name)
        for bit in net["bits"]:
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name

    ports = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    ports[bit] = name

    # drivers of every bit: a register, a box output or the inputs of a logic cell
    driver_register = {}
    logic_inputs = {}
    registers = {}
    gates = {}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in UNSUPPORTED:
            fail(f"cell {cell_name}: type {kind} is not read by this check")
        if kind in REGISTERS:
            q = [bit for bit in connections["Q"] if isinstance(bit, int)]
            # the front end names a register's cell after the variable that it drives
            if cell_name.startswith("$driver$"):
                name = cell_name[len("$driver$"):]
            else:
                name = net_name.get(tuple(connections["Q"])) or (bit_name.get(q[0], cell_name) if q else cell_name)
            if name.startswith(prefix):
                name = name[len(prefix):]
            registers[cell_name] = {"kind": kind, "name": name, "cell": cell}
            for bit in q:
                driver_register[bit] = cell_name
            continue
        if kind == CLOCK_GATE:
            gates[cell_name] = cell
            for bit in connections["GCLK"]:
                if isinstance(bit, int):
                    driver_register[bit] = ("gate", cell_name)
            continue
        if kind == MACRO:
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            driver_register[bit] = ("macro", cell_name)
            continue
        if not kind.startswith("$"):
            fail(f"cell {cell_name}: unknown box {kind}")
        if not directions:
            fail(f"cell {cell_name}: no port directions")
        inputs = [bit for port, bits in connections.items() if directions[port] == "input"
                  for bit in bits if isinstance(bit, int)]
        for port, bits in connections.items():
            if directions[port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        logic_inputs.setdefault(bit, []).extend(inputs)

    # the registers and ports that a set of bits depends on through logic alone
    cone_cache = {}

    def cone(bits):
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in cone_cache:
                found |= cone_cache[bit]
                continue
            if bit in driver_register:
                found.add(driver_register[bit])
            elif bit in ports:
                found.add(("port", ports[bit]))
            elif bit in logic_inputs:
                stack.extend(logic_inputs[bit])
            # an undriven bit is a constant or an unconnected net, and depends on nothing
        return found

    # reset domain of each register: the input ports behind its asynchronous reset
    domain_cache = {}

    def domain(cell_name, depth=0):
        if cell_name in domain_cache:
            return domain_cache[cell_name]
        if depth > 50:
            fail(f"register {registers[cell_name]['name']}: its reset loops")
        register = registers[cell_name]
        reset_port = REGISTERS[register["kind"]][0]
        if reset_port is None:
            result = None
        else:
            roots = set()
            for source in cone(register["cell"]["connections"][reset_port]):
                if isinstance(source, tuple) and source[0] == "port":
                    roots.add(source[1])
                elif isinstance(source, tuple):
                    fail(f"register {register['name']}: its reset comes from a {source[0]}")
                else:
                    behind = domain(source, depth + 1)
                    roots |= behind if behind else {"sync:" + registers[source]["name"]}
            result = frozenset(roots)
        domain_cache[cell_name] = result
        return result

    def matches(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    used = collections.Counter()

    def rule_domain(name):
        for rule in rules["retained"]:
            if matches(name, rule["names"]):
                used["retained:" + rule["names"][0]] += 1
                return frozenset(rule["domain"])
        return None

    def first_stage(name):
        for rule in rules["first_stage"]:
            if matches(name, rule["names"]):
                used["first_stage:" + rule["names"][0]] += 1
                return True
        return False

    # the registers each clock gate clocks, through further gates
    clocked_by = collections.defaultdict(list)
    for cell_name, register in registers.items():
        for bit in register["cell"]["connections"].get("CLK", []):
            owner = driver_register.get(bit)
            if isinstance(owner, tuple) and owner[0] == "gate":
                clocked_by[owner[1]].append(("register", cell_name))
    for cell_name, cell in gates.items():
        for bit in cell["connections"]["CLK"]:
            owner = driver_register.get(bit)
            if isinstance(owner, tuple) and owner[0] == "gate":
                clocked_by[owner[1]].append(("gate", cell_name))

    def gate_domains(cell_name, seen=()):
        result = set()
        for kind, name in clocked_by[cell_name]:
            if kind == "register":
                register_domain = domain(name)
                if register_domain is None:
                    register_domain = rule_domain(registers[name]["name"])
                if register_domain is not None:
                    result.add(register_domain)
            elif name not in seen:
                result |= gate_domains(name, seen + (cell_name,))
        return result

    crossings = []
    judged = 0
    unjudged = 0
    allowed = 0

    def judge(sink_name, sink_domains, bits):
        nonlocal allowed
        found = []
        for source in cone(bits):
            if isinstance(source, tuple):
                continue
            source_domain = domain(source)
            if source_domain is None or source_domain in sink_domains:
                continue
            found.append((registers[source]["name"], source_domain))
        if found and first_stage(sink_name):
            allowed += 1
            return
        for source_name, source_domain in sorted(set(found)):
            crossings.append((sink_name, "/".join(sorted(set().union(*sink_domains))) or "-", source_name,
                              "/".join(sorted(source_domain))))

    for cell_name, register in registers.items():
        name = register["name"]
        register_domain = domain(cell_name)
        if register_domain is None:
            register_domain = rule_domain(name)
            if register_domain is None:
                unjudged += 1
                continue
        judged += 1
        connections = register["cell"]["connections"]
        judge(name, {register_domain}, [bit for port in REGISTERS[register["kind"]][1] for bit in connections[port]])

    gates_judged = 0
    for cell_name, cell in gates.items():
        sink_domains = gate_domains(cell_name)
        if not sink_domains:
            continue
        gates_judged += 1
        name = bit_name.get(cell["connections"]["GCLK"][0], cell_name)
        if name.startswith(prefix):
            name = name[len(prefix):]
        judge(f"clock gate {name}", sink_domains, [bit for port in GATE_INPUTS for bit in cell["connections"][port]])

    for kind in ("retained", "first_stage"):
        for rule in rules[kind]:
            if not used[f"{kind}:{rule['names'][0]}"] and not rule.get("optional", False):
                fail(f"rules: {kind} {rule['names']} matches no register that the check judged")

    domains = collections.Counter()
    for cell_name in registers:
        register_domain = domain(cell_name)
        domains["/".join(sorted(register_domain)) if register_domain else "none"] += 1
    print("register cells by reset domain: " + ", ".join(f"{key} {value}" for key, value in sorted(domains.items())))
    print(f"judged {judged} register cells and {gates_judged} clock gates; {unjudged} register cells without "
          f"reset not named by the rules are not judged; {allowed} first stages take another domain")
    for sink, sink_domain, source, source_domain in crossings:
        print(f"crossing: {sink} ({sink_domain}) takes {source} ({source_domain})")
    if crossings:
        fail(f"{len(crossings)} reset-domain crossings without a synchronizer")
    print("PASS no reset-domain crossing without a synchronizer")


if __name__ == "__main__":
    main()
