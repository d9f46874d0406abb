#!/usr/bin/env python3
"""Activity of one simulated instance, in names that OpenSTA can read.

The scope is matched against the end of the instance path, so that the
name the simulator gives its top level does not matter.
"""

import argparse
import re
import sys

# Verilator writes escaped netlist names as they are. OpenSTA's reader takes
# no divider inside a name and looks instances up by their database names,
# which escape brackets, so brackets get a backslash and every slash inside a
# name becomes the marker below, which report_power.tcl applies to the
# database too.
SLASH = "__slash__"
ENTRY = re.compile(r"^(\s*)\((\S+) (\(T0 .*)$")


def database_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    name = name.replace("[", "\\[").replace("]", "\\]")
    return name.replace("/", SLASH)


def extract(source, scope, target, top_name, skip, cells):
    path = scope.split("/")
    stack = []
    depth = 0
    drop_depth = 0
    skipped_depth = 0
    kept = 0
    header = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            opens_instance = stripped.startswith("(INSTANCE ")
            opens_net = stripped == "(NET"
            closes = stripped == ")"

            # find the scope
            if depth == 0:
                if opens_instance:
                    stack.append(stripped.split()[1])
                    if stack[-len(path):] == path:
                        depth = 1
                        writer.writelines(header)
                        writer.write(f"(INSTANCE {top_name}\n")
                elif opens_net:
                    stack.append("(NET")
                elif closes:
                    if stack:
                        stack.pop()
                elif not stack:
                    header.append(line)
                continue

            # leave out the inside of a skipped instance
            if drop_depth:
                if opens_instance or opens_net:
                    drop_depth += 1
                elif closes:
                    drop_depth -= 1
                continue

            if opens_instance:
                name = stripped.split()[1]
                # A skipped instance keeps its own nets, which carry the
                # activity of its pins in the level's netlist.
                if skipped_depth:
                    drop_depth = 1
                    continue
                depth += 1
                if depth == 2:
                    cells.append(database_name(name))
                    if skip and skip.fullmatch(name):
                        skipped_depth = depth
                writer.write(f"(INSTANCE {database_name(name)}\n")
            elif opens_net:
                depth += 1
                writer.write("(NET\n")
            elif closes:
                if skipped_depth == depth:
                    skipped_depth = 0
                depth -= 1
                writer.write(")\n")
                if depth == 0:
                    writer.write(")\n")
                    return kept
            else:
                entry = ENTRY.match(line)
                if entry is None:
                    continue
                # Nets of the level itself with a divider in their name are no pins.
                if "/" in entry.group(2):
                    continue
                writer.write(f"({entry.group(2)} {entry.group(3)}\n")
                kept += 1
    raise SystemExit(f"saif: scope {scope} not found in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("scope")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip", default="", help="keep only the own nets of child instances whose whole name matches")
    parser.add_argument("--cells", help="file for the names of the scope's child instances")
    arguments = parser.parse_args()

    skip = re.compile(arguments.skip) if arguments.skip else None
    cells = []
    kept = extract(arguments.source, arguments.scope, arguments.target, arguments.top, skip, cells)
    if arguments.cells:
        with open(arguments.cells, "w") as writer:
            writer.write("".join(f"{name}\n" for name in cells))
    print(f"saif: {kept} signals and {len(cells)} instances of {arguments.scope} written to {arguments.target}")


if __name__ == "__main__":
    sys.exit(main())
