import argparse
import re
import sys
from pathlib import Path

CHAINS = 17
CLOCK_OF_CHAIN = ["clk"] * 16 + ["ring_clk"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=#]")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)

    instances = {}
    aliases = {}
    ports = set()
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]

        if token in ("input", "output", "inout", "wire", "module", "endmodule"):
            statement_end = tokens.index(";", position) if token != "endmodule" else position
            if token in ("input", "output", "inout"):
                width = None
                for item in tokens[position + 1:statement_end]:
                    if item.startswith("["):
                        width = [int(bound) for bound in item[1:-1].split(":")]
                    elif item != ",":
                        if width:
                            high, low = max(width), min(width)
                            ports.update(f"{plain(item)}[{bit}]" for bit in range(low, high + 1))
                        else:
                            ports.add(plain(item))
            position = statement_end + 1
            continue

        if token == "assign":
            statement_end = tokens.index(";", position)
            body = tokens[position + 1:statement_end]
            if len(body) == 3 and body[1] == "=":
                aliases[plain(body[0])] = plain(body[2])
            else:
                raise NetlistError(f"assign not understood: {' '.join(body)}")
            position = statement_end + 1
            continue

        # instance: CELL NAME ( .PIN(NET), ... );
        cell = token
        name = plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise NetlistError(f"statement not understood near {cell} {name}")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"pin list of {name} not understood at '{tokens[position]}'")
            pin = tokens[position + 1]
            depth = 0
            position += 2
            start = position
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            connection = tokens[start + 1:position]
            if len(connection) == 1:
                pins[pin] = plain(connection[0])
            position += 1
        if tokens[position + 1] != ";":
            raise NetlistError(f"instance {name} is not closed by ';'")
        position += 2
        instances[name] = (cell, pins)

    return instances, aliases, ports


def is_scan_flop(cell, pins):
    return cell.startswith("sg13g2_sdf")


def is_latch(cell):
    return re.match(r"sg13g2_dl[hl]", cell) is not None and not cell.startswith("sg13g2_dlygate")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def build_drivers(instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return drivers


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def clock_root(net, instances, drivers, aliases, ports):
    for _ in range(200):
        net = resolve(net, aliases)
        if net in ports:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver]
        if "CLK" in pins and "GCLK" in pins:
            net = pins["CLK"]
        elif "A" in pins and (is_buffer(cell) or is_inverter(cell)):
            net = pins["A"]
        else:
            return None
    return None


def trace(netlist):
    instances, aliases, ports = read_netlist(netlist)
    drivers = build_drivers(instances, aliases)
    faults = []
    chains = []
    in_chain = set()

    for chain in range(CHAINS):
        out_port = f"scan_out[{chain}]"
        if out_port not in ports:
            raise NetlistError(f"the netlist has no port {out_port}")
        net = out_port
        flops = []
        latches = 0
        inverted = 0
        start = None
        visited = set()
        while True:
            net = resolve(net, aliases)
            if net.startswith("scan_in[") and net in ports:
                start = int(net[8:-1])
                break
            driver = drivers.get(net)
            if driver is None:
                faults.append(f"chain {chain}: net {net} has no driver")
                break
            if driver in visited:
                faults.append(f"chain {chain}: loop through {driver}")
                break
            visited.add(driver)
            cell, pins = instances[driver]
            if is_scan_flop(cell, pins):
                flops.append(driver)
                net = pins.get("SCD")
            elif is_buffer(cell):
                net = pins.get("A")
            elif is_inverter(cell):
                inverted ^= 1
                net = pins.get("A")
            elif is_latch(cell):
                latches += 1
                net = pins.get("D")
            else:
                faults.append(f"chain {chain}: {driver} ({cell}) drives the chain at net {net}")
                break
            if net is None:
                faults.append(f"chain {chain}: {driver} has an open scan input")
                break

        if not flops:
            faults.append(f"chain {chain}: no scan flops")
        if start is not None and start != chain:
            faults.append(f"chain {chain}: scan_out[{chain}] is reached from scan_in[{start}]")
        repeated = in_chain.intersection(flops)
        if repeated:
            faults.append(f"chain {chain}: {len(repeated)} flops also lie in another chain")
        in_chain.update(flops)

        clocks = {clock_root(instances[flop][1].get("CLK"), instances, drivers, aliases, ports) for flop in flops}
        if clocks != {CLOCK_OF_CHAIN[chain]}:
            faults.append(f"chain {chain}: clocked from {sorted(str(clock) for clock in clocks)}, "
                          f"expected {CLOCK_OF_CHAIN[chain]}")

        chains.append({"chain": chain, "length": len(flops), "latches": latches, "inverted": inverted,
                       "complete": start == chain, "clock": CLOCK_OF_CHAIN[chain]})

    scan_flops = [name for name, (cell, pins) in instances.items() if is_scan_flop(cell, pins)]
    outside = [name for name in scan_flops if name not in in_chain]
    if outside:
        faults.append(f"{len(outside)} scan flops lie in no chain, first {outside[0]}")
    if not scan_flops:
        faults.append("the netlist has no scan flops")

    return chains, faults, len(scan_flops), len(instances)


