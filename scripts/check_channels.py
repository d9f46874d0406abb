#!/usr/bin/env python3
# Partition utilization and channel check

import argparse
import os
import subprocess
import sys

# The specification's 53% for a routed partition, and its 12 um bound on a
# plain channel. The band of 5 points either side is the project's: outside
# it the partition no longer matches the size derived in the floorplan.
TARGET_UTILIZATION = 53.0
UTILIZATION_BAND = 5.0
MAX_CHANNEL = 12.0
PARTITION = "band_slice"
PARTITIONS = 8


def to_um(block, value):
    return value / block.getDbUnitsPerMicron()


def read_block(odb, path):
    if not os.path.exists(path):
        print(f"MISS  no database at {path}")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def slice_utilization(block):
    """Cell and macro area over the core, fill cells left out."""
    core = block.getCoreArea()
    core_area = to_um(block, core.dx()) * to_um(block, core.dy())
    area = 0.0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            fill += 1
            continue
        area += to_um(block, master.getWidth()) * to_um(block, master.getHeight())
    return 100.0 * area / core_area, fill


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(block):
    """Gaps between partitions that face each other, with the pair's names and kind."""
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            box = inst.getBBox()
            boxes.append((inst.getName(), to_um(block, box.xMin()), to_um(block, box.yMin()),
                          to_um(block, box.xMax()), to_um(block, box.yMax())))
    gaps = []
    for first in boxes:
        for second in boxes:
            if first[0] >= second[0]:
                continue
            name_a, ax0, ay0, ax1, ay1 = first
            name_b, bx0, by0, bx1, by1 = second
            # side by side, facing along x
            if overlap(ay0, ay1, by0, by1) > 0:
                gap = max(bx0 - ax1, ax0 - bx1)
                if gap > 0:
                    gaps.append((gap, "column", name_a, name_b))
            # stacked, facing along y
            if overlap(ax0, ax1, bx0, bx1) > 0:
                gap = max(by0 - ay1, ay0 - by1)
                if gap > 0:
                    gaps.append((gap, "row", name_a, name_b))
    # Keep only neighbours: a gap with another partition between is not a channel.
    nearest = {}
    for gap, kind, name_a, name_b in gaps:
        for name in (name_a, name_b):
            key = (name, kind)
            nearest.setdefault(key, []).append((gap, kind, name_a, name_b))
    kept = set()
    for entries in nearest.values():
        kept.add(min(entries))

    # The gap between the upper row and the top arm holds the hub's logic, so it is no plain channel.
    rows = sorted({round(box[2], 3) for box in boxes})
    row_of = {box[0]: rows.index(round(box[2], 3)) for box in boxes}
    result = []
    for gap, kind, name_a, name_b in sorted(kept):
        hub = kind == "row" and {row_of[name_a], row_of[name_b]} == {len(rows) - 2, len(rows) - 1}
        result.append((gap, "hub" if hub else kind, name_a, name_b))
    return len(boxes), result


def check(slice_path, top_path, max_channel):
    import odb

    misses = []

    def judge(ok, text):
        print(("ok    " if ok else "MISS  ") + text)
        if not ok:
            misses.append(text)

    slice_block = read_block(odb, slice_path)
    if slice_block is None:
        misses.append("slice database")
    else:
        utilization, fill = slice_utilization(slice_block)
        judge(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_BAND,
              f"band_slice utilization {utilization:.1f}% of the core without {fill} fill cells, "
              f"target {TARGET_UTILIZATION:.0f}% +- {UTILIZATION_BAND:.0f}")

    top_block = read_block(odb, top_path)
    if top_block is None:
        misses.append("top database")
    else:
        count, gaps = channels(top_block)
        judge(count == PARTITIONS, f"{count} of {PARTITIONS} partitions placed")
        judge(len(gaps) > 0, f"{len(gaps)} channels between facing partitions")
        for gap, kind, name_a, name_b in gaps:
            if kind == "hub":
                print(f"      hub between {name_a} and {name_b}: {gap:.3f} um, not a plain channel")
                continue
            judge(gap <= max_channel + 1e-6, f"{kind} channel {name_a} to {name_b}: {gap:.3f} um, "
                  f"at most {max_channel:g} um")

    print(f"channel check: {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Check the partition's utilization and the top's channels.")
    parser.add_argument("--slice", default="build/band_slice/results/asap7/band_slice/base/6_final.odb")
    parser.add_argument("--top", default="build/nyssa_bmu/results/asap7/nyssa_bmu/base/6_final.odb")
    parser.add_argument("--max-channel", type=float, default=MAX_CHANNEL)
    arguments = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__),
                   "--slice", arguments.slice, "--top", arguments.top,
                   "--max-channel", str(arguments.max_channel)]
        return subprocess.run(command).returncode
    return check(arguments.slice, arguments.top, arguments.max_channel)


if __name__ == "__main__":
    sys.exit(main())
