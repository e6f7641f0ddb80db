#!/usr/bin/env python3
# Approved cell view builder

import argparse
import gzip
import os
import re
import sys

GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ["SS", "TT", "FF"]

CELL_NAME = re.compile(
    r"^(?P<family>[A-Za-z0-9]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavour>R|L|SL)$")
TOKEN = re.compile(r'/\*.*?\*/|/\*|"(?:[^"\\\n]|\\.)*"|"|[{}]', re.S)
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^"()\s]+)"?\s*\)\s*$')
SEQUENTIAL = re.compile(r'\b(?:ff|ff_bank|latch|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\s*:')
COMMENT = re.compile(r'/\*.*?\*/', re.S)


class ViewError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing input file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def split_cells(text, path):
    cells = []
    depth = 0
    cell_start = None
    cell_name = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "/*":
            raise ViewError(f"{path}:{line_of(text, match.start())}: unterminated comment")
        if token == '"':
            raise ViewError(f"{path}:{line_of(text, match.start())}: unterminated string")
        if token.startswith("/*") or token.startswith('"'):
            continue
        if token == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, match.start()) + 1
                header = text[line_start:match.start()]
                found = CELL_HEADER.match(header)
                if found:
                    cell_start, cell_name = line_start, found.group(1)
                elif re.match(r"^\s*cell\b", header):
                    raise ViewError(f"{path}:{line_of(text, match.start())}: cannot parse cell header '{header.strip()}'")
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise ViewError(f"{path}:{line_of(text, match.start())}: closing brace without an open group")
            if depth == 1 and cell_start is not None:
                end = match.end()
                if text.startswith("\n", end):
                    end += 1
                body = COMMENT.sub("", text[cell_start:end])
                cells.append((cell_name, cell_start, end, bool(SEQUENTIAL.search(body))))
                cell_start = None
    if depth != 0:
        raise ViewError(f"{path}: {depth} group(s) left open at the end of the file")
    if not cells:
        raise ViewError(f"{path}: no cell groups found")
    return cells


def drive_value(text):
    whole, _, fraction = text.partition("p")
    return float(f"{whole or '0'}.{fraction or '0'}")


def parse_name(name, path):
    found = CELL_NAME.match(name)
    if not found:
        raise ViewError(f"{path}: cell name '{name}' has no drive suffix that the family rule can read")
    return found.group("family"), drive_value(found.group("drive")), found.group("flavour")


def lef_macros(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing input file {path}")
    names = []
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("MACRO"):
                fields = line.split()
                if len(fields) != 2:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
                names.append(fields[1])
    if not names:
        raise ViewError(f"{path}: no MACRO found")
    return names


def main():
    parser = argparse.ArgumentParser(description="Build the approved ASAP7 cell view.")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS))
    parser.add_argument("--groups", nargs="+", default=list(GROUPS))
    args = parser.parse_args()

    # Read every kit library
    libraries = {}
    for corner in args.corners:
        for flavour in args.flavours:
            for group in args.groups:
                base = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_{GROUPS[group]}.lib"
                path = os.path.join(args.lib_dir, base)
                if not os.path.isfile(path) and os.path.isfile(path + ".gz"):
                    path += ".gz"
                print(f"celllist: reading {path}", flush=True)
                text = read_text(path)
                libraries[(corner, flavour, group)] = (base, path, text, split_cells(text, path))

    # Check that corners agree
    for flavour in args.flavours:
        for group in args.groups:
            reference = None
            for corner in args.corners:
                names = sorted(cell[0] for cell in libraries[(corner, flavour, group)][3])
                if reference is None:
                    reference = (corner, names)
                elif names != reference[1]:
                    missing = sorted(set(reference[1]) ^ set(names))
                    raise ViewError(f"{group} {flavour}: corners {reference[0]} and {corner} hold different cells: {' '.join(missing)}")

    # Collect families by flavour
    first_corner = args.corners[0]
    families = {}
    sequential = {}
    for flavour in args.flavours:
        for group in args.groups:
            base, path, text, cells = libraries[(first_corner, flavour, group)]
            for name, _, _, is_sequential in cells:
                family, drive, name_flavour = parse_name(name, path)
                if name_flavour != flavour:
                    raise ViewError(f"{path}: cell {name} does not belong to flavour {flavour}")
                families.setdefault((flavour, family), []).append((drive, name))
                sequential[name] = is_sequential

    # Pick the removed cells
    reasons = {}
    for (flavour, family), members in sorted(families.items()):
        drives = sorted({drive for drive, _ in members})
        if len(drives) > 1:
            stronger = sorted(name for drive, name in members if drive == drives[1])
            for drive, name in members:
                if drive == drives[0]:
                    reasons[name] = f"weakest drive of {family} ({flavour}), next is {' '.join(stronger)}"
    for name, is_sequential in sequential.items():
        if is_sequential and name.endswith("_ASAP7_75t_SL"):
            reasons[name] = "SLVT sequential" + (f", also {reasons[name]}" if name in reasons else "")
    approved = sorted(name for name in sequential if name not in reasons)
    print(f"celllist: {len(sequential)} kit cells, {len(reasons)} removed, {len(approved)} approved", flush=True)

    # Write the filtered libraries
    os.makedirs(args.out, exist_ok=True)
    for key in sorted(libraries):
        base, path, text, cells = libraries[key]
        target = os.path.join(args.out, base)
        kept = [cell for cell in cells if cell[0] not in reasons]
        if not kept:
            print(f"celllist: {base} keeps no cell and is left out", flush=True)
            if os.path.exists(target):
                os.remove(target)
            continue
        pieces = [f"/* Approved view of {os.path.basename(path)}: {len(kept)} of {len(cells)} cells kept.\n"
                  f"   Written by scripts/celllist/build_celllist.py; do not edit. */\n"]
        position = 0
        for name, start, end, _ in cells:
            if name in reasons:
                pieces.append(text[position:start])
                position = end
        pieces.append(text[position:])
        with open(target + ".tmp", "w", encoding="latin-1") as handle:
            handle.write("".join(pieces))
        os.replace(target + ".tmp", target)
        print(f"celllist: wrote {target} ({len(kept)} of {len(cells)} cells)", flush=True)

    # Read the physical-only cells
    physical = []
    for flavour in args.flavours:
        for name in lef_macros(os.path.join(args.lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")):
            if name not in sequential:
                physical.append(name)
    print(f"celllist: {len(physical)} physical-only cells from the LEF", flush=True)

    # Write the lists
    removed = sorted(reasons)
    no_scan_twin = [name for name in approved if re.match(r"DFF[HL]Qx", name)]
    lists = {
        "removed.txt": removed,
        "approved.txt": approved,
        "physical.txt": sorted(physical),
        "dont_use.txt": sorted(removed + no_scan_twin),
    }
    for file_name, names in lists.items():
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write("".join(f"{name}\n" for name in names))
        print(f"celllist: wrote {os.path.join(args.out, file_name)} ({len(names)} names)", flush=True)

    # Write the summary
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("cell\treason\n")
        for name in removed:
            handle.write(f"{name}\t{reasons[name]}\n")
        for flavour in args.flavours:
            count = sum(1 for name in removed if name.endswith(f"_ASAP7_75t_{flavour}"))
            kept = sum(1 for name in approved if name.endswith(f"_ASAP7_75t_{flavour}"))
            handle.write(f"# {FLAVOURS[flavour]}: {count} removed, {kept} approved\n")
            print(f"celllist: {FLAVOURS[flavour]}: {count} removed, {kept} approved", flush=True)
    print("celllist: done", flush=True)


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        print(f"celllist: ERROR: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
