#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in port to its scan_out port."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = ("module", "input", "output", "wire", "assign", "inout")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4", "CKBUF")
INVERTERS = ("INV", "CKINV")
SCAN_FLOPS = ("SDFH", "SDFL")
TIED = "1'b0"


class NetlistError(Exception):
    pass


def net_name(text):
    return text.strip()


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = {}
    for body in re.split(r"^module\s+", text, flags=re.M)[1:]:
        name = body.split()[0].split("(")[0]
        if not re.search(r"^\s*endmodule\b", body, re.M):
            raise NetlistError(f"{path}: module {name} has no endmodule")
        cells = []
        for match in INSTANCE.finditer(body):
            master, instance, connections = match.groups()
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(connections + " "):
                net = net.strip()
                if net.startswith("{"):
                    nets = [net_name(item) for item in net[1:-1].split(",")]
                    width = len(nets)
                    for index, item in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = item
                else:
                    pins[pin] = net_name(net)
            cells.append((master, instance.strip(), pins))

        # Count the instance statements apart from the full parse, so that a
        # netlist the parser misreads stops the trace.
        statements = sum(1 for match in STATEMENT.finditer(body) if match.group(1) not in KEYWORDS)
        if statements != len(cells):
            raise NetlistError(f"{path}: module {name} has {statements} instances, {len(cells)} parsed")
        ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            ports[port] = (direction, int(msb) + 1 if msb else 1)
        assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]
        modules[name] = {"cells": cells, "assigns": assigns, "ports": ports}
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules, text


def kind(master):
    stem = master.split("_ASAP7")[0]
    if stem.startswith(SCAN_FLOPS):
        return "flop"
    if stem.startswith(INVERTERS):
        return "inverter"
    if stem.startswith(BUFFERS):
        return "buffer"
    return master


def declared_chains(module, name, expected):
    """Check that the module declares the expected scan ports."""
    ports = module["ports"]
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if port not in ports:
            raise NetlistError(f"{name} declares no {port} port")
        if ports[port] != (direction, expected):
            raise NetlistError(f"{name} declares {port} as {ports[port][0]} of {ports[port][1]} bits, "
                               f"{expected} expected")


def trace_module(modules, name, chains, inner):
    """Length, inversion and links of each chain of one module; inner gives the chains of its blocks."""
    if name not in modules:
        raise NetlistError(f"module {name} not found")
    module = modules[name]
    if not module["cells"]:
        raise NetlistError(f"module {name} has no cells")
    declared_chains(module, name, chains)
    flops = sum(1 for master, _, _ in module["cells"] if kind(master) == "flop")
    loads = {}
    for master, instance, pins in module["cells"]:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, instance, pin, pins))
    for left, right in module["assigns"]:
        loads.setdefault(right, []).append(("assign", left, "A", {"A": right, "Y": left}))

    results = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        status = "traced"
        links = []
        blocks = []
        visited = set()
        while True:
            terminals = scan_loads(net, target, loads, inner)
            if not terminals and length == 0:
                status = f"not connected: scan_in[{chain}] reaches no scan flop"
                break
            if len(terminals) != 1:
                status = f"broken after {length} flops at net {net} ({len(terminals)} scan loads)"
                break
            parity, load = terminals[0]
            inverted ^= parity
            if load is None:
                break
            master, instance, pin, pins = load
            if instance in visited:
                status = f"loops back to {instance}"
                break
            visited.add(instance)
            links.append((master, instance, pin, pins[pin]))
            if kind(master) == "flop":
                length += 1
                inverted ^= 1
                net = pins.get("QN")
            else:
                index = int(pin[len("scan_in["):-1])
                block_length, block_inverted = inner[master][index]
                length += block_length
                inverted ^= block_inverted
                blocks.append(instance)
                net = pins.get(f"scan_out[{index}]")
            if net is None:
                status = f"broken after {length} flops at {instance}"
                break
        if status == "traced" and length == 0:
            status = f"not connected: no flop between scan_in[{chain}] and scan_out[{chain}]"
        results.append({"chain": chain, "length": length, "inverted": inverted, "status": status,
                        "blocks": blocks, "links": links})
    return results, flops


