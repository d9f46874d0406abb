#!/usr/bin/env python3
"""Integration tables of nyssa_bmu"""

# Run as: openroad -python -no_splash -exit scripts/integration_tables.py ARGUMENTS
# (make integration-tables), because the layout is read through odb.

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import odb

ROOT = Path(os.path.abspath(__file__)).parent.parent
sys.path.insert(0, str(ROOT / "tests" / "gatesim"))
import scan_chains  # noqa: E402

CORNERS = ("fast", "typical", "slow")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GAP = 5.0


class TableError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise TableError(f"missing or empty input {path}")
    return path


def shown(path, base):
    """A path as the tables name it, inside its folder of the build."""
    return str(Path(os.path.abspath(path)).relative_to(os.path.abspath(base)))


def digest(path):
    return hashlib.sha256(need(path).read_bytes()).hexdigest()


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise TableError(f"row {row} does not match header {header}")
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines)


def microns(value):
    return f"{value:.3f}"


def simplify(points):
    """Drop the points of a rectilinear polygon that lie on a straight run."""
    if points[0] == points[-1]:
        points = points[:-1]
    kept = []
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        if (before[0] == x == after[0]) or (before[1] == y == after[1]):
            continue
        kept.append((x, y))
    return kept


# Layout

def read_layout(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(need(path)))
    block = database.getChip().getBlock()
    unit = float(block.getDbUnitsPerMicron())
    die = simplify([(point.getX() / unit, point.getY() / unit) for point in block.getDieAreaPolygon().getPoints()])
    core = simplify([(point.getX() / unit, point.getY() / unit) for point in block.getCoreAreaPolygon().getPoints()])
    slices = []
    for instance in block.getInsts():
        if instance.getMaster().getName() != "band_slice":
            continue
        box = instance.getBBox()
        slices.append((instance.getName(), box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit,
                       instance.getOrient()))
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise TableError(f"port {bterm.getName()} has {len(boxes)} pin shapes, one expected")
        box = boxes[0]
        ports.append((bterm.getName(), bterm.getIoType().lower(), box.getTechLayer().getName(),
                      (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)))
    straps = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                straps[(net.getName(), wire.getTechLayer().getName())].append(
                    (wire.xMin() / unit, wire.yMin() / unit, wire.xMax() / unit, wire.yMax() / unit))
    return {"die": die, "core": core, "slices": sorted(slices), "ports": ports, "straps": straps,
            "name": block.getName()}


def edge_names(die):
    """Name each edge of the outline: the four outer edges and the two of the notch."""
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    names = {}
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1:
            name = "left" if x0 == 0 else "right" if x0 == width else "notch, vertical edge"
        else:
            name = "bottom" if y0 == 0 else "top" if y0 == height else "notch, horizontal edge"
        names[((x0, y0), (x1, y1))] = name
    return names


def port_edge(box, edges):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    best = None
    for ((x0, y0), (x1, y1)), name in edges.items():
        if x0 == x1 and min(y0, y1) <= centre_y <= max(y0, y1):
            distance, axis, along, fixed = abs(centre_x - x0), "x", centre_y, x0
        elif y0 == y1 and min(x0, x1) <= centre_x <= max(x0, x1):
            distance, axis, along, fixed = abs(centre_y - y0), "y", centre_x, y0
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, name, axis, along, fixed)
    if best is None or best[0] > 1.0:
        raise TableError(f"pin shape {box} lies on no edge of the outline")
    return best[1:]


def bit_range(indices):
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return "[" + ",".join(str(index) for index in indices) + "]"


