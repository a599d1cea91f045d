#!/usr/bin/env python3
# Functional ECO patch builder

import argparse
import concurrent.futures
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 2048
SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK"}


def log(message):
    print("build_patch: " + message, flush=True)


def fail(message):
    print("build_patch: FAIL " + message, flush=True)
    sys.exit(1)


# read the cells' functions from Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            pins = {}
            headers = list(re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
                pin_body = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential or "clock_gating" in body, "pins": pins}
    return cells


# turn a Liberty function into Python

def function_tokens(function):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|\S", function)


def function_python(function):
    # precedence: ! and ' highest, then * and &, then ^, then + and |
    tokens = function_tokens(function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(function)
            result = "(%s)" % inner
        elif token in ("0", "1"):
            result = "MASK" if token == "1" else "0"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join("(%s)" % term for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join("(%s)" % term for term in terms)

    expression = disjunction()
    if position[0] != len(tokens):
        raise ValueError(function)
    return expression


# read a netlist written by Yosys as JSON

class Netlist:
    def __init__(self, path, cells, top):
        with open(path) as stream:
            data = json.load(stream)
        module = data["modules"][top]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_bit = {}
        self.port_direction = {}
        self.names = {}
        self.library = cells
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 and not port.get("offset") else "%s[%d]" % (name, index + port.get("offset", 0))
                self.port_direction[label] = port["direction"]
                if isinstance(bit, int):
                    self.port_bit[label] = bit
                    if port["direction"] == "input":
                        self.driver[bit] = ("port", label)
                    else:
                        self.loads[bit].append(("port", label))
        for name, net in module["netnames"].items():
            public = not net.get("hide_name") and not name.startswith("$")
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or (public and self.names[bit][0] == "$")):
                    self.names[bit] = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + net.get("offset", 0))
        for name, cell in module["cells"].items():
            name = name.lstrip("\\")
            kind = cell["type"].lstrip("\\")
            connections = {}
            directions = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                    connections[label] = bit
                    directions[label] = cell.get("port_directions", {}).get(pin)
            self.cells[name] = {"type": kind, "pins": connections, "directions": directions}
            for pin, bit in connections.items():
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    self.driver[bit] = ("cell", name, pin)
                else:
                    self.loads[bit].append(("cell", name, pin))

    def is_combinational(self, name):
        cell = self.cells[name]
        entry = self.library.get(cell["type"])
        return entry is not None and not entry["sequential"]

    def is_register(self, name):
        entry = self.library.get(self.cells[name]["type"])
        return entry is not None and entry["sequential"] and any(pin in ("D", "ENA") for pin in entry["pins"])


# random simulation from shared free variables, with the counterexamples
# that ABC has returned so far as extra patterns

def register_key(name):
    # the routed netlist separates kept hierarchy by '/', Yosys's flatten by '.'
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name).replace("/", ".")