def scan_loads(net, target, loads, inner):
    """Scan inputs and the chain's output reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, parity = pending.pop()
        if current == target:
            found.append((parity, None))
        for load in loads.get(current, []):
            master, instance, pin, pins = load
            role = "assign" if master == "assign" else kind(master)
            if role == "flop" and pin == "SI":
                found.append((parity, load))
            elif master in inner and pin.startswith("scan_in["):
                found.append((parity, load))
            elif role in ("buffer", "inverter", "assign") and pin == "A":
                output = pins.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    pending.append((output, parity ^ (role == "inverter")))
    return found


def cut_link(text, link):
    """Tie one scan input of the chain low in a copy of the netlist text."""
    master, instance, pin, net = link
    head = re.compile(rf"^\s*{re.escape(master)}\s+{re.escape(instance)}\s*\(", re.M)
    match = head.search(text)
    if match is None:
        raise NetlistError(f"instance {instance} not found for the cut")
    end = text.index(");", match.end())
    body = text[match.end():end]
    if "[" in pin:
        bus, index = pin[:-1].split("[")
        group = re.search(rf"\.{bus}\s*\(\s*\{{(.*?)\}}\s*\)", body, re.S)
        items = [item.strip() for item in group.group(1).split(",")]
        position = len(items) - 1 - int(index)
        if items[position] != net:
            raise NetlistError(f"{instance}.{pin} is on {items[position]}, not {net}")
        items[position] = TIED
        # An escaped name ends at white space, so keep one before each comma.
        cut = body[:group.start(1)] + ", ".join(f"{item} " if item.startswith("\\") else item
                                                for item in items) + body[group.end(1):]
    else:
        connection = re.compile(rf"\.{pin}\s*\(\s*{re.escape(net)}\s*\)")
        if len(connection.findall(body)) != 1:
            raise NetlistError(f"{instance}.{pin} not found on {net}")
        cut = connection.sub(f".{pin}({TIED})", body)
    return text[:match.end()] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan ports the top must declare")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST:CHAINS for a hardened block inside the top")
    parser.add_argument("--json")
    parser.add_argument("--cut-chain", type=int, help="chain to cut in a copy of the netlist")
    parser.add_argument("--cut-copy", help="where to write the copy with the cut chain")
    arguments = parser.parse_args()

    try:
        inner = {}
        for block in arguments.block:
            name, rest = block.split("=", 1)
            path, chains = rest.rsplit(":", 1)
            modules, _ = parse(path)
            traced, _ = trace_module(modules, name, int(chains), {})
            for result in traced:
                if result["status"] != "traced":
                    raise NetlistError(f"{name} chain {result['chain']}: {result['status']}")
            inner[name] = [(result["length"], result["inverted"]) for result in traced]
            print(f"{name} from {path}: " + ", ".join(f"chain {result['chain']} {result['length']} flops"
                                                       for result in traced))

        modules, text = parse(arguments.netlist)
        results, flops = trace_module(modules, arguments.top, arguments.chains, inner)
        print(f"{arguments.top}: {flops} scan flops of its own")
        for result in results:
            polarity = "inverting" if result["inverted"] else "not inverting"
            print(f"{arguments.top} chain {result['chain']}: {result['length']} flops, {polarity}, {result['status']}")
            if result["blocks"]:
                print(f"  through {' '.join(result['blocks'])}")
            if result["status"] != "traced":
                print(f"{arguments.top} chain {result['chain']} is NOT CONNECTED and will fail")

        # Cut the middle link of the chosen chain.
        if arguments.cut_chain is not None:
            result = results[arguments.cut_chain]
            if result["status"] != "traced":
                raise NetlistError(f"chain {arguments.cut_chain} is not traced and cannot be cut")
            link = result["links"][len(result["links"]) // 2]
            with open(arguments.cut_copy, "w") as output:
                output.write(cut_link(text, link))
            print(f"cut chain {arguments.cut_chain} at {link[1]}.{link[2]} (net {link[3]}) in {arguments.cut_copy}")
    except NetlistError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump([{key: result[key] for key in ("chain", "length", "inverted", "status", "blocks")}
                       for result in results], output, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
