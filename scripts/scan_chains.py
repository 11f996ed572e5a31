#!/usr/bin/env python3
"""Scan chains of the layout, for the shift simulation."""

import argparse
import json
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")

# A link from one flip-flop to the next may pass through hold buffers and
# inverters, and a flip-flop's functional fan-out through repair buffers.
# Deeper than this a net is taken for a fault.
LINK_DEPTH = 32


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def plain(name):
    """Net or instance name without Verilog escaping."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def database_name(name):
    """Name from the layout database, which escapes brackets inside names."""
    return name.replace("\\[", "[").replace("\\]", "]")


def dump_cells(path):
    """Cells and port nets from the layout's JSON facts."""
    try:
        with open(path) as handle:
            layout = json.load(handle)
        instances = layout["instances"]
        port_nets = layout["port_nets"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")
    cells = [(database_name(inst["name"]), inst["master"],
              {pin: database_name(net) for pin, net in inst["nets"].items()})
             for inst in instances]
    return cells, {port: database_name(net) for port, net in port_nets.items()}


def netlist_cells(path):
    """Cells of a flat Verilog netlist, with their single-bit connections."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in instance.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){},]*?)\s*\)", body):
            if net.strip():
                pins[pin] = plain(net)
        cells.append((plain(name), master, pins))
    if not cells:
        fail(f"no cell instances in {path}")
    ports = {}
    for _, _, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = name.strip()
    port_nets = {}
    for chain in range(CHAINS):
        for port in ("scan_in", "scan_out"):
            if port not in ports:
                fail(f"{path} has no port {port}")
            port_nets[f"{port}[{chain}]"] = f"{port}[{chain}]"
    return cells, port_nets


def trace(cells, port_nets, source):
    """Each chain's flip-flops in shift order, and whether the chain inverts."""
    loads = {}
    scan_output = {}
    for name, master, pins in cells:
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append((name, master, "SI", pins.get("QN")))
            scan_output[name] = pins.get("QN")
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
            loads.setdefault(pins["A"], []).append((name, master, "A", pins.get("Y")))

    def next_hops(net, chain_end):
        """Scan inputs and the chain's end that a net reaches through buffers."""
        found = []
        frontier = [(net, 0)]
        for _ in range(LINK_DEPTH):
            later = []
            for current, inversions in frontier:
                if current == chain_end:
                    found.append(("end", None, inversions))
                for name, master, pin, output in loads.get(current, []):
                    if pin == "SI":
                        found.append(("flop", name, inversions))
                    elif output:
                        later.append((output, inversions + bool(INVERTER.match(master))))
            frontier = later
        if frontier:
            fail(f"{source}: a link from net {net} runs through more than {LINK_DEPTH} buffers")
        return found

    chains = []
    for chain in range(CHAINS):
        start = port_nets.get(f"scan_in[{chain}]")
        end = port_nets.get(f"scan_out[{chain}]")
        if not start or not end:
            fail(f"{source}: scan_in[{chain}] or scan_out[{chain}] has no net")
        flops = []
        seen = set()
        inversions = 0
        net = start
        while True:
            hops = next_hops(net, end)
            if len(hops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                fail(f"{source}: chain {chain} has {len(hops)} successors after {where}, not one")
            kind, name, link_inversions = hops[0]
            inversions += link_inversions
            if kind == "end":
                break
            if name in seen:
                fail(f"{source}: chain {chain} loops at {name}")
            seen.add(name)
            flops.append(name)
            # The scan flip-flop's only output is QN, so every stage inverts
            inversions += 1
            net = scan_output[name]
            if not net:
                fail(f"{source}: {name} has no QN net")
        chains.append({"flops": flops, "invert": inversions % 2})
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="JSON facts of the final layout")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist, which is simulated")
    parser.add_argument("--args", required=True, help="plusargs file to write for the testbench")
    arguments = parser.parse_args()

    print(f"scan_chains: tracing the chains of {arguments.dump}")
    cells, port_nets = dump_cells(arguments.dump)
    layout_chains = trace(cells, port_nets, arguments.dump)

    print(f"scan_chains: tracing the chains of {arguments.netlist}")
    cells, port_nets = netlist_cells(arguments.netlist)
    netlist_chains = trace(cells, port_nets, arguments.netlist)

    # Take lengths from the layout and polarity from the netlist, which must agree on order
    lines = []
    for chain, (layout_chain, netlist_chain) in enumerate(zip(layout_chains, netlist_chains)):
        if layout_chain["flops"] != netlist_chain["flops"]:
            fail(f"chain {chain}: the layout holds {len(layout_chain['flops'])} flip-flops and the netlist "
                 f"{len(netlist_chain['flops'])}, or their order differs")
        length = len(layout_chain["flops"])
        if length == 0:
            fail(f"chain {chain} holds no flip-flop")
        invert = netlist_chain["invert"]
        print(f"scan_chains: chain {chain}: {length} flip-flops, "
              f"{'inverting' if invert else 'not inverting'} from scan_in to scan_out")
        lines.append(f"+length{chain}={length} +invert{chain}={invert}")

    with open(arguments.args, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains: wrote {arguments.args}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
