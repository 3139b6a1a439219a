#!/usr/bin/env python3
# Scan fault planted in a copy of a netlist

import argparse
import re

from netlist import fail

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="chain list written by the stitching step")
parser.add_argument("--fault", required=True, help="file with one line: reorder|unhook CHAIN POSITION")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.fault) as handle:
    lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
if len(lines) != 1 or len(lines[0]) != 3 or lines[0][0] not in ("reorder", "unhook"):
    fail(f"scan fault: {arguments.fault} must hold one line: reorder|unhook CHAIN POSITION")
kind, chain, position = lines[0][0], int(lines[0][1]), int(lines[0][2])

flops = None
with open(arguments.report) as handle:
    for line in handle:
        words = line.split(None, 4)
        if words[:2] == ["chain", str(chain)]:
            flops = [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", words[4])]
if flops is None or position + 2 >= len(flops) or position < 0:
    fail(f"scan fault: chain {chain} has no flops {position} to {position + 2}")

with open(arguments.netlist) as handle:
    text = handle.read()


def instance_span(name):
    """Start and end of the instance statement of a flop."""
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not match:
        fail(f"scan fault: {name} is not in the netlist")
    return match.start(), text.index(";", match.end())


def pin_net(name, pin):
    start, end = instance_span(name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"scan fault: {name} has no pin {pin}")
    return match.group(1).strip()


def connect(name, pin, net):
    global text
    start, end = instance_span(name)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    text = text[:start] + statement + text[end:]


# Swap the first two of three neighbouring flops
first, second, third = flops[position:position + 3]
if kind == "reorder":
    into_first = pin_net(first, "SI")
    first_out = pin_net(first, "QN")
    second_out = pin_net(second, "QN")
    connect(second, "SI", into_first)
    connect(first, "SI", second_out)
    connect(third, "SI", first_out)
    print(f"scan fault: chain {chain}, {first} and {second} swapped in the chain")
else:
    # Hold one flop out of shift, so that it captures its functional input
    connect(second, "SE", "1'b0")
    print(f"scan fault: chain {chain}, scan enable of {second} tied low")

with open(arguments.output, "w") as handle:
    handle.write(text)
