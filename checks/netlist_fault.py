#!/usr/bin/env python3
# Fault planted in a copy of a netlist

import argparse
import re

from netlist import Netlist, fail, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--fault", required=True,
                    help="file with one line: reorder CHAIN POSITION, unhook CHAIN POSITION or unreset PORT")
parser.add_argument("--report", help="chain list written by the stitching step, for the scan faults")
parser.add_argument("--output", required=True)
parser.add_argument("lef", nargs="*", help="the kit's LEF, for unreset")
arguments = parser.parse_args()

with open(arguments.fault) as handle:
    lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
shapes = {"reorder": 3, "unhook": 3, "unreset": 2}
if len(lines) != 1 or shapes.get(lines[0][0]) != len(lines[0]):
    fail(f"netlist fault: {arguments.fault} must hold one line: reorder|unhook CHAIN POSITION, or unreset PORT")
kind = lines[0][0]

with open(arguments.netlist) as handle:
    text = handle.read()


def instance_span(name):
    """Start and end of the instance statement of a flop."""
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not match:
        fail(f"netlist fault: {name} is not in the netlist")
    return match.start(), text.index(";", match.end())


def pin_net(name, pin):
    start, end = instance_span(name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"netlist fault: {name} has no pin {pin}")
    return match.group(1).strip()


def connect(name, pin, net):
    global text
    start, end = instance_span(name)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    text = text[:start] + statement + text[end:]


def chain_flops(chain, position):
    """Three neighbouring flops of a chain, from the stitching list."""
    flops = None
    with open(arguments.report) as handle:
        for line in handle:
            words = line.split(None, 4)
            if words[:2] == ["chain", str(chain)]:
                flops = [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", words[4])]
    if flops is None or position + 2 >= len(flops) or position < 0:
        fail(f"netlist fault: chain {chain} has no flops {position} to {position + 2}")
    return flops[position:position + 3]


def port_register(port):
    """The flop that drives an output port through buffers and inverters."""
    netlist = Netlist(arguments.netlist)
    netlist.index(read_lef(arguments.lef))
    net = port
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            fail(f"netlist fault: net {net} has {len(drivers)} drivers")
        name, pin = drivers[0]
        master, pins = netlist.instances[name]
        if "D" in pins and pin in ("Q", "QN"):
            return name, pin
        if "A" not in pins:
            fail(f"netlist fault: {port} is driven through {name} ({master}), neither a buffer nor a flop")
        net = pins["A"]
    fail(f"netlist fault: no flop found behind {port}")


if kind in ("reorder", "unhook"):
    first, second, third = chain_flops(int(lines[0][1]), int(lines[0][2]))
if kind == "reorder":
    # Swap the first two of three neighbouring flops
    into_first = pin_net(first, "SI")
    first_out = pin_net(first, "QN")
    second_out = pin_net(second, "QN")
    connect(second, "SI", into_first)
    connect(first, "SI", second_out)
    connect(third, "SI", first_out)
    print(f"netlist fault: {first} and {second} swapped in chain {lines[0][1]}")
elif kind == "unhook":
    # Hold one flop out of shift, so that it captures its functional input
    connect(second, "SE", "1'b0")
    print(f"netlist fault: scan enable of {second} in chain {lines[0][1]} tied low")
else:
    # Feed the port's flop from its own output, so that no reset reaches it
    flop, pin = port_register(lines[0][1])
    connect(flop, "D", pin_net(flop, pin))
    print(f"netlist fault: {flop}, behind {lines[0][1]}, now takes its own {pin}")

with open(arguments.output, "w") as handle:
    handle.write(text)