def pin_groups(layout):
    edges = edge_names(layout["die"])
    sides = defaultdict(list)
    for name, direction, layer, box in layout["ports"]:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
        edge, axis, along, fixed = port_edge(box, edges)
        sides[(bus, direction, edge, layer, axis, fixed)].append((index, along))

    # Split a bus where its pins on one edge leave a gap of more than GAP um
    groups = {}
    for key, bits in sides.items():
        bits.sort(key=lambda bit: bit[1])
        run = [bits[0]]
        for bit in bits[1:]:
            if bit[1] - run[-1][1] > GAP:
                groups[key + (run[0][1],)] = run
                run = []
            run.append(bit)
        groups[key + (run[0][1],)] = run
    rows = []
    for (bus, direction, edge, layer, axis, fixed, _), bits in groups.items():
        positions = sorted(along for _, along in bits)
        steps = Counter(round(b - a, 3) for a, b in zip(positions, positions[1:]))
        pitch = microns(steps.most_common(1)[0][0]) if steps else ""
        indices = [index for index, _ in bits if index is not None]
        label = f"``{bus}{bit_range(indices)}``" if indices else f"``{bus}``"
        along_axis = "y" if axis == "x" else "x"
        rows.append((min(positions), [label, direction, len(bits), edge, layer, f"{axis} = {microns(fixed)}",
                                      f"{along_axis} {microns(min(positions))}" + (
                                          f" to {microns(max(positions))}" if len(positions) > 1 else ""), pitch]))
    counted = sum(row[2] for _, row in rows)
    if counted != len(layout["ports"]):
        raise TableError(f"pin table holds {counted} of {len(layout['ports'])} ports")
    order = {"notch, vertical edge": 0, "notch, horizontal edge": 1, "left": 2, "bottom": 3, "right": 4, "top": 5}
    rows.sort(key=lambda item: (order[item[1][3]], -item[0] if item[1][3] in ("left", "right", "notch, vertical edge")
                                else item[0]))
    return [row for _, row in rows], counted


# Hand-off views and sign-off

def read_arcs(path):
    rows = {}
    with open(need(path)) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            rows[(row["kind"], row["clock"], row["pin"])] = {corner: row[corner] for corner in CORNERS}
    if not rows:
        raise TableError(f"{path} holds no arcs")
    return rows


REFERENCE = re.compile(r'pin\("([^"]+)"\) \{\s*/\* Port budgets count from (\S+)\. Clock the outside registers of the inputs '
                       r'(-?[0-9.]+) \(early\) to (-?[0-9.]+) \(late\) after this pin, and those of the outputs '
                       r'(-?[0-9.]+) \(early\) to (-?[0-9.]+) \(late\), as sign-off times them\. '
                       r"The registers' mean arrival is (-?[0-9.]+)\. \*/")


def read_references(path):
    """Where a model's port budgets start: {clock pin: (register, inputs, outputs, mean)} in ps from the pin."""
    found = {pin: (register, (float(early), float(late)), (float(out_early), float(out_late)), float(mean))
             for pin, register, early, late, out_early, out_late, mean in REFERENCE.findall(need(path).read_text())}
    if not found:
        raise TableError(f"{path} names no register that the port budgets count from")
    return found


DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*)\[get_ports \{([^}]+)\}\]$")


