#!/usr/bin/env python3
# Give the resynthesized netlist's flip-flops the names that they have in the
# routed release netlist.
#
# Yosys names a flip-flop after its output wire and its inferred type
# ("renames -wire" in the flow's synthesis script: power_table.corrected_count[0]$_SDFFE_PN0P_).
# Where the ECO changed a register's next state, synthesis of the patched copy
# may infer another type for it (a synchronous clear folded into the data:
# $_DFFE_PP_), and the register then has another name than in the routed
# database, which keeps the release's. The equivalence check pairs registers
# by name, so this script renames such instances of the resynthesized netlist
# to the routed netlist's name. Only instance names change: no cell, pin or
# net is touched, and a line count and a re-read of the written netlist are
# compared with the input.
#
# It stops with an error where a name would be ambiguous (a base name with
# several instances on either side), where a new name is taken already, and
# where it renames nothing, since the ECO changes registers whose type is
# known to change.

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)\\(\S+)(\s+\()")


def fail(message):
    print("name_registers: FAIL " + message, flush=True)
    sys.exit(1)


def flip_flops(lines, cell_pattern):
    # instance name -> (line index, cell), for the cells that are flip-flops
    found = {}
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and cell_pattern.match(match.group(2)):
            name = match.group(4)
            if name in found:
                fail("instance %s is declared twice" % name)
            found[name] = (index, match.group(2))
    return found


def by_base(names):
    bases = defaultdict(list)
    for name in names:
        if "$_" in name:
            base, suffix = name.split("$_", 1)
            bases[base].append(name)
    return bases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="routed release netlist")
    parser.add_argument("--out", required=True, help="renamed netlist")
    parser.add_argument("--report", required=True, help="list of renamed instances")
    parser.add_argument("--cells", default=r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$",
                        help="regular expression of the flip-flop cells")
    args = parser.parse_args()

    cell_pattern = re.compile(args.cells)
    with open(args.new) as stream:
        new_lines = stream.read().split("\n")
    with open(args.routed) as stream:
        routed_lines = stream.read().split("\n")
    new = flip_flops(new_lines, cell_pattern)
    routed = flip_flops(routed_lines, cell_pattern)
    if not new or not routed:
        fail("no flip-flop found in %s" % (args.new if not new else args.routed))
    new_bases = by_base(new)
    routed_bases = by_base(routed)

    renames = []
    for name in sorted(new):
        if name in routed or "$_" not in name:
            continue
        base = name.split("$_", 1)[0]
        partners = routed_bases.get(base, [])
        if not partners:
            continue  # a register that the routed netlist names otherwise (a kept module's)
        if len(partners) > 1 or len(new_bases[base]) > 1:
            fail("%s is ambiguous: %s in the routed netlist, %s in the new one"
                 % (base, " ".join(partners), " ".join(new_bases[base])))
        target = partners[0]
        if target in new:
            fail("%s would take the name %s, which the new netlist has already" % (name, target))
        renames.append((name, target))

    if not renames:
        fail("no register to rename: the ECO's changed registers were expected to change type")

    for old, target in renames:
        index, cell = new[old]
        line = new_lines[index]
        match = INSTANCE.match(line)
        new_lines[index] = (match.group(1) + match.group(2) + match.group(3) + "\\" + target
                            + match.group(5) + line[match.end():])

    written = "\n".join(new_lines)
    with open(args.out, "w") as stream:
        stream.write(written)
    check = flip_flops(written.split("\n"), cell_pattern)
    if len(check) != len(new) or len(written.split("\n")) != len(new_lines):
        fail("the written netlist has %d flip-flops, the input %d" % (len(check), len(new)))
    for old, target in renames:
        if old in check or target not in check:
            fail("the rename of %s did not land" % old)

    with open(args.report, "w") as stream:
        stream.write("Written by eco/name_registers.py: flip-flops of the resynthesized netlist\n")
        stream.write("renamed to their names in the routed release netlist (instance names only)\n")
        stream.write("renamed: %d of %d flip-flops\n" % (len(renames), len(new)))
        for old, target in renames:
            stream.write("  %s -> %s\n" % (old, target))
    print("name_registers: renamed %d of %d flip-flops to the routed netlist's names"
          % (len(renames), len(new)), flush=True)


if __name__ == "__main__":
    main()
