#!/usr/bin/env python3
"""Choose the hold cells that can go: every path through a chosen cell keeps
the repair margin at every mode and corner once the chosen cells' delays are
taken out."""

import argparse
import sys


def fail(message):
    print(f"spare_hold: FAIL {message}")
    sys.exit(1)


def read_table(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# cell slack_ps delay_ps endpoints"):
        fail(f"{path}: no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path} line {number}: not understood")
        name, slack, delay, endpoints = fields
        if slack == "none":
            cells[name] = None
            continue
        try:
            cells[name] = (float(slack), float(delay), set(endpoints.split()))
        except ValueError:
            fail(f"{path} line {number}: not understood")
    if not cells:
        fail(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tables = [read_table(path) for path in args.tables]
    names = set(tables[0])
    for path, table in zip(args.tables, tables):
        if set(table) != names:
            fail(f"{path} lists other cells than {args.tables[0]}")

    # BUDGETS
    # A cell's budget in a scenario is its worst slack above the margin and
    # the guard; a scenario with no hold path through it sets no bound.
    def budget(table, name):
        entry = table[name]
        if entry is None:
            return None
        return entry[0] - args.margin - args.guard

    candidates = []
    for name in names:
        room = []
        for table in tables:
            left = budget(table, name)
            if left is not None:
                room.append(left - table[name][1])
        if room and min(room) >= 0:
            candidates.append((min(room), name))
    candidates.sort(key=lambda item: (-item[0], item[1]))

    # SHARED PATHS
    # Two cells share a path when they reach a common endpoint. A chosen
    # cell's paths then lose the delays of every chosen cell that shares an
    # endpoint with it.
    used = [dict() for _ in tables]
    by_endpoint = [dict() for _ in tables]
    chosen = []
    for _, name in candidates:
        sharing = []
        for index, table in enumerate(tables):
            entry = table[name]
            if entry is None:
                sharing.append(set())
                continue
            near = set()
            for endpoint in entry[2]:
                near |= by_endpoint[index].get(endpoint, set())
            sharing.append(near)
        fits = True
        for index, table in enumerate(tables):
            entry = table[name]
            if entry is None:
                continue
            delay = entry[1]
            taken = delay + sum(table[other][1] for other in sharing[index])
            if taken > budget(table, name):
                fits = False
                break
            for other in sharing[index]:
                if used[index][other] + delay > budget(table, other):
                    fits = False
                    break
            if not fits:
                break
        if not fits:
            continue
        chosen.append(name)
        for index, table in enumerate(tables):
            entry = table[name]
            if entry is None:
                continue
            used[index][name] = entry[1] + sum(table[other][1] for other in sharing[index])
            for other in sharing[index]:
                used[index][other] += entry[1]
            for endpoint in entry[2]:
                by_endpoint[index].setdefault(endpoint, set()).add(name)

    with open(args.output, "w") as output:
        output.write(f"# hold cells spare at a margin of {args.margin} ps and a guard of {args.guard} ps "
                     f"in {' '.join(args.tables)}\n")
        for name in sorted(chosen):
            output.write(name + "\n")
    print(f"spare_hold: {len(names)} hold cells, {len(candidates)} spare alone, {len(chosen)} spare together")


if __name__ == "__main__":
    main()
