#!/usr/bin/env python3
# Combinational equivalence of the ECO's final netlist with the resynthesized
# netlist, register by register, for the compare points that the sign-off's
# equiv check leaves undecided (see signoff/pending).
#
# Compare points: every register input (D, and a clock gate's ENA; scan and
# clock pins aside), every output port but the scan outputs, and every input
# pin of the black-box macros (the SRAMs) but their clock. Registers pair by
# name without Yosys's type suffix, so that the renaming of make eco-names is
# not needed here; register outputs and macro outputs are shared free
# variables. Random simulation first; then each unit (a module's registers,
# the ports, the macros) is proved with ABC: the BDD of its miter, else cec.
# The check passes only when every compare point is proved equal: a point that
# differs in simulation, a counterexample, a unit that is undecided, a
# register of the final netlist without a partner that a compare point reads,
# or a missing file fails it.
#
# It uses the netlist reader, simulation and ABC runs of eco/build_patch.py.

import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import build_patch as bp  # noqa: E402


def fail(message):
    print("check_equiv: FAIL " + message, flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final netlist as Yosys JSON")
    parser.add_argument("--new", required=True, help="resynthesized netlist as Yosys JSON, flattened")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="talsi_rcu")
    parser.add_argument("--inserted-ports", nargs="*", default=[], help="ports that scan adds or rewires")
    parser.add_argument("--macro-clock-pins", nargs="*", default=["clk"])
    parser.add_argument("--proofs", required=True, help="folder for the miters and ABC logs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--proof-seconds", type=int, default=300, help="ABC cec's time for a unit")
    parser.add_argument("--bdd-seconds", type=int, default=120, help="time for the BDD of a unit's miter")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--points", default=None,
                        help="regular expression: compare only the points whose label matches (a partial check, which says so)")
    arguments = parser.parse_args()

    for path in [arguments.final, arguments.new] + arguments.liberty:
        if not os.path.exists(path):
            fail("missing input %s" % path)
    cells = bp.read_liberty(arguments.liberty)
    final = bp.Netlist(arguments.final, cells, arguments.top)
    new = bp.Netlist(arguments.new, cells, arguments.top)
    print("check_equiv: final netlist %d cells, new netlist %d cells" % (len(final.cells), len(new.cells)), flush=True)

    final_registers = {bp.register_key(name): name for name in final.cells if final.is_register(name)}
    new_registers = {bp.register_key(name): name for name in new.cells if new.is_register(name)}
    only_new = sorted(set(new_registers) - set(final_registers))
    only_final = sorted(set(final_registers) - set(new_registers))

    points = []  # (label, unit, new bit, final bit)
    for key, new_name in sorted(new_registers.items()):
        if key in only_new:
            continue
        final_name = final_registers[key]
        new_cell = new.cells[new_name]
        final_cell = final.cells[final_name]
        for pin, new_bit in sorted(new_cell["pins"].items()):
            if new_cell["directions"].get(pin) != "input" or pin in bp.CLOCK_PINS or pin in bp.SCAN_PINS:
                continue
            if pin not in final_cell["pins"]:
                fail("%s has no pin %s in the final netlist" % (final_name, pin))
            unit = key.split(".")[0] if "." in key else "top"
            points.append(("%s/%s" % (key, pin), unit, new_bit, final_cell["pins"][pin]))
    for label, bit in sorted(new.port_bit.items()):
        if new.port_direction[label] != "output":
            continue
        if any(re.fullmatch(pattern.replace("*", ".*"), label) for pattern in arguments.inserted_ports):
            continue
        if label not in final.port_bit:
            fail("output port %s is missing in the final netlist" % label)
        points.append((label, "ports", bit, final.port_bit[label]))
    # black boxes; flatten leaves $scopeinfo cells without pins
    final_macros = {name.replace("/", "."): name for name, cell in final.cells.items()
                    if cell["type"] not in cells and not cell["type"].startswith("$")}
    new_macros = {name.replace("/", "."): name for name, cell in new.cells.items()
                  if cell["type"] not in cells and not cell["type"].startswith("$")}
    if sorted(final_macros) != sorted(new_macros):
        fail("the macros differ: %s" % " ".join(sorted(set(final_macros) ^ set(new_macros))))
    macro_points = 0
    for key, new_name in sorted(new_macros.items()):
        new_cell = new.cells[new_name]
        final_cell = final.cells[final_macros[key]]
        if new_cell["type"] != final_cell["type"]:
            fail("macro %s is %s in the new netlist and %s in the final one" % (key, new_cell["type"], final_cell["type"]))
        for pin, new_bit in sorted(new_cell["pins"].items()):
            if new_cell["directions"].get(pin) != "input" or pin in arguments.macro_clock_pins:
                continue
            points.append(("%s/%s" % (key, pin), "macros", new_bit, final_cell["pins"][pin]))
            macro_points += 1
    if not points or not macro_points:
        fail("no compare points found")
    if arguments.points:
        points = [point for point in points if re.fullmatch(arguments.points, point[0])]
        macro_points = sum(1 for point in points if point[1] == "macros")
        if not points:
            fail("no compare point matches %s" % arguments.points)
    print("check_equiv: %d compare points (%d macro inputs); registers only in the new netlist %d, only in the final %d"
          % (len(points), macro_points, len(only_new), len(only_final)), flush=True)

    # simulation: a difference is a difference of the functions
    final_simulation = bp.Simulation(final, [])
    new_simulation = bp.Simulation(new, [])
    differ = [label for label, _, new_bit, final_bit in points
              if new_simulation.evaluate(new_bit) != final_simulation.evaluate(final_bit)]

    # a register only in the final netlist must not reach a compare point
    stray = []
    if only_final:
        free = bp.free_variables(final, final_simulation, [bit for _, _, _, bit in points])
        stray = sorted(key[1] for key in free if key[0] == "state" and key[1] in only_final)

    # Prove each module's points as one unit; a unit that stays undecided is
    # split by register (the name without its bit index) and proved again.
    def prove(units):
        jobs = {}
        for unit, members in units.items():
            pairs = [(new_bit, final_bit, False) for new_bit, final_bit in members]
            jobs[unit] = (len(pairs), bp.abc_write(final, final_simulation, new, new_simulation, pairs,
                                                   arguments.proofs, "equiv_" + re.sub(r"[^A-Za-z0-9_]", "_", unit)))
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            running = {unit: pool.submit(run, files) for unit, (_, files) in jobs.items()}
            for unit, future in running.items():
                results[unit] = (jobs[unit][0], future.result())
        return results

    def run(files):
        old_path, new_path, free_names, log_path = files
        with open(log_path, "w") as stream:
            stream.write("")
        outcome = bp.abc_bdd(old_path, new_path, log_path, arguments.bdd_seconds)
        if outcome is None:
            return "proved equal (BDD)"
        if outcome == "unequal":
            return "differs (BDD of the miter is not constant 0)"
        outcome = bp.abc_run(old_path, new_path, free_names, log_path, arguments.proof_seconds)
        if outcome is None:
            with open(log_path) as stream:
                return "proved equal (%s)" % ("BDD" if "BDD of the miter is constant 0" in stream.read() else "cec")
        if isinstance(outcome, list):
            return "differs (ABC counterexample)"
        return outcome

    outcomes = {}
    if not differ and not stray:
        units = {}
        for label, unit, new_bit, final_bit in points:
            units.setdefault(unit, []).append((new_bit, final_bit))
        outcomes = prove(units)
        split = {}
        for unit, (count, text) in list(outcomes.items()):
            if text == "undecided":
                del outcomes[unit]
                for label, member_unit, new_bit, final_bit in points:
                    if member_unit == unit:
                        split.setdefault(unit + ":" + re.sub(r"\[\d+\](/\w+)$", r"\1", label), []).append((new_bit, final_bit))
        if split:
            print("check_equiv: %d units undecided, split into %d" % (len({u.split(":")[0] for u in split}), len(split)), flush=True)
            outcomes.update(prove(split))

    failed = bool(differ or stray or any(not text.startswith("proved") for _, text in outcomes.values()))
    with open(arguments.report, "w") as stream:
        stream.write("Written by eco/check_equiv.py: final netlist %s against the resynthesized netlist %s\n"
                     % (arguments.final, arguments.new))
        stream.write("compare points: %d (register inputs, output ports but %s, %d macro inputs)\n"
                     % (len(points), " ".join(arguments.inserted_ports) or "none", macro_points))
        stream.write("registers only in the new netlist (without loads, removed in the routed block): %d\n" % len(only_new))
        stream.write("registers only in the final netlist: %d (%s)\n" % (len(only_final), " ".join(only_final[:8])))
        stream.write("differ in random simulation: %d%s\n" % (len(differ), (": " + " ".join(differ[:20])) if differ else ""))
        if stray:
            stream.write("final-only registers read by compare points: %s\n" % " ".join(stray))
        for unit, (count, text) in sorted(outcomes.items()):
            stream.write("  %-22s %5d points  %s\n" % (unit, count, text))
        if arguments.points:
            stream.write("partial: only the points matching %s were compared\n" % arguments.points)
        stream.write("result: %s\n" % ("FAIL" if failed else "PASS, every compare point proved equal"
                                        + (" (partial)" if arguments.points else "")))
    with open(arguments.report) as stream:
        sys.stdout.write(stream.read())
    if failed:
        fail("see %s" % arguments.report)
    print("check_equiv: PASS", flush=True)


if __name__ == "__main__":
    main()
