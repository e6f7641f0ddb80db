#!/usr/bin/env python3
# Netlist cell and SLVT check

import argparse
import os
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{},;.:=#+\-~&|^!?*/%<>@])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specparam", "genvar"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class CheckError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input file {path}")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise CheckError(f"{path} is empty")
    return set(names)


def tokenize(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path, encoding="latin-1") as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            excerpt = text[position:position + 40].split("\n")[0]
            raise CheckError(f"{path}:{line}: cannot parse '{excerpt}'")
        kind = found.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, found.group(), line))
        line += found.group().count("\n")
        position = found.end()
    return tokens


def parse(path):
    tokens = tokenize(path)
    modules = {}
    index = 0

    def skip_to(symbol, start):
        depth = 0
        position = start
        while position < len(tokens):
            value = tokens[position][1]
            if value in "([{" and tokens[position][0] == "symbol":
                depth += 1
            elif value in ")]}" and tokens[position][0] == "symbol":
                depth -= 1
            elif value == symbol and depth == 0:
                return position
            position += 1
        raise CheckError(f"{path}:{tokens[start][2]}: statement never ends")

    current = None
    while index < len(tokens):
        kind, value, line = tokens[index]
        if current is None:
            if value in ("module", "macromodule"):
                if index + 1 >= len(tokens) or tokens[index + 1][0] not in ("name", "escaped"):
                    raise CheckError(f"{path}:{line}: module without a name")
                current = tokens[index + 1][1]
                if current in modules:
                    raise CheckError(f"{path}:{line}: module {current} defined twice")
                modules[current] = []
                index = skip_to(";", index) + 1
                continue
            raise CheckError(f"{path}:{line}: cannot parse '{value}' outside a module")
        if value == "endmodule":
            current = None
            index += 1
            continue
        if value in DECLARATIONS:
            index = skip_to(";", index) + 1
            continue
        if kind not in ("name", "escaped"):
            raise CheckError(f"{path}:{line}: cannot parse '{value}'")
        cell = value
        position = index + 1
        if position < len(tokens) and tokens[position][1] == "#":
            position = skip_to("(", position)
            position = skip_to(")", position + 1) + 1
        if position >= len(tokens) or tokens[position][0] not in ("name", "escaped"):
            raise CheckError(f"{path}:{line}: cannot parse statement starting with '{cell}'")
        instance = tokens[position][1]
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            raise CheckError(f"{path}:{line}: instance array {instance} is not supported")
        if position >= len(tokens) or tokens[position][1] != "(":
            raise CheckError(f"{path}:{line}: cannot parse instance {instance} of {cell}")
        end = skip_to(";", position)
        if tokens[end - 1][1] != ")":
            raise CheckError(f"{path}:{line}: cannot parse instance {instance} of {cell}")
        modules[current].append((cell, instance, line))
        index = end + 1
    if current is not None:
        raise CheckError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def leaf_counts(modules, top, path):
    counts = Counter()
    places = {}
    stack = [(top, 1, (top,))]
    while stack:
        module, weight, chain = stack.pop()
        for cell, instance, line in modules[module]:
            if modules.get(cell):
                if cell in chain:
                    raise CheckError(f"{path}: module {cell} instantiates itself")
                stack.append((cell, weight, chain + (cell,)))
            else:
                counts[cell] += weight
                places.setdefault(cell, f"{path}:{line} ({module}.{instance})")
    return counts, places


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the approved cell view.")
    parser.add_argument("netlist")
    parser.add_argument("--view", default="build/celllist")
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--max-slvt-percent", type=float, default=32.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    # Read the approved view
    print(f"check_netlist: reading the view in {args.view}", flush=True)
    removed = read_lines(os.path.join(args.view, "removed.txt"))
    approved = read_lines(os.path.join(args.view, "approved.txt"))
    physical = read_lines(os.path.join(args.view, "physical.txt"))
    macros = set(args.macro)

    # Parse the netlist
    print(f"check_netlist: parsing {args.netlist}", flush=True)
    modules = parse(args.netlist)
    instantiated = {cell for cells in modules.values() for cell, _, _ in cells}
    tops = sorted(set(modules) - instantiated)
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top is None or top not in modules:
        raise CheckError(f"{args.netlist}: cannot pick the top module from {' '.join(tops)}; give --top")
    counts, places = leaf_counts(modules, top, args.netlist)
    print(f"check_netlist: top {top}, {len(counts)} cell types", flush=True)

    # Sort cells into classes
    failures = []
    by_flavour = Counter()
    macro_count = 0
    physical_count = 0
    for cell, count in sorted(counts.items()):
        if cell in removed:
            failures.append(f"removed cell {cell} used {count} times, first at {places[cell]}")
        elif cell in approved:
            by_flavour[KIT_CELL.search(cell).group(1)] += count
        elif cell in physical:
            physical_count += count
        elif cell in macros:
            macro_count += count
        else:
            failures.append(f"cell {cell} is not in the approved view, used {count} times, first at {places[cell]}")

    # Measure the SLVT share
    counted = sum(by_flavour.values()) + macro_count + sum(counts[cell] for cell in counts if cell in removed)
    slvt = by_flavour["SL"] + sum(counts[cell] for cell in counts if cell in removed and cell.endswith("_SL"))
    share = 100.0 * slvt / counted if counted else 0.0
    if counted == 0:
        failures.append("no standard cell or macro instance found")
    elif share > args.max_slvt_percent:
        failures.append(f"SLVT share {share:.1f}% is above {args.max_slvt_percent:g}%")

    # Report
    lines = [
        f"netlist\t{args.netlist}",
        f"top\t{top}",
        f"leaf_instances\t{sum(counts.values())}",
        f"counted_instances\t{counted}",
        f"RVT\t{by_flavour['R']}",
        f"LVT\t{by_flavour['L']}",
        f"SLVT\t{by_flavour['SL']}",
        f"macros\t{macro_count}",
        f"physical_only\t{physical_count}",
        f"slvt_percent\t{share:.2f}",
        f"violations\t{len(failures)}",
    ]
    for line in lines:
        print(f"check_netlist: {line.replace(chr(9), ' ')}", flush=True)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(f"{line}\n" for line in lines + failures))
    for failure in failures:
        print(f"check_netlist: FAIL: {failure}", file=sys.stderr, flush=True)
    if failures:
        sys.exit(1)
    print("check_netlist: PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"check_netlist: ERROR: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