def read_budgets(path):
    """Delay of each port group from a written SDC: {(group, clock, kind, side): set of ps}, reference pins."""
    budgets = defaultdict(set)
    references = {}
    periods = {}
    for line in need(path).read_text().splitlines():
        clock = re.match(r"create_clock -name (\w+) -period ([0-9.]+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        match = DELAY.match(line)
        if not match:
            continue
        kind, value, clock, options, port = match.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", options)
        if reference:
            references[clock] = reference.group(1)
        group = re.sub(r"\[\d+\]$", "", port)
        for side in sides:
            budgets[(group, clock, kind, side)].add(float(value))
    if not budgets:
        raise TableError(f"{path} sets no port delay")
    return budgets, references, periods


def budget_rows(budgets_by_mode):
    rows = []
    for mode, (budgets, _, _) in budgets_by_mode.items():
        groups = sorted({(group, clock, kind) for group, clock, kind, _ in budgets})
        for group, clock, kind in groups:
            low = budgets.get((group, clock, kind, "min"), set())
            high = budgets.get((group, clock, kind, "max"), set())
            text = lambda values: "/".join(f"{value:g}" for value in sorted(values)) if values else "none"
            rows.append([mode, f"``{group}``", kind, f"``{clock}``", text(low), text(high)])
    return rows


def read_pending(path):
    """Open items of signoff/pending, whose absence means that none is open."""
    rows = []
    if not Path(path).exists():
        return rows
    for line in need(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith("nyssa_bmu") or ":" not in key:
            rows.append([f"``{key}``", reason.strip()])
    return rows


def constant(path, name):
    match = re.search(rf"^{name} = ([0-9.]+)", need(path).read_text(), re.M)
    if not match:
        raise TableError(f"{path} sets no {name}")
    return float(match.group(1))


# Tables

def section(name, body):
    return f".. {name}-start\n\n{body}\n\n.. {name}-end\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database of nyssa_bmu")
    parser.add_argument("--handoff", required=True, help="hand-off folder with band_slice/ and nyssa_bmu/")
    parser.add_argument("--report", required=True, help="sign-off report.json of nyssa_bmu")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    top = handoff / "nyssa_bmu"
    partition = handoff / "band_slice"
    sections = []

    # Outline and partitions
    print(f"tables: reading {arguments.odb}")
    layout = read_layout(arguments.odb)
    die = layout["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        raise TableError(f"outline has {len(inner)} inner corners, one notch expected")
    notch_x, notch_y = inner[0]
    source = "the routed top database (``6_final.odb``), read through odb"
    figures = [
        ["die bounding box", f"{microns(width)} x {microns(height)} um (W/H {width / height:.3f})"],
        ["notch", f"x {microns(notch_x)} to {microns(width)}, y {microns(notch_y)} to {microns(height)} "
                  f"({microns(width - notch_x)} x {microns(height - notch_y)} um)"],
        ["outline area", f"{width * height - (width - notch_x) * (height - notch_y):.1f} um2"],
        ["outline vertices", ", ".join(f"({microns(x)}, {microns(y)})" for x, y in die)],
        ["core vertices", ", ".join(f"({microns(x)}, {microns(y)})" for x, y in layout["core"])],
    ]
    slices = [[f"``{name}``", f"({microns(x0)}, {microns(y0)})", f"({microns(x1)}, {microns(y1)})", orient]
              for name, x0, y0, x1, y1, orient in layout["slices"]]
    if len(slices) != 8:
        raise TableError(f"{len(slices)} partitions placed, 8 expected")
    sections.append(section("outline", f"Source: {source}.\n\n" + list_table(["figure", "value"], figures, [20, 80]) +
                            "\n\n" + list_table(["partition", "lower left (um)", "upper right (um)", "orientation"],
                                                slices)))

    # Pins
    rows, counted = pin_groups(layout)
    sections.append(section("pins", f"Source: {source}, {counted} signal ports. Coordinates are pin centres in um.\n\n" +
                            list_table(["ports", "direction", "bits", "edge", "layer", "edge at", "range", "pitch"],
                                       rows)))

    # Clocks
    arcs = read_arcs(top / "nyssa_bmu.arcs.txt")
    report = json.loads(need(arguments.report).read_text())
    report_figures = report.get("figures", {})
    database = digest(arguments.odb)
    judged = [path for path, value in report.get("inputs", {}).items() if path.endswith(".odb") and value == database]
    if not judged:
        raise TableError(f"{arguments.report} judged another database than {arguments.odb}")
    budgets = {mode: read_budgets(top / f"nyssa_bmu_{mode}.sdc") for mode in ("func", "shift")}
    references = {corner: read_references(top / f"nyssa_bmu_{corner}.lib") for corner in CORNERS}
    rows = []
    latencies = []
    for clock in ("core_clk", "report_clk"):
        pins = [port for port in layout["ports"] if port[0] == clock]
        if not pins:
            raise TableError(f"no port {clock}")
        for corner in CORNERS:
            low = float(arcs[("latency_min", clock, clock)][corner])
            high = float(arcs[("latency_max", clock, clock)][corner])
            key = f"clock_arrival_{clock}_func_{SIGNOFF_CORNERS[corner]}_ns"
            if key not in report_figures:
                raise TableError(f"{arguments.report} has no figure {key}")
            if clock not in references[corner]:
                raise TableError(f"nyssa_bmu_{corner}.lib gives no budget reference for {clock}")
            register, inputs, outputs, mean = references[corner][clock]
            # A model whose clock tree paths stop at the partitions' clock pins leaves the mean outside them.
            if not low <= mean <= high:
                raise TableError(f"nyssa_bmu_{corner}.lib puts the {clock} mean arrival {mean} ps outside its "
                                 f"insertion delay {low} to {high} ps")
            rows.append([f"``{clock}``", corner, f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}",
                         f"{report_figures[key] * 1000:.1f}"])
            latencies.append([f"``{clock}``", corner, f"``{register}``", f"{inputs[0]:.1f}", f"{inputs[1]:.1f}",
                              f"{outputs[0]:.1f}", f"{outputs[1]:.1f}", f"{mean:.1f}"])
    periods = [[f"``{clock}``", f"{budgets['func'][2][clock]:g}", f"{budgets['shift'][2][clock]:g}",
                f"``{budgets['func'][1].get(clock, 'none')}``"] for clock in ("core_clk", "report_clk")]
    sections.append(section("clocks",
        f"Periods and reference pins from the hand-off's ``{shown(top / 'nyssa_bmu_func.sdc', handoff)}`` and "
        f"``{shown(top / 'nyssa_bmu_shift.sdc', handoff)}``.\n\n" +
        list_table(["clock", "period, func (ps)", "period, shift (ps)", "reference pin of the port budgets"], periods) +
        "\n\nInsertion delay from the clock pin to the earliest and the latest register, partitions included, "
        "as the hand-off timing models give it in their clock tree paths "
        f"(``{shown(top / 'nyssa_bmu.arcs.txt', handoff)}``), and the mean register arrival that sign-off measured "
        "from its port driver (figures ``clock_arrival_*`` of the top's sign-off report).\n\n" +
        list_table(["clock", "corner", "earliest (ps)", "latest (ps)", "spread (ps)", "mean arrival, sign-off (ps)"],
                   rows) +
        "\n\nLatency of the outside registers, from the comment at each clock pin of the hand-off timing models "
        f"(``{shown(top / 'nyssa_bmu_slow.lib', handoff)}`` and the other corners): the reference register of the port "
        "budgets, the early and late latency after the clock pin that reproduces sign-off's budgets for the outside "
        "registers of the inputs and of the outputs, and the mean arrival of the unit's own registers.\n\n" +
        list_table(["clock", "corner", "reference register", "inputs, early (ps)", "inputs, late (ps)",
                    "outputs, early (ps)", "outputs, late (ps)", "mean (ps)"], latencies)))

    # Boundary arcs
    rows = []
    for (kind, clock, pin), values in arcs.items():
        if kind.startswith("latency"):
            continue
        rows.append([kind, f"``{clock}``", f"``{pin}``"] + [values[corner] for corner in CORNERS])
    sections.append(section("arcs",
        f"From ``make handoff`` (``{shown(top / 'nyssa_bmu.arcs.txt', handoff)}``), at 5 fF on each output and an ideal input "
        "transition. Delays and checks are in ps and count from the clock port. The setup and hold carry sign-off's "
        "derates and the delays are nominal.\n\n" +
        list_table(["arc", "clock", "pin", "fast", "typical", "slow"], rows)))

    # Power
    strap_rows = []
    for (net, layer), boxes in sorted(layout["straps"].items()):
        if layer != "M9":
            continue
        widths = Counter(round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes)
        centres = sorted({round((x0 + x1) / 2, 3) for x0, y0, x1, y1 in boxes})
        steps = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        strap_rows.append([net, layer, len(boxes), microns(widths.most_common(1)[0][0]),
                           microns(steps.most_common(1)[0][0]), f"x {microns(centres[0])} to {microns(centres[-1])}"])
    if len(strap_rows) != 2:
        raise TableError(f"{len(strap_rows)} supply nets with M9 straps, VDD and VSS expected")
    bumps = tomllib.loads(need(ROOT / "signoff" / "nyssa_bmu.bumps.toml").read_text())
    feeds = {net: len(points) for net, points in bumps["power"]["sources"].items()}
    generator = ROOT / "scripts" / "gen_bumps.py"
    pitch = constant(generator, "BUMP_PITCH")
    pad = constant(generator, "PAD_SIZE")
    offsets = re.search(r"^FEED_OFFSETS = \(([^)]*)\)", need(generator).read_text(), re.M)
    per_pad = len(offsets.group(1).split(","))
    power_rows = {}
    with open(need(ROOT / "runs" / "signoff.csv")) as stream:
        for row in csv.DictReader(stream):
            power_rows[(row["name"], row["figure"])] = float(row["value"])
    power = power_rows[("nyssa_bmu", "power_mw")]
    if abs(power - report_figures["power_mw"]) > 1e-3 * power:
        raise TableError(f"runs/signoff.csv records {power} mW, but {arguments.report} gives "
                         f"{report_figures['power_mw']:.3f} mW: record the sign-off run first")
    drops = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    millivolts = report_figures["ir_drop_mv"] / (report_figures["ir_drop_pct"] / 100)
    current = power / (millivolts / 1000)
    pads = {net: count // per_pad for net, count in feeds.items()}
    supply = [
        ["full-sweep power, TT (estimate)", f"{power:.1f} mW", "``runs/signoff.csv``, ``nyssa_bmu,power_mw``"],
        ["supply voltage", f"{millivolts / 1000:.2f} V", "drop in mV over drop in %, top's sign-off report"],
        ["supply current at full sweep (estimate)", f"{current:.0f} mA", "power over voltage"],
        ["supply current at 1.25 times full sweep (estimate)", f"{1.25 * current:.0f} mA", "the IR-drop condition"],
        ["bump pads", ", ".join(f"{count} {net}" for net, count in sorted(pads.items())),
         f"``signoff/nyssa_bmu.bumps.toml``, {per_pad} feed points a pad"],
        ["bump pitch and pad", f"{pitch:g} um, {pad:g} x {pad:g} um, VDD and VSS as a checkerboard",
         "``scripts/gen_bumps.py``"],
        ["current a VDD pad at full sweep (estimate)", f"{current / pads['VDD']:.2f} mA", "mean over the VDD pads"],
    ] + [[f"static drop, {name.split('/')[-1]} (estimate)", text, "check ir of the top's sign-off report"]
         for name, text in sorted(drops.items())]
    sections.append(section("power",
        f"Supply straps on M9 from {source}.\n\n" +
        list_table(["net", "layer", "straps", "width (um)", "pitch (um)", "centres"], strap_rows) + "\n\n" +
        list_table(["figure", "value", "source"], supply)))

    # Port budgets
    sections.append(section("budgets",
        f"From the hand-off's ``{shown(top / 'nyssa_bmu_func.sdc', handoff)}`` and "
        f"``{shown(top / 'nyssa_bmu_shift.sdc', handoff)}``, in ps against "
        "the reference pin of each clock.\n\n" +
        list_table(["mode", "ports", "delay", "clock", "min (ps)", "max (ps)"], budget_rows(budgets))))

    # Scan chains
    netlist = need(top / "nyssa_bmu.v")
    slice_netlist = need(partition / "band_slice.v")
    print(f"tables: tracing the scan chains of {netlist}")
    slice_modules, _ = scan_chains.parse(str(slice_netlist))
    slice_chains, _ = scan_chains.trace_module(slice_modules, "band_slice", 4, {})
    inner = {"band_slice": [(chain["length"], chain["inverted"]) for chain in slice_chains]}
    modules, _ = scan_chains.parse(str(netlist))
    chains, _ = scan_chains.trace_module(modules, "nyssa_bmu", 6, inner)
    rows = []
    for chain in chains:
        if chain["status"] != "traced":
            raise TableError(f"chain {chain['chain']}: {chain['status']}")
        path = " ".join(name.replace("u_slice_", "") for name in chain["blocks"])
        rows.append([chain["chain"], f"``scan_in[{chain['chain']}]``", f"``scan_out[{chain['chain']}]``",
                     chain["length"], "yes" if chain["inverted"] else "no",
                     f"slices {path}" if path else "top only"])
    for chain in slice_chains:
        if chain["status"] != "traced":
            raise TableError(f"band_slice chain {chain['chain']}: {chain['status']}")
    slice_lengths = ", ".join(str(chain["length"]) for chain in slice_chains)
    sections.append(section("scan",
        f"Traced by ``tests/gatesim/scan_chains.py`` in the hand-off's ``{shown(netlist, handoff)}``, each slice's "
        f"chains taken from ``{shown(slice_netlist, handoff)}`` (chains 0 to 3 of a slice: {slice_lengths} flops)."
        "\n\n" +
        list_table(["chain", "input", "output", "flops", "inverting", "path"], rows)))

    # SRAM models
    sram_text = slice_netlist.read_text()
    toml = tomllib.loads(need(ROOT / "signoff" / "band_slice.toml").read_text())
    derates = re.findall(r"set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{(\w+)/",
                         need(partition / "band_slice_func.sdc").read_text())
    rows = []
    for master in ("fakeram_256x128", "fakeram_256x64"):
        count = len(re.findall(rf"^\s*{master}\s", sram_text, re.M))
        factors = {side: value for side, value, name in derates if name == master}
        if not count or set(factors) != {"early", "late"}:
            raise TableError(f"{master}: {count} instances, derates {factors}")
        rows.append([f"``{master}``", count, 8 * count, f"{toml['power']['macro_mw'][master]:g}",
                     f"{factors['early']} / {factors['late']}"])
    sections.append(section("sram",
        f"Instances from the hand-off's ``{shown(slice_netlist, handoff)}``, ``macro_mw`` from "
        f"``signoff/band_slice.toml`` and the derates from ``{shown(partition / 'band_slice_func.sdc', handoff)}``."
        "\n\n" +
        list_table(["master", "a slice", "in the unit", "macro_mw (mW)", "cell derate, early / late"], rows)))

    # Open items
    pending = read_pending(ROOT / "signoff" / "pending")
    sections.append(section("limits", "From ``signoff/pending``.\n\n" +
                            (list_table(["item", "figure and cause"], pending, [25, 75]) if pending
                             else "No item is open.")))

    header = (".. Generated by scripts/integration_tables.py (make integration-tables) from the build.\n"
              ".. Do not edit: run make integration-tables again after a build.\n"
              f".. Top database {arguments.odb}, sha256 {database}\n"
              f".. Sign-off report {arguments.report}, sha256 {digest(arguments.report)}\n"
              f".. Hand-off {arguments.handoff}, nyssa_bmu/SHA256SUMS sha256 {digest(top / 'SHA256SUMS')}\n\n")
    Path(arguments.out).write_text(header + "\n".join(sections))
    print(f"tables: wrote {len(sections)} tables to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, scan_chains.NetlistError, KeyError) as error:
        print(f"tables: {error}", file=sys.stderr)
        sys.exit(1)