def command_chains(arguments):
    chains, faults, scan_flops, cells = trace(arguments.netlist)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = [f"netlist {arguments.netlist}", f"cells {cells}", f"scan flops {scan_flops}"]
    lines += [f"chain {c['chain']} clock {c['clock']} length {c['length']} latches {c['latches']} "
              f"inverted {c['inverted']} complete {int(c['complete'])}" for c in chains]
    lines += [f"fault {fault}" for fault in faults]
    (out / "scan_chains.txt").write_text("\n".join(lines) + "\n")

    # the bench still runs after a fault, so that a broken chain is also seen in simulation
    plusargs = [f"+length{c['chain']}={c['length']}" for c in chains]
    plusargs += [f"+inverted{c['chain']}={c['inverted']}" for c in chains]
    (out / "scan_chains.f").write_text("\n".join(plusargs) + "\n")

    print("\n".join(lines))
    return 0


def command_check(arguments):
    chains_text = Path(arguments.chains).read_text().splitlines()
    faults = [line for line in chains_text if line.startswith("fault ")]
    lengths = {}
    for line in chains_text:
        match = re.match(r"chain (\d+) clock \S+ length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if len(lengths) != CHAINS:
        faults.append(f"fault the chain list has {len(lengths)} chains, not {CHAINS}")

    log = Path(arguments.log)
    if not log.exists():
        print(f"scan shift: no simulation log {log}")
        return 1
    results = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"SCAN chain (\d+) length (\d+) shifted (\d+) compared (\d+) mismatches (\d+)"
                         r"(?: first (\d+))?$", line.strip())
        if match:
            results[int(match.group(1))] = [int(field) if field else None for field in match.groups()[1:]]
        elif line.startswith("SCAN"):
            faults.append(f"fault unparsed line: {line}")

    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'shifted':>7} {'compared':>8} {'mismatches':>10}  result")
    passed = 0
    for chain in range(CHAINS):
        if chain not in results:
            print(f"{chain:>5} {CLOCK_OF_CHAIN[chain]:>8} {lengths.get(chain, '-'):>6} {'':>7} {'':>8} {'':>10}  no result")
            faults.append(f"fault chain {chain} has no result in the log")
            continue
        length, shifted, compared, mismatches, first = results[chain]
        good = mismatches == 0 and compared > length and length == lengths.get(chain)
        passed += good
        verdict = "pass" if good else f"FAIL (first mismatch at shift {first})" if mismatches else "FAIL"
        print(f"{chain:>5} {CLOCK_OF_CHAIN[chain]:>8} {length:>6} {shifted:>7} {compared:>8} {mismatches:>10}  {verdict}")

    for fault in faults:
        print(fault)
    failed = CHAINS - passed
    print(f"scan shift: {passed} passed, {failed} failed")
    return 0 if failed == 0 and not faults else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("out")
    check = commands.add_parser("check")
    check.add_argument("chains")
    check.add_argument("log")
    arguments = parser.parse_args()
    try:
        return command_chains(arguments) if arguments.command == "chains" else command_check(arguments)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
