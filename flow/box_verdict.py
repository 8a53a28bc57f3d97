#!/usr/bin/env python3
# Verdict on a run's box report
"""Fail unless every shell cell lies on its locked site in its box and no engine cell lies where it must not."""

import re
import sys

UNITS = 7
UNIT = re.compile(r"^(\w+) (\d+) of (\d+) cells inside")
UNOWNED = re.compile(r"^cells without a region: (\d+)$")
HARD = re.compile(r"^engine hard blocks inside the boxes: (\d+)$")
LOGIC = re.compile(r"^engine cells inside the boxes: (\d+) \((kept out|allowed)\)$")
MOVED = re.compile(r"^shell cells off their locked site: (\d+)$")


def problems(lines):
    found = []
    units = unowned = hard = logic = moved = 0
    for line in lines:
        if UNIT.match(line):
            name, inside, total = UNIT.match(line).groups()
            units += 1
            if inside != total:
                found.append(f"{name}: {int(total) - int(inside)} cells outside its box")
        elif UNOWNED.match(line):
            unowned += 1
            if int(UNOWNED.match(line).group(1)):
                found.append(line)
        elif HARD.match(line):
            hard += 1
            if int(HARD.match(line).group(1)):
                found.append(line)
        elif MOVED.match(line):
            moved += 1
            if int(MOVED.match(line).group(1)):
                found.append(line)
        elif LOGIC.match(line):
            logic += 1
            count, rule = LOGIC.match(line).groups()
            if rule == "kept out" and int(count):
                found.append(line)
    for label, seen, wanted in (("unit lines", units, UNITS), ("unowned count", unowned, 1),
                                ("engine hard block count", hard, 1), ("engine cell count", logic, 1),
                                ("locked site count", moved, 1)):
        if seen != wanted:
            found.append(f"report has {seen} {label}, expected {wanted}")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: box_verdict.py REGIONS_TXT")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"box_verdict: FAIL: {error}")
        return 1
    found = problems(lines)
    for problem in found:
        print(f"box_verdict: FAIL: {problem}")
    if not found:
        print("box_verdict: every shell cell in its box, no engine cell where it must not be")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