class Simulation:
    def __init__(self, netlist, patterns):
        self.netlist = netlist
        self.patterns = patterns
        self.width = WIDTH + len(patterns)
        self.mask = (1 << self.width) - 1
        self.value = {}
        self.key = {}
        self.compiled = {}

    def free_value(self, key):
        generator = random.Random(repr(key))
        value = generator.getrandbits(WIDTH)
        for index, pattern in enumerate(self.patterns):
            bit = pattern.get(key)
            if bit is None:
                bit = generator.getrandbits(1)
            value |= bit << (WIDTH + index)
        return value

    def free_key(self, bit):
        source = self.netlist.driver.get(bit)
        if source is None:
            return ("undriven", bit)
        if source[0] == "port":
            return ("port", source[1])
        _, name, pin = source
        cell = self.netlist.cells[name]
        entry = self.netlist.library.get(cell["type"])
        if entry is not None and entry["sequential"] and pin in ("Q", "QN"):
            return ("state", register_key(name), pin)
        return ("output", name.replace("/", "."), pin)

    def evaluate(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return self.mask
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None or source[0] == "port" or not self.netlist.is_combinational(source[1]):
                key = self.free_key(current)
                if key[0] == "state":
                    state = self.free_value(key[:2])
                    self.value[current] = state if key[2] == "Q" else self.mask ^ state
                else:
                    self.value[current] = self.free_value(key)
                self.key[current] = key
                stack.pop()
                continue
            _, name, pin = source
            cell = self.netlist.cells[name]
            inputs = [bit_in for pin_in, bit_in in cell["pins"].items() if cell["directions"].get(pin_in) == "input"]
            pending = [bit_in for bit_in in inputs if isinstance(bit_in, int) and bit_in not in self.value]
            if pending:
                stack.extend(pending)
                continue
            function = self.netlist.library[cell["type"]]["pins"][pin][1]
            if function is None:
                fail("cell %s (%s) has no function on %s" % (name, cell["type"], pin))
            code = self.compiled.get(function)
            if code is None:
                code = compile(function_python(function), function, "eval")
                self.compiled[function] = code
            values = {}
            for pin_in, bit_in in cell["pins"].items():
                if cell["directions"].get(pin_in) == "input":
                    values[pin_in] = self.value[bit_in] if isinstance(bit_in, int) else self.evaluate(bit_in)
            self.value[current] = eval(code, {"MASK": self.mask}, {"v": values})
            stack.pop()
        return self.value[bit]


# write cones down to free variables as BLIF, for ABC's equivalence check

TRUTH_TABLES = {}


def truth_rows(function, pins):
    key = (function, tuple(pins))
    if key not in TRUTH_TABLES:
        rows = 1 << len(pins)
        mask = (1 << rows) - 1
        values = {}
        for index, pin in enumerate(pins):
            values[pin] = sum(1 << row for row in range(rows) if (row >> index) & 1)
        table = eval(function_python(function), {"MASK": mask}, {"v": values})
        TRUTH_TABLES[key] = [("".join(str((row >> index) & 1) for index in range(len(pins))) + " 1").strip()
                             for row in range(rows) if (table >> row) & 1]
    return TRUTH_TABLES[key]


def cone_blif(netlist, simulation, model, outputs, free_names):
    seen = set()
    body = []
    stack = list(outputs.values())
    while stack:
        bit = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        simulation.evaluate(bit)
        if bit in simulation.key:
            key = simulation.key[bit]
            if key[0] == "state":
                body.append(".names %s n%d\n%s 1" % (free_names[key[:2]], bit, "1" if key[2] == "Q" else "0"))
            else:
                body.append(".names %s n%d\n1 1" % (free_names[key], bit))
            continue
        _, name, pin = netlist.driver[bit]
        cell = netlist.cells[name]
        function = netlist.library[cell["type"]]["pins"][pin][1]
        pins = [pin_in for pin_in in sorted(cell["pins"]) if cell["directions"].get(pin_in) == "input"]
        signals = []
        for pin_in in pins:
            bit_in = cell["pins"][pin_in]
            if isinstance(bit_in, int):
                signals.append("n%d" % bit_in)
                stack.append(bit_in)
            else:
                signals.append("const1" if bit_in == "1" else "const0")
        rows = truth_rows(function, pins)
        body.append(".names %s n%d%s" % (" ".join(signals), bit, "".join("\n" + row for row in rows)))
    lines = [".model %s" % model, ".inputs %s" % " ".join(sorted(free_names.values())),
             ".outputs %s" % " ".join(sorted(outputs)), ".names const0", ".names const1\n1"]
    lines.extend(body)
    for name, bit in sorted(outputs.items()):
        if isinstance(bit, int):
            lines.append(".names n%d %s\n1 1" % (bit, name))
        else:
            lines.append(".names %s%s" % (name, "\n1" if bit == "1" else ""))
    lines.append(".end")
    return "\n".join(lines) + "\n"


def free_variables(netlist, simulation, bits):
    found = set()
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        simulation.evaluate(bit)
        if bit in simulation.key:
            key = simulation.key[bit]
            found.add(key[:2] if key[0] == "state" else key)
            continue
        _, name, _ = netlist.driver[bit]
        cell = netlist.cells[name]
        stack.extend(bit_in for pin_in, bit_in in cell["pins"].items() if cell["directions"].get(pin_in) == "input")
    return found


# Prove pairs of nets equal with ABC's cec. Returns None when they are
# equal, "undecided", or else the counterexample as values of the free
# variables.
def abc_counterexample(old, old_simulation, new, new_simulation, pairs, folder, label, seconds=900):
    return abc_run(*abc_write(old, old_simulation, new, new_simulation, pairs, folder, label), seconds)


def abc_write(old, old_simulation, new, new_simulation, pairs, folder, label):
    os.makedirs(folder, exist_ok=True)
    free = set()
    old_outputs = {}
    new_outputs = {}
    for index, (new_bit, old_bit, inverted) in enumerate(pairs):
        old_outputs["o%d" % index] = old_bit
        new_outputs["o%d" % index] = new_bit
    free |= free_variables(old, old_simulation, list(old_outputs.values()))
    free |= free_variables(new, new_simulation, list(new_outputs.values()))
    free_names = {key: "f%d" % index for index, key in enumerate(sorted(free, key=repr))}
    old_text = cone_blif(old, old_simulation, "old_cone", old_outputs, free_names)
    new_text = cone_blif(new, new_simulation, "new_cone", new_outputs, free_names)

    # compare a complemented pair through an inverter on the old side
    for index, (_, old_bit, inverted) in enumerate(pairs):
        if inverted:
            old_text = old_text.replace(".names n%d o%d\n1 1\n" % (old_bit, index),
                                        ".names n%d o%d\n0 1\n" % (old_bit, index))
    old_path = os.path.join(folder, label + "_old.blif")
    new_path = os.path.join(folder, label + "_new.blif")
    with open(old_path, "w") as stream:
        stream.write(old_text)
    with open(new_path, "w") as stream:
        stream.write(new_text)
    return old_path, new_path, free_names, os.path.join(folder, label + ".log")


# ABC's SAT sweeping stalls on parity trees built in another order, such
# as the SEC-DED syndromes, whose BDDs are small. Each cone is first
# collapsed into the BDD of its miter for a short time, and goes to cec
# when the BDD does not finish.
def abc_bdd(old_path, new_path, log_path, seconds):
    miter_path = log_path[:-4] + "_miter.blif"
    try:
        result = subprocess.run(["yosys-abc", "-c", "miter %s %s; collapse; write_blif %s" % (old_path, new_path, miter_path)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "undecided"
    with open(log_path, "a") as stream:
        stream.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(miter_path):
        return "undecided"
    with open(miter_path) as stream:
        text = stream.read()
    # ABC writes a constant 0 as a table with no on-set row, or with " 0"
    table = re.search(r"^\.names\s+([^\n]*)\n((?:[^.\n][^\n]*\n)*)", text, re.M)
    if table is None:
        return "undecided"
    if len(table.group(1).split()) == 1 and table.group(2).strip() in ("", "0"):
        with open(log_path, "a") as stream:
            stream.write("BDD of the miter is constant 0: equivalent\n")
        return None
    with open(log_path, "a") as stream:
        stream.write("BDD of the miter is not constant 0: not equivalent\n")
    return "unequal"


def abc_run(old_path, new_path, free_names, log_path, seconds):
    with open(log_path, "w") as stream:
        stream.write("")
    bdd = abc_bdd(old_path, new_path, log_path, 20)
    if bdd is None:
        return None
    try:
        result = subprocess.run(["yosys-abc", "-c", "cec -T %d %s %s" % (seconds, old_path, new_path)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=seconds + 60)
    except subprocess.TimeoutExpired:
        with open(log_path, "a") as stream:
            stream.write("cec did not end within %d s\n" % (seconds + 60))
        return bdd
    lines = [line for line in result.stdout.splitlines() if not line.startswith("INPUT:") and not line.startswith("OUTPUT:")]
    with open(log_path, "a") as stream:
        stream.write("\n".join(lines) + "\n")
    if result.returncode == 0 and "Networks are equivalent" in result.stdout:
        return None
    # the INPUT line gives the whole counterexample, the pattern line only a part
    whole = re.search(r"^INPUT: (.*)$", result.stdout, re.M)
    if "NOT EQUIVALENT" not in result.stdout or whole is None:
        return bdd
    names = {name: key for key, name in free_names.items()}
    pattern = {}
    for name, value in re.findall(r"\b(f\d+) = 1'h([01])", whole.group(1)):
        pattern[names[name]] = int(value)
    essential = {}
    part = re.search(r"Input pattern:\s*(.*)", result.stdout)
    for assignment in (part.group(1).split() if part else []):
        name, value = assignment.split("=")
        essential[names[name]] = int(value)
    if not pattern:
        return "undecided"

    # The whole counterexample, and copies that keep only the inputs that
    # decide its output and draw the rest at random, so that one
    # counterexample shows every register that differs under that condition.
    return [pattern] + [essential] * 63


# Write the patch between its cut points as BLIF: inputs are the routed
# nets that it reads (o<bit>), outputs the changed register inputs (t<index>).
def patch_blif(new, patch_cells, cuts, targets, path):
    lines = [".model patch"]
    inputs = sorted({"o%d" % old_bit for old_bit, _ in cuts.values()})
    lines.append(".inputs " + " ".join(inputs))
    lines.append(".outputs " + " ".join("t%d" % index for index in range(len(targets))))
    lines += [".names const0", ".names const1\n1"]

    def signal(bit):
        if bit in ("0", "1"):
            return "const" + bit
        return "n%d" % bit

    for new_bit, (old_bit, inverted) in sorted(cuts.items()):
        lines.append(".names o%d n%d\n%s 1" % (old_bit, new_bit, "0" if inverted else "1"))
    for name in patch_cells:
        cell = new.cells[name]
        pins = [pin for pin in sorted(cell["pins"]) if cell["directions"].get(pin) == "input"]
        for pin, bit in cell["pins"].items():
            if cell["directions"].get(pin) != "output":
                continue
            function = new.library[cell["type"]]["pins"][pin][1]
            rows = truth_rows(function, pins)
            lines.append(".names %s n%d%s" % (" ".join(signal(cell["pins"][pin_in]) for pin_in in pins), bit,
                                               "".join("\n" + row for row in rows)))
    for index, (_, _, new_bit) in enumerate(targets):
        lines.append(".names %s t%d\n1 1" % (signal(new_bit), index))
    lines.append(".end")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def mapped_blif(mapped, path):
    lines = [".model patch", ".inputs " + " ".join(sorted(mapped["inputs"])),
             ".outputs " + " ".join(sorted(mapped["outputs"])), ".names const0", ".names const1\n1"]
    for kind, pins, library in mapped["cells"]:
        inputs = sorted(pin for pin in pins if library["pins"][pin][0] == "input")
        for pin, net in pins.items():
            if library["pins"][pin][0] != "output":
                continue
            rows = truth_rows(library["pins"][pin][1], inputs)
            lines.append(".names %s %s%s" % (" ".join(pins[pin_in] for pin_in in inputs), net,
                                              "".join("\n" + row for row in rows)))
    for output, net in sorted(mapped["assigns"].items()):
        lines.append(".names %s %s\n1 1" % (net, output))
    lines.append(".end")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Map the patch again for area with Yosys's abc on the release's LVT
# cells: the new netlist's cones were mapped for the whole block's delay,
# and each cut read through an inverter there can be folded into a gate.
def remap(source, folder, liberty, dont_use, cells):
    mapped_path = os.path.join(folder, "patch_mapped.json")
    script = "read_blif %s; %s; techmap; opt -fast; abc %s %s; opt_clean; write_json %s" % (
        source, "; ".join("read_liberty -lib %s" % path for path in liberty),
        " ".join("-liberty %s" % path for path in liberty), " ".join("-dont_use %s" % cell for cell in dont_use),
        mapped_path)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "remap.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail("the patch's remap failed (%s)" % os.path.join(folder, "remap.log"))
    with open(mapped_path) as stream:
        module = json.load(stream)["modules"]["patch"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or not name.startswith("$")):
                names[bit] = name
    inputs = set(module["ports"]) - {name for name, port in module["ports"].items() if port["direction"] == "output"}
    outputs = {name for name, port in module["ports"].items() if port["direction"] == "output"}
    port_of = {port["bits"][0]: name for name, port in module["ports"].items() if port["direction"] == "input"}

    def net(bit):
        if bit in ("0", "1"):
            return "const" + bit
        if bit in port_of:
            return port_of[bit]
        return "m%d" % bit

    mapped_cells = []
    for name, cell in module["cells"].items():
        kind = cell["type"].lstrip("\\")
        if kind not in cells:
            fail("the patch's remap left a cell %s of %s outside the library" % (name, kind))
        mapped_cells.append((kind, {pin: net(bits[0]) for pin, bits in cell["connections"].items()}, cells[kind]))
    assigns = {name: net(module["ports"][name]["bits"][0]) for name in outputs}
    return {"inputs": inputs, "outputs": outputs, "cells": mapped_cells, "assigns": assigns}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist as Yosys JSON")
    parser.add_argument("--new", required=True, help="resynthesized netlist as Yosys JSON, flattened")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="talsi_rcu")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--proofs", required=True)
    parser.add_argument("--no-load", nargs="*", default=[], help="instances whose output nets take no new load")
    parser.add_argument("--inserted-ports", nargs="*", default=[], help="ports that scan adds or rewires")
    parser.add_argument("--proof-seconds", type=int, default=120, help="ABC's time for each unit's proof")
    parser.add_argument("--jobs", type=int, default=6, help="ABC runs side by side")
    parser.add_argument("--map-liberty", nargs="+", required=True, help="Liberty files that the patch is mapped to")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells that the patch must not use")
    arguments = parser.parse_args()

    # read both netlists
    cells = read_liberty(arguments.liberty)
    log("%d cells read from Liberty" % len(cells))
    old = Netlist(arguments.old, cells, arguments.top)
    new = Netlist(arguments.new, cells, arguments.top)
    log("routed netlist: %d cells; new netlist: %d cells" % (len(old.cells), len(new.cells)))
    for netlist, label in ((old, "routed"), (new, "new")):
        unknown = sorted({cell["type"] for cell in netlist.cells.values() if cell["type"] not in cells})
        log("%s netlist: cells without Liberty, taken as black boxes: %s" % (label, " ".join(unknown) or "none"))

    # pair every register input and output port of the two netlists
    # A register without a namesake was removed from the routed block for
    # want of loads; a cone that reaches one finds no cut point below.
    old_registers = {register_key(name): name for name in old.cells if old.is_register(name)}
    new_registers = {register_key(name): name for name in new.cells if new.is_register(name)}
    missing = sorted(set(new_registers) - set(old_registers))
    log("%d registers of the new netlist have no namesake in the routed one%s"
        % (len(missing), (", first " + " ".join(missing[:4])) if missing else ""))
    inputs = []
    groups = {}
    for key, new_name in sorted(new_registers.items()):
        if key in missing:
            continue
        old_name = old_registers[key]
        new_cell = new.cells[new_name]
        old_cell = old.cells[old_name]
        for pin, new_bit in sorted(new_cell["pins"].items()):
            if new_cell["directions"].get(pin) != "input" or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if pin not in old_cell["pins"]:
                fail("%s has no pin %s in the routed netlist" % (old_name, pin))
            inputs.append((old_name, pin, new_bit, old_cell["pins"][pin]))
            groups[new_bit] = key.split(".")[0] if "." in key else "top"
    for label, bit in sorted(new.port_bit.items()):
        if new.port_direction[label] != "output":
            continue
        if any(re.fullmatch(pattern.replace("*", ".*"), label) for pattern in arguments.inserted_ports):
            continue
        inputs.append(("port", label, bit, old.port_bit[label]))
        groups[bit] = "ports"

    no_load = set(arguments.no_load)

    def usable(bit):
        source = old.driver.get(bit)
        if source is None:
            return False
        if source[0] == "cell" and any(re.fullmatch(pattern.replace("*", ".*"), source[1]) for pattern in no_load):
            return False
        return True

    # Prefer the logical source of a signal to its port net and to its
    # repair buffers' copies.
    def rank(bit):
        source = old.driver[bit]
        buffered = source[0] == "cell" and old.cells[source[1]]["type"].startswith(("BUF", "HB"))
        return (source[0] == "port", buffered, -len(old.loads[bit]), old.names.get(bit, ""))

    # Simulate, prove what looks equal, and learn from each counterexample
    # until ABC proves every pair that simulation leaves equal.
    patterns = []
    settled = {}
    banned = set()
    cut_proved = set()
    for round_number in range(1, 41):
        old_simulation = Simulation(old, patterns)
        new_simulation = Simulation(new, patterns)
        targets = []
        unchanged = []
        for old_name, pin, new_bit, old_bit in inputs:
            if new_simulation.evaluate(new_bit) != old_simulation.evaluate(old_bit):
                if old_name == "port":
                    fail("output port %s changes; a port is not patched here" % pin)
                targets.append((old_name, pin, new_bit))
            else:
                unchanged.append((new_bit, old_bit, False))
        log("round %d: %d register inputs and output ports compared over %d patterns, %d differ"
            % (round_number, len(inputs), old_simulation.width, len(targets)))

        # prove the rest unit by unit
        found = []
        undecided = []
        proved = 0
        jobs = {}
        outcomes = {}
        for group in sorted({groups[new_bit] for new_bit, _, _ in unchanged}):
            members = [pair for pair in unchanged if groups[pair[0]] == group]
            # a unit proved or left undecided keeps that outcome while its members stay the same
            signature = (group, tuple(members))
            if signature in settled:
                outcomes[group] = (members, settled[signature])
            else:
                jobs[group] = (members, abc_write(old, old_simulation, new, new_simulation, members,
                                                  arguments.proofs, "unchanged_" + group))
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            running = {group: pool.submit(abc_run, *files, arguments.proof_seconds)
                       for group, (members, files) in jobs.items()}
            for group, future in running.items():
                members = jobs[group][0]
                outcome = future.result()
                if outcome is None or outcome in ("undecided", "unequal"):
                    settled[(group, tuple(members))] = outcome
                outcomes[group] = (members, outcome)
        for group, (members, outcome) in sorted(outcomes.items()):
            if outcome is None:
                proved += len(members)
            elif outcome in ("undecided", "unequal"):
                undecided.append("%s (%d%s)" % (group, len(members), ", unequal without a counterexample"
                                                 if outcome == "unequal" else ""))
            else:
                found.append(outcome)
        if found:
            log("round %d: ABC found %d differences that simulation missed; their patterns are added"
                % (round_number, len(found)))
            for outcome in found:
                patterns.extend(outcome)
            continue
        log("round %d: %d other register inputs and output ports proved equal (ABC cec or the BDD of their miter); undecided within %d s: %s"
            % (round_number, proved, arguments.proof_seconds, ", ".join(undecided) or "none"))

        # index the routed netlist's nets by their values
        by_value = defaultdict(list)
        for bit in set(old.driver) | set(old.loads):
            if isinstance(bit, int) and usable(bit):
                by_value[old_simulation.evaluate(bit)].append(bit)

        def cut_for(new_bit):
            value = new_simulation.evaluate(new_bit)
            for candidates, inverted in ((by_value.get(value, []), False),
                                         (by_value.get(old_simulation.mask ^ value, []), True)):
                candidates = [bit for bit in candidates if (new_bit, bit, inverted) not in banned]
                if candidates:
                    return sorted(candidates, key=rank)[0], inverted
            return None

        # walk back the new fan-in cones to nets that the routed netlist has
        patch_cells = []
        cuts = {}
        seen = set()
        stack = [new_bit for _, _, new_bit in targets]
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            cut = cut_for(bit)
            if cut is not None:
                cuts[bit] = cut
                continue
            source = new.driver.get(bit)
            if source is None or source[0] == "port" or not new.is_combinational(source[1]):
                fail("net %s of the new netlist has no equal in the routed one and is not a gate output"
                     % new.names.get(bit, bit))
            name = source[1]
            if name not in patch_cells:
                patch_cells.append(name)
            cell = new.cells[name]
            stack.extend(bit_in for pin_in, bit_in in cell["pins"].items() if cell["directions"].get(pin_in) == "input")
        pairs = [(new_bit, old_bit, inverted) for new_bit, (old_bit, inverted) in sorted(cuts.items())]
        log("round %d: patch of %d cells, %d cut points (%d through an inverter)"
            % (round_number, len(patch_cells), len(cuts), sum(1 for pair in pairs if pair[2])))
        # prove each cut point on its own, and ban the pairs that differ
        open_pairs = [pair for pair in pairs if pair not in cut_proved]
        cut_files = [abc_write(old, old_simulation, new, new_simulation, [pair], arguments.proofs, "cut_%d" % index)
                     for index, pair in enumerate(open_pairs)]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            cut_outcomes = list(pool.map(lambda files: abc_run(*files, arguments.proof_seconds), cut_files))
        cut_proved.update(pair for pair, outcome in zip(open_pairs, cut_outcomes) if outcome is None)
        pairs_now = pairs
        pairs = open_pairs
        if "undecided" in cut_outcomes:
            fail("ABC did not decide cut point %d (%s)" % (cut_outcomes.index("undecided"),
                 os.path.join(arguments.proofs, "cut_%d.log" % cut_outcomes.index("undecided"))))
        unequal = [pair for pair, outcome in zip(pairs, cut_outcomes) if outcome is not None]
        pairs = pairs_now
        if unequal:
            # Ban each pair, and learn its counterexample, which tells apart
            # the other routed nets that looked equal to it.
            log("round %d: %d cut points are not equal to their routed nets and are banned" % (round_number, len(unequal)))
            banned.update(unequal)
            for outcome in cut_outcomes:
                if isinstance(outcome, list):
                    patterns.extend(outcome)
            continue
        log("round %d: the %d cut points are proved equal to their routed nets (ABC cec or the BDD of their miter)"
            % (round_number, len(pairs)))
        break
    else:
        fail("no proved patch after 40 rounds")
    inverted_cuts = sum(1 for pair in pairs if pair[2])
    for old_name, pin, _ in targets:
        log("  changed: %s/%s" % (old_name, pin))

    # map the patch again and prove it equal to the new netlist's cones
    source = os.path.join(arguments.proofs, "patch.blif")
    patch_blif(new, patch_cells, cuts, targets, source)
    mapped = remap(source, arguments.proofs, arguments.map_liberty, arguments.dont_use, cells)
    mapped_path = os.path.join(arguments.proofs, "patch_mapped.blif")
    mapped_blif(mapped, mapped_path)
    result = subprocess.run(["yosys-abc", "-c", "cec %s %s" % (source, mapped_path)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    with open(os.path.join(arguments.proofs, "patch_mapped.log"), "w") as stream:
        stream.write(result.stdout)
    if "Networks are equivalent" not in result.stdout:
        fail("the remapped patch is not proved equal to the new netlist's cones (%s)"
             % os.path.join(arguments.proofs, "patch_mapped.log"))
    log("patch remapped from %d to %d cells and proved equal to the new netlist's cones (ABC cec)"
        % (len(patch_cells), len(mapped["cells"])))

    # check the remapped patch by simulation on the routed netlist's values
    values = {"o%d" % old_bit: old_simulation.evaluate(old_bit) for old_bit, _ in cuts.values()}
    values["const0"] = 0
    values["const1"] = old_simulation.mask
    pending = list(mapped["cells"])
    while pending:
        waiting = []
        for kind, pins, library in pending:
            inputs = {pin: pins[pin] for pin in pins if library["pins"][pin][0] == "input"}
            if any(net not in values for net in inputs.values()):
                waiting.append((kind, pins, library))
                continue
            for pin, net in pins.items():
                if library["pins"][pin][0] == "output":
                    values[net] = eval(function_python(library["pins"][pin][1]), {"MASK": old_simulation.mask},
                                       {"v": {name: values[inputs[name]] for name in inputs}})
        if len(waiting) == len(pending):
            fail("the remapped patch has a loop or an undriven net")
        pending = waiting
    for index, (old_name, pin, new_bit) in enumerate(targets):
        if values[mapped["assigns"]["t%d" % index]] != new_simulation.evaluate(new_bit):
            fail("patched %s/%s differs from the new netlist in simulation" % (old_name, pin))
    log("patched inputs equal the new netlist's over %d patterns" % old_simulation.width)

    # find the routed gates that the patch leaves without loads
    replaced = {(old_name, pin) for old_name, pin, _ in targets}
    cut_bits = {old_bit for old_bit, _ in cuts.values()}
    removed = set()
    worklist = [old.cells[old_name]["pins"][pin] for old_name, pin, _ in targets]
    while worklist:
        bit = worklist.pop()
        source = old.driver.get(bit)
        if source is None or source[0] != "cell" or source[1] in removed or not old.is_combinational(source[1]):
            continue
        name = source[1]
        cell = old.cells[name]
        alive = False
        for pin, output in cell["pins"].items():
            if cell["directions"].get(pin) != "output":
                continue
            if output in cut_bits:
                alive = True
            for load in old.loads[output]:
                if load[0] == "port" or (load[1] not in removed and (load[1], load[2]) not in replaced):
                    alive = True
        if not alive:
            removed.add(name)
            worklist.extend(bit_in for pin_in, bit_in in cell["pins"].items()
                            if cell["directions"].get(pin_in) == "input")
    log("%d routed gates are left without loads and are removed" % len(removed))

    # name routed objects as OpenROAD knows them
    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def old_net_tcl(bit):
        source = old.driver[bit]
        if source[0] == "port":
            return "[[$block findBTerm {%s}] getNet]" % source[1]
        return "[[[eco_inst {%s}] findITerm %s] getNet]" % (escape(source[1]), source[2])

    # write the edits for OpenROAD
    prefix = arguments.prefix
    read_bits = sorted({old_bit for old_bit, _ in cuts.values()})
    lines = ["# %s patch, written by eco/build_patch.py" % prefix,
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "proc eco_inst {name} {",
             "  set inst [[ord::get_db_block] findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
             "  return $inst",
             "}",
             "proc eco_net {net} {",
             "  if {$net eq \"NULL\"} { error \"eco: a net that the patch reads is missing\" }",
             "  return $net",
             "}",
             "set eco_new_insts {}",
             "set eco_removed_insts {}",
             "set eco_touched_nets {}",
             "",
             "# routed nets that the patch reads"]
    net_names = {"const0": None, "const1": None}
    for old_bit in read_bits:
        lines.append("set net(o%d) [eco_net %s]" % (old_bit, old_net_tcl(old_bit)))
        lines.append("lappend eco_touched_nets $net(o%d)" % old_bit)
        net_names["o%d" % old_bit] = "$net(o%d)" % old_bit
    lines += ["", "# patch nets and cells"]
    for kind, pins, library in mapped["cells"]:
        for pin, net in pins.items():
            if library["pins"][pin][0] == "output" and net not in net_names:
                lines.append("set net(%s) [odb::dbNet_create $block %s_net_%s]" % (net, prefix, net[1:]))
                net_names[net] = "$net(%s)" % net
    for index, (kind, pins, library) in enumerate(mapped["cells"]):
        lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] %s_%d]" % (kind, prefix, index))
        lines.append("lappend eco_new_insts $inst")
        for pin, net in sorted(pins.items()):
            if net_names.get(net) is None:
                fail("patch cell %s_%d has pin %s on %s, which the patch does not drive" % (prefix, index, pin, net))
            lines.append("[$inst findITerm %s] connect %s" % (pin, net_names[net]))
    lines += ["", "# changed register inputs"]
    for index, (old_name, pin, _) in enumerate(targets):
        net = mapped["assigns"]["t%d" % index]
        if net_names.get(net) is None:
            fail("changed input %s/%s would be tied to a constant" % (old_name, pin))
        lines.append("set iterm [[eco_inst {%s}] findITerm %s]" % (escape(old_name), pin))
        lines.append("lappend eco_touched_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append("$iterm connect %s" % net_names[net])
    lines += ["", "# gates left without loads"]
    for name in sorted(removed):
        lines.append("set inst [eco_inst {%s}]" % escape(name))
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched_nets [$iterm getNet] } }")
        lines.append("lappend eco_removed_insts [$inst getName]")
        lines.append("odb::dbInst_destroy $inst")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # report the patch by cell kind
    kinds = defaultdict(int)
    for kind, _, _ in mapped["cells"]:
        kinds[kind] += 1
    removed_kinds = defaultdict(int)
    for name in removed:
        removed_kinds[old.cells[name]["type"]] += 1
    with open(arguments.report, "w") as stream:
        stream.write("Patch written by eco/build_patch.py\n")
        stream.write("counterexample patterns learned: %d\n" % len(patterns))
        stream.write("register inputs and output ports equal in simulation: %d, proved by ABC cec: %d\n"
                     % (len(unchanged), proved))
        stream.write("undecided within %d s: %s\n" % (arguments.proof_seconds, ", ".join(undecided) or "none"))
        stream.write("changed register inputs: %d\n" % len(targets))
        for old_name, pin, _ in targets:
            stream.write("  %s/%s\n" % (old_name, pin))
        stream.write("cells of the new netlist's cones between the cut points: %d\n" % len(patch_cells))
        stream.write("cells added, after the remap: %d\n" % len(mapped["cells"]))
        for kind, count in sorted(kinds.items()):
            stream.write("  %-24s %d\n" % (kind, count))
        stream.write("cells removed: %d\n" % len(removed))
        for kind, count in sorted(removed_kinds.items()):
            stream.write("  %-24s %d\n" % (kind, count))
        stream.write("cut points: %d, proved equal to routed nets\n" % len(cuts))
        for new_bit, (old_bit, inverted) in sorted(cuts.items()):
            source = old.driver[old_bit]
            stream.write("  %-40s = %s%s\n" % (new.names.get(new_bit, new_bit), "~" if inverted else "",
                                             source[1] + ("/" + source[2] if source[0] == "cell" else "")))
        stream.write("removed gates:\n")
        for name in sorted(removed):
            stream.write("  %s %s\n" % (name, old.cells[name]["type"]))
    log("patch written to %s, report in %s" % (arguments.tcl, arguments.report))


if __name__ == "__main__":
    main()
