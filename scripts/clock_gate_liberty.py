#!/usr/bin/env python3
"""Clock gate arcs for shift-mode timing"""

import argparse
import gzip
import re
import sys
from pathlib import Path

# The kit's ICG cells give CLK to GCLK an unconditional arc and two conditional
# falling arcs. With SE or ENA held at 1, OpenSTA finds this condition met and
# disables the unconditional arc as its default, so no rising clock passes the
# gate and the registers behind it go untimed. Drop the condition, as the copy
# that sign-off's timing session reads does.
HELD_OPEN = '"(ENA) + (!ENA * SE)"'


def fail(message):
    print(f"clock_gate_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as stream:
            return stream.read().split("\n")
    except OSError as error:
        fail(f"can't read {path}: {error}")


def group(line):
    match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
    return (match.group(1), match.group(2)) if match else ("", "")


def edit(lines, path):
    """Drop the held-open condition from each clock gate's falling arc."""
    stack = []
    gate_pin = False
    edited = []
    cells = set()
    for number, line in enumerate(lines):
        if line.count("{") > 1:
            fail(f"{path}:{number + 1}: more than one group opened on a line")
        if "{" in line:
            opened = group(line)
            stack.append(opened)
            if opened[0] == "pin":
                gate_pin = False
        in_timing = [kind for kind, _ in stack[-2:]] == ["pin", "timing"]
        if re.match(r"\s*clock_gate_out_pin\s*:\s*true\s*;", line) and stack and stack[-1][0] == "pin":
            gate_pin = True
        if in_timing and gate_pin and re.match(r"\s*when\s*:\s*" + re.escape(HELD_OPEN) + r"\s*;\s*$", line):
            cell = next((name for kind, name in stack if kind == "cell"), None)
            if cell is None:
                fail(f"{path}:{number + 1}: clock gate arc outside a cell")
            lines[number] = line[: len(line) - len(line.lstrip())]
            edited.append(number)
            cells.add(cell)
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{path}:{number + 1}: unbalanced braces")
            stack.pop()
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")
    return edited, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder of the edited copies")
    parser.add_argument("libraries", nargs="+", type=Path)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    listed = []
    total = 0
    for path in arguments.libraries:
        if not path.is_file():
            fail(f"missing library {path}")
        lines = read(path)
        gates = sum(1 for line in lines if re.match(r"\s*clock_gate_out_pin\s*:\s*true\s*;", line))
        if not gates:
            listed.append(path)
            continue
        edited, cells = edit(lines, path)
        if len(edited) != gates:
            fail(f"{path}: {gates} clock gate outputs, but {len(edited)} arcs conditioned on {HELD_OPEN}")
        name = path.name[:-3] if path.suffix == ".gz" else path.name
        copy = arguments.out / name
        partial = copy.with_name(copy.name + ".partial")
        partial.write_text("\n".join(lines))
        partial.replace(copy)
        print(f"clock_gate_liberty: {path.name}: condition dropped from {len(edited)} arcs of "
              f"{len(cells)} cells into {copy}", file=sys.stderr)
        listed.append(copy)
        total += len(edited)
    if not total:
        fail("no library holds a clock gate, so the copies would change nothing")
    for path in listed:
        print(path)


if __name__ == "__main__":
    main()
