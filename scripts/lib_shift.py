#!/usr/bin/env python3
# ============================================================================
# lib_shift.py  How far the arcs of timing models lie from a reference model
# ============================================================================
#
# Usage: lib_shift.py REFERENCE.lib MODEL.lib [MODEL.lib ...]
#
# Reads the first value of every delay and constraint table (the smallest
# load, or the scalar) of each pin's timing groups, and prints, per timing
# type and table, the smallest and largest difference MODEL - REFERENCE in
# the library's time unit. The models must hold the same arcs as the
# reference. Exits 1 when a file is missing, holds no arc, or when the arcs
# differ.

import collections
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    found = {}
    pin = related = kind = None
    timing_type = "combinational"
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*timing\(\)\s*\{", line):
                related, kind, timing_type = None, None, "combinational"
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                timing_type = match.group(1)
                continue
            match = re.match(r"\s*(\w+)\s*\(", line)
            if match and match.group(1) in TABLES:
                kind = match.group(1)
                continue
            match = re.match(r'\s*values\s*\(\s*"([^"]+)"', line)
            if match and kind:
                first = float(match.group(1).split(",")[0])
                found[(pin, related, timing_type, kind)] = first
                kind = None
    return found


def main(argv):
    if len(argv) < 3:
        print("usage: lib_shift.py REFERENCE.lib MODEL.lib [MODEL.lib ...]")
        return 1
    try:
        reference = arcs(argv[1])
    except OSError as error:
        print(f"FAIL lib_shift: {error}")
        return 1
    if not reference:
        print(f"FAIL lib_shift: no arcs in {argv[1]}")
        return 1
    status = 0
    for path in argv[2:]:
        try:
            model = arcs(path)
        except OSError as error:
            print(f"FAIL lib_shift: {error}")
            status = 1
            continue
        if set(model) != set(reference):
            print(f"FAIL lib_shift: {path} holds {len(model)} arcs, "
                  f"{len(set(model) ^ set(reference))} of them not in both")
            status = 1
            continue
        shifts = collections.defaultdict(list)
        for key, value in reference.items():
            shifts[(key[2], key[3])].append(model[key] - value)
        print(path)
        for (timing_type, kind), values in sorted(shifts.items()):
            print(f"  {timing_type:22s} {kind:16s} {len(values):5d} arcs  "
                  f"{min(values):+8.1f} to {max(values):+8.1f}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
