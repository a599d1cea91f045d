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
        TRUTH_TABLES[key] = ["".join(str((row >> index) & 1) for index in range(len(pins))) + " 1"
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


def abc_run(old_path, new_path, free_names, log_path, seconds):
    try:
        result = subprocess.run(["yosys-abc", "-c", "cec -T %d %s %s" % (seconds, old_path, new_path)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=seconds + 120)
    except subprocess.TimeoutExpired:
        return "undecided"
    lines = [line for line in result.stdout.splitlines() if not line.startswith("INPUT:") and not line.startswith("OUTPUT:")]
    with open(log_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if result.returncode == 0 and "Networks are equivalent" in result.stdout:
        return None
    pattern_line = re.search(r"Input pattern:\s*(.*)", result.stdout)
    if "NOT EQUIVALENT" not in result.stdout or pattern_line is None:
        return "undecided"
    names = {name: key for key, name in free_names.items()}
    pattern = {}
    for assignment in pattern_line.group(1).split():
        name, value = assignment.split("=")
        pattern[names[name]] = int(value)
    return pattern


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
                if outcome is None or outcome == "undecided":
                    settled[(group, tuple(members))] = outcome
                outcomes[group] = (members, outcome)
        for group, (members, outcome) in sorted(outcomes.items()):
            if outcome is None:
                proved += len(members)
            elif outcome == "undecided":
                undecided.append("%s (%d)" % (group, len(members)))
            else:
                found.append(outcome)
        if found:
            log("round %d: ABC found %d differences that simulation missed; their patterns are added"
                % (round_number, len(found)))
            patterns.extend(found)
            continue
        log("round %d: %d other register inputs and output ports proved equal (ABC cec); undecided within %d s: %s"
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
        pattern = abc_counterexample(old, old_simulation, new, new_simulation, pairs, arguments.proofs, "cuts")
        if pattern == "undecided":
            fail("ABC did not decide the cut points (%s)" % os.path.join(arguments.proofs, "cuts.log"))
        if pattern is not None:
            log("round %d: a cut point is not equal to its routed net; its pattern is added" % round_number)
            patterns.append(pattern)
            continue
        log("round %d: the %d cut points are proved equal to their routed nets (ABC cec)" % (round_number, len(pairs)))
        break
    else:
        fail("no proved patch after 40 rounds")
    inverted_cuts = sum(1 for pair in pairs if pair[2])
    for old_name, pin, _ in targets:
        log("  changed: %s/%s" % (old_name, pin))

    # check the patch by simulation on the routed netlist's values
    patched = {}
    for new_bit, (old_bit, inverted) in cuts.items():
        value = old_simulation.evaluate(old_bit)
        patched[new_bit] = old_simulation.mask ^ value if inverted else value

    def patched_value(bit):
        if bit in ("0", "1"):
            return old_simulation.mask if bit == "1" else 0
        if bit not in patched:
            _, name, pin = new.driver[bit]
            cell = new.cells[name]
            values = {pin_in: patched_value(bit_in) for pin_in, bit_in in cell["pins"].items()
                      if cell["directions"].get(pin_in) == "input"}
            patched[bit] = eval(function_python(cells[cell["type"]]["pins"][pin][1]),
                                {"MASK": old_simulation.mask}, {"v": values})
        return patched[bit]

    for old_name, pin, new_bit in targets:
        if patched_value(new_bit) != new_simulation.evaluate(new_bit):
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
        return "[[eco_inst {%s}] findITerm %s] getNet" % (escape(source[1]), source[2])

    # write the edits for OpenROAD
    prefix = arguments.prefix
    net_names = {}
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
    for index, (new_bit, (old_bit, inverted)) in enumerate(sorted(cuts.items())):
        lines.append("set cut(%d) [eco_net %s]" % (new_bit, old_net_tcl(old_bit)))
        lines.append("lappend eco_touched_nets $cut(%d)" % new_bit)
        if inverted:
            lines.append("set net [odb::dbNet_create $block %s_net_%d]" % (prefix, new_bit))
            lines.append("set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] %s_inverter_%d]"
                         % (prefix, index))
            lines.append("[$inst findITerm A] connect $cut(%d)" % new_bit)
            lines.append("[$inst findITerm Y] connect $net")
            lines.append("lappend eco_new_insts $inst")
            lines.append("set cut(%d) $net" % new_bit)
        net_names[new_bit] = "$cut(%d)" % new_bit
    lines += ["", "# patch nets and cells"]
    for name in patch_cells:
        cell = new.cells[name]
        for pin, bit in cell["pins"].items():
            if cell["directions"].get(pin) == "output" and bit not in net_names:
                lines.append("set patch(%d) [odb::dbNet_create $block %s_net_%d]" % (bit, prefix, bit))
                net_names[bit] = "$patch(%d)" % bit
    for index, name in enumerate(patch_cells):
        cell = new.cells[name]
        lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] %s_%d]" % (cell["type"], prefix, index))
        lines.append("lappend eco_new_insts $inst")
        for pin, bit in sorted(cell["pins"].items()):
            if bit not in net_names:
                fail("patch cell %s has pin %s on a net outside the patch (%s)" % (name, pin, bit))
            lines.append("[$inst findITerm %s] connect %s" % (pin, net_names[bit]))
    lines += ["", "# changed register inputs"]
    for old_name, pin, new_bit in targets:
        lines.append("set iterm [[eco_inst {%s}] findITerm %s]" % (escape(old_name), pin))
        lines.append("lappend eco_touched_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append("$iterm connect %s" % net_names[new_bit])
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
    for name in patch_cells:
        kinds[new.cells[name]["type"]] += 1
    if inverted_cuts:
        kinds["INVx1_ASAP7_75t_L"] += inverted_cuts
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
        stream.write("cells added: %d\n" % (len(patch_cells) + inverted_cuts))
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
