#!/usr/bin/env python3
"""Hand-off views agreement check"""

import argparse
import re
import sys

# Layers of the pin edges, as flow/scripts/place_pins.tcl places them.
EDGE_LAYERS = {"south": "M5", "west": "M4", "north": "M5"}

BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def ports_by_bit(buses):
    """Expand {name: (direction, msb, lsb)} into {bit: direction}."""
    bits = {}
    for name, (direction, msb, lsb) in buses.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^module\s+talsi_rcu\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module talsi_rcu")
    buses = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            buses[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    listed = {name.strip() for name in module.group(1).split(",")}
    if listed != set(buses):
        raise ValueError(f"{path}: port list and declarations differ: {sorted(listed ^ set(buses))}")
    return ports_by_bit(buses)


def read_lef(path):
    with open(path) as lef:
        text = lef.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise ValueError(f"{path}: no PIN")
    bits = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    return bits, supplies, (float(size.group(1)), float(size.group(2))), pins


def liberty_groups(text):
    """Yield (path of group headers, attribute, value) for every simple attribute."""
    stack = []
    for line in text.splitlines():
        line = line.strip()
        header = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", line)
        if header:
            stack.append(header.groups())
        elif line == "}":
            stack.pop()
        else:
            attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$", line)
            if attribute:
                yield tuple(stack), attribute.group(1), attribute.group(2)


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    types = {}
    buses = {}
    pins = {}
    supplies = set()
    for stack, attribute, value in liberty_groups(text):
        kind, name = stack[-1] if stack else ("", "")
        if kind == "type" and attribute in ("bit_from", "bit_to"):
            types.setdefault(name, {})[attribute] = int(value)
        elif kind == "bus" and attribute == "bus_type":
            buses.setdefault(name, {})["type"] = value
        elif kind == "bus" and attribute == "direction":
            buses.setdefault(name, {})["direction"] = value
        elif kind == "pin" and attribute == "direction":
            pins[name] = value
        elif kind == "pg_pin" and attribute == "pg_type":
            supplies.add(name)
    if not pins:
        raise ValueError(f"{path}: no pin")
    bits = {name: direction for name, direction in pins.items() if not BUS_BIT.match(name)}
    for name, bus in buses.items():
        bus_type = types.get(bus.get("type"))
        if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
            raise ValueError(f"{path}: bus {name} has no complete type")
        bits.update(ports_by_bit({name: (bus["direction"], bus_type["bit_from"], bus_type["bit_to"])}))
    stray = {name for name in pins if BUS_BIT.match(name) and name not in bits}
    if stray:
        raise ValueError(f"{path}: bus bits outside their bus range: {sorted(stray)}")
    return bits, supplies


def read_sdc(path, netlist_bits):
    """Port bits by direction, as the clocks and port delays of a constraint file name them."""
    with open(path) as sdc:
        text = sdc.read()
    bits = {}
    problems = []
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        if command not in ("create_clock", "set_input_delay", "set_output_delay"):
            continue
        direction = "output" if command == "set_output_delay" else "input"
        for query in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
            for pattern in query.strip("{}").split():
                expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                matched = [bit for bit in netlist_bits if expression.match(bit)]
                if not matched:
                    problems.append(f"{path}: {pattern} matches no port")
                for bit in matched:
                    if bits.get(bit, direction) != direction:
                        problems.append(f"{path}: {bit} is given as input and output")
                    bits[bit] = direction
    if not bits:
        raise ValueError(f"{path}: no clock or port delay")
    return bits, problems


def compare(name, bits, reference, failures):
    missing = sorted(set(reference) - set(bits))
    extra = sorted(set(bits) - set(reference))
    turned = sorted(bit for bit in set(bits) & set(reference) if bits[bit] != reference[bit])
    for label, names in (("lacks", missing), ("has extra", extra), ("has other directions at", turned)):
        if names:
            shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            failures.append(f"{name} {label} {shown}")
    print(f"check views: {name}: {len(bits)} port bits, "
          f"{len(missing)} missing, {len(extra)} extra, {len(turned)} other direction")


def read_pin_list(path):
    edges = []
    with open(path) as pin_list:
        for line in pin_list:
            if re.match(r"^\s*(#|$)", line):
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in EDGE_LAYERS:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            edges.append(tuple(words))
    return edges


def check_pin_places(pin_list, lef_pins, size, failures):
    _, height = size
    positions = {}
    for edge, name in pin_list:
        pin = lef_pins.get(name)
        if not pin or not pin["shapes"]:
            failures.append(f"LEF pin {name} is missing or has no shape")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        on_edge = {"south": y1 == 0, "north": abs(y2 - height) < 1e-6, "west": x1 == 0}[edge]
        if not on_edge or layer != EDGE_LAYERS[edge] or len(pin["shapes"]) != 1:
            failures.append(f"LEF pin {name} is at ({x1}, {y1}) on {layer}, "
                            f"not one shape on the {edge} edge on {EDGE_LAYERS[edge]}")
        positions.setdefault(edge, []).append((name, x1 if edge in ("south", "north") else y1))
    for edge, pins in positions.items():
        for (before, at_before), (after, at_after) in zip(pins, pins[1:]):
            if at_after <= at_before:
                failures.append(f"LEF pins {before} and {after} are out of the pin list's order on the {edge} edge")
    print(f"check views: pin list: {len(pin_list)} pins on "
          + ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(positions.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        netlist = read_netlist(arguments.netlist)
        print(f"check views: netlist {arguments.netlist}: {len(netlist)} port bits")
        lef_bits, lef_supplies, size, lef_pins = read_lef(arguments.lef)
        compare(f"LEF {arguments.lef}", lef_bits, netlist, failures)
        if not lef_supplies:
            failures.append(f"LEF {arguments.lef} has no supply pin")
        for path in arguments.liberty:
            bits, supplies = read_liberty(path)
            compare(f"Liberty {path}", bits, netlist, failures)
            if supplies != lef_supplies:
                failures.append(f"Liberty {path} has supply pins {sorted(supplies)}, the LEF {sorted(lef_supplies)}")
        for path in arguments.sdc:
            bits, problems = read_sdc(path, netlist)
            failures.extend(problems)
            compare(f"SDC {path}", bits, netlist, failures)
        pin_list = read_pin_list(arguments.pins)
        compare(f"pin list {arguments.pins}", {name: netlist.get(name) for _, name in pin_list}, netlist, failures)
        check_pin_places(pin_list, lef_pins, size, failures)
    except (OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"check views: FAIL, {failure}")
    if failures:
        print(f"check views: FAIL, {len(failures)} disagreements")
        return 1
    print("check views: PASS, the views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
