#!/usr/bin/env python3
# ----------------------------------------------------------------
# liberty_diff.py  Differences between two timing models of one block
# ----------------------------------------------------------------
# Usage: liberty_diff.py A.lib B.lib
# Pairs the arcs of both models by pin, related pin, timing type and
# table, and prints for each timing type and table the least and the
# greatest difference B - A over all table entries, in ps. A report
# only: it judges nothing. It stops if the models share no arc or an
# arc's tables differ in size.

import re
import sys


def parse(path):
    arcs = {}
    pin = related = kind = table = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin, related, kind, table = match.group(1), None, None, None
                continue
            match = re.search(r'related_pin\s*:\s*"?([^";]+)', line)
            if match:
                related = match.group(1).strip()
                continue
            match = re.search(r'timing_type\s*:\s*"?([^";]+)', line)
            if match:
                kind = match.group(1).strip()
                continue
            match = re.match(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|'
                             r'rise_transition|fall_transition)\b', line)
            if match:
                table = match.group(1)
                continue
            match = re.search(r'values\s*\(\s*"([^"]+)"', line)
            if match and table:
                key = (pin, related, kind, table)
                arcs.setdefault(key, []).extend(float(x) for x in match.group(1).split(','))
    return arcs


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_diff.py A.lib B.lib")
    first, second = parse(sys.argv[1]), parse(sys.argv[2])
    shared = sorted(set(first) & set(second), key=str)
    if not shared:
        sys.exit("the models share no arc")
    groups = {}
    for key in shared:
        if len(first[key]) != len(second[key]):
            sys.exit(f"arc {key} has {len(first[key])} and {len(second[key])} entries")
        groups.setdefault((key[2], key[3]), []).extend(
            b - a for a, b in zip(first[key], second[key]))
    print(f"{len(shared)} shared arcs, {len(set(first) ^ set(second))} in one model only")
    for (kind, table), values in sorted(groups.items(), key=str):
        print(f"{str(kind):22s} {table:16s} entries {len(values):5d}  "
              f"min {min(values) * 1000:7.1f} ps  max {max(values) * 1000:7.1f} ps")


if __name__ == '__main__':
    main()
