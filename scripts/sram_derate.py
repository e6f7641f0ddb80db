#!/usr/bin/env python3
# SRAM corner derates from the kit's sequential cells

import glob
import os
import re
import sys

FLAVOURS = ("RVT", "LVT", "SRAM")
VARIATION = 0.05


def fail(text):
    print(f"sram_derate: FAIL: {text}")
    sys.exit(1)


def library(folder, flavour, corner):
    paths = glob.glob(os.path.join(folder, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib"))
    if len(paths) != 1:
        fail(f"expected one SEQ {flavour} {corner} library in {folder}, found {len(paths)}")
    return paths[0]


def clock_to_output(path):
    """Return {(cell, pin, related pin, table): values} for every rising-edge clock-to-output arc."""
    text = open(path).read()
    arcs = {}
    for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = cell_text.split(")")[0].strip().strip('"')
        pins = re.split(r"\n\s*pin\s*\(", cell_text)[1:]
        for pin_text in pins:
            pin = pin_text.split(")")[0].strip().strip('"')
            for timing in re.split(r"\n\s*timing\s*\(\s*\)\s*\{", pin_text)[1:]:
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
                if not kind or kind.group(1) != "rising_edge" or not related:
                    continue
                for table in ("cell_rise", "cell_fall"):
                    found = re.search(table + r"\s*\(\w+\)\s*\{.*?values\s*\((.*?)\)\s*;", timing, re.S)
                    if not found:
                        continue
                    values = [float(number) for number in re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?",
                                                                     found.group(1))]
                    arcs[(cell, pin, related.group(1), table)] = values
    if not arcs:
        fail(f"no clock-to-output arc in {path}")
    return arcs


def constraints(path, kind):
    """Return {(cell, pin, related pin, index, table): values} for every check of one kind."""
    text = open(path).read()
    checks = {}
    for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = cell_text.split(")")[0].strip().strip('"')
        for pin_text in re.split(r"\n\s*pin\s*\(", cell_text)[1:]:
            pin = pin_text.split(")")[0].strip().strip('"')
            for index, timing in enumerate(re.split(r"\n\s*timing\s*\(\s*\)\s*\{", pin_text)[1:]):
                found_kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
                if not found_kind or found_kind.group(1) != kind or not related:
                    continue
                for table in ("rise_constraint", "fall_constraint"):
                    found = re.search(table + r"\s*\(\w+\)\s*\{.*?values\s*\((.*?)\)\s*;", timing, re.S)
                    if found:
                        values = [float(number) for number in
                                  re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", found.group(1))]
                        checks[(cell, pin, related.group(1), index, table)] = values
    if not checks:
        fail(f"no {kind} check in {path}")
    return checks


def ratios(corner_arcs, typical_arcs, smallest=0.0):
    result = []
    for key, values in corner_arcs.items():
        typical = typical_arcs.get(key)
        if typical is None or len(typical) != len(values):
            fail(f"arc {key} has no typical table of the same size")
        result += [value / base for value, base in zip(values, typical) if base > smallest]
    return result


folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lib/NLDM")
slow_high = 0.0
fast_low = 10.0
print(f"{'flavour':8} {'arcs':>5} {'SS/TT min':>10} {'SS/TT max':>10} {'FF/TT min':>10} {'FF/TT max':>10}")

# Compare each corner's clock-to-output tables with the typical ones.
# The SRAMs are clocked on the rising edge, so the falling-edge cells are left out.
for flavour in FLAVOURS:
    typical = clock_to_output(library(folder, flavour, "TT"))
    slow = ratios(clock_to_output(library(folder, flavour, "SS")), typical)
    fast = ratios(clock_to_output(library(folder, flavour, "FF")), typical)
    print(f"{flavour:8} {len(typical):5} {min(slow):10.3f} {max(slow):10.3f} {min(fast):10.3f} {max(fast):10.3f}")
    slow_high = max(slow_high, max(slow))
    fast_low = min(fast_low, min(fast))

# Add the on-chip variation and round outwards to two places
late = -(-round(slow_high * (1 + VARIATION) * 1000) // 10) / 100
early = (round(fast_low * (1 - VARIATION) * 1000) // 10) / 100
print(f"envelope: SS/TT up to {slow_high:.3f}, FF/TT down to {fast_low:.3f}")
print(f"derates with {VARIATION:.0%} variation: late {late:.2f}, early {early:.2f}")

# Show how the checks move, for entries of more than 5 ps at TT
for kind in ("setup_rising", "hold_rising"):
    spread = []
    for flavour in FLAVOURS:
        typical = constraints(library(folder, flavour, "TT"), kind)
        for corner in ("SS", "FF"):
            spread += ratios(constraints(library(folder, flavour, corner), kind), typical, 5.0)
    print(f"{kind} checks, SS/TT and FF/TT: {min(spread):.2f} to {max(spread):.2f}")
