#!/usr/bin/env python3
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")


def net_name(text):
    return text.strip().lstrip("\\")


def read_directions(paths):
    outputs = {}
    module = None
    for path in paths:
        for line in open(path):
            words = re.sub(r"[(),;]", " ", line).split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1]
                outputs[module] = set()
            elif words[0] == "output" and module:
                outputs[module].add(words[-1])
    return outputs


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    drivers = {}
    ports = {}
    for statement in text.split(";"):
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = int(high) - int(low) + 1 if high else 1
            ports[name] = (direction, width)
            continue
        assignment = ASSIGN.match(statement)
        if assignment:
            drivers[net_name(assignment.group(1))] = ("assign", net_name(assignment.group(2)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output"):
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[net_name(name)] = (cell, pins)
    return instances, drivers, ports


def bind_drivers(instances, drivers, outputs):
    for name, (cell, pins) in instances.items():
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                drivers[pins[pin]] = ("cell", name)


# walk back from scan_out[i] through buffers, inverters and lockup latches to scan_in[i]
def trace(chain, instances, drivers):
    net = f"scan_out[{chain}]"
    registers = []
    lockups = 0
    inverted = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            return registers, lockups, inverted, f"loop at net {net}"
        seen.add(net)
        if net.startswith("scan_in["):
            return registers, lockups, inverted, f"reaches {net}"
        if net not in drivers:
            return registers, lockups, inverted, f"net {net} has no driver"
        kind, source = drivers[net]
        if kind == "assign":
            net = source
            continue
        cell, pins = instances[source]
        if "SCD" in pins:
            registers.append(source)
            net = pins["SCD"]
        elif cell.startswith("sg13g2_dllrq"):
            lockups += 1
            net = pins.get("D", "")
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins.get("A", "")
        elif cell.startswith("sg13g2_inv"):
            inverted ^= 1
            net = pins.get("A", "")
        else:
            return registers, lockups, inverted, f"{cell} {source} in the path"
    return registers, lockups, inverted, ""


def main():
    instances, drivers, ports = read_netlist(sys.argv[1])
    bind_drivers(instances, drivers, read_directions(sys.argv[2:]))
    chains = ports.get("scan_out", ("output", 0))[1]
    chained = set()
    for chain in range(chains):
        registers, lockups, inverted, fault = trace(chain, instances, drivers)
        chained.update(registers)
        if fault:
            print(f"chain {chain} broken after {len(registers)} registers: {fault}")
        else:
            print(f"chain {chain} length {len(registers)} lockups {lockups} inverted {inverted}")
    scan_cells = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    unchained = sorted(scan_cells - chained)
    print(f"chains {chains} scan cells {len(scan_cells)} unchained {len(unchained)} {' '.join(unchained[:5])}")


main()
